module tvd_tile_ctrl #(
  parameter int TILE_COLS = 32
) (
  input  logic       clk,
  input  logic       datapath_clk,
  input  logic       load_clk,
  input  logic       unload_clk,
  input  logic       rst_n,
  input  logic       mirror_x,
  input  logic       mirror_y,
  input  logic       ctl_start,
  input  logic [1:0] ctl_kind,
  input  logic       ctl_first,
  input  logic [3:0] ctl_sigma_shift,
  input  logic [3:0] ctl_tau_shift,
  output logic       ctl_busy,
  input  logic       ld_valid,
  input  logic       ul_req,
  output logic       ul_valid,
  input  logic       bist_block,
  output logic       datapath_enable,
  output logic       load_enable,
  output logic       unload_enable,
  output logic [3:0] sigma_shift,
  output logic [3:0] tau_shift,
  output logic       capture_first,
  output logic       dual_first,
  output logic       dual_col_first,
  output logic       dual_col_last,
  output logic       dual_row_first,
  output logic       dual_row_last,
  output logic       primal_col_first,
  output logic       primal_col_last,
  output logic       primal_row_first,
  output logic       primal_row_last,
  output logic       u_a_men,
  output logic [9:0] u_a_addr,
  output logic       u_b_men,
  output logic       u_b_wen,
  output logic [9:0] u_b_addr,
  output logic       p_a_men,
  output logic [9:0] p_a_addr,
  output logic       p_b_men,
  output logic [9:0] p_b_addr,
  output logic       f_a_men,
  output logic       f_a_wen,
  output logic [9:0] f_a_addr,
  output logic       f_b_men,
  output logic       f_b_wen,
  output logic [9:0] f_b_addr
);

  localparam int W = TILE_COLS;
  localparam int COL_BITS = (TILE_COLS == 16) ? 4 : 5;
  localparam int ROW_BITS = 10 - COL_BITS;
  localparam int PRIMAL_STAGE = W + 12;
  localparam int WRITE_STAGE = W + 18;
  localparam int FIRST_STAGES = W + 3;
  localparam logic [1:0] KIND_ITER = 2'd1;

  logic                      start_q;
  logic [1:0]                kind_q;
  logic                      first_q;
  logic [3:0]                sigma_q;
  logic [3:0]                tau_q;
  logic                      ld_valid_q;
  logic                      ul_req_q;
  logic                      iter_start;
  logic                      load_start;
  logic                      unload_start;
  logic                      read_active;
  logic [9:0]                read_address;
  logic                      pass_first;
  logic [3:0]                pass_sigma;
  logic [3:0]                pass_tau;
  logic                      dual_pass_start;
  logic                      primal_pass_start;
  logic [WRITE_STAGE:1]      token_valid;
  logic [FIRST_STAGES:1]     token_first;
  logic                      iterating;
  logic                      p_read_valid;
  logic                      p_read_first;
  logic                      p_write_valid;
  logic [9:0]                p_read_address;
  logic [9:0]                p_write_address;
  logic [9:0]                primal_address;
  logic [9:0]                primal_address_next;
  logic [9:0]                write_address;
  logic                      load_active;
  logic                      load_write;
  logic                      load_last;
  logic                      load_continues;
  logic [8:0]                load_pair;
  logic [9:0]                load_left;
  logic [9:0]                load_right;
  logic                      unload_active;
  logic                      unload_read;
  logic                      unload_last;
  logic                      unload_continues;
  logic [8:0]                unload_pair;
  logic [9:0]                unload_left;
  logic [9:0]                unload_right;
  logic [2:1]                unload_pipe;
  logic                      busy_next;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      kind_q <= 2'd0;
      first_q <= 1'b0;
      sigma_q <= 4'd0;
      tau_q <= 4'd0;
      ld_valid_q <= 1'b0;
      ul_req_q <= 1'b0;
    end else begin
      start_q <= ctl_start;
      kind_q <= ctl_kind;
      first_q <= ctl_first;
      sigma_q <= ctl_sigma_shift;
      tau_q <= ctl_tau_shift;
      ld_valid_q <= ld_valid;
      ul_req_q <= ul_req;
    end
  end

  // pass kinds: LOAD 0, ITER 1, LOAD_UNLOAD 2, UNLOAD 3
  assign iter_start = start_q & (kind_q == KIND_ITER);
  assign load_start = start_q & ~kind_q[0];
  assign unload_start = start_q & kind_q[1];

  // iteration read stream
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_address <= 10'd0;
      pass_first <= 1'b0;
      pass_sigma <= 4'd0;
      pass_tau <= 4'd0;
    end else if (iter_start) begin
      read_active <= 1'b1;
      read_address <= 10'd0;
      pass_first <= first_q;
      pass_sigma <= sigma_q;
      pass_tau <= tau_q;
    end else if (read_active) begin
      read_active <= ~&read_address;
      read_address <= read_address + 10'd1;
    end
  end

  // one token per pixel follows the read through the pipeline, stage k holds the pixel read k cycles ago
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_first <= '0;
    end else begin
      token_valid <= {token_valid[WRITE_STAGE-1:1], read_active};
      token_first <= {token_first[FIRST_STAGES-1:1], pass_first};
    end
  end

  // every clock enable is also high in reset, so that a reset held from time zero also clears the
  // flops behind the gates in a two-state simulation, where the reset net then never falls
  assign iterating = read_active | (|token_valid);
  assign datapath_enable = iter_start | iterating | ~rst_n;

  // the dual stage g is 5 where y is mirrored and W + 2 where it is not. p is read at g - 1,
  // zeroed at g + 1 in the group's first pass and written back at g + 7.
  assign p_read_valid = mirror_y ? token_valid[4] : token_valid[W+1];
  assign p_read_first = mirror_y ? token_first[4] : token_first[W+1];
  assign dual_first = mirror_y ? token_first[6] : token_first[W+3];
  assign p_write_valid = mirror_y ? token_valid[12] : token_valid[W+9];
  assign capture_first = token_first[2];

  // pixel addresses at each station, a pass is always 1024 tokens
  assign primal_address_next = primal_address + {9'd0, token_valid[PRIMAL_STAGE]};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_read_address <= 10'd0;
      p_write_address <= 10'd0;
      primal_address <= 10'd0;
      write_address <= 10'd0;
    end else begin
      p_read_address <= p_read_address + {9'd0, p_read_valid};
      p_write_address <= p_write_address + {9'd0, p_write_valid};
      primal_address <= primal_address_next;
      write_address <= write_address + {9'd0, token_valid[WRITE_STAGE]};
    end
  end

  // steps at the stations that use them. The next pass may start while this one's last pixels are
  // still in the pipeline, so each station takes the new steps with the pass's first pixel, which is
  // pixel 0 of its address counter because a pass is always 1024 tokens.
  assign dual_pass_start = p_read_valid & (p_read_address == 10'd0);
  assign primal_pass_start = token_valid[PRIMAL_STAGE] & (primal_address == 10'd0);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      sigma_shift <= 4'd0;
      tau_shift <= 4'd0;
    end else begin
      if (dual_pass_start) begin
        sigma_shift <= pass_sigma;
      end
      if (primal_pass_start) begin
        tau_shift <= pass_tau;
      end
    end
  end

  // edge flags, registered so that they come straight from flops into the gather multiplexers.
  // the dual stage follows the p read station by one cycle.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      dual_col_first <= 1'b1;
      dual_col_last <= 1'b0;
      dual_row_first <= 1'b1;
      dual_row_last <= 1'b0;
      primal_col_first <= 1'b1;
      primal_col_last <= 1'b0;
      primal_row_first <= 1'b1;
      primal_row_last <= 1'b0;
    end else begin
      dual_col_first <= p_read_address[COL_BITS-1:0] == '0;
      dual_col_last <= &p_read_address[COL_BITS-1:0];
      dual_row_first <= p_read_address[9:COL_BITS] == '0;
      dual_row_last <= &p_read_address[9:COL_BITS];
      primal_col_first <= primal_address_next[COL_BITS-1:0] == '0;
      primal_col_last <= &primal_address_next[COL_BITS-1:0];
      primal_row_first <= primal_address_next[9:COL_BITS] == '0;
      primal_row_last <= &primal_address_next[9:COL_BITS];
    end
  end

  // load pairs, quadrant raster order mapped through the straps
  assign load_write = ld_valid_q & (load_active | load_start);
  assign load_last = load_write & (&load_pair);
  assign load_left = {load_pair[8 -: ROW_BITS] ^ {ROW_BITS{mirror_y}}, load_pair[COL_BITS-2:0] ^ {(COL_BITS-1){mirror_x}}, mirror_x};
  assign load_right = {load_left[9:1], ~mirror_x};

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pair <= 9'd0;
    end else begin
      load_pair <= load_pair + {8'd0, load_write};
    end
  end

  assign load_enable = ~iterating | ~rst_n;

  // unload pairs, same order
  assign unload_read = ul_req_q & (unload_active | unload_start);
  assign unload_last = unload_read & (&unload_pair);
  assign unload_left = {unload_pair[8 -: ROW_BITS] ^ {ROW_BITS{mirror_y}}, unload_pair[COL_BITS-2:0] ^ {(COL_BITS-1){mirror_x}}, mirror_x};
  assign unload_right = {unload_left[9:1], ~mirror_x};

  always_ff @(posedge unload_clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_pair <= 9'd0;
    end else begin
      unload_pair <= unload_pair + {8'd0, unload_read};
    end
  end

  assign unload_enable = unload_start | unload_active | (|unload_pipe) | ~rst_n;

  // pass state and busy, which falls in the cycle after the last access
  assign load_continues = (load_active | load_start) & ~load_last;
  assign unload_continues = (unload_active | unload_start) & ~unload_last;
  assign busy_next = start_q | read_active | (|token_valid[WRITE_STAGE-1:1]) | load_continues | unload_continues | unload_read | (|unload_pipe);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      unload_active <= 1'b0;
      unload_pipe <= 2'b00;
      ul_valid <= 1'b0;
      ctl_busy <= 1'b0;
    end else begin
      load_active <= load_continues;
      unload_active <= unload_continues;
      unload_pipe <= {unload_pipe[1], unload_read};
      ul_valid <= unload_pipe[2];
      ctl_busy <= busy_next;
    end
  end

  // sram ports, all functional enables held low while the memory test owns the macros
  assign u_a_men = ~bist_block & ((read_active & ~pass_first) | unload_read);
  assign u_a_addr = unload_read ? unload_left : read_address;
  assign u_b_men = ~bist_block & (token_valid[WRITE_STAGE] | unload_read);
  assign u_b_wen = token_valid[WRITE_STAGE];
  assign u_b_addr = unload_read ? unload_right : write_address;
  assign p_a_men = ~bist_block & p_read_valid & ~p_read_first;
  assign p_a_addr = p_read_address;
  assign p_b_men = ~bist_block & p_write_valid;
  assign p_b_addr = p_write_address;
  assign f_a_men = ~bist_block & ((read_active & pass_first) | load_write);
  assign f_a_wen = load_write;
  assign f_a_addr = load_write ? load_left : read_address;
  assign f_b_men = ~bist_block & (token_valid[PRIMAL_STAGE] | load_write);
  assign f_b_wen = load_write;
  assign f_b_addr = load_write ? load_right : primal_address;

endmodule
