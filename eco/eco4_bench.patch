diff -ru a/tb/fre_model_pkg.sv b/tb/fre_model_pkg.sv
--- a/tb/fre_model_pkg.sv
+++ b/tb/fre_model_pkg.sv
@@ -778,7 +778,6 @@
       bit    head [2];
       need_t need [2];
       bit    fit_alone [2];
-      bit    short_of [2][4];          // [port][bank], the head does not fit alone
       bit    fit_both;
       bit    alone [2];
       bit    both;
@@ -795,8 +794,7 @@
       for (int bank = 0; bank < 4; bank++) begin
         space = free_count[bank] - steer_count[bank];
         for (int port = 0; port < 2; port++) begin
-          short_of[port][bank] = need[port][bank] > space;
-          if (short_of[port][bank])
+          if (need[port][bank] > space)
             fit_alone[port] = 0;
           if (head[port])
             note_boundary(bank, need[port][bank]);
@@ -811,10 +809,12 @@
       for (int port = 0; port < 2; port++)
         alone[port] = head[port] && fit_alone[port];
 
-      // the other port keeps off the banks that the priority head waits for
+      // The other port keeps off every bank of the priority head. During a
+      // flush those banks free entries on alternate cycles, and a head short
+      // of each in turn would lose every one to the other port.
       yields = 0;
       for (int bank = 0; bank < 4; bank++)
-        if (head[priority_port] && short_of[priority_port][bank] && need[1 - priority_port][bank] != 0)
+        if (head[priority_port] && need[priority_port][bank] != 0 && need[1 - priority_port][bank] != 0)
           yields = 1;
       for (int port = 0; port < 2; port++)
         go[port] = both || (alone[port] && (priority_port == port || (!alone[1 - port] && !yields)));
diff -ru a/tb/fre_tb.sv b/tb/fre_tb.sv
--- a/tb/fre_tb.sv
+++ b/tb/fre_tb.sv
@@ -1553,6 +1553,7 @@
     admission_turns(0, "hazards turns, both updates of port 0 in bank 0");
     admission_turns(1, "hazards turns, both updates of port 1 in bank 0");
     $display("hazards: admission model %s", admission.summary());
+    flush_turns();
     final_checks("hazards");
   endtask
 
@@ -1612,6 +1613,123 @@
     drain(where);
   endtask
 
