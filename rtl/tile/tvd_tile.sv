module tvd_tile #(
  parameter int TILE_COLS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mirror_x,
  input  logic        mirror_y,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        ctl_start,
  input  logic [1:0]  ctl_kind,
  input  logic        ctl_first,
  input  logic [3:0]  ctl_sigma_shift,
  input  logic [3:0]  ctl_tau_shift,
  output logic        ctl_busy,
  input  logic        ld_valid,
  input  logic [31:0] ld_data_a,
  input  logic [31:0] ld_data_b,
  input  logic        ul_req,
  output logic        ul_valid,
  output logic [15:0] ul_data_a,
  output logic [15:0] ul_data_b,
  output logic [31:0] halo_x_out,
  input  logic [31:0] halo_x_in,
  output logic [31:0] halo_y_out,
  input  logic [31:0] halo_y_in,
  input  logic        bist_start,
  input  logic        bist_inject,
  output logic        bist_done,
  output logic [5:0]  bist_fail
);

  localparam int W = TILE_COLS;

  logic                      rst_sync_n;
  logic                      datapath_enable;
  logic                      capture_enable;
  logic                      load_enable;
  logic                      unload_enable;
  logic                      bist_enable;
  logic                      datapath_clk;
  logic                      capture_clk;
  logic                      load_clk;
  logic                      unload_clk;
  logic                      bist_clk;
  logic                      bist_block;
  logic [3:0]                sigma_shift;
  logic [3:0]                tau_shift;
  logic                      capture_first;
  logic                      dual_first;
  logic                      dual_col_first;
  logic                      dual_col_last;
  logic                      dual_row_first;
  logic                      dual_row_last;
  logic                      primal_col_first;
  logic                      primal_col_last;
  logic                      primal_row_first;
  logic                      primal_row_last;
  logic                      u_a_men;
  logic [9:0]                u_a_addr;
  logic                      u_b_men;
  logic                      u_b_wen;
  logic [9:0]                u_b_addr;
  logic                      p_a_men;
  logic [9:0]                p_a_addr;
  logic                      p_b_men;
  logic [9:0]                p_b_addr;
  logic                      f_a_men;
  logic                      f_a_wen;
  logic [9:0]                f_a_addr;
  logic                      f_b_men;
  logic                      f_b_wen;
  logic [9:0]                f_b_addr;
  logic                      sram_bist_en;
  logic                      sram_bist_men;
  logic                      sram_bist_wen;
  logic [9:0]                sram_bist_a_addr;
  logic [9:0]                sram_bist_b_addr;
  logic                      sram_bist_data;
  logic [31:0]               bist_word;
  logic [31:0]               u_a_dout;
  logic [31:0]               u_b_dout;
  logic [31:0]               p_a_dout;
  logic [31:0]               p_b_dout;
  logic [31:0]               f_a_dout;
  logic [31:0]               f_b_dout;
  logic [31:0]               u_a_data;
  logic [31:0]               u_b_data;
  logic [31:0]               p_a_data;
  logic [31:0]               p_b_data;
  logic [31:0]               f_a_data;
  logic [31:0]               f_b_data;
  logic [31:0]               ld_data_a_q;
  logic [31:0]               ld_data_b_q;
  logic [31:0]               halo_x_in_q;
  logic [31:0]               halo_y_in_q;
  logic [15:0]               ubar_read;
  logic [15:0]               u_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [W+3:1][15:0]        ubar_line;
  logic [W+11:1][15:0]       u_line;
  logic [W+1:1][15:0]        pn1_line;
  logic [W+3:1][15:0]        pn2_line;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]               pn1;
  logic [15:0]               pn2;
  logic [31:0]               write_data;

  assign scan_out = 4'b0000;

  tvd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // clock gates
  assign capture_enable = datapath_enable | unload_enable | bist_enable;

  tvd_clock_gate u_gate_datapath (
    .CLK  (clk),
    .GATE (datapath_enable),
    .SCE  (scan_en),
    .GCLK (datapath_clk)
  );

  tvd_clock_gate u_gate_capture (
    .CLK  (clk),
    .GATE (capture_enable),
    .SCE  (scan_en),
    .GCLK (capture_clk)
  );

  tvd_clock_gate u_gate_load (
    .CLK  (clk),
    .GATE (load_enable),
    .SCE  (scan_en),
    .GCLK (load_clk)
  );

  tvd_clock_gate u_gate_unload (
    .CLK  (clk),
    .GATE (unload_enable),
    .SCE  (scan_en),
    .GCLK (unload_clk)
  );

  tvd_clock_gate u_gate_bist (
    .CLK  (clk),
    .GATE (bist_enable),
    .SCE  (scan_en),
    .GCLK (bist_clk)
  );

  // pass control
  tvd_tile_ctrl #(
    .TILE_COLS (TILE_COLS)
  ) u_ctrl (
    .clk              (clk),
    .datapath_clk     (datapath_clk),
    .load_clk         (load_clk),
    .unload_clk       (unload_clk),
    .rst_n            (rst_sync_n),
    .mirror_x         (mirror_x),
    .mirror_y         (mirror_y),
    .ctl_start        (ctl_start),
    .ctl_kind         (ctl_kind),
    .ctl_first        (ctl_first),
    .ctl_sigma_shift  (ctl_sigma_shift),
    .ctl_tau_shift    (ctl_tau_shift),
    .ctl_busy         (ctl_busy),
    .ld_valid         (ld_valid),
    .ul_req           (ul_req),
    .ul_valid         (ul_valid),
    .bist_block       (bist_block),
    .datapath_enable  (datapath_enable),
    .load_enable      (load_enable),
    .unload_enable    (unload_enable),
    .sigma_shift      (sigma_shift),
    .tau_shift        (tau_shift),
    .capture_first    (capture_first),
    .dual_first       (dual_first),
    .dual_col_first   (dual_col_first),
    .dual_col_last    (dual_col_last),
    .dual_row_first   (dual_row_first),
    .dual_row_last    (dual_row_last),
    .primal_col_first (primal_col_first),
    .primal_col_last  (primal_col_last),
    .primal_row_first (primal_row_first),
    .primal_row_last  (primal_row_last),
    .u_a_men          (u_a_men),
    .u_a_addr         (u_a_addr),
    .u_b_men          (u_b_men),
    .u_b_wen          (u_b_wen),
    .u_b_addr         (u_b_addr),
    .p_a_men          (p_a_men),
    .p_a_addr         (p_a_addr),
    .p_b_men          (p_b_men),
    .p_b_addr         (p_b_addr),
    .f_a_men          (f_a_men),
    .f_a_wen          (f_a_wen),
    .f_a_addr         (f_a_addr),
    .f_b_men          (f_b_men),
    .f_b_wen          (f_b_wen),
    .f_b_addr         (f_b_addr)
  );

  // load port registers, which drive the raw memory's data pins
  always_ff @(posedge load_clk) begin
    ld_data_a_q <= ld_data_a;
    ld_data_b_q <= ld_data_b;
  end

  // memories
  assign bist_word = {32{sram_bist_data}};

  tvd_sram_2p u_mem_u (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .a_men       (u_a_men),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (u_a_addr),
    .a_din       (32'd0),
    .a_dout      (u_a_dout),
    .b_men       (u_b_men),
    .b_wen       (u_b_wen),
    .b_ren       (~u_b_wen),
    .b_addr      (u_b_addr),
    .b_din       (write_data),
    .b_dout      (u_b_dout),
    .bist_en     (sram_bist_en),
    .a_bist_men  (sram_bist_men),
    .a_bist_wen  (sram_bist_wen),
    .a_bist_ren  (~sram_bist_wen),
    .a_bist_addr (sram_bist_a_addr),
    .a_bist_din  (bist_word),
    .b_bist_men  (sram_bist_men),
    .b_bist_wen  (sram_bist_wen),
    .b_bist_ren  (~sram_bist_wen),
    .b_bist_addr (sram_bist_b_addr),
    .b_bist_din  (bist_word)
  );

  tvd_sram_2p u_mem_p (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .a_men       (p_a_men),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (p_a_addr),
    .a_din       (32'd0),
    .a_dout      (p_a_dout),
    .b_men       (p_b_men),
    .b_wen       (1'b1),
    .b_ren       (1'b0),
    .b_addr      (p_b_addr),
    .b_din       ({pn2, pn1}),
    .b_dout      (p_b_dout),
    .bist_en     (sram_bist_en),
    .a_bist_men  (sram_bist_men),
    .a_bist_wen  (sram_bist_wen),
    .a_bist_ren  (~sram_bist_wen),
    .a_bist_addr (sram_bist_a_addr),
    .a_bist_din  (bist_word),
    .b_bist_men  (sram_bist_men),
    .b_bist_wen  (sram_bist_wen),
    .b_bist_ren  (~sram_bist_wen),
    .b_bist_addr (sram_bist_b_addr),
    .b_bist_din  (bist_word)
  );

  tvd_sram_2p u_mem_f (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .a_men       (f_a_men),
    .a_wen       (f_a_wen),
    .a_ren       (~f_a_wen),
    .a_addr      (f_a_addr),
    .a_din       (ld_data_a_q),
    .a_dout      (f_a_dout),
    .b_men       (f_b_men),
    .b_wen       (f_b_wen),
    .b_ren       (~f_b_wen),
    .b_addr      (f_b_addr),
    .b_din       (ld_data_b_q),
    .b_dout      (f_b_dout),
    .bist_en     (sram_bist_en),
    .a_bist_men  (sram_bist_men),
    .a_bist_wen  (sram_bist_wen),
    .a_bist_ren  (~sram_bist_wen),
    .a_bist_addr (sram_bist_a_addr),
    .a_bist_din  (bist_word),
    .b_bist_men  (sram_bist_men),
    .b_bist_wen  (sram_bist_wen),
    .b_bist_ren  (~sram_bist_wen),
    .b_bist_addr (sram_bist_b_addr),
    .b_bist_din  (bist_word)
  );

  // capture registers, the only load on the macro outputs
  always_ff @(posedge capture_clk) begin
    u_a_data <= u_a_dout;
    u_b_data <= u_b_dout;
    p_a_data <= p_a_dout;
    f_a_data <= f_a_dout;
    f_b_data <= f_b_dout;
  end

  always_ff @(posedge bist_clk) begin
    p_b_data <= p_b_dout;
  end

  // the group's first pass takes u = ubar = f
  assign ubar_read = capture_first ? f_a_data[15:0] : u_a_data[31:16];
  assign u_read = capture_first ? f_a_data[15:0] : u_a_data[15:0];

  // line buffers
  tvd_linebuf #(
    .WIDTH (16),
    .DEPTH (W + 3)
  ) u_line_ubar (
    .clk     (datapath_clk),
    .data_in (ubar_read),
    .taps    (ubar_line)
  );

  tvd_linebuf #(
    .WIDTH (16),
    .DEPTH (W + 11)
  ) u_line_u (
    .clk     (datapath_clk),
    .data_in (u_read),
    .taps    (u_line)
  );

  tvd_linebuf #(
    .WIDTH (16),
    .DEPTH (W + 1)
  ) u_line_p1 (
    .clk     (datapath_clk),
    .data_in (pn1),
    .taps    (pn1_line)
  );

  tvd_linebuf #(
    .WIDTH (16),
    .DEPTH (W + 3)
  ) u_line_p2 (
    .clk     (datapath_clk),
    .data_in (pn2),
    .taps    (pn2_line)
  );

  // halo. A north tile sends ubar as read and p1 from W - 3 cycles back, a south tile the reverse,
  // and both send p2 from W - 3 cycles back. Each value then reaches the neighbour's input register
  // in the cycle that its stage uses it.
  always_ff @(posedge datapath_clk) begin
    halo_x_out[15:0] <= mirror_y ? ubar_read : ubar_line[W-3];
    halo_x_out[31:16] <= mirror_y ? pn1_line[W-3] : pn1;
    halo_y_out[15:0] <= ubar_read;
    halo_y_out[31:16] <= pn2_line[W-3];
    halo_x_in_q <= halo_x_in;
    halo_y_in_q <= halo_y_in;
  end

  // dual update
  tvd_dual #(
    .TILE_COLS (TILE_COLS)
  ) u_dual (
    .clk         (datapath_clk),
    .mirror_x    (mirror_x),
    .mirror_y    (mirror_y),
    .ubar_read   (ubar_read),
    .ubar_line   (ubar_line),
    .halo_x_ubar (halo_x_in_q[15:0]),
    .halo_y_ubar (halo_y_in_q[15:0]),
    .col_first   (dual_col_first),
    .col_last    (dual_col_last),
    .row_first   (dual_row_first),
    .row_last    (dual_row_last),
    .p_read      (p_a_data),
    .p_zero      (dual_first),
    .sigma_shift (sigma_shift),
    .pn1         (pn1),
    .pn2         (pn2)
  );

  // primal update
  tvd_primal #(
    .TILE_COLS (TILE_COLS)
  ) u_primal (
    .clk        (datapath_clk),
    .mirror_x   (mirror_x),
    .mirror_y   (mirror_y),
    .pn1_line   (pn1_line),
    .pn2_now    (pn2),
    .pn2_line   (pn2_line),
    .halo_x_p1  (halo_x_in_q[31:16]),
    .halo_y_p2  (halo_y_in_q[31:16]),
    .col_first  (primal_col_first),
    .col_last   (primal_col_last),
    .row_first  (primal_row_first),
    .row_last   (primal_row_last),
    .u_read     (u_line[W+11]),
    .f_read     (f_b_data),
    .tau_shift  (tau_shift),
    .write_data (write_data)
  );

  // unload port registers
  always_ff @(posedge unload_clk) begin
    ul_data_a <= u_a_data[15:0];
    ul_data_b <= u_b_data[15:0];
  end

  // memory test
  tvd_tile_mbist u_mbist (
    .clk          (clk),
    .bist_clk     (bist_clk),
    .rst_n        (rst_sync_n),
    .bist_start   (bist_start),
    .bist_inject  (bist_inject),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .clock_enable (bist_enable),
    .block        (bist_block),
    .sram_bist_en (sram_bist_en),
    .sram_men     (sram_bist_men),
    .sram_wen     (sram_bist_wen),
    .sram_a_addr  (sram_bist_a_addr),
    .sram_b_addr  (sram_bist_b_addr),
    .sram_data    (sram_bist_data),
    .u_a_read     (u_a_data),
    .u_b_read     (u_b_data),
    .p_a_read     (p_a_data),
    .p_b_read     (p_b_data),
    .f_a_read     (f_a_data),
    .f_b_read     (f_b_data)
  );

  // the tile SDC times the straps as two-cycle paths because the top ties them to constants; this holds that
  logic [1:0] strap_at_reset;

  always @(posedge clk) begin
    if (rst_sync_n === 1'b1) begin
      assert ({mirror_y, mirror_x} == strap_at_reset) else $error("mirror strap changed after reset");
    end
    else begin
      strap_at_reset <= {mirror_y, mirror_x};
    end
  end

endmodule
