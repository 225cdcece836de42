module tvd_dual #(
  parameter int TILE_COLS = 32
) (
  input  logic                          clk,
  input  logic                          mirror_x,
  input  logic                          mirror_y,
  input  logic [15:0]                   ubar_read,
  input  logic [TILE_COLS+3:1][15:0]    ubar_line,
  input  logic [15:0]                   halo_x_ubar,
  input  logic [15:0]                   halo_y_ubar,
  input  logic                          col_first,
  input  logic                          col_last,
  input  logic                          row_first,
  input  logic                          row_last,
  input  logic [31:0]                   p_read,
  input  logic                          p_zero,
  input  logic [3:0]                    sigma_shift,
  output logic signed [15:0]            pn1,
  output logic signed [15:0]            pn2
);

  localparam int W = TILE_COLS;

  logic        [15:0]        center;
  logic        [15:0]        scan_next;
  logic        [15:0]        scan_previous;
  logic        [15:0]        forward_x;
  logic        [15:0]        forward_y;
  logic signed [16:0]        center_wide;
  logic signed [16:0]        forward_x_wide;
  logic signed [16:0]        forward_y_wide;
  logic signed [16:0]        gradient1;
  logic signed [16:0]        gradient2;
  logic signed [31:0]        gradient1_wide;
  logic signed [31:0]        gradient2_wide;
  logic signed [31:0]        step1_full;
  logic signed [31:0]        step2_full;
  logic signed [18:0]        step1_next;
  logic signed [18:0]        step2_next;
  logic signed [18:0]        step1;
  logic signed [18:0]        step2;
  logic signed [15:0]        p1;
  logic signed [15:0]        p2;
  logic signed [19:0]        p1_wide;
  logic signed [19:0]        p2_wide;
  logic signed [19:0]        step1_wide;
  logic signed [19:0]        step2_wide;
  logic signed [19:0]        sum1;
  logic signed [19:0]        sum2;
  logic [6:2][17:0]          q1_pipe;
  logic [6:2][17:0]          q2_pipe;
  logic signed [17:0]        q1_next;
  logic signed [17:0]        q2_next;
  logic signed [15:0]        h1_square;
  logic signed [15:0]        h2_square;
  logic signed [30:0]        h1_square_wide;
  logic signed [30:0]        h2_square_wide;
  logic signed [30:0]        square1_next;
  logic signed [30:0]        square2_next;
  logic        [30:0]        square1;
  logic        [30:0]        square2;
  logic        [31:0]        norm;
  logic                      outside_next;
  logic        [1:0]         shift_next;
  logic        [6:0]         index_next;
  logic        [6:4][1:0]    shift_pipe;
  logic        [6:0]         index;
  logic        [6:4]         outside_pipe;
  logic        [15:0]        table_value;
  logic        [2:0]         low_mask;
  logic        [15:0]        scale;
  logic signed [15:0]        h1_scale;
  logic signed [15:0]        h2_scale;
  logic signed [31:0]        h1_scale_wide;
  logic signed [31:0]        h2_scale_wide;
  logic signed [31:0]        scale_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0]        product1_next;
  logic signed [31:0]        product2_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [20:0]        product1;
  logic signed [20:0]        product2;
  logic        [4:0]         product_shift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0]        scaled1_wide;
  logic signed [20:0]        scaled2_wide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0]        scaled1;
  logic signed [17:0]        scaled2;
  logic signed [17:0]        q1_last;
  logic signed [17:0]        q2_last;

  // gather. The image-forward neighbour is the next pixel in scan order in an unmirrored axis and
  // the previous one in a mirrored axis. Across the centre line it comes from the halo.
  assign center = mirror_y ? ubar_line[3] : ubar_line[W];
  assign scan_next = mirror_y ? ubar_line[2] : ubar_line[W-1];
  assign scan_previous = mirror_y ? ubar_line[4] : ubar_line[W+1];
  assign forward_x = !mirror_x ? scan_next : col_first ? halo_x_ubar : scan_previous;
  assign forward_y = !mirror_y ? ubar_read : row_first ? halo_y_ubar : ubar_line[W+3];

  // gradient, zero across the group's outer edge
  assign center_wide = {1'b0, center};
  assign forward_x_wide = {1'b0, forward_x};
  assign forward_y_wide = {1'b0, forward_y};
  assign gradient1 = (!mirror_x && col_last) ? 17'sd0 : forward_x_wide - center_wide;
  assign gradient2 = (!mirror_y && row_last) ? 17'sd0 : forward_y_wide - center_wide;

  // dual step g * 2^(14 - s), clamped to 19 bits. Any step beyond that saturates q whatever p is,
  // so the clamp keeps the result exact and narrows the adder of the next stage.
  assign gradient1_wide = {{15{gradient1[16]}}, gradient1};
  assign gradient2_wide = {{15{gradient2[16]}}, gradient2};
  assign step1_full = (gradient1_wide <<< 14) >>> sigma_shift;
  assign step2_full = (gradient2_wide <<< 14) >>> sigma_shift;
  assign step1_next = (step1_full > 32'sd262143) ? 19'sd262143 : (step1_full < -32'sd262144) ? -19'sd262144 : step1_full[18:0];
  assign step2_next = (step2_full > 32'sd262143) ? 19'sd262143 : (step2_full < -32'sd262144) ? -19'sd262144 : step2_full[18:0];

  always_ff @(posedge clk) begin
    step1 <= step1_next;
    step2 <= step2_next;
  end

  // q = p + step, saturated
  assign p1 = p_zero ? 16'sd0 : p_read[15:0];
  assign p2 = p_zero ? 16'sd0 : p_read[31:16];
  assign p1_wide = {{4{p1[15]}}, p1};
  assign p2_wide = {{4{p2[15]}}, p2};
  assign step1_wide = {step1[18], step1};
  assign step2_wide = {step2[18], step2};
  assign sum1 = step1_wide + p1_wide;
  assign sum2 = step2_wide + p2_wide;
  assign q1_next = (sum1 > 20'sd131071) ? 18'sd131071 : (sum1 < -20'sd131072) ? -18'sd131072 : sum1[17:0];
  assign q2_next = (sum2 > 20'sd131071) ? 18'sd131071 : (sum2 < -20'sd131072) ? -18'sd131072 : sum2[17:0];

  always_ff @(posedge clk) begin
    q1_pipe[2] <= q1_next;
    q2_pipe[2] <= q2_next;
  end

  // squares of h = q >> 2
  assign h1_square = q1_pipe[2][17:2];
  assign h2_square = q2_pipe[2][17:2];
  assign h1_square_wide = {{15{h1_square[15]}}, h1_square};
  assign h2_square_wide = {{15{h2_square[15]}}, h2_square};
  assign square1_next = h1_square_wide * h1_square_wide;
  assign square2_next = h2_square_wide * h2_square_wide;

  always_ff @(posedge clk) begin
    square1 <= square1_next;
    square2 <= square2_next;
    q1_pipe[6:3] <= q1_pipe[5:2];
    q2_pipe[6:3] <= q2_pipe[5:2];
  end

  // norm, octave pair and table index
  assign norm = {1'b0, square1} + {1'b0, square2};
  assign outside_next = norm > 32'd16777216;

  assign shift_next = (norm[31:30] != 2'b00) ? 2'd3 : (norm[29:28] != 2'b00) ? 2'd2 : (norm[27:26] != 2'b00) ? 2'd1 : 2'd0;
  assign index_next = (shift_next == 2'd3) ? norm[31:25] : (shift_next == 2'd2) ? norm[29:23] : (shift_next == 2'd1) ? norm[27:21] : norm[25:19];

  always_ff @(posedge clk) begin
    outside_pipe[4] <= outside_next;
    shift_pipe[4] <= shift_next;
    index <= index_next;
    outside_pipe[6:5] <= outside_pipe[5:4];
    shift_pipe[6:5] <= shift_pipe[5:4];
  end

  // reciprocal square root
  tvd_rsqrt u_rsqrt (
    .clk   (clk),
    .index (index),
    .value (table_value)
  );

  // scaling multiplies. The halving of the table value per octave pair moves behind the multiply,
  // where it is exact once the bits that it would drop are cleared.
  assign low_mask = (shift_pipe[5] == 2'd3) ? 3'b000 : (shift_pipe[5] == 2'd2) ? 3'b100 : (shift_pipe[5] == 2'd1) ? 3'b110 : 3'b111;
  assign scale = {table_value[15:3], table_value[2:0] & low_mask};
  assign h1_scale = q1_pipe[5][17:2];
  assign h2_scale = q2_pipe[5][17:2];
  assign h1_scale_wide = {{16{h1_scale[15]}}, h1_scale};
  assign h2_scale_wide = {{16{h2_scale[15]}}, h2_scale};
  assign scale_wide = {16'd0, scale};
  assign product1_next = h1_scale_wide * scale_wide;
  assign product2_next = h2_scale_wide * scale_wide;

  always_ff @(posedge clk) begin
    product1 <= product1_next[31:11];
    product2 <= product2_next[31:11];
  end

  // projection onto the unit disc
  assign product_shift = {3'd0, shift_pipe[6]} + 5'd3;
  assign scaled1_wide = product1 >>> product_shift;
  assign scaled2_wide = product2 >>> product_shift;
  assign scaled1 = scaled1_wide[17:0];
  assign scaled2 = scaled2_wide[17:0];
  assign q1_last = q1_pipe[6];
  assign q2_last = q2_pipe[6];

  always_ff @(posedge clk) begin
    if (outside_pipe[6]) begin
      pn1 <= (scaled1 > 18'sd16384) ? 16'sd16384 : (scaled1 < -18'sd16384) ? -16'sd16384 : scaled1[15:0];
      pn2 <= (scaled2 > 18'sd16384) ? 16'sd16384 : (scaled2 < -18'sd16384) ? -16'sd16384 : scaled2[15:0];
    end else begin
      pn1 <= (q1_last > 18'sd16384) ? 16'sd16384 : (q1_last < -18'sd16384) ? -16'sd16384 : q1_last[15:0];
      pn2 <= (q2_last > 18'sd16384) ? 16'sd16384 : (q2_last < -18'sd16384) ? -16'sd16384 : q2_last[15:0];
    end
  end

endmodule
