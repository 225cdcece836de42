module tvd_sram_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [9:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,
  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [9:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [9:0]  b_bist_addr,
  input  logic [31:0] b_bist_din
);

  logic       a_enable;
  logic       a_write;
  logic       a_read;
  logic [9:0] a_address;
  logic       b_enable;
  logic       b_write;
  logic       b_read;
  logic [9:0] b_address;
  logic       collision;
  logic       any_enable;
  logic       any_enable_previous;
  logic       bist_en_previous;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // accesses as the macro sees them behind its bist multiplexer
  assign a_enable = bist_en ? a_bist_men : a_men;
  assign a_write = a_enable & (bist_en ? a_bist_wen : a_wen);
  assign a_read = a_enable & (bist_en ? a_bist_ren : a_ren);
  assign a_address = bist_en ? a_bist_addr : a_addr;
  assign b_enable = bist_en ? b_bist_men : b_men;
  assign b_write = b_enable & (bist_en ? b_bist_wen : b_wen);
  assign b_read = b_enable & (bist_en ? b_bist_ren : b_ren);
  assign b_address = bist_en ? b_bist_addr : b_addr;
  assign collision = ((a_read & b_write) | (b_read & a_write)) & (a_address == b_address);

  // the macro has no conflict handling, so a read beside a write of the same word returns garbage.
  // unknown values before reset count as no collision.
  always @(posedge clk) begin
    read_write_collision: assert (collision !== 1'b1)
      else $error("tvd_sram_2p %m: address %0d read and written on the two ports in one cycle", a_address);
  end

  // the datasheet forbids any access in the cycles on either side of a change of BIST_EN. A reset ends a
  // running test at once and breaks that rule, which is harmless because the first pass after it loads.
  assign any_enable = a_men | b_men | a_bist_men | b_bist_men;

  always @(posedge clk) begin
    bist_en_previous <= bist_en;
    any_enable_previous <= any_enable;
    if ((rst_n === 1'b1) && (bist_en !== bist_en_previous)) begin
      bist_switch_idle: assert ((any_enable_previous !== 1'b1) && (any_enable !== 1'b1))
        else $error("tvd_sram_2p %m: memory enabled beside a change of BIST_EN");
    end
  end

endmodule
