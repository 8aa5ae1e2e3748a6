diff -ru a/rtl/fre_admission.sv b/rtl/fre_admission.sv
--- a/rtl/fre_admission.sv
+++ b/rtl/fre_admission.sv
@@ -161,21 +161,23 @@
   logic       priority_port;
   logic       priority_next;
   logic [1:0] alone;
-  logic [1:0] yield_bank;   // [port], the port's head needs a bank that the other port's admissible head is short of
+  logic [1:0] yield_bank;   // [port], the port's head shares a bank with the other port's admissible head
   logic [1:0] go;
 
   assign alone = admissible & fit_alone;
 
   always_comb begin
     for (int p = 0; p < 2; p++) begin
-      yield_bank[p] = admissible[1 - p] && |(short_bank[1 - p] & need_one[p]);
+      yield_bank[p] = admissible[1 - p] && |(need_one[1 - p] & need_one[p]);
     end
   end
 
   // Unless both go, the priority port goes when it fits alone, and the
-  // other port only when the priority port cannot go and the other port
-  // takes no entry of a bank that the priority port's admissible head is
-  // short of, so the priority port's pair fits once that bank drains.
+  // other port only when the priority port cannot go and, if the priority
+  // port's head is admissible, the other port takes no entry of any bank
+  // that the head has an update for. The head then finds every bank it
+  // needs as it left it, and fits once each has drained, even while the
+  // banks free entries in different cycles.
   always_comb begin
     logic both;
     both = admissible[0] && admissible[1] && fit_both;
