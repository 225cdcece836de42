module tvd_linebuf #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 32
) (
  input  logic                        clk,
  input  logic [WIDTH-1:0]            data_in,
  output logic [DEPTH:1][WIDTH-1:0]   taps
);

  always_ff @(posedge clk) begin
    taps <= {taps[DEPTH-1:1], data_in};
  end

endmodule
