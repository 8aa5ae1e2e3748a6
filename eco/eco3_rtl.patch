diff -ru a/rtl/fre_admission.sv b/rtl/fre_admission.sv
--- a/rtl/fre_admission.sv
+++ b/rtl/fre_admission.sv
@@ -114,15 +114,17 @@ module fre_admission #(
   end
 
   // FIT
-  logic [1:0] fit_alone;
-  logic       fit_both;
+  logic [1:0][3:0] short_bank;   // [port][bank], the bank has no room for the port's head
+  logic [1:0]      fit_alone;
+  logic            fit_both;
 
   always_comb begin
     fit_alone = 2'b11;
     fit_both = 1'b1;
     for (int k = 0; k < 4; k++) begin
       for (int p = 0; p < 2; p++) begin
-        if ((need_one[p][k] && !space_at_least[k][1]) || (need_two[p][k] && !space_at_least[k][2])) begin
+        short_bank[p][k] = (need_one[p][k] && !space_at_least[k][1]) || (need_two[p][k] && !space_at_least[k][2]);
+        if (short_bank[p][k]) begin
           fit_alone[p] = 1'b0;
         end
       end
@@ -159,17 +161,26 @@ module fre_admission #(
   logic       priority_port;
   logic       priority_next;
   logic [1:0] alone;
+  logic [1:0] yield_bank;   // [port], the port's head needs a bank that the other port's admissible head is short of
   logic [1:0] go;
 
   assign alone = admissible & fit_alone;
 
+  always_comb begin
+    for (int p = 0; p < 2; p++) begin
+      yield_bank[p] = admissible[1 - p] && |(short_bank[1 - p] & need_one[p]);
+    end
+  end
+
   // Unless both go, the priority port goes when it fits alone, and the
-  // other port only when the priority port cannot go.
+  // other port only when the priority port cannot go and the other port
+  // takes no entry of a bank that the priority port's admissible head is
+  // short of, so the priority port's pair fits once that bank drains.
   always_comb begin
     logic both;
     both = admissible[0] && admissible[1] && fit_both;
     for (int p = 0; p < 2; p++) begin
-      go[p] = both || (alone[p] && ((priority_port == 1'(p)) || !alone[1 - p]));
+      go[p] = both || (alone[p] && ((priority_port == 1'(p)) || (!alone[1 - p] && !yield_bank[p])));
     end
     priority_next = priority_port ^ (!both && alone[priority_port]);
   end
diff -ru a/rtl/fre_config_sync.sv b/rtl/fre_config_sync.sv
--- a/rtl/fre_config_sync.sv
+++ b/rtl/fre_config_sync.sv
@@ -103,9 +103,12 @@ module fre_config_sync (
 
   assign snapshot_load = counter_req_sync && !counter_ack_reg && !reset;
 
+  // A core reset keeps the acknowledge up once it has risen, until the
+  // request falls, so the snapshot is not loaded again while the
+  // configuration side may still be copying it.
   always_ff @(posedge clk) begin
     if (reset)
-      counter_ack_reg <= 1'b0;
+      counter_ack_reg <= counter_ack_reg && counter_req_sync;
     else
       counter_ack_reg <= counter_req_sync;
   end
@@ -118,8 +121,9 @@ module fre_config_sync (
     end
   end
 
-  // The snapshot loads only on a request and has no reset, so a core reset
-  // never changes it while the configuration side may be sampling it.
+  // The snapshot loads only when a request arrives that has no acknowledge
+  // yet, and has no reset, so a core reset never changes it while the
+  // configuration side may be sampling it.
   fre_clock_gate u_snapshot_gate (
     .clk         (clk),
     .enable      (snapshot_load),
diff -ru a/rtl/fre_csr.sv b/rtl/fre_csr.sv
--- a/rtl/fre_csr.sv
+++ b/rtl/fre_csr.sv
@@ -206,11 +206,15 @@ module fre_csr (
 
   // REGISTER PORT
   // Each request is served once. csr_ack stays high until csr_req is seen low,
-  // so a slow host never gets a second access from one request.
+  // so a slow host never gets a second access from one request. A counter
+  // read whose csr_req is seen low before its acknowledge gets none: the
+  // handshake with the core completes, and the next request is served after
+  // it, so no acknowledge completes a request other than its own.
   logic        csr_ack_reg;
   logic [31:0] csr_rdata_reg;
   logic        counter_req_reg;
   logic [2:0]  counter_index_reg;
+  logic        withdrawn_reg;
 
   always_ff @(posedge cfg_clk) begin
     if (reset) begin
@@ -218,9 +222,11 @@ module fre_csr (
       csr_ack_reg <= 1'b0;
       csr_rdata_reg <= '0;
       counter_req_reg <= 1'b0;
+      withdrawn_reg <= 1'b0;
     end else begin
       case (state_reg)
         IDLE: begin
+          withdrawn_reg <= 1'b0;
           if (read_access && counter_address) begin
             state_reg <= COUNTER_READ;
           end else if (access) begin
@@ -230,11 +236,17 @@ module fre_csr (
           end
         end
         COUNTER_READ: begin
+          if (!csr_req)
+            withdrawn_reg <= 1'b1;
           if (counter_req_reg && counter_ack_sync) begin
-            state_reg <= ACKNOWLEDGE;
-            csr_ack_reg <= 1'b1;
-            csr_rdata_reg <= counter_snapshot;
             counter_req_reg <= 1'b0;
+            if (withdrawn_reg || !csr_req) begin
+              state_reg <= IDLE;
+            end else begin
+              state_reg <= ACKNOWLEDGE;
+              csr_ack_reg <= 1'b1;
+              csr_rdata_reg <= counter_snapshot;
+            end
           end else if (!counter_req_reg && !counter_ack_sync) begin
             counter_req_reg <= 1'b1;
           end
