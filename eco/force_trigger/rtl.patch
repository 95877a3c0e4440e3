diff -ruN a/rtl/apb_bridge.sv b/rtl/apb_bridge.sv
--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -99,11 +99,14 @@
     end
   end
 
-  // Load the holding registers for a new transfer only
+  // Load the holding registers at every transfer start
   // They have no reset, so that an APB reset cannot change what the core
-  // side may still be sampling.
+  // side may still be sampling. The enable leaves the reset out, because an
+  // asynchronously asserted reset near the edge could load some bits and
+  // not others while request still rises. At a start edge the core samples
+  // nothing, so loading them then is safe even as the reset asserts.
   always_ff @(posedge apb_clk) begin
-    if (start_transfer && !apb_reset) begin
+    if (start_transfer) begin
       hold_address <= apb_paddr[11:2];
       hold_write   <= apb_pwrite;
       hold_wdata   <= apb_pwdata;
diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -36,13 +36,16 @@
   input  counter_events_t           counter_events,
   input  logic [8:0]                fifo_level,
   input  logic                      fifo_empty,
-  input  logic                      fifo_overflow
+  input  logic                      fifo_overflow,
+
+  // Forced trigger pulses
+  output logic [3:0]                force_pulse
 );
 
   localparam int NUM_GROUPS   = (NUM_CONDITIONS + 3) / 4;
   localparam int NUM_COUNTERS = 7;
 
