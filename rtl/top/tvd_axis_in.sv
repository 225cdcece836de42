module tvd_axis_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  input  logic        test_pending,
  input  logic        load_launch,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_user,
  input  logic        out_ready
);

  logic        accept;
  logic        main_free;
  logic        main_load;
  logic        skid_load;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [65:0] port_beat;
  logic [65:0] skid_beat;
  logic [65:0] main_beat;
  logic        main_clk;
  logic        skid_clk;
  logic [1:0]  packet;
  logic [9:0]  group_beats;
  logic        pixel_beat;
  logic        group_end;
  logic [2:0]  loads_ahead;
  logic [2:0]  loads_ahead_next;
  logic        input_needed;

  localparam logic [1:0] BETWEEN = 2'd0;
  localparam logic [1:0] CONFIG = 2'd1;
  localparam logic [1:0] PIXELS = 2'd2;
  localparam logic [1:0] DROP = 2'd3;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign main_free = ~out_valid | out_ready;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = ~main_free & accept;
  assign skid_valid_next = ~main_free & (skid_valid | accept);
  assign port_beat = {s_axis_tuser, s_axis_tlast, s_axis_tdata};
  assign main_beat = skid_valid ? skid_beat : port_beat;

  // groups at the port, counted as the decoder does, so that a pending test closes the input
  // right after the last beat of a group that is loading, and at once otherwise
  assign pixel_beat = (packet == PIXELS) | ((packet == BETWEEN) & ~s_axis_tuser);
  assign group_end = accept & pixel_beat & (s_axis_tlast | (&group_beats));
  assign loads_ahead_next = loads_ahead + 3'(load_launch) - 3'(group_end);
  assign input_needed = ~loads_ahead_next[2] & (loads_ahead_next != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet <= BETWEEN;
      group_beats <= 10'd0;
      loads_ahead <= 3'd0;
    end else begin
      loads_ahead <= loads_ahead_next;
      if (group_end) begin
        group_beats <= 10'd0;
      end else if (accept & pixel_beat) begin
        group_beats <= group_beats + 10'd1;
      end
      if (accept) begin
        case (packet)
          BETWEEN: begin
            if (~s_axis_tlast) begin
              packet <= s_axis_tuser ? CONFIG : PIXELS;
            end
          end
          PIXELS: begin
            if (group_end) begin
              packet <= s_axis_tlast ? BETWEEN : DROP;
            end
          end
          default: begin
            if (s_axis_tlast) begin
              packet <= BETWEEN;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_user <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      s_axis_tready <= ~skid_valid_next & ~(test_pending & ~input_needed);
      out_valid <= ~main_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
      if (main_load) begin
        out_last <= main_beat[64];
        out_user <= main_beat[65];
      end
    end
  end

  // beat registers
  tvd_clock_gate u_gate_main (
    .CLK  (clk),
    .GATE (main_load),
    .SCE  (scan_en),
    .GCLK (main_clk)
  );

  tvd_clock_gate u_gate_skid (
    .CLK  (clk),
    .GATE (skid_load),
    .SCE  (scan_en),
    .GCLK (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= main_beat[63:0];
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= port_beat;
  end

endmodule
