module tvd_weight (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_south,
  input  logic         in_last,
  input  logic [63:0]  in_pixels,
  output logic         in_ready,
  input  logic [495:0] weight_nodes,
  input  logic         out_enable,
  output logic         out_valid_north,
  output logic         out_valid_south,
  output logic         out_group_end,
  output logic [127:0] out_words,
  output logic         busy
);

  logic [15:0] even_node [16];
  logic [15:0] odd_node [15];
  logic        advance;
  logic [5:1]  valid;
  logic [5:1]  south;
  logic [5:1]  last;
  logic        stage_1_clk;
  logic        stage_2_clk;
  logic        stage_3_clk;
  logic        stage_4_clk;
  logic        stage_5_clk;

  // nodes split by parity, so a segment reads nodes 2m, 2m+1 and 2m+2 of its octave m
  for (genvar m = 0; m < 16; m++) begin : g_even
    assign even_node[m] = weight_nodes[32*m +: 16];
  end

  for (genvar m = 0; m < 15; m++) begin : g_odd
    assign odd_node[m] = weight_nodes[32*m+16 +: 16];
  end

  // the pipeline fills ahead of a load and holds until the pass takes its pairs
  assign advance = ~valid[5] | out_enable;
  assign in_ready = advance;
  assign out_valid_north = valid[5] & out_enable & ~south[5];
  assign out_valid_south = valid[5] & out_enable & south[5];
  assign out_group_end = valid[5] & out_enable & last[5];
  assign busy = |valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 5'd0;
      south <= 5'd0;
      last <= 5'd0;
    end else if (advance) begin
      valid <= {valid[4:1], in_valid};
      south <= {south[4:1], in_south};
      last <= {last[4:1], in_last};
    end
  end

  // stage clocks
  tvd_clock_gate u_gate_stage_1 (
    .CLK  (clk),
    .GATE (in_valid & advance),
    .SCE  (scan_en),
    .GCLK (stage_1_clk)
  );

  tvd_clock_gate u_gate_stage_2 (
    .CLK  (clk),
    .GATE (valid[1] & advance),
    .SCE  (scan_en),
    .GCLK (stage_2_clk)
  );

  tvd_clock_gate u_gate_stage_3 (
    .CLK  (clk),
    .GATE (valid[2] & advance),
    .SCE  (scan_en),
    .GCLK (stage_3_clk)
  );

  tvd_clock_gate u_gate_stage_4 (
    .CLK  (clk),
    .GATE (valid[3] & advance),
    .SCE  (scan_en),
    .GCLK (stage_4_clk)
  );

  tvd_clock_gate u_gate_stage_5 (
    .CLK  (clk),
    .GATE (valid[4] & advance),
    .SCE  (scan_en),
    .GCLK (stage_5_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [15:0]        pixel;
    logic [15:0]        clamped;
    logic [15:0]        shift_8;
    logic [15:0]        shift_4;
    logic [15:0]        shift_2;
    logic [14:0]        normal;
    logic [3:0]         lead_zeros;
    logic [3:0]         octave;
    logic [3:0]         octave_1;
    logic               odd_1;
    logic [13:0]        fraction_1;
    logic [15:0]        pixel_1;
    logic [15:0]        low_node;
    logic [15:0]        high_node;
    logic [15:0]        low_2;
    logic [15:0]        high_2;
    logic [13:0]        fraction_2;
    logic [15:0]        pixel_2;
    logic [15:0]        low_3;
    logic signed [16:0] delta_3;
    logic [13:0]        fraction_3;
    logic [15:0]        pixel_3;
    logic [15:0]        low_4;
    logic signed [23:0] upper_4;
    logic signed [23:0] lower_4;
    logic [15:0]        pixel_4;
    logic [1:0]         unused_sign;
    logic [15:0]        weight;
    logic [13:0]        unused_fraction;

    // segment of the pixel from its leading one
    assign pixel = in_pixels[16*lane +: 16];
    assign clamped = (pixel[15:1] == 15'd0) ? 16'd2 : pixel;
    assign lead_zeros[3] = clamped[15:8] == 8'd0;
    assign shift_8 = lead_zeros[3] ? {clamped[7:0], 8'd0} : clamped;
    assign lead_zeros[2] = shift_8[15:12] == 4'd0;
    assign shift_4 = lead_zeros[2] ? {shift_8[11:0], 4'd0} : shift_8;
    assign lead_zeros[1] = shift_4[15:14] == 2'd0;
    assign shift_2 = lead_zeros[1] ? {shift_4[13:0], 2'd0} : shift_4;
    assign lead_zeros[0] = ~shift_2[15];
    assign normal = lead_zeros[0] ? {shift_2[13:0], 1'b0} : shift_2[14:0];
    assign octave = 4'd14 - lead_zeros;

    always_ff @(posedge stage_1_clk) begin
      octave_1 <= octave;
      odd_1 <= normal[14];
      fraction_1 <= normal[13:0];
      pixel_1 <= pixel;
    end

    // node lookup
    assign low_node = odd_1 ? odd_node[octave_1] : even_node[octave_1];
    assign high_node = odd_1 ? even_node[octave_1 + 4'd1] : odd_node[octave_1];

    // the table's registers lie apart from the lanes, so the lookup has a stage of its own
    always_ff @(posedge stage_2_clk) begin
      low_2 <= low_node;
      high_2 <= high_node;
      fraction_2 <= fraction_1;
      pixel_2 <= pixel_1;
    end

    always_ff @(posedge stage_3_clk) begin
      low_3 <= low_2;
      delta_3 <= $signed({1'b0, high_2}) - $signed({1'b0, low_2});
      fraction_3 <= fraction_2;
      pixel_3 <= pixel_2;
    end

    // interpolation multiply, split at fraction bit 7 so that the sum of the halves falls in the next stage
    always_ff @(posedge stage_4_clk) begin
      low_4 <= low_3;
      upper_4 <= delta_3 * $signed({1'b0, fraction_3[13:7]});
      lower_4 <= delta_3 * $signed({1'b0, fraction_3[6:0]});
      pixel_4 <= pixel_3;
    end

    // the result lies between the two nodes, so bits 29:14 of the sum need no clamp
    assign {unused_sign, weight, unused_fraction} = $signed({2'b00, low_4, 14'd0}) + (32'(upper_4) <<< 7) + 32'(lower_4);

    always_ff @(posedge stage_5_clk) begin
      out_words[32*lane +: 32] <= {weight, pixel_4};
    end
  end

endmodule