+  // ADMISSION TURNS DURING A FLUSH
+  // Port 1 fills box 0, both ports close it, and right behind, both ports
+  // stream box 1: port 0 with updates in banks 0 and 2, port 1 alternating
+  // between banks 0 and 1 and banks 2 and 3, after a lead of zero to three
+  // pairs in banks 1 and 3 that moves its turns against the flush's read
+  // slots. The flush reads banks 0 and 1 on even cycles and banks 2 and 3
+  // on odd ones for 128 cycles, so full banks 0 and 2 each free an entry
+  // every other cycle, on alternate cycles. A priority head that waits
+  // keeps what its banks free, since every pair of the other port has an
+  // update in one of them, and fits within three cycles. Priority then
+  // passes, and the other head fits as fast. A port thus waits for at most
+  // two such turns, about six cycles with no pair taken, and the bound, 24,
+  // is four times that. If the other port kept off only the bank that the
+  // head is short of in that cycle, port 1 could take each freed entry in
+  // step with the slots, and port 0 would wait through the whole flush.
+  localparam int FLUSH_TURN_PAIRS = 1500;
+  localparam int FLUSH_TURN_TILES = 1000;
+  localparam int FLUSH_WAIT_BOUND = 24;
+
+  task automatic flush_turn(int lead, int first_bank, string where);
+    int run [2];
+    int longest [2];
+    int taken [2];
+    int waited;
+    int flits_seen;
+    int flits;
+    int flush_first;
+    int flush_last;
+    int bank;
+    bit tile_end;
+    bit flowing;
+
+    // box 0 full, closed by both ports
+    send(0, make_pair(0, 0, 0, 1, 1));
+    send_full_tile(1, 0, 0, 1);
+
+    // box 1 streams, closed by their last pairs
+    for (int index = 0; index < FLUSH_TURN_PAIRS; index++) begin
+      tile_end = index >= FLUSH_TURN_PAIRS - FLUSH_TURN_TILES;
+      send(0, make_pair(1, 4 * random.below(64), 1, 4 * random.below(64) + 2, tile_end));
+      if (index < lead)
+        send(1, make_pair(1, 4 * random.below(64) + 1, 1, 4 * random.below(64) + 3, tile_end));
+      else begin
+        bank = (first_bank + 2 * (index - lead)) % 4;
+        send(1, make_pair(1, 4 * random.below(64) + bank, 1, 4 * random.below(64) + bank + 1, tile_end));
+      end
+    end
+
+    // longest stretch of each port with a pair offered and none taken
+    for (int port = 0; port < 2; port++) begin
+      run[port] = 0;
+      longest[port] = 0;
+      taken[port] = 0;
+    end
+    waited = 0;
+    flits = 0;
+    flits_seen = flits_total;
+    flush_first = -1;
+    flush_last = -1;
+    while (!ports_empty() && waited < 8 * FLUSH_TURN_PAIRS) begin
+      @(posedge clk);
+      waited++;
+      flowing = model.flush_box == 0 || flits_total != flits_seen;
+      if (flits_total != flits_seen) begin
+        if (flush_first < 0)
+          flush_first = waited;
+        flush_last = waited;
+        flits += flits_total - flits_seen;
+        flits_seen = flits_total;
+      end
+      for (int port = 0; port < 2; port++) begin
+        if (port_offered[port] && !port_transfer[port])
+          run[port]++;
+        else
+          run[port] = 0;
+        if (run[port] > longest[port])
+          longest[port] = run[port];
+        if (flowing && port_transfer[port])
+          taken[port]++;
+      end
+    end
+    $display("%s: %0d cycles, %0d flits of box 0 in cycles %0d to %0d with %0d and %0d pairs taken, longest wait with a pair offered %0d cycles on port 0 and %0d on port 1, bound %0d",
+             where, waited, flits, flush_first, flush_last, taken[0], taken[1], longest[0], longest[1],
+             FLUSH_WAIT_BOUND);
+    if (flits != 128)
+      fail($sformatf("%s: %0d flits of box 0 while the streams ran, expected 128", where, flits));
+    for (int port = 0; port < 2; port++)
+      if (longest[port] > FLUSH_WAIT_BOUND)
+        fail($sformatf("%s: pr%0d_valid high for %0d cycles with no pair taken, bound %0d, as the other port took the entries that the priority head's banks freed during the flush",
+                       where, port, longest[port], FLUSH_WAIT_BOUND));
+    drain(where);
+  endtask
+
+  task automatic flush_turns();
+    config_t settings;
+
+    // Flush reads take bank pops, which the cycle model of admission
+    // leaves out, so it stops here.
+    admission.active = 0;
+
+    // Box 1 takes 1000 tiles a port, so it stays open through the streams
+    // and closes on their last pairs.
+    settings = host_config;
+    for (int box = 0; box < 2; box++) begin
+      settings.box_size[box] = 256;
+      for (int port = 0; port < 2; port++)
+        settings.tile_count[port][box] = (box == 0) ? 16'd1 : 16'(FLUSH_TURN_TILES);
+    end
+    write_config(settings);
+
+    // starts against the flush's slots
+    for (int lead = 0; lead < 4; lead++)
+      for (int first = 0; first < 4; first += 2)
+        flush_turn(lead, first, $sformatf("hazards flush turns, lead %0d, banks %0d and %0d first", lead, first,
+                                          first + 1));
+  endtask
+
   // back-to-back rounds of one box with the other idle, on the same atoms
   task automatic test_rounds();
     config_t settings;
