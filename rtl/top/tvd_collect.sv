module tvd_collect #(
  parameter int TILE_COLS = 32,
  parameter int READ_LATENCY = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         unload_launch,
  input  logic [2:0]   unload_margin,
  output logic         idle,
  output logic         ul_req_north,
  output logic         ul_req_south,
  input  logic [3:0]   ul_valid,
  input  logic [127:0] ul_pairs,
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic         out_last,
  output logic         out_user,
  input  logic         out_ready
);

  // pair index: south half in bit 9, then group row, then pair within the tile row
  localparam int ROW_PAIRS = TILE_COLS / 2;
  localparam int PAIR_BITS = $clog2(ROW_PAIRS);
  localparam int ROW_BITS = 10 - PAIR_BITS;
  localparam int GROUP_ROWS = 2048 / TILE_COLS;

  // the east half of a row waits while the west half leaves, and every read in flight holds a slot
  localparam int WEST_ROWS = (TILE_COLS / 4 + READ_LATENCY + 3) / 2;
  localparam int EAST_ROWS = (TILE_COLS / 2 + READ_LATENCY + 3) / 2;

  logic [2:0]           margin;
  logic [2:0]           request_margin;
  logic [PAIR_BITS:0]   side_pairs;
  logic [ROW_BITS:0]    last_row;
  logic                 requesting;
  logic [9:0]           request_index;
  logic [1:0]           request_keep;
  logic [1:0]           credit_ok;
  logic                 request;
  logic                 returning;
  logic [9:0]           return_index;
  logic [1:0]           return_keep;
  logic                 west_valid;
  logic                 east_valid;
  logic [31:0]          west_return;
  logic [31:0]          east_return;
  logic [1:0]           push;
  logic [31:0]          push_pair [2];
  logic [1:0]           pop_one;
  logic [1:0]           pop_two;
  logic [31:0]          head_pair [2][2];
  logic [1:0]           has_one;
  logic [1:0]           has_two;
  logic                 packing;
  logic [PAIR_BITS+1:0] row_position;
  logic [ROW_BITS:0]    row_count;
  logic                 west_only;
  logic                 straddle;
  logic                 beat_ready;
  logic                 emit;
  logic                 row_end;

  // the margin counts pixel pairs, so the crop is an even number of pixels on each edge
  function automatic logic [1:0] kept(input logic [9:0] index, input logic [2:0] pairs);
    logic [ROW_BITS:0]  row;
    logic [ROW_BITS:0]  edge_rows;
    logic [PAIR_BITS:0] pair;
    logic               row_kept;
    row = {1'b0, index[9:PAIR_BITS]};
    edge_rows = (ROW_BITS+1)'({pairs, 1'b0});
    pair = {1'b0, index[PAIR_BITS-1:0]};
    row_kept = (row >= edge_rows) & (row < (ROW_BITS+1)'(GROUP_ROWS) - edge_rows);
    kept[0] = row_kept & (pair >= (PAIR_BITS+1)'(pairs));
    kept[1] = row_kept & (pair < (PAIR_BITS+1)'(ROW_PAIRS) - (PAIR_BITS+1)'(pairs));
  endfunction

  // group geometry after the crop
  assign side_pairs = (PAIR_BITS+1)'(ROW_PAIRS) - (PAIR_BITS+1)'(margin);
  assign last_row = (ROW_BITS+1)'(GROUP_ROWS - 1) - (ROW_BITS+1)'({margin, 2'b00});

  // read requests, north tiles then south tiles
  assign request_margin = unload_launch ? unload_margin : margin;
  assign request_keep = kept(request_index, request_margin);
  assign request = (requesting | unload_launch) & (&credit_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      margin <= 3'd0;
      requesting <= 1'b0;
      request_index <= 10'd0;
      ul_req_north <= 1'b0;
      ul_req_south <= 1'b0;
    end else begin
      if (unload_launch) begin
        margin <= unload_margin;
        requesting <= 1'b1;
      end else if (request & (&request_index)) begin
        requesting <= 1'b0;
      end
      if (request) begin
        request_index <= request_index + 10'd1;
      end
      ul_req_north <= request & ~request_index[9];
      ul_req_south <= request & request_index[9];
    end
  end

  // returned pairs, which come back in request order
  assign west_valid = ul_valid[0] | ul_valid[2];
  assign east_valid = ul_valid[1] | ul_valid[3];
  assign west_return = ul_valid[0] ? ul_pairs[31:0] : ul_pairs[95:64];
  assign east_return = ul_valid[1] ? ul_pairs[63:32] : ul_pairs[127:96];
  assign return_keep = kept(return_index, margin);
  assign push[0] = west_valid & return_keep[0];
  assign push[1] = east_valid & return_keep[1];
  assign push_pair[0] = west_return;
  assign push_pair[1] = east_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning <= 1'b0;
      return_index <= 10'd0;
    end else begin
      if (unload_launch) begin
        returning <= 1'b1;
      end else if (west_valid & (&return_index)) begin
        returning <= 1'b0;
      end
      if (west_valid) begin
        return_index <= return_index + 10'd1;
      end
    end
  end

  // row buffers, west side 0 and east side 1, each in two banks so that a beat reads one pair from each
  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int ROWS = (side == 0) ? WEST_ROWS : EAST_ROWS;
    localparam int SLOT_ROW_BITS = $clog2(ROWS);
    localparam int COUNT_BITS = $clog2(2 * ROWS + 1);

    logic [SLOT_ROW_BITS-1:0] write_row;
    logic                     write_bank;
    logic [SLOT_ROW_BITS-1:0] read_row;
    logic                     read_bank;
    logic [SLOT_ROW_BITS-1:0] next_row;
    logic [SLOT_ROW_BITS-1:0] even_row;
    logic [31:0]              even_slot [ROWS];
    logic [31:0]              odd_slot [ROWS];
    logic [31:0]              even_pair;
    logic [31:0]              odd_pair;
    logic [COUNT_BITS-1:0]    count;
    logic [COUNT_BITS-1:0]    credit;
    logic [COUNT_BITS-1:0]    popped;
    logic [COUNT_BITS-1:0]    reserved;

    assign next_row = (read_row == SLOT_ROW_BITS'(ROWS - 1)) ? '0 : read_row + 1'b1;
    assign even_row = read_bank ? next_row : read_row;
    assign even_pair = even_slot[even_row];
    assign odd_pair = odd_slot[read_row];
    assign head_pair[side][0] = read_bank ? odd_pair : even_pair;
    assign head_pair[side][1] = read_bank ? even_pair : odd_pair;
    assign has_one[side] = count != '0;
    assign has_two[side] = count > COUNT_BITS'(1);
    assign credit_ok[side] = (credit != '0) | ~request_keep[side];
    assign popped = pop_two[side] ? COUNT_BITS'(2) : COUNT_BITS'(pop_one[side]);
    assign reserved = COUNT_BITS'(request & request_keep[side]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_row <= '0;
        write_bank <= 1'b0;
        read_row <= '0;
        read_bank <= 1'b0;
        count <= '0;
        credit <= COUNT_BITS'(2 * ROWS);
      end else begin
        if (push[side]) begin
          write_bank <= ~write_bank;
        end
        if (push[side] & write_bank) begin
          write_row <= (write_row == SLOT_ROW_BITS'(ROWS - 1)) ? '0 : write_row + 1'b1;
        end
        if (pop_one[side]) begin
          read_bank <= ~read_bank;
        end
        if (pop_two[side] | (pop_one[side] & read_bank)) begin
          read_row <= next_row;
        end
        count <= count + COUNT_BITS'(push[side]) - popped;
        credit <= credit + popped - reserved;
      end
    end

    for (genvar k = 0; k < 2 * ROWS; k++) begin : g_slot
      logic        slot_write;
      logic        slot_clk;
      logic [31:0] entry;

      assign slot_write = push[side] & (write_bank == 1'(k % 2)) & (write_row == SLOT_ROW_BITS'(k / 2));

      tvd_clock_gate u_gate (
        .CLK  (clk),
        .GATE (slot_write),
        .SCE  (scan_en),
        .GCLK (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry <= push_pair[side];
      end

      if (k % 2 == 0) begin : g_even
        assign even_slot[k/2] = entry;
      end else begin : g_odd
        assign odd_slot[k/2] = entry;
      end
    end
  end

  // beat packing in raster order: west pairs of a row, then its east pairs
  assign west_only = row_position + (PAIR_BITS+2)'(2) <= {1'b0, side_pairs};
  assign straddle = row_position + (PAIR_BITS+2)'(1) == {1'b0, side_pairs};
  assign beat_ready = west_only ? has_two[0] : (straddle ? (has_one[0] & has_one[1]) : has_two[1]);
  assign out_valid = packing & beat_ready;
  assign emit = out_valid & out_ready;
  assign pop_two[0] = emit & west_only;
  assign pop_one[0] = emit & straddle;
  assign pop_two[1] = emit & ~west_only & ~straddle;
  assign pop_one[1] = emit & straddle;
  assign row_end = row_position + (PAIR_BITS+2)'(2) == {side_pairs, 1'b0};

  always_comb begin
    if (west_only) begin
      out_data = {head_pair[0][1], head_pair[0][0]};
    end else if (straddle) begin
      out_data = {head_pair[1][0], head_pair[0][0]};
    end else begin
      out_data = {head_pair[1][1], head_pair[1][0]};
    end
  end

  assign out_user = (row_count == '0) & (row_position == '0);
  assign out_last = (row_count == last_row) & row_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packing <= 1'b0;
      row_position <= '0;
      row_count <= '0;
    end else begin
      if (unload_launch) begin
        packing <= 1'b1;
      end else if (emit & out_last) begin
        packing <= 1'b0;
      end
      if (emit) begin
        row_position <= row_end ? '0 : row_position + (PAIR_BITS+2)'(2);
      end
      if (emit & out_last) begin
        row_count <= '0;
      end else if (emit & row_end) begin
        row_count <= row_count + 1'b1;
      end
    end
  end

  assign idle = ~requesting & ~returning & ~packing;

endmodule
