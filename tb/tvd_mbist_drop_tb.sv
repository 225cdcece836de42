`timescale 1ns/1ps

module tvd_mbist_drop_tb;

  localparam int MARCH_CYCLES = 10246;
  localparam int GROUP_BEATS = 1024;
  localparam int STATUS_BITS = 28;
  localparam int RESET_CLK_CYCLES = 4;
  localparam int RESET_TCK_CYCLES = 2;
  localparam int DROP_TRIALS = 12;
  localparam int REOPEN_PHASES = 10;
  localparam int SWEEP_CAPTURES = 9;
  localparam int SWEEP_LEAD_EDGES = 22;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [27:0] STATUS_BUSY = 28'h0000002;
  localparam logic [27:0] RESULT_CLEAN = 28'h0000001;
  localparam logic [27:0] RESULT_INJECT = 28'h0104105;

  // run settings
  real clk_period = 9.708;
  real tck_period = 50.0;
  real tck_phase = 7.3;
  string test_name = "drop_write";
  int unsigned seed = 1;
  int unsigned first_inject = 1;

  // clocks
  logic clk = 1'b0;
  logic tck = 1'b0;
  bit tck_on = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 9.708;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // tck may be parked low in Run-Test/Idle, and rises as soon as it runs again
  initial begin
    if (!$value$plusargs("tck_phase_ns=%f", tck_phase))
      tck_phase = 7.3;
    #(tck_phase);
    forever begin
      wait (tck_on);
      tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
      #(tck_period / 2.0);
    end
  end

  // design under test
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  logic m_axis_tready = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire tdo_en;
  wire [19:0] scan_out;

  tvd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'b0),
    .scan_out(scan_out)
  );

  // cycle count, errors and watchdog
  int unsigned cycle = 0;
  real clk_rise_ns = 0.0;
  int errors = 0;
  int checks = 0;
  bit finished = 1'b0;
  int unsigned watchdog_cycles = 30000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise_ns = $realtime;
  end

  always @(posedge clk)
    if (!finished && cycle > watchdog_cycles) begin
      finished = 1'b1;
      $display("ERROR [%s] watchdog: no verdict after %0d clk cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end

  function automatic void check(input bit good, input string message);
    checks++;
    if (!good) begin
      errors++;
      if (errors <= 20)
        $display("ERROR [%s] %s (clk cycle %0d)", test_name, message, cycle);
    end
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("run %s: %0d checks, %0d failed, %0d input beats accepted, %0d clk cycles",
             test_name, checks, errors, beats_accepted, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // random numbers
  int unsigned random_state = 1;

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + random_state % (high - low + 1);
  endfunction

  // input stream source
  logic [65:0] send_queue [$];
  int unsigned beats_accepted = 0;
  int unsigned first_accept_cycle = 0;

  always @(posedge clk) begin : source
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      void'(send_queue.pop_front());
      if (beats_accepted == 0)
        first_accept_cycle = cycle + 1;
      beats_accepted++;
    end
    if (send_queue.size() != 0) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= send_queue[0];
    end else begin
      s_axis_tvalid <= 1'b0;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= '0;
    end
  end

  function automatic void queue_group();
    logic [15:0] base;
    for (int beat = 0; beat < GROUP_BEATS; beat++) begin
      base = 16'(beat * 4);
      send_queue.push_back({1'b0, beat == GROUP_BEATS - 1, base + 16'd3, base + 16'd2, base + 16'd1, base});
    end
  endfunction

  // s_axis_tready, sampled after each rising clk edge
  int unsigned ready_rise_cycle = 0;
  bit ready_seen = 1'b0;
  bit closed_check = 1'b0;
  bit closed_reported = 1'b0;
  int unsigned closed_until = '1;
  string closed_what = "";

  always @(negedge clk) begin
    if (s_axis_tready === 1'b1 && !ready_seen)
      ready_rise_cycle = cycle;
    ready_seen = s_axis_tready === 1'b1;
    if (closed_check && ready_seen && cycle < closed_until && !closed_reported) begin
      closed_reported = 1'b1;
      check(1'b0, $sformatf("%s: s_axis_tready 1 at clk edge %0d, before the second test's end", closed_what, cycle));
    end
  end

  task automatic wait_reopen(input int unsigned after, input int unsigned limit, input string what);
    while (!(ready_seen && ready_rise_cycle > after) && cycle < after + limit)
      @(negedge clk);
    if (!(ready_seen && ready_rise_cycle > after)) begin
      check(1'b0, $sformatf("%s: the input did not reopen within %0d cycles", what, limit));
      finish_run();
    end
  endtask

  task automatic wait_cycle(input int unsigned target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // tap driver
  int unsigned capture_cycle = 0;
  real update_ns = 0.0;
  int unsigned update_cycle = 0;
  real update_phase_ns = 0.0;

  task automatic tap_step(input bit mode, input bit data, output bit sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_load_ir(input logic [3:0] value);
    logic [3:0] captured;
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++)
      tap_step(index == 3, value[index], captured[index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    check(captured === IR_CAPTURE, $sformatf("IR capture value %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_scan_dr(input logic [27:0] value, input int length, output logic [27:0] captured);
    bit unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_cycle = cycle;
    for (int index = 0; index < length; index++)
      tap_step(index == length - 1, value[index], captured[index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    update_ns = $realtime;
    update_cycle = cycle;
    update_phase_ns = update_ns - clk_rise_ns;
  endtask

  task automatic read_status(output logic [27:0] status);
    tap_scan_dr('0, STATUS_BITS, status);
  endtask

  task automatic write_control(input bit inject, input bit request);
    logic [27:0] captured;
    tap_load_ir(IR_MBIST_CTRL);
    tap_scan_dr({26'h0, inject, request}, 2, captured);
  endtask

  // trst_n low for 2 tck cycles, released with tms high
  task automatic pulse_trst();
    bit unused;
    @(posedge tck);
    #(tck_period / 10.0);
    trst_n = 1'b0;
    update_cycle = cycle;
    repeat (RESET_TCK_CYCLES) begin
      @(negedge tck);
      tms = 1'b1;
      @(posedge tck);
    end
    #(tck_period / 10.0);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic park_tck();
    @(negedge tck);
    tck_on = 1'b0;
    tms = 1'b0;
    #(tck_period / 2.0);
  endtask

  // polls MBIST_STATUS until done, and checks busy in every capture before it
  task automatic poll_done(input int unsigned limit, input string what, output logic [27:0] status);
    int unsigned start;
    start = cycle;
    tap_load_ir(IR_MBIST_STATUS);
    forever begin
      read_status(status);
      if (status[0] === 1'b1)
        break;
      check(status === STATUS_BUSY, $sformatf("%s: MBIST_STATUS %h before done, expected busy alone", what, status));
      if (cycle - start > limit) begin
        check(1'b0, $sformatf("%s: no done within %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  // done and busy captured every 6 tck cycles from a parked tck. Rising edge SWEEP_LEAD_EDGES of the
  // restarted tck lands at end_ns + offset_ns, and the fourth capture comes three edges later, the
  // first capture that can read a done taken by the status synchronizer at that edge.
  bit sweep_done [SWEEP_CAPTURES];
  bit sweep_busy [SWEEP_CAPTURES];
  int unsigned sweep_cycle [SWEEP_CAPTURES];

  task automatic sweep(input real end_ns, input real offset_ns);
    bit unused;
    real restart_ns;
    restart_ns = end_ns + offset_ns - SWEEP_LEAD_EDGES * tck_period;
    if (restart_ns < $realtime + 1.0) begin
      check(1'b0, $sformatf("sweep starts at %0.1f ns, already past", restart_ns));
      finish_run();
    end
    #(restart_ns - $realtime);
    tck_on = 1'b1;
    repeat (4) tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    for (int index = 0; index < SWEEP_CAPTURES; index++) begin
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      sweep_cycle[index] = cycle;
      tap_step(1'b0, 1'b0, sweep_done[index]);
      tap_step(1'b1, 1'b0, sweep_busy[index]);
      tap_step(1'b1, 1'b0, unused);
      tap_step(index != SWEEP_CAPTURES - 1, 1'b0, unused);
    end
  endtask

  // reopen figures and the predicted end of a test
  int unsigned reopen_cycles = 0;
  int unsigned reopen_min = '1;
  int unsigned reopen_max = 0;
  int unsigned drop_reopen_min = '1;
  int unsigned drop_reopen_max = 0;

  task automatic predicted_end(input int unsigned request_cycle, output real end_ns);
    int unsigned target;
    target = request_cycle + reopen_cycles;
    @(negedge clk);
    wait_cycle(target - 120);
    end_ns = clk_rise_ns + real'(int'(target) - int'(cycle)) * clk_period;
  endtask

  function automatic void note_reopen(input int unsigned cycles, input real phase_ns, input string what);
    $display("%s: input reopened %0d clk cycles after the Update-DR edge, which came %0.3f ns after a clk edge",
             what, cycles, phase_ns);
    if (cycles < reopen_min)
      reopen_min = cycles;
    if (cycles > reopen_max)
      reopen_max = cycles;
  endfunction

  // a held request with the input idle, polled as a tester would
  task automatic held_request(input bit inject);
    logic [27:0] status;
    int unsigned request_cycle;
    real phase_ns;
    string what;
    what = $sformatf("held request, inject %0d", inject);
    write_control(inject, 1'b1);
    request_cycle = update_cycle;
    phase_ns = update_phase_ns;
    poll_done(MARCH_CYCLES + 2000, what, status);
    check(status === (inject ? RESULT_INJECT : RESULT_CLEAN),
          $sformatf("%s: MBIST_STATUS %h, expected %h", what, status, inject ? RESULT_INJECT : RESULT_CLEAN));
    reopen_cycles = ready_rise_cycle - request_cycle;
    check(ready_seen && reopen_cycles > MARCH_CYCLES && reopen_cycles < MARCH_CYCLES + 20,
          $sformatf("%s: input reopened %0d cycles after the request", what, reopen_cycles));
    check(capture_cycle > ready_rise_cycle, $sformatf("%s: done captured before the input reopened", what));
    note_reopen(reopen_cycles, phase_ns, what);
    $display("FIGURE mbist_reopen_cycles %0d", reopen_cycles);
    write_control(1'b0, 1'b0);
    tap_load_ir(IR_MBIST_STATUS);
    read_status(status);
    check(status === 28'h0, $sformatf("%s: MBIST_STATUS %h after the request fell, expected 0", what, status));
  endtask

  // the sweep must read done over a held request's end, or its clean reads after a drop mean nothing
  task automatic held_sweep(input bit inject, input real offset_ns);
    logic [27:0] status;
    int unsigned request_cycle;
    real phase_ns;
    real end_ns;
    string what;
    what = $sformatf("swept held request, inject %0d", inject);
    write_control(inject, 1'b1);
    request_cycle = update_cycle;
    phase_ns = update_phase_ns;
    tap_load_ir(IR_MBIST_STATUS);
    park_tck();
    predicted_end(request_cycle, end_ns);
    sweep(end_ns, offset_ns);
    for (int index = 0; index < SWEEP_CAPTURES; index++) begin
      if (index < 3)
        check(!sweep_done[index] && sweep_busy[index],
              $sformatf("%s: capture %0d read done %b busy %b before the end", what, index, sweep_done[index], sweep_busy[index]));
      if (index > 3)
        check(sweep_done[index] && !sweep_busy[index],
              $sformatf("%s: capture %0d read done %b busy %b after the end", what, index, sweep_done[index], sweep_busy[index]));
    end
    note_reopen(ready_rise_cycle - request_cycle, phase_ns, what);
    read_status(status);
    check(status === (inject ? RESULT_INJECT : RESULT_CLEAN),
          $sformatf("%s: MBIST_STATUS %h, expected %h", what, status, inject ? RESULT_INJECT : RESULT_CLEAN));
    write_control(1'b0, 1'b0);
  endtask

  // a request dropped 1,000 to 2,000 cycles into its test, then a sweep of captures over the test's end
  task automatic dropped_request(input int trial, input bit by_trst, input bit inject, input real offset_ns);
    logic [27:0] status;
    int unsigned request_cycle;
    int unsigned drop_cycle;
    int unsigned reopened;
    real end_ns;
    string what;
    string how;
    how = by_trst ? "trst_n" : "MBIST_CTRL = 0";
    what = $sformatf("trial %0d, inject %0d, dropped by %s", trial, inject, how);
    write_control(inject, 1'b1);
    request_cycle = update_cycle;
    drop_cycle = request_cycle + pick(1000, 2000);
    if (by_trst) begin
      wait_cycle(drop_cycle);
      pulse_trst();
    end else begin
      wait_cycle(drop_cycle - 88);
      write_control(1'b0, 1'b0);
    end
    drop_cycle = update_cycle;
    check(drop_cycle - request_cycle >= 990 && drop_cycle - request_cycle <= 2010,
          $sformatf("%s: dropped %0d cycles after the request", what, drop_cycle - request_cycle));
    tap_load_ir(IR_MBIST_STATUS);
    read_status(status);
    check(status === STATUS_BUSY, $sformatf("%s: MBIST_STATUS %h after the drop, expected busy alone", what, status));

    park_tck();
    predicted_end(request_cycle, end_ns);
    sweep(end_ns, offset_ns);
    for (int index = 0; index < SWEEP_CAPTURES; index++)
      check(!sweep_done[index],
            $sformatf("%s: capture %0d read done 1 after a dropped request, %0d clk cycles after the held request's reopen",
                      what, index, int'(sweep_cycle[index]) - int'(request_cycle + reopen_cycles)));
    check(sweep_busy[0], $sformatf("%s: first capture, %0d cycles before the end, read busy 0", what,
                                   int'(request_cycle + reopen_cycles) - int'(sweep_cycle[0])));
    check(!sweep_busy[SWEEP_CAPTURES - 1], $sformatf("%s: last capture read busy 1", what));
    read_status(status);
    check(status === 28'h0, $sformatf("%s: MBIST_STATUS %h after the test, expected 0", what, status));

    reopened = ready_rise_cycle - request_cycle;
    if (reopened < drop_reopen_min)
      drop_reopen_min = reopened;
    if (reopened > drop_reopen_max)
      drop_reopen_max = reopened;
    check(ready_seen && reopened >= reopen_cycles && reopened <= reopen_cycles + 8,
          $sformatf("%s: input reopened %0d cycles after the request, a held request's test ends at %0d",
                    what, reopened, reopen_cycles));
    $display("%s after %0d cycles: no done in %0d captures from %0d to %0d cycles about the end, input reopened after %0d cycles",
             what, drop_cycle - request_cycle, SWEEP_CAPTURES,
             int'(sweep_cycle[0]) - int'(request_cycle + reopen_cycles),
             int'(sweep_cycle[SWEEP_CAPTURES - 1]) - int'(request_cycle + reopen_cycles), reopened);
  endtask

  task automatic run_drop(input bit by_trst);
    real offset_ns;
    real fraction;
    watchdog_cycles = (DROP_TRIALS + 3) * (MARCH_CYCLES + 600);
    fraction = 0.1 + 0.8 * real'(pick(0, 999)) / 1000.0;
    held_request(first_inject[0]);
    held_sweep(!first_inject[0], clk_period * (0.25 + 0.5 * fraction));

    // offsets step by a quarter of a clk period over three periods about the end, so four trials put
    // a tck edge inside the first clk cycle after it, where release 2.0 showed done for one cycle
    for (int trial = 0; trial < DROP_TRIALS; trial++) begin
      offset_ns = clk_period * (-1.5 + 0.25 * (real'(trial) + fraction));
      dropped_request(trial, by_trst, first_inject[0] ^ trial[0], offset_ns);
    end
    $display("FIGURE mbist_reopen_min_cycles %0d", reopen_min);
    $display("FIGURE mbist_reopen_max_cycles %0d", reopen_max);
    $display("FIGURE mbist_drop_reopen_min_cycles %0d", drop_reopen_min);
    $display("FIGURE mbist_drop_reopen_max_cycles %0d", drop_reopen_max);
  endtask

  // held requests whose Update-DR edge lands at phases spread over the clk period, two of them
  // 2 ps from a clk edge. The write takes 17 tck edges from the restart.
  task automatic run_reopen();
    real phase_ns;
    real offset_ns;
    watchdog_cycles = REOPEN_PHASES * (MARCH_CYCLES + 600) + 2000;
    for (int index = 0; index < REOPEN_PHASES; index++) begin
      if (index == REOPEN_PHASES - 2)
        phase_ns = 0.002;
      else if (index == REOPEN_PHASES - 1)
        phase_ns = clk_period - 0.002;
      else
        phase_ns = clk_period * (real'(index) + 0.5) / real'(REOPEN_PHASES - 2);
      offset_ns = phase_ns - 17.0 * tck_period;
      while (offset_ns < 0.0)
        offset_ns += clk_period;
      park_tck();
      @(posedge clk);
      #(offset_ns);
      tck_on = 1'b1;
      held_request(index[0]);
    end
    $display("FIGURE mbist_reopen_min_cycles %0d", reopen_min);
    $display("FIGURE mbist_reopen_max_cycles %0d", reopen_max);
  endtask

  // request, drop and request again with the other inject value while the first test runs
  task automatic run_raise_again(input bit inject);
    logic [27:0] status;
    logic [27:0] expected;
    int unsigned first_cycle;
    int unsigned drop_cycle;
    int unsigned raise_cycle;
    int unsigned done_cycle;
    string what;
    what = $sformatf("inject %0d, dropped, raised with inject %0d", inject, !inject);
    expected = inject ? RESULT_CLEAN : RESULT_INJECT;
    watchdog_cycles = 3 * MARCH_CYCLES + 8000;

    write_control(inject, 1'b1);
    first_cycle = update_cycle;
    wait_cycle(first_cycle + 8);
    check(s_axis_tready === 1'b0, $sformatf("%s: input still open 8 cycles after the request", what));
    @(negedge clk);
    queue_group();
    closed_what = what;
    closed_check = 1'b1;
    tap_load_ir(IR_MBIST_STATUS);
    read_status(status);
    check(status === STATUS_BUSY, $sformatf("%s: MBIST_STATUS %h after the request, expected busy alone", what, status));

    wait_cycle(first_cycle + pick(1000, 4000) - 88);
    write_control(1'b0, 1'b0);
    drop_cycle = update_cycle;
    tap_load_ir(IR_MBIST_STATUS);
    read_status(status);
    check(status === STATUS_BUSY, $sformatf("%s: MBIST_STATUS %h after the drop, expected busy alone", what, status));

    wait_cycle(drop_cycle + pick(200, 2200) - 88);
    write_control(!inject, 1'b1);
    raise_cycle = update_cycle;
    closed_until = raise_cycle + MARCH_CYCLES;
    check(raise_cycle - first_cycle < MARCH_CYCLES - 1000,
          $sformatf("%s: raised again %0d cycles after the first request, too late for its March", what, raise_cycle - first_cycle));
    $display("%s: dropped %0d cycles after the request, raised again %0d cycles after the drop", what,
             drop_cycle - first_cycle, raise_cycle - drop_cycle);

    poll_done(2 * MARCH_CYCLES + 2000, what, status);
    done_cycle = capture_cycle;
    check(done_cycle >= raise_cycle + MARCH_CYCLES,
          $sformatf("%s: done captured %0d cycles after the second request, under one March", what, done_cycle - raise_cycle));
    check(status === expected, $sformatf("%s: MBIST_STATUS %h at done, expected %h", what, status, expected));
    $display("%s: done captured %0d cycles after the second request, MBIST_STATUS %h", what, done_cycle - raise_cycle, status);

    wait_reopen(first_cycle, 3 * MARCH_CYCLES, what);
    check(ready_rise_cycle >= raise_cycle + MARCH_CYCLES,
          $sformatf("%s: input reopened %0d cycles after the second request", what, ready_rise_cycle - raise_cycle));
    while (beats_accepted < GROUP_BEATS && cycle < done_cycle + 2 * GROUP_BEATS)
      @(negedge clk);
    check(beats_accepted == GROUP_BEATS, $sformatf("%s: %0d of %0d beats accepted after the tests", what, beats_accepted, GROUP_BEATS));
    check(first_accept_cycle >= raise_cycle + MARCH_CYCLES,
          $sformatf("%s: first beat accepted %0d cycles after the second request, before its test ended", what,
                    first_accept_cycle - raise_cycle));
    $display("%s: input reopened %0d cycles after the second request, first beat accepted at clk edge %0d",
             what, ready_rise_cycle - raise_cycle, first_accept_cycle);
    closed_check = 1'b0;

    write_control(1'b0, 1'b0);
    tap_load_ir(IR_MBIST_STATUS);
    read_status(status);
    check(status === 28'h0, $sformatf("%s: MBIST_STATUS %h after the request fell, expected 0", what, status));
  endtask

  // power-on resets
  task automatic power_on();
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (RESET_CLK_CYCLES + 4) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        bit unused;
        repeat (RESET_TCK_CYCLES + 1) @(posedge tck);
        #(tck_period / 4.0);
        trst_n = 1'b1;
        tap_step(1'b0, 1'b0, unused);
      end
    join
    repeat (4) @(posedge clk);
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject=%d", first_inject));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    void'(pick(0, 1));
    $display("run %s: seed %0d, clk %0.3f ns, tck %0.1f ns from %0.1f ns", test_name, seed, clk_period, tck_period, tck_phase);
    power_on();
    case (test_name)
      "raise_again": run_raise_again(first_inject[0]);
      "drop_write": run_drop(1'b0);
      "drop_trst": run_drop(1'b1);
      "reopen": run_reopen();
      default: check(1'b0, $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
