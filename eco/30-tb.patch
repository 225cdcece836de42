--- a/tb/tvd_tb.sv
+++ b/tb/tvd_tb.sv
@@ -9,7 +9,7 @@
   localparam int RESET_TCK_CYCLES = 2;
   localparam int SWEEP_POINTS = 10;
   localparam int MBIST_LIMIT_CYCLES = 100000;
-  localparam logic [31:0] IDCODE = 32'h1007_0001;
+  localparam logic [31:0] IDCODE = 32'h2007_0001;
   localparam logic [3:0] IR_CAPTURE = 4'b0001;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
@@ -17,6 +17,8 @@
   localparam logic [3:0] IR_BYPASS = 4'b1111;
   localparam int STATUS_BITS = 28;
   localparam int FRAMING_BIT = 26;
+  localparam int ADDRESS_BIT = 27;
+  localparam int ADDRESSES = 256;
 
   // inject plants a fail in u_mem_u port A of every tile, bit 0 of each tile's six flags
   localparam logic [23:0] PLANTED_FAIL = 24'h041041;
@@ -25,6 +27,7 @@
   // run settings
   string test_name = "workload";
   string case_override = "";
+  string case_root = "tests/cases";
   int unsigned seed = 1;
   real clk_period = 9.708;
   real tck_period = 50.0;
@@ -141,12 +144,13 @@
   // case files
   logic [65:0] in_memory [0:DEPTH-1];
   logic [65:0] out_memory [0:DEPTH-1];
-  logic [31:0] count_memory [0:4];
+  logic [31:0] count_memory [0:5];
   string case_name = "";
   int in_count = 0;
   int out_count = 0;
   int group_count = 0;
   bit framing_expected = 1'b0;
+  bit address_expected = 1'b0;
   int unsigned case_cycles = 0;
   int last_iterations = 8;
 
@@ -176,19 +180,22 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name};
+    folder = {case_root, "/", name};
     case_name = name;
-    for (int index = 0; index < 5; index++)
-      count_memory[index] = 'x;
+
+    // all ones marks a word that the file did not give, since a two-state simulator has no x
+    for (int index = 0; index < 6; index++)
+      count_memory[index] = '1;
     $readmemh({folder, "/counts.hex"}, count_memory);
