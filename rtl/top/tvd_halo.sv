module tvd_halo (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [127:0] x_out,
  input  logic [127:0] y_out,
  output logic [127:0] x_in,
  output logic [127:0] y_in
);

  logic halo_clk;

  tvd_clock_gate u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (halo_clk)
  );

  // tiles in the order NW, NE, SW, SE: the x neighbour differs in bit 0, the y neighbour in bit 1
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    always_ff @(posedge halo_clk) begin
      x_in[32*tile +: 32] <= x_out[32*(tile ^ 1) +: 32];
      y_in[32*tile +: 32] <= y_out[32*(tile ^ 2) +: 32];
    end
  end

endmodule
