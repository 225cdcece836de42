diff --git a/rtl/top/tvd_cfg_decoder.sv b/rtl/top/tvd_cfg_decoder.sv
index 2c75d8c..5d27535 100644
--- a/rtl/top/tvd_cfg_decoder.sv
+++ b/rtl/top/tvd_cfg_decoder.sv
@@ -16,7 +16,8 @@ module tvd_cfg_decoder (
   output logic [3:0]   tau_shift,
   output logic [3:0]   iterations,
   output logic [2:0]   overlap_pairs,
-  output logic         framing_error
+  output logic         framing_error,
+  output logic         address_error
 );
 
   localparam int NODES = 31;
@@ -47,6 +48,7 @@ module tvd_cfg_decoder (
   logic [15:0] write_data;
   logic        settings_write;
   logic        settings_clk;
+  logic        known_address;
 
   // beat kinds
   assign last_beat = &beat_count;
@@ -121,6 +123,17 @@ module tvd_cfg_decoder (
   assign address = in_data[7:0];
   assign write_data = in_data[47:32];
 
+  // writes that reach no register
+  assign known_address = (address < 8'(NODES)) | (address[7:2] == 6'b001000);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      address_error <= 1'b0;
+    end else if (cfg_write & ~known_address) begin
+      address_error <= 1'b1;
+    end
+  end
+
   for (genvar j = 0; j < NODES; j++) begin : g_node
     logic        node_write;
     logic        node_clk;
diff --git a/rtl/top/tvd_mbist_ctrl.sv b/rtl/top/tvd_mbist_ctrl.sv
index 728139d..acad249 100644
--- a/rtl/top/tvd_mbist_ctrl.sv
+++ b/rtl/top/tvd_mbist_ctrl.sv
@@ -9,6 +9,7 @@ module tvd_mbist_ctrl (
   output logic        test_request,
   input  logic        test_grant,
   input  logic        framing_error,
+  input  logic        address_error,
   output logic        bist_start,
   output logic        bist_inject,
   input  logic [3:0]  bist_done,
@@ -31,8 +32,8 @@ module tvd_mbist_ctrl (
   logic [23:0] fail;
   logic        busy_q;
   logic        done_q;
-  logic [2:0]  flags;
-  logic [2:0]  flags_tck;
+  logic [3:0]  flags;
+  logic [3:0]  flags_tck;
   logic        done_tck;
   logic        done_seen;
   logic        busy_seen;
@@ -112,7 +113,8 @@ module tvd_mbist_ctrl (
 
   // status to the tap
   // the synchronizer must sample flops only, because a decode of the state can glitch as the state
-  // changes. busy and done are registered here, and framing_error is a flop of the decoder.
+  // changes. busy and done are registered here, and framing_error and address_error are flops of the
+  // decoder.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy_q <= 1'b0;
@@ -123,10 +125,10 @@ module tvd_mbist_ctrl (
     end
   end
 
-  assign flags = {framing_error, busy_q, done_q};
+  assign flags = {address_error, framing_error, busy_q, done_q};
 
   tvd_sync #(
-    .WIDTH (3)
+    .WIDTH (4)
   ) u_sync_status (
     .clk   (tck),
     .rst_n (trst_n),
@@ -163,6 +165,6 @@ module tvd_mbist_ctrl (
   end
 
   // done and busy wait one cycle more, so done and the fail flags appear together
-  assign status_tck = {1'b0, flags_tck[2], fail_tck, busy_seen, done_seen};
+  assign status_tck = {flags_tck[3], flags_tck[2], fail_tck, busy_seen, done_seen};
 
 endmodule
diff --git a/rtl/top/tvd_tap.sv b/rtl/top/tvd_tap.sv
index 8a2c807..f23ae8e 100644
--- a/rtl/top/tvd_tap.sv
+++ b/rtl/top/tvd_tap.sv
@@ -15,7 +15,7 @@ module tvd_tap (
   localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
   localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE = 32'h1007_0001;
+  localparam logic [31:0] IDCODE = 32'h2007_0001;
 
   localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
   localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
diff --git a/rtl/top/tvd_top.sv b/rtl/top/tvd_top.sv
index 69c887e..f6d7eaf 100644
--- a/rtl/top/tvd_top.sv
+++ b/rtl/top/tvd_top.sv
@@ -42,6 +42,7 @@ module tvd_top #(
   logic [3:0]   iterations;
   logic [2:0]   overlap_pairs;
   logic         framing_error;
+  logic         address_error;
   logic         group_waiting;
   logic         buffer_busy;
   logic         weight_busy;
@@ -137,7 +138,8 @@ module tvd_top #(
     .tau_shift      (tau_shift),
     .iterations     (iterations),
     .overlap_pairs  (overlap_pairs),
-    .framing_error  (framing_error)
+    .framing_error  (framing_error),
+    .address_error  (address_error)
   );
 
   tvd_distribute #(
@@ -276,6 +278,7 @@ module tvd_top #(
     .test_request  (test_request),
     .test_grant    (test_grant),
     .framing_error (framing_error),
+    .address_error (address_error),
     .bist_start    (bist_start),
     .bist_inject   (bist_inject),
     .bist_done     (bist_done),
