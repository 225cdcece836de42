module tvd_axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_user,
  output logic        in_ready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  logic        accept;
  logic        port_free;
  logic        port_load;
  logic        skid_load;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [65:0] in_beat;
  logic [65:0] skid_beat;
  logic [65:0] port_beat;
  logic        port_clk;
  logic        skid_clk;

  assign accept = in_valid & in_ready;
  assign port_free = ~m_axis_tvalid | m_axis_tready;
  assign port_load = port_free & (skid_valid | accept);
  assign skid_load = ~port_free & accept;
  assign skid_valid_next = ~port_free & (skid_valid | accept);
  assign in_beat = {in_user, in_last, in_data};
  assign port_beat = skid_valid ? skid_beat : in_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_ready <= ~skid_valid_next;
      m_axis_tvalid <= ~port_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
      if (port_load) begin
        m_axis_tlast <= port_beat[64];
        m_axis_tuser <= port_beat[65];
      end
    end
  end

  // beat registers
  tvd_clock_gate u_gate_port (
    .CLK  (clk),
    .GATE (port_load),
    .SCE  (scan_en),
    .GCLK (port_clk)
  );

  tvd_clock_gate u_gate_skid (
    .CLK  (clk),
    .GATE (skid_load),
    .SCE  (scan_en),
    .GCLK (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    m_axis_tdata <= port_beat[63:0];
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= in_beat;
  end

endmodule
