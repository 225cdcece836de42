`timescale 1ns/1ps

// The sign-off's netlists of tvd_tile take no parameter, so the bench overrides TILE_COLS only when
// it also builds the 16-column tiles, which the RTL alone can give.
`ifdef TILE_STEPS_W16
`define TILE_STEPS_TILE tvd_tile #(.TILE_COLS(TILE_COLS))
`else
`define TILE_STEPS_TILE tvd_tile
`endif

// four tiles of one width with their halo, driven at the tile ports as tvd_top drives them
module tvd_tile_steps_group #(
  parameter int TILE_COLS = 32,
  parameter string FOLDER = "tests/cases/tile_steps"
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int unsigned cycle,
  input  bit          go,
  input  int          gap,
  input  int          stall_percent,
  output bit          done,
  output int          errors,
  output int          checks
);

  localparam int W = TILE_COLS;
  localparam int PAIRS = 512;
  localparam int PASS_CYCLES = 1024;
  localparam int MAX_PASSES = 16;
  localparam int ITER_BUSY_CYCLES = W + 1044;
  localparam int UNLOAD_LATENCY = 4;
  localparam int SHOWN_ERRORS = 6;
  localparam int unsigned OPEN = 32'hFFFF_FFFF;
  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_ITER = 2'd1;
  localparam logic [1:0] KIND_LOAD_UNLOAD = 2'd2;
  localparam logic [1:0] KIND_UNLOAD = 2'd3;
  localparam string TILE_NAMES [4] = '{"NW", "NE", "SW", "SE"};

  string width_name;
  initial width_name = $sformatf("W=%0d", W);

  // tile ports, in the order NW, NE, SW, SE
  logic         ctl_start = 1'b0;
  logic [1:0]   ctl_kind = KIND_LOAD;
  logic         ctl_first = 1'b0;
  logic [3:0]   ctl_sigma_shift = 4'd0;
  logic [3:0]   ctl_tau_shift = 4'd0;
  logic         ld_valid_north = 1'b0;
  logic         ld_valid_south = 1'b0;
  logic [127:0] ld_words = '0;
  logic         ul_req_north = 1'b0;
  logic         ul_req_south = 1'b0;
  logic         halo_enable = 1'b0;
  wire  [3:0]   ctl_busy;
  wire  [3:0]   ul_valid;
  wire  [127:0] ul_pairs;
  wire  [127:0] halo_x_out;
  wire  [127:0] halo_y_out;
  wire  [127:0] halo_x_in;
  wire  [127:0] halo_y_in;
  wire  [15:0]  scan_out;
  wire  [3:0]   bist_done;
  wire  [23:0]  bist_fail;

  tvd_halo u_halo (
    .clk     (clk),
    .scan_en (1'b0),
    .enable  (halo_enable),
    .x_out   (halo_x_out),
    .y_out   (halo_y_out),
    .x_in    (halo_x_in),
    .y_in    (halo_y_in)
  );

  `TILE_STEPS_TILE u_tile_nw (
    .clk             (clk),
    .rst_n           (rst_n),
    .mirror_x        (1'b1),
    .mirror_y        (1'b1),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out[3:0]),
    .ctl_start       (ctl_start),
    .ctl_kind        (ctl_kind),
    .ctl_first       (ctl_first),
    .ctl_sigma_shift (ctl_sigma_shift),
    .ctl_tau_shift   (ctl_tau_shift),
    .ctl_busy        (ctl_busy[0]),
    .ld_valid        (ld_valid_north),
    .ld_data_a       (ld_words[31:0]),
    .ld_data_b       (ld_words[63:32]),
    .ul_req          (ul_req_north),
    .ul_valid        (ul_valid[0]),
    .ul_data_a       (ul_pairs[15:0]),
    .ul_data_b       (ul_pairs[31:16]),
    .halo_x_out      (halo_x_out[31:0]),
    .halo_x_in       (halo_x_in[31:0]),
    .halo_y_out      (halo_y_out[31:0]),
    .halo_y_in       (halo_y_in[31:0]),
    .bist_start      (1'b0),
    .bist_inject     (1'b0),
    .bist_done       (bist_done[0]),
    .bist_fail       (bist_fail[5:0])
  );

  `TILE_STEPS_TILE u_tile_ne (
    .clk             (clk),
    .rst_n           (rst_n),
    .mirror_x        (1'b0),
    .mirror_y        (1'b1),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out[7:4]),
    .ctl_start       (ctl_start),
    .ctl_kind        (ctl_kind),
    .ctl_first       (ctl_first),
    .ctl_sigma_shift (ctl_sigma_shift),
    .ctl_tau_shift   (ctl_tau_shift),
    .ctl_busy        (ctl_busy[1]),
    .ld_valid        (ld_valid_north),
    .ld_data_a       (ld_words[95:64]),
    .ld_data_b       (ld_words[127:96]),
    .ul_req          (ul_req_north),
    .ul_valid        (ul_valid[1]),
    .ul_data_a       (ul_pairs[47:32]),
    .ul_data_b       (ul_pairs[63:48]),
    .halo_x_out      (halo_x_out[63:32]),
    .halo_x_in       (halo_x_in[63:32]),
    .halo_y_out      (halo_y_out[63:32]),
    .halo_y_in       (halo_y_in[63:32]),
    .bist_start      (1'b0),
    .bist_inject     (1'b0),
    .bist_done       (bist_done[1]),
    .bist_fail       (bist_fail[11:6])
  );

  `TILE_STEPS_TILE u_tile_sw (
    .clk             (clk),
    .rst_n           (rst_n),
    .mirror_x        (1'b1),
    .mirror_y        (1'b0),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out[11:8]),
    .ctl_start       (ctl_start),
    .ctl_kind        (ctl_kind),
    .ctl_first       (ctl_first),
    .ctl_sigma_shift (ctl_sigma_shift),
    .ctl_tau_shift   (ctl_tau_shift),
    .ctl_busy        (ctl_busy[2]),
    .ld_valid        (ld_valid_south),
    .ld_data_a       (ld_words[31:0]),
    .ld_data_b       (ld_words[63:32]),
    .ul_req          (ul_req_south),
    .ul_valid        (ul_valid[2]),
    .ul_data_a       (ul_pairs[79:64]),
    .ul_data_b       (ul_pairs[95:80]),
    .halo_x_out      (halo_x_out[95:64]),
    .halo_x_in       (halo_x_in[95:64]),
    .halo_y_out      (halo_y_out[95:64]),
    .halo_y_in       (halo_y_in[95:64]),
    .bist_start      (1'b0),
    .bist_inject     (1'b0),
    .bist_done       (bist_done[2]),
    .bist_fail       (bist_fail[17:12])
  );

  `TILE_STEPS_TILE u_tile_se (
    .clk             (clk),
    .rst_n           (rst_n),
    .mirror_x        (1'b0),
    .mirror_y        (1'b0),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out[15:12]),
    .ctl_start       (ctl_start),
    .ctl_kind        (ctl_kind),
    .ctl_first       (ctl_first),
    .ctl_sigma_shift (ctl_sigma_shift),
    .ctl_tau_shift   (ctl_tau_shift),
    .ctl_busy        (ctl_busy[3]),
    .ld_valid        (ld_valid_south),
    .ld_data_a       (ld_words[95:64]),
    .ld_data_b       (ld_words[127:96]),
    .ul_req          (ul_req_south),
    .ul_valid        (ul_valid[3]),
    .ul_data_a       (ul_pairs[111:96]),
    .ul_data_b       (ul_pairs[127:112]),
    .halo_x_out      (halo_x_out[127:96]),
    .halo_x_in       (halo_x_in[127:96]),
    .halo_y_out      (halo_y_out[127:96]),
    .halo_y_in       (halo_y_in[127:96]),
    .bist_start      (1'b0),
    .bist_inject     (1'b0),
    .bist_done       (bist_done[3]),
    .bist_fail       (bist_fail[23:18])
  );

  // errors, the first few of each kind printed
  typedef enum int {FILES, BUSY, VALID, PIXEL, UNLOAD, KINDS} kind_t;
  int shown [KINDS] = '{default: 0};

  function automatic void check(input bit good, input kind_t kind, input string message);
    checks++;
    if (!good) begin
      errors++;
      if (shown[kind] < SHOWN_ERRORS)
        $display("ERROR [%s] %s (cycle %0d)", width_name, message, cycle);
      shown[kind]++;
    end
  endfunction

  // case files, all ones where a file gave no line
  logic [63:0] load_memory [0:4*PAIRS-1];
  logic [31:0] unload_memory [0:4*PAIRS-1];
  logic [11:0] pass_memory [0:MAX_PASSES-1];
  logic [31:0] count_memory [0:1];
  int          pass_count = 0;

  task automatic read_case();
    for (int index = 0; index < 4 * PAIRS; index++) begin
      load_memory[index] = '1;
      unload_memory[index] = '1;
    end
    for (int index = 0; index < MAX_PASSES; index++)
      pass_memory[index] = '1;
    count_memory[0] = '1;
    count_memory[1] = '1;
    $readmemh({FOLDER, "/counts.hex"}, count_memory);
    $readmemh({FOLDER, "/load.hex"}, load_memory);
    $readmemh({FOLDER, "/unload.hex"}, unload_memory);
    $readmemh({FOLDER, "/passes.hex"}, pass_memory);
    pass_count = int'(count_memory[1]);
    check(count_memory[0] == 32'(W) && pass_count > 0 && pass_count <= MAX_PASSES, FILES,
          $sformatf("%s/counts.hex gives TILE_COLS %0d and %0d passes", FOLDER, count_memory[0], count_memory[1]));
    check(load_memory[4*PAIRS-1] != '1 && unload_memory[4*PAIRS-1] != '1 && pass_memory[pass_count-1] != '1, FILES,
          $sformatf("%s holds 2048 load pairs, 2048 unload pairs and %0d passes", FOLDER, pass_count));
  endtask

  // ctl_busy against the windows that the interface gives each pass. A pass whose window does not
  // join the one before leaves that one's end to be checked as well.
  int unsigned busy_from [4] = '{default: 0};
  int unsigned busy_to [4] = '{default: 0};
  int unsigned earlier_from [4] = '{default: 0};
  int unsigned earlier_to [4] = '{default: 0};
  int unsigned load_end [4];
  int unsigned unload_end [4];
  bit          checking = 1'b0;

  function automatic bit busy_expected(input int tile);
    return (cycle >= busy_from[tile] && cycle < busy_to[tile]) || (cycle >= earlier_from[tile] && cycle < earlier_to[tile]);
  endfunction

  function automatic void open_window(input int tile, input int unsigned start, input int unsigned stop);
    if (busy_to[tile] < start + 2) begin
      earlier_from[tile] = busy_from[tile];
      earlier_to[tile] = busy_to[tile];
      busy_from[tile] = start + 2;
    end
    busy_to[tile] = stop;
  endfunction

  function automatic void close_transfer(input int tile);
    if (load_end[tile] != OPEN && unload_end[tile] != OPEN)
      busy_to[tile] = (load_end[tile] > unload_end[tile]) ? load_end[tile] : unload_end[tile];
  endfunction

  // unload pairs against the case, and ul_valid exactly 4 cycles after ul_req
  logic [UNLOAD_LATENCY-1:0] request_history [4] = '{default: '0};
  int received [4] = '{default: 0};
  int wrong [4] = '{default: 0};

  always @(posedge clk) begin : monitor
    logic requested;
    logic [31:0] expected;
    logic [31:0] got;
    int pair;
    if (checking) begin
      for (int tile = 0; tile < 4; tile++) begin
        check(ctl_busy[tile] === busy_expected(tile), BUSY,
              $sformatf("%s ctl_busy %b, expected 1 from %0d to %0d and from %0d to %0d", TILE_NAMES[tile],
                        ctl_busy[tile], earlier_from[tile], earlier_to[tile] - 1, busy_from[tile], busy_to[tile] - 1));

        check(ul_valid[tile] === request_history[tile][UNLOAD_LATENCY-1], VALID,
              $sformatf("%s ul_valid %b, ul_req 4 cycles before %b", TILE_NAMES[tile], ul_valid[tile],
                        request_history[tile][UNLOAD_LATENCY-1]));
        requested = (tile < 2) ? ul_req_north : ul_req_south;
        request_history[tile] = {request_history[tile][UNLOAD_LATENCY-2:0], requested};

        if (ul_valid[tile] === 1'b1) begin
          pair = received[tile];
          expected = (pair < PAIRS) ? unload_memory[tile*PAIRS+pair] : 'x;
          got = ul_pairs[32*tile +: 32];
          if (got !== expected)
            wrong[tile]++;
          check(got === expected, PIXEL,
                $sformatf("%s pair %0d (x %0d, y %0d): u %h %h, expected %h %h", TILE_NAMES[tile], pair,
                          W * (tile & 1) + 2 * (pair % (W / 2)), (PAIRS * 2 / W) * (tile >> 1) + pair / (W / 2),
                          got[15:0], got[31:16], expected[15:0], expected[31:16]));
          received[tile]++;
        end
      end
    end
  end

  // pass starts. The step and kind inputs carry noise outside the start cycle, since the tile
  // must take them with ctl_start only.
  int unsigned last_start = 0;

  task automatic next_cycle();
    @(negedge clk);
    ctl_start = 1'b0;
    {ctl_kind, ctl_first, ctl_sigma_shift, ctl_tau_shift} = 11'($urandom);
  endtask

  task automatic start_pass(input logic [1:0] kind, input logic [11:0] steps);
    last_start = cycle;
    ctl_start = 1'b1;
    ctl_kind = kind;
    {ctl_first, ctl_sigma_shift, ctl_tau_shift} = {steps[8], steps[7:0]};
  endtask

  // ctl_busy reads low for two cycles after a start, as in tvd_sequencer
  task automatic wait_idle();
    while (cycle < last_start + 3 || ctl_busy !== 4'b0000)
      next_cycle();
    next_cycle();
  endtask

  function automatic bit stalled();
    return stall_percent > 0 && int'($urandom_range(99)) < stall_percent;
  endfunction

  // load and unload, one pair a cycle unless stalled, north tiles first as tvd_distribute and
  // tvd_collect give them
  int load_pair = 2 * PAIRS;
  int unload_pair = 2 * PAIRS;

  function automatic void load_step();
    int half;
    int pair;
    if (load_pair >= 2 * PAIRS || stalled()) begin
      {ld_valid_south, ld_valid_north} = 2'b00;
      ld_words = {$urandom, $urandom, $urandom, $urandom};
      return;
    end
    half = load_pair / PAIRS;
    pair = load_pair % PAIRS;
    {ld_valid_south, ld_valid_north} = (half == 0) ? 2'b01 : 2'b10;
    ld_words = {load_memory[(2*half+1)*PAIRS+pair], load_memory[2*half*PAIRS+pair]};
    load_pair++;
    if (pair == PAIRS - 1) begin
      load_end[2*half] = cycle + 2;
      load_end[2*half+1] = cycle + 2;
      close_transfer(2 * half);
      close_transfer(2 * half + 1);
    end
  endfunction

  function automatic void unload_step();
    int half;
    if (unload_pair >= 2 * PAIRS || stalled()) begin
      {ul_req_south, ul_req_north} = 2'b00;
      return;
    end
    half = unload_pair / PAIRS;
    {ul_req_south, ul_req_north} = (half == 0) ? 2'b01 : 2'b10;
    unload_pair++;
    if (unload_pair % PAIRS == 0) begin
      unload_end[2*half] = cycle + UNLOAD_LATENCY + 1;
      unload_end[2*half+1] = cycle + UNLOAD_LATENCY + 1;
      close_transfer(2 * half);
      close_transfer(2 * half + 1);
    end
  endfunction

  task automatic transfer_pass(input logic [1:0] kind);
    for (int tile = 0; tile < 4; tile++) begin
      load_end[tile] = (kind == KIND_UNLOAD) ? 0 : OPEN;
      unload_end[tile] = (kind == KIND_LOAD) ? 0 : OPEN;
      open_window(tile, cycle, OPEN);
      received[tile] = 0;
      wrong[tile] = 0;
    end
    load_pair = (kind == KIND_UNLOAD) ? 2 * PAIRS : 0;
    unload_pair = (kind == KIND_LOAD) ? 2 * PAIRS : 0;

    // the halo runs from the first ITER start to the unload start, as tvd_sequencer enables it
    if (kind != KIND_LOAD)
      halo_enable = 1'b0;

    start_pass(kind, 12'($urandom));
    while (load_pair < 2 * PAIRS || unload_pair < 2 * PAIRS) begin
      load_step();
      unload_step();
      next_cycle();
    end
    load_step();
    unload_step();
  endtask

  task automatic check_unload();
    wait_idle();
    for (int tile = 0; tile < 4; tile++)
      check(received[tile] == PAIRS && wrong[tile] == 0, UNLOAD,
            $sformatf("%s unload: %0d of %0d pairs, %0d differ from the case", TILE_NAMES[tile], received[tile],
                      PAIRS, wrong[tile]));
    $display("[%s] unload at cycle %0d: %0d, %0d, %0d and %0d of %0d pairs differ from the case", width_name, cycle,
             wrong[0], wrong[1], wrong[2], wrong[3], PAIRS);
  endtask

  // every ITER start is exactly PASS_CYCLES + gap after the one before
  task automatic iterate_group();
    int unsigned first_start;
    wait_idle();
    first_start = cycle;
    halo_enable = 1'b1;
    for (int pass = 0; pass < pass_count; pass++) begin
      while (cycle < first_start + pass * (PASS_CYCLES + gap))
        next_cycle();
      $display("[%s] ITER %0d at cycle %0d: first %0d, sigma %0d, tau %0d", width_name, pass, cycle,
               pass_memory[pass][8], pass_memory[pass][7:4], pass_memory[pass][3:0]);
      for (int tile = 0; tile < 4; tile++)
        open_window(tile, cycle, cycle + ITER_BUSY_CYCLES);
      start_pass(KIND_ITER, pass_memory[pass]);
      next_cycle();
    end
  endtask

  initial begin : main
    done = 1'b0;
    errors = 0;
    checks = 0;
    read_case();
    wait (go);
    @(negedge clk);
    checking = 1'b1;

    // the group twice, the second load in the pass that unloads the first
    $display("[%s] LOAD at cycle %0d", width_name, cycle);
    transfer_pass(KIND_LOAD);
    iterate_group();
    wait_idle();
    $display("[%s] LOAD_UNLOAD at cycle %0d", width_name, cycle);
    transfer_pass(KIND_LOAD_UNLOAD);
    check_unload();
    iterate_group();
    wait_idle();
    $display("[%s] UNLOAD at cycle %0d", width_name, cycle);
    transfer_pass(KIND_UNLOAD);
    check_unload();
    done = 1'b1;
  end

endmodule

module tvd_tile_steps_tb;

  // run settings
  real clk_period = 9.708;
  int  gap = 0;
  int  stall_percent = 0;
  int  seed = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  bit   go = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 9.708;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // both widths run side by side from the same reset
  int unsigned cycle = 0;
  bit done_wide;
  int errors_wide;
  int checks_wide;
  bit done_narrow = 1'b1;
  int errors_narrow = 0;
  int checks_narrow = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  tvd_tile_steps_group #(
    .TILE_COLS (32),
    .FOLDER    ("tests/cases/tile_steps")
  ) u_wide (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .go            (go),
    .gap           (gap),
    .stall_percent (stall_percent),
    .done          (done_wide),
    .errors        (errors_wide),
    .checks        (checks_wide)
  );

`ifdef TILE_STEPS_W16
  tvd_tile_steps_group #(
    .TILE_COLS (16),
    .FOLDER    ("tests/cases/tile_steps_w16")
  ) u_narrow (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .go            (go),
    .gap           (gap),
    .stall_percent (stall_percent),
    .done          (done_narrow),
    .errors        (errors_narrow),
    .checks        (checks_narrow)
  );
`endif

  // watchdog from the two rounds, the gaps and the stall share
  int unsigned watchdog_cycles;

  task automatic finish_run(input string reason);
    int errors;
    errors = errors_wide + errors_narrow;
`ifdef TILE_STEPS_W16
    $display("%s at cycle %0d: W=32 %0d checks, %0d failed; W=16 %0d checks, %0d failed", reason, cycle,
             checks_wide, errors_wide, checks_narrow, errors_narrow);
`else
    $display("%s at cycle %0d: W=32 %0d checks, %0d failed", reason, cycle, checks_wide, errors_wide);
`endif
    if (errors == 0 && checks_wide > 0 && done_wide && done_narrow) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
  endtask

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: W=32 done %b, W=16 done %b after %0d cycles", done_wide, done_narrow, cycle);
      finish_run("watchdog");
    end

  initial begin : main
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (stall_percent > 90)
      stall_percent = 90;
    watchdog_cycles = 2 * (6 * (1024 + gap) + 4 * 1024 * 100 / (100 - stall_percent)) + 5000;
    $display("clk %0.3f ns, ITER starts %0d cycles apart, stalls %0d%%", clk_period, 1024 + gap, stall_percent);

    // rst_n falls after time zero, so that its edge clears the flops before the first clock edge, and is
    // held past the four cycles the interface asks; the tiles' own synchronizers follow
    #1;
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    go = 1'b1;

    wait (done_wide && done_narrow);
    finish_run("finished");
  end

endmodule
