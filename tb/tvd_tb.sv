`timescale 1ns/1ps

module tvd_tb;

  localparam int DEPTH = 8192;
  localparam int PASS_CYCLES = 1024;
  localparam int GROUP_CYCLES_GOAL = 9300;
  localparam int RESET_CLK_CYCLES = 4;
  localparam int RESET_TCK_CYCLES = 2;
  localparam int SWEEP_POINTS = 10;
  localparam int MBIST_LIMIT_CYCLES = 100000;
  localparam logic [31:0] IDCODE = 32'h2007_0001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int STATUS_BITS = 28;
  localparam int FRAMING_BIT = 26;
  localparam int ADDRESS_BIT = 27;
  localparam int ADDRESSES = 256;

  // inject plants a fail in u_mem_u port A of every tile, bit 0 of each tile's six flags
  localparam logic [23:0] PLANTED_FAIL = 24'h041041;
  localparam logic [7:0] ADDRESS_ITERATIONS = 8'h22;

  // run settings
  string test_name = "workload";
  string case_override = "";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  real clk_period = 9.708;
  real tck_period = 50.0;
  real tck_phase = 7.3;
  bit scan_mode = 1'b0;
  int release_quiet_cycles = 2;

  // clocks
  logic clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 9.708;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // tck, asynchronous to clk
  initial begin
    if (!$value$plusargs("tck_phase_ns=%f", tck_phase))
      tck_phase = 7.3;
    #(tck_phase);
    forever #(tck_period / 2.0) tck = ~tck;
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
  logic m_axis_tready = 1'b0;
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
    .scan_mode(scan_mode),
    .scan_in(20'b0),
    .scan_out(scan_out)
  );

  // cycle count and errors
  int unsigned cycle = 0;
  int errors = 0;
  bit finished = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR [%s] clk cycle %0d (%0.1f ns): %s", test_name, cycle, $realtime, message);
  endfunction

  function automatic int unsigned step_random(inout int unsigned state);
    if (state == 0)
      state = 32'h1;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (step_random(state) % 100) < percent;
  endfunction

  int unsigned test_random = 32'h1234_5678;
  int unsigned source_random = 32'h2545_f491;
  int unsigned sink_random = 32'h9e37_79b9;

  // watchdog
  int unsigned watchdog_cycles = 100000;

  always @(posedge clk)
    if (!finished && (cycle > watchdog_cycles || errors >= 40)) begin
      if (errors >= 40)
        $display("run %s stopped after %0d errors", test_name, errors);
      else
        $display("ERROR [%s] watchdog: no verdict after %0d clk cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // case files
  logic [65:0] in_memory [0:DEPTH-1];
  logic [65:0] out_memory [0:DEPTH-1];
  logic [31:0] count_memory [0:5];
  string case_name = "";
  int in_count = 0;
  int out_count = 0;
  int group_count = 0;
  bit framing_expected = 1'b0;
  bit address_expected = 1'b0;
  int unsigned case_cycles = 0;
  int last_iterations = 8;

  function automatic int unsigned estimate_cycles();
    int unsigned total;
    int iterations;
    bit in_packet;
    bit config_packet;
    total = PASS_CYCLES;
    iterations = 8;
    in_packet = 1'b0;
    config_packet = 1'b0;
    for (int index = 0; index < in_count; index++) begin
      if (!in_packet) begin
        config_packet = in_memory[index][65];
        if (!config_packet) begin
          total += (iterations + 1) * PASS_CYCLES + 200;
          last_iterations = iterations;
        end
      end
      if (config_packet && in_memory[index][7:0] == ADDRESS_ITERATIONS)
        iterations = (in_memory[index][35:32] == 0) ? 1 : int'(in_memory[index][35:32]);
      in_packet = !in_memory[index][64];
    end
    return total;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;

    // all ones marks a word that the file did not give, since a two-state simulator has no x
    for (int index = 0; index < 6; index++)
      count_memory[index] = '1;
    $readmemh({folder, "/counts.hex"}, count_memory);
    if ($isunknown(count_memory[0]) || $isunknown(count_memory[5]) || count_memory[0] == '1 || count_memory[5] > 1) begin
      fail({"cannot read six words from ", folder, "/counts.hex"});
      finish_run();
    end
    in_count = count_memory[0];
    out_count = count_memory[1];
    group_count = count_memory[2];
    framing_expected = count_memory[3][0];
    address_expected = count_memory[5][0];
    if (in_count > DEPTH || out_count > DEPTH) begin
      fail($sformatf("case %s is larger than %0d beats", name, DEPTH));
      finish_run();
    end
    $readmemh({folder, "/in.hex"}, in_memory, 0, in_count - 1);
    $readmemh({folder, "/out.hex"}, out_memory, 0, out_count - 1);
    for (int index = 0; index < in_count; index++)
      if ($isunknown(in_memory[index])) begin
        fail($sformatf("%s/in.hex has no beat %0d", folder, index));
        finish_run();
      end
    for (int index = 0; index < out_count; index++)
      if ($isunknown(out_memory[index])) begin
        fail($sformatf("%s/out.hex has no beat %0d", folder, index));
        finish_run();
      end
    case_cycles = estimate_cycles();
    $display("case %s: %0d beats in, %0d out, %0d groups, about %0d cycles", name, in_count, out_count, group_count, case_cycles);
  endtask

  function automatic string pick_case(input string name);
    return (case_override != "") ? case_override : name;
  endfunction

  // stream inputs move on the rising clk edge, or later in the cycle to expose a combinational path
  real input_delay = 0.0;

  // input stream source
  logic [65:0] send_queue [$];
  bit source_on = 1'b0;
  bit source_refresh = 1'b0;
  int source_rate = 100;
  int unsigned beats_accepted = 0;
  bit input_in_packet = 1'b0;
  bit input_pixels = 1'b0;
  bit watch_close = 1'b0;
  int unsigned input_first_cycle [$];
  real input_last_ns [$];
  real input_close_ns [$];
  bit record_tready = 1'b0;
  real tready_high_ns [$];

  function automatic logic [65:0] junk_beat();
    return {step_random(source_random), step_random(source_random), step_random(source_random)};
  endfunction

  function automatic void note_input_beat(input logic [65:0] beat);
    beats_accepted++;
    if (!input_in_packet) begin
      input_pixels = !beat[65];
      if (input_pixels) begin
        input_first_cycle.push_back(cycle);
        if (watch_close)
          input_close_ns.push_back($realtime);
        watch_close = 1'b0;
      end
    end
    input_in_packet = !beat[64];
    if (beat[64] && input_pixels) begin
      input_last_ns.push_back($realtime);
      watch_close = 1'b1;
    end
  endfunction

  always @(posedge clk) begin : source
    bit accepted;
    if (watch_close && s_axis_tready === 1'b0) begin
      input_close_ns.push_back($realtime);
      watch_close = 1'b0;
    end
    if (record_tready && s_axis_tready === 1'b1)
      tready_high_ns.push_back($realtime);
    accepted = s_axis_tvalid && s_axis_tready === 1'b1;
    if (accepted) begin
      if (send_queue.size() == 0)
        fail("input beat accepted with no beat queued");
      else begin
        note_input_beat(send_queue[0]);
        void'(send_queue.pop_front());
      end
    end
    if (accepted || !s_axis_tvalid || source_refresh) begin
      source_refresh = 1'b0;
      if (source_on && send_queue.size() != 0 && chance(source_random, source_rate)) begin
        s_axis_tvalid <= #(input_delay) 1'b1;
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= #(input_delay) send_queue[0];
      end else begin
        s_axis_tvalid <= #(input_delay) 1'b0;
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= #(input_delay) junk_beat();
      end
    end
  end

  // output stream sink and reset checks
  logic [65:0] expect_queue [$];
  int expect_position [$];
  bit checks_on = 1'b0;
  int sink_rate = 100;
  int unsigned sink_limit = '1;
  int unsigned beats_received = 0;
  int unsigned since_release = 0;
  real output_first_ns [$];
  real output_last_ns [$];
  bit output_held = 1'b0;
  logic [65:0] output_held_beat = '0;

  always @(posedge clk)
    since_release <= !rst_n ? 0 : (since_release < 1000) ? since_release + 1 : since_release;

  always @(posedge clk) begin : sink
    logic [65:0] beat;
    logic [65:0] expected;
    int position;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (checks_on) begin
      if (!rst_n || since_release < release_quiet_cycles) begin
        if (m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid is %b in reset", m_axis_tvalid));
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready is %b in reset", s_axis_tready));
        output_held = 1'b0;
      end else begin
        if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready))
          fail($sformatf("unknown handshake: m_axis_tvalid %b, s_axis_tready %b", m_axis_tvalid, s_axis_tready));
        if (output_held && (m_axis_tvalid !== 1'b1 || beat !== output_held_beat))
          fail($sformatf("output beat %0d changed before it was taken", beats_received));
        if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
          if (expect_queue.size() == 0)
            fail($sformatf("unexpected output beat %h", beat));
          else begin
            expected = expect_queue.pop_front();
            position = expect_position.pop_front();
            if (beat !== expected)
              fail($sformatf("output beat %0d of case %s is %h, expected %h", position, case_name, beat, expected));
          end
          if (m_axis_tuser === 1'b1)
            output_first_ns.push_back($realtime);
          if (m_axis_tlast === 1'b1)
            output_last_ns.push_back($realtime);
          beats_received++;
        end
        output_held = m_axis_tvalid === 1'b1 && !m_axis_tready;
        output_held_beat = beat;
      end
    end
    m_axis_tready <= #(input_delay) beats_received < sink_limit && chance(sink_random, sink_rate);
  end

  // registered outputs move only on their clock edge
  always @(s_axis_tready or m_axis_tvalid or m_axis_tdata or m_axis_tlast or m_axis_tuser)
    if (checks_on && clk === 1'b0 && rst_n === 1'b1)
      fail("a stream output changed between rising clk edges");

  always @(tdo or tdo_en)
    if (checks_on && tck === 1'b1 && trst_n === 1'b1)
      fail("tdo or tdo_en changed while tck was high");

  // stream control, called after a falling clk edge
  function automatic void clear_events();
    input_first_cycle.delete();
    input_last_ns.delete();
    input_close_ns.delete();
    output_first_ns.delete();
    output_last_ns.delete();
    input_in_packet = 1'b0;
    watch_close = 1'b0;
  endfunction

  function automatic void queue_beats(input int first_in, input int last_in, input int first_out, input int last_out);
    for (int index = first_in; index <= last_in; index++)
      send_queue.push_back(in_memory[index]);
    for (int index = first_out; index <= last_out; index++) begin
      expect_queue.push_back(out_memory[index]);
      expect_position.push_back(index);
    end
  endfunction

  task automatic stream_case();
    @(negedge clk);
    queue_beats(0, in_count - 1, 0, out_count - 1);
    source_on = 1'b1;
  endtask

  // in reset only, the source drops its beat and may offer the case again
  function automatic void reset_stream(input bit resend);
    send_queue.delete();
    expect_queue.delete();
    expect_position.delete();
    clear_events();
    if (resend)
      queue_beats(0, in_count - 1, 0, out_count - 1);
    source_on = 1'b1;
    source_refresh = 1'b1;
  endfunction

  task automatic wait_output(input int unsigned limit, input string what);
    int unsigned start;
    start = cycle;
    while (expect_queue.size() != 0 || send_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d input beats unsent and %0d output beats missing after %0d cycles",
                       what, send_queue.size(), expect_queue.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(input int unsigned count, input int unsigned limit);
    int unsigned start;
    start = cycle;
    while (beats_accepted < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d input beats accepted after %0d cycles", beats_accepted, count, limit));
        finish_run();
      end
    end
  endtask

  // rst_n at its minimum length, from a falling clk edge or from a random phase of clk; the bench
  // never moves rst_n on a rising edge, where it would race the flops that it clears
  task automatic core_reset(input bit random_phase, input bit resend);
    @(posedge clk);
    if (random_phase)
      #(clk_period * (0.1 + 0.8 * real'(step_random(test_random) % 1000) / 1000.0));
    else
      @(negedge clk);
    rst_n = 1'b0;
    reset_stream(resend);
    #(RESET_CLK_CYCLES * clk_period);
    rst_n = 1'b1;
  endtask

  // tap driver
  bit tap_quiet = 1'b0;
  real tap_capture_ns = 0.0;
  real tap_update_ns = 0.0;
  event tap_update;

  task automatic tap_step(input bit mode, input bit data, input bit shifting, output bit sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    if (!tap_quiet) begin
      if (shifting && tdo_en !== 1'b1)
        fail($sformatf("tdo_en is %b in a shift state", tdo_en));
      if (!shifting && tdo_en !== 1'b0)
        fail($sformatf("tdo_en is %b outside the shift states", tdo_en));
    end
  endtask

  task automatic tap_idle(input int count);
    bit unused;
    repeat (count) tap_step(1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic tap_scan_ir(input logic [3:0] value, output logic [3:0] captured);
    bit unused;
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++)
      tap_step(index == 3, value[index], 1'b1, captured[index]);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    if (!tap_quiet && captured !== IR_CAPTURE)
      fail($sformatf("IR capture value is %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_load_ir(input logic [3:0] value);
    logic [3:0] captured;
    tap_scan_ir(value, captured);
  endtask

  task automatic tap_scan_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
    bit unused;
    captured = '0;
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_capture_ns = $realtime;
    tap_step(1'b0, 1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++)
      tap_step(index == length - 1, value[index], 1'b1, captured[index]);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_update_ns = $realtime;
    -> tap_update;
    tap_step(1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] captured;
    tap_scan_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE %s reads %h, expected %h", when, captured[31:0], IDCODE));
  endtask

  task automatic check_bypass(input string when);
    logic [63:0] pattern;
    logic [63:0] captured;
    pattern = {32'h0, step_random(test_random)};
    tap_scan_dr(pattern, 17, captured);
    if (captured[0] !== 1'b0 || captured[16:1] !== pattern[15:0])
      fail($sformatf("BYPASS %s: shifted %h, read %h", when, pattern[15:0], captured[16:0]));
  endtask

  // trst_n at its minimum length, released in the high phase of tck with tms high so that the
  // first rising edge after it already takes an access
  task automatic tap_reset_pin(input bit random_phase);
    real offset;
    bit unused;
    offset = tck_period * (random_phase ? 0.04 + 0.36 * real'(step_random(test_random) % 1000) / 1000.0 : 0.1);
    @(posedge tck);
    #(offset);
    trst_n = 1'b0;
    repeat (RESET_TCK_CYCLES) begin
      @(negedge tck);
      tms = 1'b1;
      tdi = 1'b0;
      @(posedge tck);
      if (tdo_en !== 1'b0)
        fail("tdo_en high while trst_n is low");
    end
    #(offset);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic read_status(output logic [27:0] status);
    logic [63:0] captured;
    tap_load_ir(IR_MBIST_STATUS);
    tap_scan_dr(64'h0, STATUS_BITS, captured);
    status = captured[27:0];
  endtask

  task automatic write_control(input bit inject, input bit request);
    logic [63:0] captured;
    tap_load_ir(IR_MBIST_CTRL);
    tap_scan_dr({62'h0, inject, request}, 2, captured);
  endtask

  task automatic check_flags(input bit framing, input bit address, input string when);
    logic [27:0] status;
    read_status(status);
    if (status !== {address, framing, 26'h0})
      fail($sformatf("MBIST_STATUS %s is %h, expected framing error %b, address error %b and every other bit 0",
                     when, status, framing, address));
  endtask

  function automatic bit address_known(input logic [7:0] address);
    return address <= 8'h1e || (address >= 8'h20 && address <= 8'h23);
  endfunction

  function automatic void queue_write(input logic [7:0] address, input logic [15:0] data, input bit first, input bit last);
    send_queue.push_back({first, last, 16'h0, data, 24'h0, address});
  endfunction

  // one write in a packet of its own, queued after a falling clk edge
  task automatic send_write(input logic [7:0] address, input logic [15:0] data);
    @(negedge clk);
    queue_write(address, data, 1'b1, 1'b1);
  endtask

  function automatic int unknown_pixel_bytes();
    int total;
    bit in_packet;
    bit pixels;
    total = 0;
    in_packet = 1'b0;
    pixels = 1'b0;
    for (int index = 0; index < in_count; index++) begin
      if (!in_packet)
        pixels = !in_memory[index][65];
      if (pixels && !address_known(in_memory[index][7:0]))
        total++;
      in_packet = !in_memory[index][64];
    end
    return total;
  endfunction

  // MBIST status polling
  real last_running_ns = 0.0;
  bit busy_seen = 1'b0;

  task automatic wait_mbist(input bit done, output logic [27:0] status);
    logic [63:0] captured;
    int unsigned start;
    start = cycle;
    busy_seen = 1'b0;
    last_running_ns = 0.0;
    tap_load_ir(IR_MBIST_STATUS);
    forever begin
      tap_scan_dr(64'h0, STATUS_BITS, captured);
      status = captured[27:0];
      if (status[1] === 1'b1)
        busy_seen = 1'b1;
      if (status[0] === done && (done || status[1] === 1'b0))
        break;
      if (!status[0])
        last_running_ns = tap_capture_ns;
      if (cycle - start > MBIST_LIMIT_CYCLES) begin
        fail($sformatf("MBIST_STATUS still %h after %0d cycles (waiting for done %b)", status, MBIST_LIMIT_CYCLES, done));
        finish_run();
      end
    end
  endtask

  task automatic check_mbist_result(input logic [27:0] status, input logic [23:0] fails, input string what);
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[25:2] !== fails || status[27] !== 1'b0)
      fail($sformatf("%s: MBIST_STATUS %h, expected done, not busy, fail flags %h", what, status, fails));
  endtask

  // end of run
  task automatic finish_run();
    if (errors == 0) begin
      repeat (400) @(posedge clk);
      if (send_queue.size() != 0 || expect_queue.size() != 0)
        fail($sformatf("%0d input beats unsent, %0d output beats missing at the end", send_queue.size(), expect_queue.size()));
    end
    finished = 1'b1;
    $display("run %s: %0d input beats accepted, %0d output beats checked, %0d clk cycles, %0d errors",
             test_name, beats_accepted, beats_received, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // power-on resets
  task automatic power_on();
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    @(posedge clk);
    checks_on = 1'b1;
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
        tap_step(1'b0, 1'b0, 1'b0, unused);
      end
    join
    repeat (4) @(posedge clk);
  endtask

  // sustained workload, group rate and power window
  task automatic run_workload();
    int unsigned interval;
    int unsigned worst;
    real start_ns;
    real end_ns;
    load_case(pick_case("workload"));
    watchdog_cycles = cycle + case_cycles + case_cycles / 2 + 5000;
    source_rate = 100;
    sink_rate = 100;
    stream_case();
    wait_output(case_cycles + case_cycles / 4 + 2000, "workload");

    if (input_first_cycle.size() < 3) begin
      fail($sformatf("%0d groups seen, the workload needs three", input_first_cycle.size()));
      finish_run();
    end
    worst = 0;
    for (int group = 1; group + 1 < input_first_cycle.size(); group++) begin
      interval = input_first_cycle[group + 1] - input_first_cycle[group];
      $display("groups %0d to %0d: %0d cycles between first accepted beats", group + 1, group + 2, interval);
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE group_cycles %0d", worst);
    if (worst > GROUP_CYCLES_GOAL)
      fail($sformatf("%0d cycles a group, over the goal of %0d", worst, GROUP_CYCLES_GOAL));

    // the power window starts 64 cycles after the input closes behind the second group's last
    // beat, past its load tail, and ends 256 cycles before its first output beat, ahead of the drain
    // of its last iteration and of the cropped rows read at the start of its unload
    if (input_close_ns.size() < 2 || output_first_ns.size() < 2) begin
      fail("the second group's input close or first output beat was not seen");
      finish_run();
    end
    start_ns = input_close_ns[1] + 64.0 * clk_period;
    end_ns = output_first_ns[1] - 256.0 * clk_period;
    if (end_ns - start_ns < 4.0 * PASS_CYCLES * clk_period)
      fail($sformatf("iteration window %0.1f to %0.1f ns is too short", start_ns, end_ns));
    $display("FIGURE iter_start_ns %0d", longint'(start_ns));
    $display("FIGURE iter_end_ns %0d", longint'(end_ns));
  endtask

  // rate patterns that run buffers full and empty
  function automatic int pick_rate();
    case (step_random(test_random) % 4)
      0: return 0;
      1: return 100;
      default: return 10 + step_random(test_random) % 91;
    endcase
  endfunction

  // random stalls on both streams
  task automatic run_stalls();
    bit done;
    load_case(pick_case("short"));
    watchdog_cycles = cycle + 6 * case_cycles + 5000;
    source_random ^= seed * 32'h9e37_79b9;
    sink_random ^= seed * 32'h85eb_ca6b;
    test_random ^= seed * 32'hc2b2_ae35;
    input_delay = 0.6 * clk_period;
    done = 1'b0;
    stream_case();
    fork
      begin
        wait_output(5 * case_cycles + 2000, "stalls");
        done = 1'b1;
      end
      while (!done) begin
        repeat (64 + step_random(test_random) % 512) @(posedge clk);
        source_rate = pick_rate();
        sink_rate = pick_rate();
      end
    join
    source_rate = 100;
    sink_rate = 100;
    check_flags(framing_expected, address_expected, "after the stalls");
  endtask

  // whole case streamed and compared
  task automatic run_stream(input string name);
    load_case(pick_case(name));
    watchdog_cycles = cycle + 2 * case_cycles + 5000;
    stream_case();
    wait_output(2 * case_cycles + 2000, name);
    check_flags(framing_expected, address_expected, "at the end");
  endtask

  function automatic int last_group_start();
    int start;
    bit in_packet;
    bit pixels;
    int previous_start;
    start = 0;
    previous_start = -1;
    in_packet = 1'b0;
    for (int index = 0; index < in_count; index++) begin
      if (!in_packet) begin
        pixels = !in_memory[index][65];
        if (pixels)
          start = (previous_start >= 0) ? previous_start : index;
        previous_start = pixels ? -1 : (previous_start >= 0) ? previous_start : index;
      end
      in_packet = !in_memory[index][64];
    end
    return start;
  endfunction

  function automatic int last_output_start();
    int start;
    start = 0;
    for (int index = 0; index < out_count; index++)
      if (out_memory[index][65])
        start = index;
    return start;
  endfunction

  // end of frame and the first output after reset
  task automatic run_frame_end();
    int unsigned limit;
    int first_in;
    int first_out;
    load_case(pick_case("short"));
    watchdog_cycles = cycle + 4 * case_cycles + 10000;

    // nothing leaves before the first group has arrived
    repeat (1500) @(posedge clk);
    stream_case();
    wait_accepted(in_count, 2 * case_cycles);

    // the last group leaves with the input idle
    limit = (last_iterations + 1) * PASS_CYCLES + 1000;
    wait_output(limit, "last group with the input idle");
    repeat (1000) @(posedge clk);

    // a finished group held at reset must never leave
    first_in = last_group_start();
    first_out = last_output_start();
    @(negedge clk);
    queue_beats(first_in, in_count - 1, first_out, out_count - 1);
    sink_limit = beats_received + 100;
    wait (beats_received >= sink_limit);
    repeat (300) @(posedge clk);
    core_reset(1'b0, 1'b1);
    sink_limit = '1;
    wait_output(2 * case_cycles, "case after a reset with a finished group held");
  endtask

  // MBIST with traffic queued
  task automatic mbist_in_traffic(input bit inject, input bit during_load);
    logic [27:0] status;
    real request_ns;
    real closed_ns;
    real opened_ns;
    int unsigned first_beat;
    string what;
    what = inject ? "MBIST with inject requested while a group " : "MBIST requested while a group ";
    what = {what, during_load ? "loads" : "iterates"};
    first_beat = beats_accepted;
    stream_case();
    if (during_load)
      wait_accepted(first_beat + 512, case_cycles);
    else begin
      wait (input_last_ns.size() != 0);
      repeat (100) @(posedge clk);
    end
    record_tready = 1'b1;
    tready_high_ns.delete();
    write_control(inject, 1'b1);
    request_ns = tap_update_ns;
    wait_mbist(1'b1, status);
    $display("%s: done seen %0d clk cycles after the request, busy last seen %0d cycles after it", what,
             int'(($realtime - request_ns) / clk_period), int'((last_running_ns - request_ns) / clk_period));
    check_mbist_result(status, inject ? PLANTED_FAIL : 24'h0, what);
    if (inject && status[2] !== 1'b1)
      fail("the planted fail of u_tile_nw, u_mem_u port A (MBIST_STATUS bit 2) is missing");
    if (status[FRAMING_BIT] !== 1'b0)
      fail({what, ": framing error set"});
    if (!busy_seen)
      fail({what, ": MBIST_STATUS never showed busy"});

    // the input is closed from the cycle the request is pending (3 clk cycles after the update,
    // plus the registered ready) or from the end of the group in flight, whichever is later, and
    // the test still ran 3 tck cycles before the last status capture that showed no done
    record_tready = 1'b0;
    closed_ns = request_ns + tck_period + 6.0 * clk_period;
    if (input_last_ns.size() != 0 && input_last_ns[0] > closed_ns)
      closed_ns = input_last_ns[0];
    opened_ns = last_running_ns - 3.0 * tck_period;
    if (output_last_ns.size() == 0)
      fail({what, ": the group in flight did not leave before the test ended"});
    else if (output_last_ns[0] > opened_ns)
      fail($sformatf("%s: the group in flight left at %0.1f ns, after the test had started (%0.1f ns)", what, output_last_ns[0], opened_ns));
    foreach (tready_high_ns[index])
      if (tready_high_ns[index] > closed_ns && tready_high_ns[index] < opened_ns) begin
        fail($sformatf("%s: s_axis_tready high at %0.1f ns, while the input is closed from %0.1f to %0.1f ns",
                       what, tready_high_ns[index], closed_ns, opened_ns));
        break;
      end

    write_control(1'b0, 1'b0);
    wait_mbist(1'b0, status);
    if (status !== 28'h0)
      fail($sformatf("%s: MBIST_STATUS is %h after the request fell", what, status));
    wait_output(2 * case_cycles, what);
    @(negedge clk);
    clear_events();
  endtask

  // a running test keeps the inject value that it started with
  task automatic mbist_inject_change(input bit inject);
    logic [27:0] status;
    logic [63:0] captured;
    string what;
    write_control(inject, 1'b1);
    tap_load_ir(IR_MBIST_STATUS);
    do
      tap_scan_dr(64'h0, STATUS_BITS, captured);
    while (captured[1] !== 1'b1 && captured[0] !== 1'b1);
    if (captured[0] === 1'b1)
      fail("MBIST finished before inject could be changed");
    write_control(!inject, 1'b1);
    wait_mbist(1'b1, status);
    what = inject ? "MBIST with inject dropped while it ran" : "MBIST with inject raised while it ran";
    check_mbist_result(status, inject ? PLANTED_FAIL : 24'h0, what);
    write_control(1'b0, 1'b0);
    wait_mbist(1'b0, status);
  endtask

  task automatic run_mbist();
    load_case(pick_case("short"));
    watchdog_cycles = cycle + 4 * case_cycles + 4 * MBIST_LIMIT_CYCLES;
    mbist_in_traffic(1'b0, 1'b0);
    mbist_in_traffic(1'b1, 1'b1);
    mbist_inject_change(1'b0);
    mbist_inject_change(1'b1);
    check_flags(1'b0, 1'b0, "after MBIST");
  endtask

  // resets alone and together in mid-traffic
  task automatic run_resets();
    real offset;
    logic [27:0] status;
    load_case(pick_case("short"));
    watchdog_cycles = cycle + 12 * case_cycles + 20000;
    test_random ^= seed * 32'hc2b2_ae35;
    check_idcode("after power-on");

    // rst_n alone leaves the TAP as it is and clears the address error flag
    if (unknown_pixel_bytes() == 0)
      fail({"case ", case_name, " has no pixel beat whose low byte is an unknown address"});
    send_write(8'h24, 16'h0);
    stream_case();
    wait_accepted(beats_accepted + 1, 100);
    check_flags(1'b0, 1'b1, "after a write to 0x24 ahead of the case");
    tap_load_ir(IR_BYPASS);
    repeat (3) begin
      repeat (200 + step_random(test_random) % (case_cycles - 500)) @(posedge clk);
      core_reset(step_random(test_random) % 2, 1'b1);
    end
    wait_output(2 * case_cycles, "case resent after rst_n");
    check_bypass("after rst_n");
    check_flags(1'b0, 1'b0, "after rst_n in mid-traffic and the case resent");

    // trst_n alone leaves the traffic and the address error flag as they are
    send_write(8'hc0, 16'h0);
    stream_case();
    repeat (200 + step_random(test_random) % (case_cycles - 500)) @(posedge clk);
    tap_reset_pin(step_random(test_random) % 2);
    check_idcode("in the first tck cycle after trst_n");
    check_flags(1'b0, 1'b1, "after trst_n in mid-traffic");
    wait_output(2 * case_cycles, "case across trst_n");

    // both together, from a random point of the traffic and of TAP scans that request MBIST
    stream_case();
    fork
      begin
        logic [27:0] status;
        tap_quiet = 1'b1;
        forever begin
          read_status(status);
          write_control(1'b0, 1'b1);
        end
      end
    join_none
    repeat (200 + step_random(test_random) % (case_cycles - 500)) @(posedge clk);
    @(posedge tck);
    offset = tck_period * (0.04 + 0.36 * real'(step_random(test_random) % 1000) / 1000.0);
    #(offset);
    rst_n = 1'b0;
    trst_n = 1'b0;
    disable fork;
    tap_quiet = 1'b0;
    reset_stream(1'b1);
    fork
      begin
        #(RESET_CLK_CYCLES * clk_period);
        rst_n = 1'b1;
      end
      begin
        bit unused;
        repeat (RESET_TCK_CYCLES) begin
          @(negedge tck);
          tms = 1'b1;
          tdi = 1'b0;
          @(posedge tck);
        end
        #(offset);
        trst_n = 1'b1;
        tap_step(1'b0, 1'b0, 1'b0, unused);
        check_idcode("in the first tck cycle after both resets");
        read_status(status);
        if (status !== 28'h0)
          fail($sformatf("MBIST_STATUS is %h after both resets, expected no test and no flag", status));
      end
    join
    wait_output(2 * case_cycles, "case resent after both resets");
    check_flags(1'b0, 1'b0, "after both resets");
  endtask

  // resets asserted in each clk cycle of an MBIST request crossing into the clk domain
  task automatic run_reset_sweep();
    logic [27:0] status;
    string outcome;
    load_case(pick_case("short"));
    watchdog_cycles = cycle + 3 * case_cycles + 3 * SWEEP_POINTS * MBIST_LIMIT_CYCLES;

    for (int point = 0; point < SWEEP_POINTS; point++) begin
      tap_load_ir(IR_MBIST_CTRL);
      fork
        begin
          logic [63:0] captured;
          tap_scan_dr(64'h1, 2, captured);
        end
        begin
          @(tap_update);
          repeat (point) @(posedge clk);
          #(clk_period / 4.0);
          rst_n = 1'b0;
          #(RESET_CLK_CYCLES * clk_period);
          rst_n = 1'b1;
        end
      join
      wait_mbist(1'b1, status);
      check_mbist_result(status, 24'h0, $sformatf("MBIST with rst_n %0d cycles after the request", point));
      write_control(1'b0, 1'b0);
      wait_mbist(1'b0, status);
    end

    for (int point = 0; point < SWEEP_POINTS; point++) begin
      tap_load_ir(IR_MBIST_CTRL);
      fork
        begin
          logic [63:0] captured;
          tap_scan_dr(64'h1, 2, captured);
        end
        begin
          bit unused;
          @(tap_update);
          repeat (point) @(posedge clk);
          #(clk_period / 4.0);
          trst_n = 1'b0;
          #(RESET_TCK_CYCLES * tck_period);
          @(negedge tck);
          tms = 1'b1;
          @(posedge tck);
          #(tck_period / 4.0);
          trst_n = 1'b1;
          tap_step(1'b0, 1'b0, 1'b0, unused);
          check_idcode($sformatf("after trst_n %0d cycles after the request", point));
        end
      join
      wait_mbist(1'b0, status);
      outcome = busy_seen ? "the test ran to its end" : "no test ran";
      $display("trst_n %0d clk cycles after the request: %s", point, outcome);
    end

    stream_case();
    wait_output(2 * case_cycles, "case after the reset sweep");
    check_flags(1'b0, 1'b0, "after the reset sweep");
  endtask

  // every address written alone after rst_n at its minimum length, offered in the first cycle after the release
  task automatic address_sweep();
    logic [63:0] captured;
    logic [27:0] expected;
    int unknown;
    unknown = 0;
    tap_load_ir(IR_MBIST_STATUS);
    for (int address = 0; address < ADDRESSES; address++) begin
      core_reset(address % 2, 1'b0);
      queue_write(8'(address), 16'(step_random(test_random)), 1'b1, 1'b1);
      wait_accepted(beats_accepted + 1, 20);

      // one idle tck cycle lets the flag pass its synchronizer before Capture-DR samples it
      tap_idle(1);
      tap_scan_dr(64'h0, STATUS_BITS, captured);
      expected = {!address_known(8'(address)), 27'h0};
      unknown += int'(expected[ADDRESS_BIT]);
      if (captured[27:0] !== expected)
        fail($sformatf("MBIST_STATUS after a write to address %h alone is %h, expected %h", 8'(address), captured[27:0], expected));
    end
    $display("address sweep: %0d addresses, %0d of them unknown", ADDRESSES, unknown);
  endtask

  // the flag stays through writes to known addresses and both TAP resets, and only rst_n clears it
  task automatic address_resets();
    int unsigned first_beat;
    first_beat = beats_accepted;
    @(negedge clk);
    queue_write(8'h00, 16'h1000, 1'b1, 1'b0);
    queue_write(8'h1e, 16'h1000, 1'b0, 1'b0);
    queue_write(8'h20, 16'd10, 1'b0, 1'b0);
    queue_write(8'h21, 16'd6, 1'b0, 1'b0);
    queue_write(8'h22, 16'd8, 1'b0, 1'b0);
    queue_write(8'h23, 16'd8, 1'b0, 1'b1);
    wait_accepted(first_beat + 6, 100);
    check_flags(1'b0, 1'b1, "after writes to every kind of known address");
    tap_reset_pin(1'b1);
    check_flags(1'b0, 1'b1, "read from the first tck cycle after trst_n");

    // set again, so that test-logic-reset is judged alone
    first_beat = beats_accepted;
    send_write(8'h1f, 16'h0);
    wait_accepted(first_beat + 1, 100);
    tap_reset_by_tms();
    check_idcode("after test-logic-reset");
    check_flags(1'b0, 1'b1, "after test-logic-reset");
    core_reset(1'b0, 1'b0);
    check_flags(1'b0, 1'b0, "after rst_n");
  endtask

  // a configuration beat that waits at the input closed for MBIST sets the flag only once it is taken
  task automatic address_held();
    logic [63:0] captured;
    logic [27:0] status;
    int unsigned first_beat;
    int unsigned start;
    int held_reads;
    start = cycle;
    write_control(1'b0, 1'b1);
    tap_load_ir(IR_MBIST_STATUS);
    do begin
      tap_scan_dr(64'h0, STATUS_BITS, captured);
      if (cycle - start > MBIST_LIMIT_CYCLES) begin
        fail("MBIST_STATUS never showed busy after the request");
        finish_run();
      end
    end while (captured[1] !== 1'b1);

    @(negedge clk);
    first_beat = beats_accepted;
    queue_write(8'h80, 16'h0, 1'b1, 1'b1);
    held_reads = 0;
    do begin
      tap_scan_dr(64'h0, STATUS_BITS, captured);
      if (beats_accepted == first_beat) begin
        held_reads++;
        if (captured[ADDRESS_BIT] !== 1'b0)
          fail($sformatf("MBIST_STATUS is %h with a write to 0x80 offered and not taken, expected no address error",
                         captured[27:0]));
      end
      if (cycle - start > MBIST_LIMIT_CYCLES) begin
        fail($sformatf("MBIST_STATUS still %h after %0d cycles (waiting for done)", captured[27:0], MBIST_LIMIT_CYCLES));
        finish_run();
      end
    end while (captured[0] !== 1'b1);
    if (held_reads < 10)
      fail($sformatf("the write to 0x80 waited for only %0d status reads", held_reads));

    wait_accepted(first_beat + 1, 1000);
    tap_idle(1);
    tap_scan_dr(64'h0, STATUS_BITS, captured);
    if (captured[27:0] !== 28'h8000001)
      fail($sformatf("MBIST_STATUS is %h after the write to 0x80 was taken, expected done and address error", captured[27:0]));
    write_control(1'b0, 1'b0);
    wait_mbist(1'b0, status);
    if (status !== 28'h8000000)
      fail($sformatf("MBIST_STATUS is %h after the request fell, expected address error alone", status));
    $display("write to 0x80 held for %0d status reads while MBIST ran", held_reads);
  endtask

  // tap instructions and registers
  task automatic run_tap();
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [3:0] ir_captured;
    logic [27:0] status;
    bit unused;
    watchdog_cycles = cycle + 100000 + ADDRESSES * 400 + MBIST_LIMIT_CYCLES;

    check_idcode("after trst_n");
    pattern = {step_random(test_random), step_random(test_random)};
    tap_scan_dr(pattern, 48, captured);
    if (captured[31:0] !== IDCODE || captured[47:32] !== pattern[15:0])
      fail($sformatf("IDCODE register: read %h after shifting %h, expected %h then the shifted bits", captured[47:0], pattern[15:0], IDCODE));

    tap_scan_ir(IR_BYPASS, ir_captured);
    check_bypass("instruction 1111");
    for (int code = 0; code < 16; code++)
      if (code != IR_IDCODE && code != IR_MBIST_CTRL && code != IR_MBIST_STATUS) begin
        tap_load_ir(code);
        check_bypass($sformatf("instruction %b", code[3:0]));
      end
    tap_load_ir(IR_IDCODE);
    check_idcode("instruction 0001");

    // test-logic-reset by tms, from run-test/idle and from shift-dr
    tap_load_ir(IR_BYPASS);
    tap_reset_by_tms();
    check_idcode("after test-logic-reset from run-test/idle");
    tap_load_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, 1'b1, unused);
    repeat (4) tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    check_idcode("after test-logic-reset from shift-dr");

    // status and control register lengths with no test requested
    tap_load_ir(IR_MBIST_STATUS);
    pattern = {32'h0, step_random(test_random)};
    tap_scan_dr(pattern, STATUS_BITS + 8, captured);
    if (captured[27:0] !== 28'h0 || captured[35:28] !== pattern[7:0])
      fail($sformatf("MBIST_STATUS register: read %h after shifting %h, expected 0 then the shifted bits", captured[35:0], pattern[7:0]));
    tap_load_ir(IR_MBIST_CTRL);
    pattern = 64'(step_random(test_random) % 256);
    tap_scan_dr(pattern, 10, captured);
    if (captured[9:0] !== {pattern[7:0], 2'b00})
      fail($sformatf("MBIST_CTRL register: read %h after shifting %h, expected capture 00 then the shifted bits", captured[9:0], pattern[9:0]));
    tap_scan_dr(64'h2, 2, captured);
    tap_scan_dr(64'h0, 2, captured);
    if (captured[1:0] !== 2'b10)
      fail($sformatf("MBIST_CTRL captures %b after writing inject alone, expected 10", captured[1:0]));
    read_status(status);
    if (status !== 28'h0)
      fail($sformatf("MBIST_STATUS is %h after writing 0 to MBIST_CTRL", status));

    // the TAP works with the core held in reset
    @(negedge clk);
    rst_n = 1'b0;
    tap_load_ir(IR_IDCODE);
    check_idcode("with rst_n low");
    tap_load_ir(IR_BYPASS);
    check_bypass("with rst_n low");
    read_status(status);
    if (status !== 28'h0)
      fail($sformatf("MBIST_STATUS is %h with rst_n low", status));
    @(negedge clk);
    rst_n = 1'b1;

    // trst_n at its minimum length in the middle of a scan
    tap_load_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, 1'b1, unused);
    tap_reset_pin(1'b0);
    check_idcode("in the first tck cycle after trst_n");
    tap_reset_pin(1'b1);
    check_idcode("after trst_n at a random phase");
    tap_idle(4);

    address_sweep();
    address_resets();
    address_held();
  endtask

  function automatic int one_beat_group();
    bit in_packet;
    in_packet = 1'b0;
    for (int index = 0; index < in_count; index++) begin
      if (!in_packet && !in_memory[index][65] && in_memory[index][64])
        return index;
      in_packet = !in_memory[index][64];
    end
    return -1;
  endfunction

  // framing errors, sticky until rst_n. MBIST is requested while a group of one beat waits for its
  // load: the port has counted that group as ended before its load starts, and the input must
  // still stay closed until the test has run
  task automatic run_malformed();
    int short_end;
    logic [27:0] status;
    real request_ns;
    real closed_ns;
    real opened_ns;
    string what;
    load_case(pick_case("malformed"));
    watchdog_cycles = cycle + 2 * case_cycles + MBIST_LIMIT_CYCLES + 20000;
    check_flags(1'b0, 1'b0, "before the case");
    short_end = one_beat_group();
    if (short_end < 0) begin
      fail({"case ", case_name, " has no group of one beat"});
      finish_run();
    end

    // the case up to the group of one beat, then the request
    @(negedge clk);
    queue_beats(0, short_end, 0, out_count - 1);
    source_on = 1'b1;
    wait_accepted(short_end + 1, case_cycles);
    record_tready = 1'b1;
    tready_high_ns.delete();
    write_control(1'b0, 1'b1);
    request_ns = tap_update_ns;
    closed_ns = request_ns + tck_period + 6.0 * clk_period;
    while ($realtime <= closed_ns)
      @(posedge clk);

    // the rest of the case is offered while the test is pending
    @(negedge clk);
    queue_beats(short_end + 1, in_count - 1, 1, 0);
    what = "MBIST requested with a group of one beat waiting";
    wait_mbist(1'b1, status);
    check_mbist_result(status, 24'h0, what);
    record_tready = 1'b0;
    opened_ns = last_running_ns - 3.0 * tck_period;
    foreach (tready_high_ns[index])
      if (tready_high_ns[index] > closed_ns && tready_high_ns[index] < opened_ns) begin
        fail($sformatf("%s: s_axis_tready high at %0.1f ns, while the input is closed from %0.1f to %0.1f ns",
                       what, tready_high_ns[index], closed_ns, opened_ns));
        break;
      end
    write_control(1'b0, 1'b0);
    wait_mbist(1'b0, status);
    wait_output(2 * case_cycles + 2000, "malformed");
    check_flags(framing_expected, address_expected, "after the case");
    tap_reset_pin(1'b0);
    check_flags(framing_expected, address_expected, "after trst_n");
    core_reset(1'b0, 1'b0);
    repeat (10) @(posedge clk);
    check_flags(1'b0, 1'b0, "after rst_n");
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_mode=%d", scan_mode));

    // scan_mode takes rst_n straight to the flops, so nothing holds the stream ports low after the release
    if (scan_mode)
      release_quiet_cycles = 0;
    if (seed == 0)
      seed = 1;
    test_random ^= seed;
    $display("run %s, seed %0d, scan_mode %0d, clk %0.3f ns, tck %0.1f ns from %0.1f ns", test_name, seed, scan_mode, clk_period, tck_period, tck_phase);
    power_on();

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "config": run_stream("config");
      "edge": run_stream("edge");
      "frame_end": run_frame_end();
      "mbist": run_mbist();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "tap": run_tap();
      "malformed": run_malformed();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
