diff -ru a/rtl/clutter_engine.sv b/rtl/clutter_engine.sv
--- a/rtl/clutter_engine.sv
+++ b/rtl/clutter_engine.sv
@@ -82,6 +82,8 @@
   logic        overrun_pulse;
   logic [15:0] chirp_length;
   logic [15:0] chirp_count;
+  logic [15:0] chirp_length_max;
+  logic        length_max_clear;
   logic [15:0] overrun_count;
 
   sequencer u_sequencer (
@@ -94,6 +96,7 @@
     .pipeline_busy (pipeline_busy),
     .beat_room     (beat_room),
     .map_done      (map_done),
+    .length_max_clear (length_max_clear),
     .state_clear   (state_clear),
     .state_load    (state_load),
     .state_run     (state_run),
@@ -115,6 +118,7 @@
     .overrun_pulse (overrun_pulse),
     .chirp_length  (chirp_length),
     .chirp_count   (chirp_count),
+    .chirp_length_max (chirp_length_max),
     .overrun_count (overrun_count)
   );
 
@@ -247,6 +251,7 @@
     .acc_rdata      (acc_rdata),
     .access_pending (access_pending),
     .arm            (arm),
+    .length_max_clear (length_max_clear),
     .bin_factor     (bin_factor),
     .reflector0     (reflector0),
     .reflector1     (reflector1),
@@ -259,6 +264,7 @@
     .overrun_pulse  (overrun_pulse),
     .chirp_length   (chirp_length),
     .chirp_count    (chirp_count),
+    .chirp_length_max (chirp_length_max),
     .overrun_count  (overrun_count)
   );
 
diff -ru a/rtl/clutter_pkg.sv b/rtl/clutter_pkg.sv
--- a/rtl/clutter_pkg.sv
+++ b/rtl/clutter_pkg.sv
@@ -20,6 +20,7 @@
   localparam logic [3:0] REG_REFLECTOR1    = 4'd7;
   localparam logic [3:0] REG_EGO_VELOCITY  = 4'd8;
   localparam logic [3:0] REG_EGO_YAW       = 4'd9;
+  localparam logic [3:0] REG_CHIRP_LENGTH_MAX = 4'd10;
 
   // MERGE SUM WIDTH
   // The largest amplitude of one request: a direct path's 12-bit amplitude. A reflector path's product
diff -ru a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -33,6 +33,7 @@
   output logic         access_pending,
 
   output logic         arm,
+  output logic         length_max_clear,
   output logic [15:0]  bin_factor,
   output logic [24:0]  reflector0,
   output logic [24:0]  reflector1,
@@ -47,6 +48,7 @@
   input  logic         overrun_pulse,
   input  logic [15:0]  chirp_length,
   input  logic [15:0]  chirp_count,
+  input  logic [15:0]  chirp_length_max,
   input  logic [15:0]  overrun_count
 );
 
@@ -94,7 +96,7 @@
   assign accumulator_space = (cmd_addr[15:14] == 2'b01);
   assign register_space    = cmd_addr[15];
   assign register_index    = cmd_addr[5:2];
-  assign register_mapped   = (cmd_addr[14:6] == '0) && (register_index <= REG_EGO_YAW);
+  assign register_mapped   = (cmd_addr[14:6] == '0) && (register_index <= REG_CHIRP_LENGTH_MAX);
   assign lane              = cmd_addr[3:2];
 
   assign tbl_select  = cmd_addr[5:4];
@@ -235,6 +237,7 @@
       REG_REFLECTOR1:    register_rdata[24:0] = reflector1;
       REG_EGO_VELOCITY:  register_rdata       = {ego_vy, ego_vx};
       REG_EGO_YAW:       register_rdata[15:0] = ego_yaw;
+      REG_CHIRP_LENGTH_MAX: register_rdata[15:0] = chirp_length_max;
       default:           register_rdata       = '0;
     endcase
   end
@@ -266,6 +269,7 @@
   assign write_bin_factor = register_write && (register_index == REG_BIN_FACTOR);
   assign write_reflector0 = register_write && (register_index == REG_REFLECTOR0);
   assign write_reflector1 = register_write && (register_index == REG_REFLECTOR1);
+  assign length_max_clear = register_write && (register_index == REG_CHIRP_LENGTH_MAX);
 
   // ARM AND STICKY OVERRUN
   clock_gate u_status_gate (
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -12,6 +12,7 @@
   input  logic        pipeline_busy,
   input  logic        beat_room,
   input  logic        map_done,
+  input  logic        length_max_clear,
 
   output logic        state_clear,
   output logic        state_load,
@@ -37,6 +38,7 @@
   output logic        overrun_pulse,
   output logic [15:0] chirp_length,
   output logic [15:0] chirp_count,
+  output logic [15:0] chirp_length_max,
   output logic [15:0] overrun_count
 );
 
@@ -204,6 +206,21 @@
     .q          ({chirp_count, chirp_length})
   );
 
+  // longest chirp
+  // A chirp that ends in the cycle of a clearing write is kept, so that the clear loses no chirp.
+  logic length_max_load;
+
+  assign length_max_load = out_done && (length_max_clear || (chirp_cycles > chirp_length_max));
+
+  gated_register #(.WIDTH(16)) u_chirp_length_max (
+    .clk        (clk),
+    .core_reset (core_reset),
+    .scan_en    (scan_en),
+    .enable     (length_max_clear || length_max_load),
+    .d          (length_max_load ? chirp_cycles : 16'd0),
+    .q          (chirp_length_max)
+  );
+
   // overrun pulse and count
   gated_register #(.WIDTH(17)) u_overrun (
     .clk        (clk),
