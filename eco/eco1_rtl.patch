diff -ru a/rtl/fre.sv b/rtl/fre.sv
--- a/rtl/fre.sv
+++ b/rtl/fre.sv
@@ -438,6 +438,7 @@
   logic [31:0]  counter_snapshot;
   logic         core_reset_status;
   logic [9:0]   core_status;
+  logic         core_enable_status;
 
   fre_config_sync u_config_sync (
     .clk               (clk),
@@ -458,6 +459,7 @@
     .order_error       (order_error),
     .core_reset_status (core_reset_status),
     .core_status       (core_status),
+    .core_enable_status (core_enable_status),
     .config_loaded     (config_loaded),
     .config_enable     (config_enable),
     .config_dest_id    (config_dest_id),
@@ -483,7 +485,8 @@
     .counter_ack       (counter_ack),
     .counter_snapshot  (counter_snapshot),
     .core_reset_status (core_reset_status),
-    .core_status       (core_status)
+    .core_status       (core_status),
+    .core_enable_status (core_enable_status)
   );
 
 endmodule
diff -ru a/rtl/fre_config_sync.sv b/rtl/fre_config_sync.sv
--- a/rtl/fre_config_sync.sv
+++ b/rtl/fre_config_sync.sv
@@ -21,6 +21,7 @@
   input  logic                  order_error,
   output logic                  core_reset_status,
   output logic [9:0]            core_status,       // STATUS bits 11:4 and 1:0
+  output logic                  core_enable_status, // STATUS bit 2
 
   output logic                  config_loaded,
   output logic                  config_enable,
@@ -63,7 +64,8 @@
     .gated_clock (config_clock)
   );
 
-  // The reset value is the register defaults, although nothing reads it before config_loaded
+  // Nothing reads the reset value before config_loaded. Its enable bit stays 1,
+  // unlike CTRL.enable's reset value, so that this register's logic is unchanged
   always_ff @(posedge config_clock) begin
     if (reset)
       config_reg <= {{4{16'd1}}, {2{9'd256}}, {2{16'd0}}, 1'b1};
@@ -131,15 +133,20 @@
   assign counter_snapshot = snapshot_reg;
 
   // STATUS SOURCES
+  // The enable status is the enable that the input stages apply to their
+  // ready flops, taken at the same edge as those flops.
   logic       core_reset_status_reg;
   logic [9:0] core_status_reg;
+  logic       core_enable_status_reg;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       core_reset_status_reg <= 1'b1;
       core_status_reg <= 10'd1;
+      core_enable_status_reg <= 1'b0;
     end else begin
       core_reset_status_reg <= 1'b0;
+      core_enable_status_reg <= config_loaded_reg && config_reg[0];
       core_status_reg <= {box_flushing[1], box_closed_port1[1], box_closed_port0[1], box_open[1],
                           box_flushing[0], box_closed_port1[0], box_closed_port0[0], box_open[0],
                           order_error, !config_loaded_reg};
@@ -148,5 +155,6 @@
 
   assign core_reset_status = core_reset_status_reg;
   assign core_status = core_status_reg;
+  assign core_enable_status = core_enable_status_reg;
 
 endmodule
diff -ru a/rtl/fre_csr.sv b/rtl/fre_csr.sv
--- a/rtl/fre_csr.sv
+++ b/rtl/fre_csr.sv
@@ -21,7 +21,8 @@
   input  logic [31:0]  counter_snapshot,    // core clock, held while counter_ack is high
 
   input  logic         core_reset_status,   // core clock
-  input  logic [9:0]   core_status          // core clock
+  input  logic [9:0]   core_status,         // core clock
+  input  logic         core_enable_status   // core clock
 );
 
   localparam logic [5:0] ADDR_CTRL       = 6'h00;
@@ -38,6 +39,7 @@
   logic       counter_ack_sync;
   logic       core_reset_status_sync;
   logic [9:0] status_sync;
+  logic       enable_status_sync;
 
   fre_sync u_bundle_ack_sync (
     .clk      (cfg_clk),
@@ -65,6 +67,12 @@
     .data_out (status_sync)
   );
 
+  fre_sync u_core_enable_status_sync (
+    .clk      (cfg_clk),
+    .data_in  (core_enable_status),
+    .data_out (enable_status_sync)
+  );
+
   // ADDRESS DECODE
   typedef enum logic [1:0] {
     IDLE,
@@ -105,7 +113,7 @@
 
   always_ff @(posedge cfg_clk) begin
     if (reset)
-      enable_reg <= 1'b1;
+      enable_reg <= 1'b0;
     else if (write_select[0])
       enable_reg <= csr_wdata[0];
   end
@@ -175,7 +183,7 @@
     read_value = '0;
     case (csr_addr)
       ADDR_CTRL:              read_value[0] = enable_reg;
-      ADDR_STATUS:            read_value[11:0] = {status_sync[9:2], 2'b00, status_sync[1:0]};
+      ADDR_STATUS:            read_value[11:0] = {status_sync[9:2], 1'b0, enable_status_sync, status_sync[1:0]};
       ADDR_DEST_ID0:          read_value[15:0] = dest_id_reg[0];
       ADDR_DEST_ID1:          read_value[15:0] = dest_id_reg[1];
       ADDR_BOX_SIZE0:         read_value[8:0] = box_size_reg[0];
