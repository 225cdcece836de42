`timescale 1ns/1ps

module tvd_decoder_hold_tb;

  localparam int GROUP_BEATS = 1024;
  localparam int RESET_CLK_CYCLES = 4;
  localparam int RESET_TCK_CYCLES = 2;
  localparam int STATUS_BITS = 28;
  localparam int ADDRESS_BIT = 27;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [7:0] ADDRESS_TAU_SHIFT = 8'h21;
  localparam logic [7:0] ADDRESS_ITERATIONS = 8'h22;
  localparam logic [7:0] ADDRESS_UNKNOWN = 8'h80;

  // run settings
  real clk_period = 9.708;
  real tck_period = 50.0;
  real tck_phase = 7.3;

  // clocks
  logic clk = 1'b0;
  logic tck = 1'b0;
  bit tck_on = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 9.708;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // tck may be stopped low between scans, as IEEE 1149.1 allows, and then rises as soon as it is
  // turned on again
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
  int errors = 0;
  int checks = 0;
  bit finished = 1'b0;
  int unsigned watchdog_cycles = 20000;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    if (!finished && cycle > watchdog_cycles) begin
      $display("ERROR watchdog: no verdict after %0d clk cycles", cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end

  function automatic void check(input bit good, input string message);
    checks++;
    if (good)
      $display("PASS %s", message);
    else begin
      errors++;
      $display("ERROR %s (clk cycle %0d, %0.1f ns)", message, cycle, $realtime);
    end
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("%0d checks, %0d failed, %0d input beats accepted, %0d output beats in %0d groups, %0d clk cycles",
             checks, errors, beats_accepted, beats_received, groups_received, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d of %0d checks failed", errors, checks);
    end
  endtask

  // input stream source, one beat a cycle while beats are queued
  logic [65:0] send_queue [$];
  int unsigned beats_accepted = 0;

  always @(posedge clk) begin : source
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      void'(send_queue.pop_front());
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

  function automatic void queue_write(input logic [7:0] address, input logic [15:0] data, input bit first, input bit last);
    send_queue.push_back({first, last, 16'h0, data, 24'h0, address});
  endfunction

  function automatic void queue_group(input int group);
    logic [15:0] base;
    for (int beat = 0; beat < GROUP_BEATS; beat++) begin
      base = 16'(group * 4096 + beat * 4);
      send_queue.push_back({1'b0, beat == GROUP_BEATS - 1, base + 16'd3, base + 16'd2, base + 16'd1, base});
    end
  endfunction

  task automatic wait_accepted(input int unsigned count, input int unsigned limit);
    int unsigned start;
    start = cycle;
    while (beats_accepted < count && cycle - start <= limit)
      @(beats_accepted or cycle);
    if (beats_accepted < count) begin
      check(1'b0, $sformatf("only %0d of %0d input beats accepted after %0d cycles", beats_accepted, count, limit));
      finish_run();
    end
  endtask

  // output stream sink
  int unsigned beats_received = 0;
  int unsigned groups_received = 0;

  always @(posedge clk)
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats_received++;
      if (m_axis_tlast === 1'b1)
        groups_received++;
    end

  // tap driver
  real capture_ns = 0.0;
  logic tready_at_capture = 1'b0;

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

  // stops tck low with the controller in Run-Test/Idle and tms already 1 for Select-DR-Scan
  task automatic tap_park();
    @(negedge tck);
    tck_on = 1'b0;
    tms = 1'b1;
    #(tck_period / 2.0);
  endtask

  // a status scan from Run-Test/Idle, which captures on the third rising tck edge. From a parked
  // tck the first edge comes at once, so the capture is two tck periods after the call.
  task automatic read_status(output logic [27:0] status);
    bit unused;
    if (tck_on)
      tap_step(1'b1, 1'b0, unused);
    else begin
      tck_on = 1'b1;
      @(posedge tck);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_ns = $realtime;
    tready_at_capture = s_axis_tready;
    for (int index = 0; index < STATUS_BITS; index++)
      tap_step(index == STATUS_BITS - 1, 1'b0, status[index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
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

  // s_axis_tready edges
  real tready_fall_ns = 0.0;
  real tready_rise_ns = 0.0;

  always @(negedge s_axis_tready)
    tready_fall_ns = $realtime;

  always @(posedge s_axis_tready)
    tready_rise_ns = $realtime;

  // a write right behind a group's last pixel beat waits at the decoder while the load path drains.
  // The packet's second beat then waits in the skid register of tvd_axis_in, so s_axis_tready is low
  // from the edge the write reaches the decoder until the edge the decoder accepts it. The status is
  // captured about 100 ns into that hold, on the third tck edge after a flag set at its start.
  task automatic held_write(input int group, input logic [7:0] address, input bit flag_after);
    logic [27:0] status;
    int unsigned packet_end;
    real hold_start_ns;
    string what;
    what = $sformatf("write to 0x%h behind group %0d", address, group);

    tap_park();
    @(negedge clk);
    packet_end = beats_accepted + GROUP_BEATS + 2;
    queue_group(group);
    queue_write(address, 16'h1, 1'b1, 1'b0);
    queue_write(ADDRESS_TAU_SHIFT, 16'd6, 1'b0, 1'b1);
    wait_accepted(packet_end, 4 * GROUP_BEATS);
    @(negedge clk);
    hold_start_ns = tready_fall_ns;
    check(s_axis_tready === 1'b0 && $realtime - hold_start_ns < clk_period,
          $sformatf("%s: held at the decoder, s_axis_tready low from %0.1f ns", what, hold_start_ns));

    read_status(status);
    check(tready_at_capture === 1'b0,
          $sformatf("%s: status captured at %0.1f ns, %0.1f ns into the hold, before the write was accepted",
                    what, capture_ns, capture_ns - hold_start_ns));
    check(status[ADDRESS_BIT] === 1'b0,
          $sformatf("%s: MBIST_STATUS %h captured while the write is held, expected address error 0", what, status));

    wait (s_axis_tready === 1'b1);
    $display("%s: accepted at %0.1f ns after a hold of %0d clk cycles", what, tready_rise_ns,
             int'((tready_rise_ns - hold_start_ns) / clk_period));
    read_status(status);
    check(status === {flag_after, 27'h0},
          $sformatf("%s: MBIST_STATUS %h after it was accepted, expected address error %b alone", what, status, flag_after));
  endtask

  initial begin : main
    $display("clk %0.3f ns, tck %0.1f ns from %0.1f ns", clk_period, tck_period, tck_phase);
    power_on();
    tap_load_ir(IR_MBIST_STATUS);

    // one pass a group keeps the run short
    @(negedge clk);
    queue_write(ADDRESS_ITERATIONS, 16'd1, 1'b1, 1'b1);
    wait_accepted(1, 100);

    held_write(0, ADDRESS_ITERATIONS, 1'b0);
    held_write(1, ADDRESS_UNKNOWN, 1'b1);

    while (groups_received < 2) begin
      @(posedge clk);
      if (cycle > watchdog_cycles - 100) begin
        check(1'b0, $sformatf("%0d of 2 groups left", groups_received));
        finish_run();
      end
    end
    check(1'b1, "both groups left");
    finish_run();
  end

endmodule