-  localparam logic [31:0] IDENTIFICATION_VALUE = {16'h5447, 8'(NUM_CONDITIONS), 8'h01};
+  localparam logic [31:0] IDENTIFICATION_VALUE = {16'h5447, 8'(NUM_CONDITIONS), 8'h02};
 
   // Find the block number of condition c
   function automatic logic [5:0] condition_block(input int c);
@@ -64,6 +67,7 @@
   logic [3:0]  timeout_clk;
 
   logic        header_clear;
+  logic        force_write;
   logic [31:0] header_count;
   logic [NUM_COUNTERS-1:0] counter_event;
   logic [NUM_COUNTERS-1:0] counter_clear;
@@ -145,6 +149,13 @@
   assign device_write = global_write && reg_offset == REG_DEVICE_REQUESTER_ID[5:0];
   assign header_clear = global_write && reg_offset == REG_HEADER_COUNT[5:0];
 
+  // Force the written trigger outputs in the cycle after the write
+  // The decode has no reset term, to keep the core reset's tree off the push request. A write
+  // still on the bus as the reset asserts leaves nothing, because the reset clears trig_out and
+  // the FIFO's pointers at the same edge.
+  assign force_write = global_write && reg_offset == REG_FORCE_TRIGGER[5:0];
+  assign force_pulse = reg_wdata[3:0] & {4{force_write}};
+
   for (genvar k = 0; k < 4; k++) begin : g_timeout_write
     assign timeout_write[k] = global_write && reg_offset == REG_TIMEOUT_LIMIT_0[5:0] + 6'(k);
   end
diff -ruN a/rtl/summary_fifo.sv b/rtl/summary_fifo.sv
--- a/rtl/summary_fifo.sv
+++ b/rtl/summary_fifo.sv
@@ -11,6 +11,7 @@
 
   // Trigger, E7 registers and the E8 trigger input
   input  logic [3:0]                trig_next,
+  input  logic [3:0]                force_pulse,
   input  logic [NUM_CONDITIONS-1:0] sequenced_fired,
   input  logic [NUM_CONDITIONS-1:0] condition_lane,
 
@@ -47,6 +48,8 @@
   record_fields_t record_e7;
 
   // Record, E8
+  logic        sequenced;
+  logic [3:0]  trigger_mask;
   logic        header_lane_fired;
   logic [63:0] record;
   logic        push_request;
@@ -110,29 +113,36 @@
   // Take side, tag and latency from the header lane when one of its conditions fired
   assign header_lane_fired = (sequenced_fired & ~condition_lane) != '0;
 
+  // Keep every field but the mask at 0 in a record of forced pulses alone
+  assign sequenced    = trig_next != '0;
+  assign trigger_mask = trig_next | force_pulse;
+
   always_comb begin
-    record                        = '0;
-    record[63:60]                 = trig_next;
-    record[44 +: NUM_CONDITIONS]  = sequenced_fired;
-
-    if (header_lane_fired) begin
-      record[43]                  = record_e7.header_side;
-      record[42:35]               = record_e7.header_tag;
-      record[34:3]                = record_e7.header_latency;
-      record[2]                   = 1'b0;
-      record[1]                   = record_e7.header_paired;
-      record[0]                   = record_e7.header_check;
-    end else begin
-      record[43]                  = record_e7.timeout_side;
-      record[42:35]               = record_e7.timeout_tag;
-      record[34:3]                = {1'b0, record_e7.timeout_age};
-      record[2]                   = 1'b1;
-      record[1:0]                 = record_e7.timeout_limit;
+    record        = '0;
+    record[63:60] = trigger_mask;
+
+    if (sequenced) begin
+      record[44 +: NUM_CONDITIONS] = sequenced_fired;
+
+      if (header_lane_fired) begin
+        record[43]    = record_e7.header_side;
+        record[42:35] = record_e7.header_tag;
+        record[34:3]  = record_e7.header_latency;
+        record[2]     = 1'b0;
+        record[1]     = record_e7.header_paired;
+        record[0]     = record_e7.header_check;
+      end else begin
+        record[43]    = record_e7.timeout_side;
+        record[42:35] = record_e7.timeout_tag;
+        record[34:3]  = {1'b0, record_e7.timeout_age};
+        record[2]     = 1'b1;
+        record[1:0]   = record_e7.timeout_limit;
+      end
     end
   end
 
   // Push at E8 unless 256 records are held, shown or not
-  assign push_request = trig_next != '0;
+  assign push_request = trigger_mask != '0;
   assign push         = push_request && !full;
 
   sram_256x32 #(
diff -ruN a/rtl/trigger_engine.sv b/rtl/trigger_engine.sv
--- a/rtl/trigger_engine.sv
+++ b/rtl/trigger_engine.sv
@@ -84,6 +84,7 @@
   logic [3:0]                level_pulse;
   logic [NUM_CONDITIONS-1:0] sequenced_fired;
   logic [3:0]                trig_next;
+  logic [3:0]                force_pulse;
   logic [15:0]               prescale_divisor [4];
   logic [8:0]                fifo_level;
   logic                      fifo_overflow;
@@ -152,7 +153,8 @@
     .counter_events      (counter_events),
     .fifo_level          (fifo_level),
     .fifo_empty          (fifo_empty),
-    .fifo_overflow       (fifo_overflow)
+    .fifo_overflow       (fifo_overflow),
+    .force_pulse         (force_pulse)
   );
 
   // Intake, tag table and timeout scanner
@@ -367,6 +369,7 @@
       .reg_wdata (reg_wdata),
       .divisor   (prescale_divisor[n]),
       .pulse     (level_pulse[n]),
+      .force_pulse (force_pulse[n]),
       .trig_next (trig_next[n]),
       .trig_out  (trig_out[n])
     );
@@ -380,6 +383,7 @@
     .reset                (core_reset),
     .scan_mode            (scan_mode),
     .trig_next            (trig_next),
+    .force_pulse          (force_pulse),
     .sequenced_fired      (sequenced_fired),
     .condition_lane       (condition_lane),
     .record_header_event  (record_header_event),
diff -ruN a/rtl/trigger_engine_pkg.sv b/rtl/trigger_engine_pkg.sv
--- a/rtl/trigger_engine_pkg.sv
+++ b/rtl/trigger_engine_pkg.sv
@@ -68,6 +68,7 @@
   localparam logic [9:0] REG_TIMEOUT_COUNT       = 10'h00E;
   localparam logic [9:0] REG_OVERFLOW_COUNT      = 10'h00F;
   localparam logic [9:0] REG_FIFO_LEVEL          = 10'h010;
+  localparam logic [9:0] REG_FORCE_TRIGGER       = 10'h011;
 
   // Unit blocks: sequencer at 0x100, condition c at 0x200 + 0x40 * c
   localparam logic [11:0] SEQUENCER_BASE = 12'h100;
diff -ruN a/rtl/trigger_prescaler.sv b/rtl/trigger_prescaler.sv
--- a/rtl/trigger_prescaler.sv
+++ b/rtl/trigger_prescaler.sv
@@ -16,8 +16,9 @@
   input  logic [31:0] reg_wdata,
   output logic [15:0] divisor,
 
-  // Level pulse, E7, and trigger output, E8
+  // Level pulse, E7, forced pulse and trigger output, E8
   input  logic        pulse,
+  input  logic        force_pulse,
   output logic        trig_next,
   output logic        trig_out
 );
@@ -70,12 +71,12 @@
 
   assign trig_next = pulse && reached;
 
-  // Output register, E8
+  // Output register, E8, which a forced pulse loads too without counting it
   always_ff @(posedge clk) begin
     if (reset) begin
       trig_out <= 1'b0;
     end else begin
-      trig_out <= trig_next;
+      trig_out <= trig_next || force_pulse;
     end
   end
 
