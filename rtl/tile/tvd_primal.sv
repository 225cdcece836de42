module tvd_primal #(
  parameter int TILE_COLS = 32
) (
  input  logic                          clk,
  input  logic                          mirror_x,
  input  logic                          mirror_y,
  input  logic [TILE_COLS+1:1][15:0]    pn1_line,
  input  logic [15:0]                   pn2_now,
  input  logic [TILE_COLS+3:1][15:0]    pn2_line,
  input  logic [15:0]                   halo_x_p1,
  input  logic [15:0]                   halo_y_p2,
  input  logic                          col_first,
  input  logic                          col_last,
  input  logic                          row_first,
  input  logic                          row_last,
  input  logic [15:0]                   u_read,
  input  logic [31:0]                   f_read,
  input  logic [3:0]                    tau_shift,
  output logic [31:0]                   write_data
);

  localparam int W = TILE_COLS;

  logic signed [15:0]        here1;
  logic signed [15:0]        here2;
  logic signed [15:0]        scan_next1;
  logic signed [15:0]        scan_previous1;
  logic signed [15:0]        back1;
  logic signed [15:0]        back2;
  logic signed [17:0]        here1_wide;
  logic signed [17:0]        here2_wide;
  logic signed [17:0]        back1_wide;
  logic signed [17:0]        back2_wide;
  logic signed [17:0]        divergence_next;
  logic signed [17:0]        divergence;
  logic signed [33:0]        divergence_wide;
  logic signed [33:0]        step;
  logic signed [33:0]        u_wide;
  logic signed [33:0]        value;
  logic [15:0]               clamped_next;
  logic [5:2][15:0]          u_pipe;
  logic [4:2][15:0]          clamped_pipe;
  logic signed [16:0]        f_wide;
  logic signed [16:0]        clamped_wide;
  logic signed [16:0]        difference;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0]        negated;
  logic [32:0]               rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]               magnitude_next;
  logic [15:0]               magnitude;
  logic [15:0]               weight;
  logic [4:3]                negative_pipe;
  logic [31:0]               product_next;
  logic [31:0]               product;
  logic [15:0]               correction;
  logic [15:0]               u_new_next;
  logic [15:0]               u_new;
  logic signed [17:0]        u_new_double;
  logic signed [17:0]        u_old_wide;
  logic signed [17:0]        extrapolated;
  logic [15:0]               ubar_new;

  // gather. The image-backward neighbour is the previous pixel in scan order in an unmirrored axis
  // and the next one in a mirrored axis. Across the centre line it comes from the halo.
  assign here1 = mirror_y ? pn1_line[W] : pn1_line[3];
  assign here2 = mirror_y ? pn2_line[W] : pn2_line[3];
  assign scan_next1 = mirror_y ? pn1_line[W-1] : pn1_line[2];
  assign scan_previous1 = mirror_y ? pn1_line[W+1] : pn1_line[4];
  assign back1 = mirror_x ? (col_last ? 16'sd0 : scan_next1) : (col_first ? halo_x_p1 : scan_previous1);
  assign back2 = mirror_y ? (row_last ? 16'sd0 : pn2_now) : (row_first ? halo_y_p2 : pn2_line[W+3]);

  // divergence
  assign here1_wide = {{2{here1[15]}}, here1};
  assign here2_wide = {{2{here2[15]}}, here2};
  assign back1_wide = {{2{back1[15]}}, back1};
  assign back2_wide = {{2{back2[15]}}, back2};
  assign divergence_next = (here1_wide - back1_wide) + (here2_wide - back2_wide);

  always_ff @(posedge clk) begin
    divergence <= divergence_next;
  end

  // primal step, clamped to the pixel range
  assign divergence_wide = {{16{divergence[17]}}, divergence};
  assign step = (divergence_wide <<< tau_shift) >>> 14;
  assign u_wide = {18'd0, u_read};
  assign value = u_wide + step;
  assign clamped_next = (value > 34'sd65535) ? 16'd65535 : (value < 34'sd0) ? 16'd0 : value[15:0];

  always_ff @(posedge clk) begin
    clamped_pipe[2] <= clamped_next;
    u_pipe[2] <= u_read;
  end

  // distance to the raw pixel
  assign f_wide = {1'b0, f_read[15:0]};
  assign clamped_wide = {1'b0, clamped_pipe[2]};
  assign difference = f_wide - clamped_wide;
  assign negated = -difference;
  assign magnitude_next = difference[16] ? negated[15:0] : difference[15:0];

  always_ff @(posedge clk) begin
    magnitude <= magnitude_next;
    weight <= f_read[31:16];
    negative_pipe[3] <= difference[16];
    clamped_pipe[4:3] <= clamped_pipe[3:2];
    u_pipe[5:3] <= u_pipe[4:2];
  end

  // fidelity multiply
  assign product_next = magnitude * weight;

  always_ff @(posedge clk) begin
    product <= product_next;
    negative_pipe[4] <= negative_pipe[3];
  end

  // fidelity blend, rounded half up
  assign rounded = {1'b0, product} + 33'd32768;
  assign correction = rounded[31:16];
  assign u_new_next = negative_pipe[4] ? clamped_pipe[4] - correction : clamped_pipe[4] + correction;

  always_ff @(posedge clk) begin
    u_new <= u_new_next;
  end

  // extrapolation
  assign u_new_double = {1'b0, u_new, 1'b0};
  assign u_old_wide = {2'b00, u_pipe[5]};
  assign extrapolated = u_new_double - u_old_wide;
  assign ubar_new = (extrapolated > 18'sd65535) ? 16'd65535 : (extrapolated < 18'sd0) ? 16'd0 : extrapolated[15:0];

  always_ff @(posedge clk) begin
    write_data <= {ubar_new, u_new};
  end

endmodule