-    if ($isunknown(count_memory[0]) || $isunknown(count_memory[4])) begin
-      fail({"cannot read ", folder, "/counts.hex"});
+    if ($isunknown(count_memory[0]) || $isunknown(count_memory[5]) || count_memory[0] == '1 || count_memory[5] > 1) begin
+      fail({"cannot read six words from ", folder, "/counts.hex"});
       finish_run();
     end
     in_count = count_memory[0];
     out_count = count_memory[1];
     group_count = count_memory[2];
     framing_expected = count_memory[3][0];
+    address_expected = count_memory[5][0];
     if (in_count > DEPTH || out_count > DEPTH) begin
       fail($sformatf("case %s is larger than %0d beats", name, DEPTH));
       finish_run();
@@ -539,13 +546,45 @@
     tap_scan_dr({62'h0, inject, request}, 2, captured);
   endtask
 
-  task automatic check_framing(input bit expected, input string when);
+  task automatic check_flags(input bit framing, input bit address, input string when);
     logic [27:0] status;
     read_status(status);
-    if (status !== {1'b0, expected, 26'h0})
-      fail($sformatf("MBIST_STATUS %s is %h, expected framing error %b and every other bit 0", when, status, expected));
+    if (status !== {address, framing, 26'h0})
+      fail($sformatf("MBIST_STATUS %s is %h, expected framing error %b, address error %b and every other bit 0",
+                     when, status, framing, address));
+  endtask
+
+  function automatic bit address_known(input logic [7:0] address);
+    return address <= 8'h1e || (address >= 8'h20 && address <= 8'h23);
+  endfunction
+
+  function automatic void queue_write(input logic [7:0] address, input logic [15:0] data, input bit first, input bit last);
+    send_queue.push_back({first, last, 16'h0, data, 24'h0, address});
+  endfunction
+
+  // one write in a packet of its own, queued after a falling clk edge
+  task automatic send_write(input logic [7:0] address, input logic [15:0] data);
+    @(negedge clk);
+    queue_write(address, data, 1'b1, 1'b1);
   endtask
 
+  function automatic int unknown_pixel_bytes();
+    int total;
+    bit in_packet;
+    bit pixels;
+    total = 0;
+    in_packet = 1'b0;
+    pixels = 1'b0;
+    for (int index = 0; index < in_count; index++) begin
+      if (!in_packet)
+        pixels = !in_memory[index][65];
+      if (pixels && !address_known(in_memory[index][7:0]))
+        total++;
+      in_packet = !in_memory[index][64];
+    end
+    return total;
+  endfunction
+
   // MBIST status polling
   real last_running_ns = 0.0;
   bit busy_seen = 1'b0;
@@ -694,6 +733,7 @@
     join
     source_rate = 100;
     sink_rate = 100;
+    check_flags(framing_expected, address_expected, "after the stalls");
   endtask
 
   // whole case streamed and compared
@@ -702,7 +742,7 @@
     watchdog_cycles = cycle + 2 * case_cycles + 5000;
     stream_case();
     wait_output(2 * case_cycles + 2000, name);
-    check_framing(framing_expected, "at the end");
+    check_flags(framing_expected, address_expected, "at the end");
   endtask
 
   function automatic int last_group_start();
@@ -853,7 +893,7 @@
     mbist_in_traffic(1'b1, 1'b1);
     mbist_inject_change(1'b0);
     mbist_inject_change(1'b1);
-    check_framing(1'b0, "after MBIST");
+    check_flags(1'b0, 1'b0, "after MBIST");
   endtask
 
   // resets alone and together in mid-traffic
@@ -865,21 +905,29 @@
     test_random ^= seed * 32'hc2b2_ae35;
     check_idcode("after power-on");
 
-    // rst_n alone leaves the TAP as it is
-    tap_load_ir(IR_BYPASS);
+    // rst_n alone leaves the TAP as it is and clears the address error flag
+    if (unknown_pixel_bytes() == 0)
+      fail({"case ", case_name, " has no pixel beat whose low byte is an unknown address"});
+    send_write(8'h24, 16'h0);
     stream_case();
+    wait_accepted(beats_accepted + 1, 100);
+    check_flags(1'b0, 1'b1, "after a write to 0x24 ahead of the case");
+    tap_load_ir(IR_BYPASS);
     repeat (3) begin
       repeat (200 + step_random(test_random) % (case_cycles - 500)) @(posedge clk);
       core_reset(step_random(test_random) % 2, 1'b1);
     end
     wait_output(2 * case_cycles, "case resent after rst_n");
     check_bypass("after rst_n");
+    check_flags(1'b0, 1'b0, "after rst_n in mid-traffic and the case resent");
 
-    // trst_n alone leaves the traffic as it is
+    // trst_n alone leaves the traffic and the address error flag as they are
+    send_write(8'hc0, 16'h0);
     stream_case();
     repeat (200 + step_random(test_random) % (case_cycles - 500)) @(posedge clk);
     tap_reset_pin(step_random(test_random) % 2);
     check_idcode("in the first tck cycle after trst_n");
+    check_flags(1'b0, 1'b1, "after trst_n in mid-traffic");
     wait_output(2 * case_cycles, "case across trst_n");
 
     // both together, from a random point of the traffic and of TAP scans that request MBIST
@@ -926,7 +974,7 @@
       end
     join
     wait_output(2 * case_cycles, "case resent after both resets");
-    check_framing(1'b0, "after both resets");
+    check_flags(1'b0, 1'b0, "after both resets");
   endtask
 
   // resets asserted in each clk cycle of an MBIST request crossing into the clk domain
@@ -988,7 +1036,107 @@
 
     stream_case();
     wait_output(2 * case_cycles, "case after the reset sweep");
-    check_framing(1'b0, "after the reset sweep");
+    check_flags(1'b0, 1'b0, "after the reset sweep");
+  endtask
+
+  // every address written alone after rst_n at its minimum length, offered in the first cycle after the release
+  task automatic address_sweep();
+    logic [63:0] captured;
+    logic [27:0] expected;
+    int unknown;
+    unknown = 0;
+    tap_load_ir(IR_MBIST_STATUS);
+    for (int address = 0; address < ADDRESSES; address++) begin
+      core_reset(address % 2, 1'b0);
+      queue_write(8'(address), 16'(step_random(test_random)), 1'b1, 1'b1);
+      wait_accepted(beats_accepted + 1, 20);
+
+      // one idle tck cycle lets the flag pass its synchronizer before Capture-DR samples it
+      tap_idle(1);
+      tap_scan_dr(64'h0, STATUS_BITS, captured);
+      expected = {!address_known(8'(address)), 27'h0};
+      unknown += int'(expected[ADDRESS_BIT]);
+      if (captured[27:0] !== expected)
+        fail($sformatf("MBIST_STATUS after a write to address %h alone is %h, expected %h", 8'(address), captured[27:0], expected));
+    end
+    $display("address sweep: %0d addresses, %0d of them unknown", ADDRESSES, unknown);
+  endtask
+
+  // the flag stays through writes to known addresses and both TAP resets, and only rst_n clears it
+  task automatic address_resets();
+    int unsigned first_beat;
+    first_beat = beats_accepted;
+    @(negedge clk);
+    queue_write(8'h00, 16'h1000, 1'b1, 1'b0);
+    queue_write(8'h1e, 16'h1000, 1'b0, 1'b0);
+    queue_write(8'h20, 16'd10, 1'b0, 1'b0);
+    queue_write(8'h21, 16'd6, 1'b0, 1'b0);
+    queue_write(8'h22, 16'd8, 1'b0, 1'b0);
+    queue_write(8'h23, 16'd8, 1'b0, 1'b1);
+    wait_accepted(first_beat + 6, 100);
+    check_flags(1'b0, 1'b1, "after writes to every kind of known address");
+    tap_reset_pin(1'b1);
+    check_flags(1'b0, 1'b1, "read from the first tck cycle after trst_n");
+
+    // set again, so that test-logic-reset is judged alone
+    first_beat = beats_accepted;
+    send_write(8'h1f, 16'h0);
+    wait_accepted(first_beat + 1, 100);
+    tap_reset_by_tms();
+    check_idcode("after test-logic-reset");
+    check_flags(1'b0, 1'b1, "after test-logic-reset");
+    core_reset(1'b0, 1'b0);
+    check_flags(1'b0, 1'b0, "after rst_n");
+  endtask
+
+  // a configuration beat that waits at the input closed for MBIST sets the flag only once it is taken
+  task automatic address_held();
+    logic [63:0] captured;
+    logic [27:0] status;
+    int unsigned first_beat;
+    int unsigned start;
+    int held_reads;
+    start = cycle;
+    write_control(1'b0, 1'b1);
+    tap_load_ir(IR_MBIST_STATUS);
+    do begin
+      tap_scan_dr(64'h0, STATUS_BITS, captured);
+      if (cycle - start > MBIST_LIMIT_CYCLES) begin
+        fail("MBIST_STATUS never showed busy after the request");
+        finish_run();
+      end
+    end while (captured[1] !== 1'b1);
+
+    @(negedge clk);
+    first_beat = beats_accepted;
+    queue_write(8'h80, 16'h0, 1'b1, 1'b1);
+    held_reads = 0;
+    do begin
+      tap_scan_dr(64'h0, STATUS_BITS, captured);
+      if (beats_accepted == first_beat) begin
+        held_reads++;
+        if (captured[ADDRESS_BIT] !== 1'b0)
+          fail($sformatf("MBIST_STATUS is %h with a write to 0x80 offered and not taken, expected no address error",
+                         captured[27:0]));
+      end
+      if (cycle - start > MBIST_LIMIT_CYCLES) begin
+        fail($sformatf("MBIST_STATUS still %h after %0d cycles (waiting for done)", captured[27:0], MBIST_LIMIT_CYCLES));
+        finish_run();
+      end
+    end while (captured[0] !== 1'b1);
+    if (held_reads < 10)
+      fail($sformatf("the write to 0x80 waited for only %0d status reads", held_reads));
+
+    wait_accepted(first_beat + 1, 1000);
+    tap_idle(1);
+    tap_scan_dr(64'h0, STATUS_BITS, captured);
+    if (captured[27:0] !== 28'h8000001)
+      fail($sformatf("MBIST_STATUS is %h after the write to 0x80 was taken, expected done and address error", captured[27:0]));
+    write_control(1'b0, 1'b0);
+    wait_mbist(1'b0, status);
+    if (status !== 28'h8000000)
+      fail($sformatf("MBIST_STATUS is %h after the request fell, expected address error alone", status));
+    $display("write to 0x80 held for %0d status reads while MBIST ran", held_reads);
   endtask
 
   // tap instructions and registers
@@ -998,7 +1146,7 @@
     logic [3:0] ir_captured;
     logic [27:0] status;
     bit unused;
-    watchdog_cycles = cycle + 100000;
+    watchdog_cycles = cycle + 100000 + ADDRESSES * 400 + MBIST_LIMIT_CYCLES;
 
     check_idcode("after trst_n");
     pattern = {step_random(test_random), step_random(test_random)};
@@ -1073,6 +1221,10 @@
     tap_reset_pin(1'b1);
     check_idcode("after trst_n at a random phase");
     tap_idle(4);
+
+    address_sweep();
+    address_resets();
+    address_held();
   endtask
 
   function automatic int one_beat_group();
@@ -1098,7 +1250,7 @@
     string what;
     load_case(pick_case("malformed"));
     watchdog_cycles = cycle + 2 * case_cycles + MBIST_LIMIT_CYCLES + 20000;
-    check_framing(1'b0, "before the case");
+    check_flags(1'b0, 1'b0, "before the case");
     short_end = one_beat_group();
     if (short_end < 0) begin
       fail({"case ", case_name, " has no group of one beat"});
@@ -1135,17 +1287,18 @@
     write_control(1'b0, 1'b0);
     wait_mbist(1'b0, status);
     wait_output(2 * case_cycles + 2000, "malformed");
-    check_framing(framing_expected, "after the case");
+    check_flags(framing_expected, address_expected, "after the case");
     tap_reset_pin(1'b0);
-    check_framing(framing_expected, "after trst_n");
+    check_flags(framing_expected, address_expected, "after trst_n");
     core_reset(1'b0, 1'b0);
     repeat (10) @(posedge clk);
-    check_framing(1'b0, "after rst_n");
+    check_flags(1'b0, 1'b0, "after rst_n");
   endtask
 
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_override));
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("scan_mode=%d", scan_mode));
 
