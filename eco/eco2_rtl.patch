diff -ru a/rtl/fre.sv b/rtl/fre.sv
--- a/rtl/fre.sv
+++ b/rtl/fre.sv
@@ -89,6 +89,7 @@
   logic        pop0;
   logic        pr0_accept;
   logic        pr0_stall;
+  logic        pr0_held;
   logic        head1_valid;
   logic [8:0]  head1_slot_i;
   logic [8:0]  head1_slot_j;
@@ -102,6 +103,7 @@
   logic        pop1;
   logic        pr1_accept;
   logic        pr1_stall;
+  logic        pr1_held;
 
   fre_input_stage u_input0 (
     .clk             (clk),
@@ -132,7 +134,8 @@
     .head_refs       (head0_refs),
     .pop             (pop0),
     .accept          (pr0_accept),
-    .stall           (pr0_stall)
+    .stall           (pr0_stall),
+    .held            (pr0_held)
   );
 
   fre_input_stage u_input1 (
@@ -164,7 +167,8 @@
     .head_refs       (head1_refs),
     .pop             (pop1),
     .accept          (pr1_accept),
-    .stall           (pr1_stall)
+    .stall           (pr1_stall),
+    .held            (pr1_held)
   );
 
   // ADMISSION
@@ -439,6 +443,7 @@
   logic         core_reset_status;
   logic [9:0]   core_status;
   logic         core_enable_status;
+  logic         core_held_status;
 
   fre_config_sync u_config_sync (
     .clk               (clk),
@@ -460,6 +465,8 @@
     .core_reset_status (core_reset_status),
     .core_status       (core_status),
     .core_enable_status (core_enable_status),
+    .pairs_held        ({pr1_held, pr0_held}),
+    .core_held_status  (core_held_status),
     .config_loaded     (config_loaded),
     .config_enable     (config_enable),
     .config_dest_id    (config_dest_id),
@@ -486,7 +493,8 @@
     .counter_snapshot  (counter_snapshot),
     .core_reset_status (core_reset_status),
     .core_status       (core_status),
-    .core_enable_status (core_enable_status)
+    .core_enable_status (core_enable_status),
+    .core_held_status  (core_held_status)
   );
 
 endmodule
diff -ru a/rtl/fre_config_sync.sv b/rtl/fre_config_sync.sv
--- a/rtl/fre_config_sync.sv
+++ b/rtl/fre_config_sync.sv
@@ -22,6 +22,8 @@
   output logic                  core_reset_status,
   output logic [9:0]            core_status,       // STATUS bits 11:4 and 1:0
   output logic                  core_enable_status, // STATUS bit 2
+  input  logic [1:0]            pairs_held,        // [port], a pair taken and not yet admitted
+  output logic                  core_held_status,  // STATUS bit 3
 
   output logic                  config_loaded,
   output logic                  config_enable,
@@ -157,4 +159,16 @@
   assign core_status = core_status_reg;
   assign core_enable_status = core_enable_status_reg;
 
+  // The held status is whether a pair-result port's buffer held a pair in the
+  // cycle before: it rises one clk cycle after a pair is taken, and falls one
+  // cycle after the last held pair is admitted. It needs no reset, since a
+  // core reset empties the buffers: it is 0 from the second edge of the reset.
+  logic core_held_status_reg;
+
+  always_ff @(posedge clk) begin
+    core_held_status_reg <= |pairs_held;
+  end
+
+  assign core_held_status = core_held_status_reg;
+
 endmodule
diff -ru a/rtl/fre_csr.sv b/rtl/fre_csr.sv
--- a/rtl/fre_csr.sv
+++ b/rtl/fre_csr.sv
@@ -22,7 +22,8 @@
 
   input  logic         core_reset_status,   // core clock
   input  logic [9:0]   core_status,         // core clock
-  input  logic         core_enable_status   // core clock
+  input  logic         core_enable_status,  // core clock
+  input  logic         core_held_status     // core clock
 );
 
   localparam logic [5:0] ADDR_CTRL       = 6'h00;
@@ -40,6 +41,7 @@
   logic       core_reset_status_sync;
   logic [9:0] status_sync;
   logic       enable_status_sync;
+  logic       held_status_sync;
 
   fre_sync u_bundle_ack_sync (
     .clk      (cfg_clk),
@@ -73,6 +75,12 @@
     .data_out (enable_status_sync)
   );
 
+  fre_sync u_core_held_status_sync (
+    .clk      (cfg_clk),
+    .data_in  (core_held_status),
+    .data_out (held_status_sync)
+  );
+
   // ADDRESS DECODE
   typedef enum logic [1:0] {
     IDLE,
@@ -183,7 +191,7 @@
     read_value = '0;
     case (csr_addr)
       ADDR_CTRL:              read_value[0] = enable_reg;
-      ADDR_STATUS:            read_value[11:0] = {status_sync[9:2], 1'b0, enable_status_sync, status_sync[1:0]};
+      ADDR_STATUS:            read_value[11:0] = {status_sync[9:2], held_status_sync, enable_status_sync, status_sync[1:0]};
       ADDR_DEST_ID0:          read_value[15:0] = dest_id_reg[0];
       ADDR_DEST_ID1:          read_value[15:0] = dest_id_reg[1];
       ADDR_BOX_SIZE0:         read_value[8:0] = box_size_reg[0];
diff -ru a/rtl/fre_input_stage.sv b/rtl/fre_input_stage.sv
--- a/rtl/fre_input_stage.sv
+++ b/rtl/fre_input_stage.sv
@@ -28,7 +28,8 @@
   output logic [1:0]      head_refs,        // [box], either slot in the box
   input  logic            pop,
   output logic            accept,           // one cycle after the handshake
-  output logic            stall             // one cycle after a refused transfer
+  output logic            stall,            // one cycle after a refused transfer
+  output logic            held              // a pair taken and not yet admitted
 );
 
   // Both boxes are compared and the slot's box bit picks the result, so a
@@ -187,4 +188,8 @@
   assign head_bank_hot_j = entry_bank_hot_j[head_pointer];
   assign head_refs = entry_refs[head_pointer];
 
+  // A held pair can still open its box: a box opens at the edge that admits
+  // its first pair, which also empties the pair's entry.
+  assign held = |entry_valid;
+
 endmodule
