module tvd_distribute #(
  parameter int TILE_COLS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  output logic        pix_ready,
  input  logic        load_launch,
  output logic        group_waiting,
  output logic        buffer_busy,
  output logic        pair_valid,
  output logic        pair_south,
  output logic        pair_last,
  output logic [31:0] west_pair,
  output logic [31:0] east_pair,
  input  logic        pair_ready,
  output logic        load_active,
  input  logic        group_end
);

  // a beat holds two pairs of one tile row, and a group row has TILE_COLS/2 beats
  localparam int SIDE_BIT = $clog2(TILE_COLS / 4);

  // the west side holds a tile row while the east half of the group row arrives, which keeps both sides busy every cycle
  localparam int WEST_DEPTH = TILE_COLS / 4 + 1;
  localparam int EAST_DEPTH = TILE_COLS / 8 + 1;

  logic [9:0]  push_index;
  logic        push_east;
  logic        push;
  logic [1:0]  space;
  logic [1:0]  filled;
  logic [31:0] head_pair [2];
  logic [9:0]  pop_index;
  logic        group_popped;
  logic        pop;

  // input side
  assign push_east = push_index[SIDE_BIT];
  assign pix_ready = space[push_east];
  assign push = pix_valid & pix_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_index <= 10'd0;
      group_waiting <= 1'b0;
    end else begin
      if (push) begin
        push_index <= push_index + 10'd1;
      end
      group_waiting <= (push & (push_index == 10'd0)) | (group_waiting & ~load_launch);
    end
  end

  // output side, west and east in lockstep. A group's first pairs fill the weight pipeline before its pass, so that the pass starts with them at the tile ports.
  assign pop = (&filled) & pair_ready & ~group_popped;
  assign pair_valid = pop;
  assign pair_south = pop_index[9];
  assign pair_last = &pop_index;
  assign buffer_busy = |filled;
  assign west_pair = head_pair[0];
  assign east_pair = head_pair[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_index <= 10'd0;
      group_popped <= 1'b0;
      load_active <= 1'b0;
    end else begin
      if (pop) begin
        pop_index <= pop_index + 10'd1;
      end
      if (group_end) begin
        group_popped <= 1'b0;
      end else if (pop & pair_last) begin
        group_popped <= 1'b1;
      end
      if (load_launch) begin
        load_active <= 1'b1;
      end else if (group_end) begin
        load_active <= 1'b0;
      end
    end
  end

  // half-row buffers, west side 0 and east side 1
  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int DEPTH = (side == 0) ? WEST_DEPTH : EAST_DEPTH;
    localparam int POINTER_BITS = $clog2(DEPTH);

    logic                    side_push;
    logic                    side_free;
    logic [POINTER_BITS-1:0] write_slot;
    logic [POINTER_BITS-1:0] read_slot;
    logic                    read_high;
    logic [POINTER_BITS:0]   count;
    logic [63:0]             slot [DEPTH];

    assign side_push = push & (push_east == 1'(side));
    assign side_free = pop & read_high;
    assign space[side] = count != (POINTER_BITS+1)'(DEPTH);
    assign filled[side] = count != '0;
    assign head_pair[side] = read_high ? slot[read_slot][63:32] : slot[read_slot][31:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot <= '0;
        read_slot <= '0;
        read_high <= 1'b0;
        count <= '0;
      end else begin
        if (side_push) begin
          write_slot <= (write_slot == POINTER_BITS'(DEPTH - 1)) ? '0 : write_slot + 1'b1;
        end
        if (side_free) begin
          read_slot <= (read_slot == POINTER_BITS'(DEPTH - 1)) ? '0 : read_slot + 1'b1;
        end
        if (pop) begin
          read_high <= ~read_high;
        end
        if (side_push & ~side_free) begin
          count <= count + 1'b1;
        end else if (side_free & ~side_push) begin
          count <= count - 1'b1;
        end
      end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_slot
      logic        slot_write;
      logic        slot_clk;
      logic [63:0] entry;

      assign slot_write = side_push & (write_slot == POINTER_BITS'(k));

      tvd_clock_gate u_gate (
        .CLK  (clk),
        .GATE (slot_write),
        .SCE  (scan_en),
        .GCLK (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry <= pix_data;
      end

      assign slot[k] = entry;
    end
  end

endmodule
