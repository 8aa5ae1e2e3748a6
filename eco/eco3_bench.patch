diff -ru a/tb/fre_model_pkg.sv b/tb/fre_model_pkg.sv
--- a/tb/fre_model_pkg.sv
+++ b/tb/fre_model_pkg.sv
@@ -778,10 +778,12 @@
       bit    head [2];
       need_t need [2];
       bit    fit_alone [2];
+      bit    short_of [2][4];          // [port][bank], the head does not fit alone
       bit    fit_both;
       bit    alone [2];
       bit    both;
       bit    go [2];
+      bit    yields;
       int    space;
 
       for (int port = 0; port < 2; port++) begin
@@ -793,7 +795,8 @@
       for (int bank = 0; bank < 4; bank++) begin
         space = free_count[bank] - steer_count[bank];
         for (int port = 0; port < 2; port++) begin
-          if (need[port][bank] > space)
+          short_of[port][bank] = need[port][bank] > space;
+          if (short_of[port][bank])
             fit_alone[port] = 0;
           if (head[port])
             note_boundary(bank, need[port][bank]);
@@ -807,8 +810,14 @@
       both = head[0] && head[1] && fit_both;
       for (int port = 0; port < 2; port++)
         alone[port] = head[port] && fit_alone[port];
+
+      // the other port keeps off the banks that the priority head waits for
+      yields = 0;
+      for (int bank = 0; bank < 4; bank++)
+        if (head[priority_port] && short_of[priority_port][bank] && need[1 - priority_port][bank] != 0)
+          yields = 1;
       for (int port = 0; port < 2; port++)
-        go[port] = both || (alone[port] && (priority_port == port || !alone[1 - port]));
+        go[port] = both || (alone[port] && (priority_port == port || (!alone[1 - port] && !yields)));
       if (!both && alone[priority_port])
         priority_port = 1 - priority_port;
 
diff -ru a/tb/fre_tb.sv b/tb/fre_tb.sv
--- a/tb/fre_tb.sv
+++ b/tb/fre_tb.sv
@@ -509,6 +509,8 @@
   logic [31:0]  csr_held_rdata;
   logic         csr_ack_before;
   int           counter_reads;         // completed since the configuration reset
+  bit           csr_direct;            // the host drives the register port itself
+  logic         direct_ack_before;
 
   function automatic longint counter_low(logic [5:0] addr);
     case (addr)
@@ -700,14 +702,14 @@
         fail($sformatf("csr_rdata %h while csr_ack is low", csr_rdata));
       if (!in_reset && $isunknown(csr_ack))
         fail("csr_ack unknown");
-      if (!in_reset && rising && csr_state != 1)
+      if (!in_reset && rising && csr_state != 1 && !csr_direct)
         fail($sformatf("csr_ack rose with no request outstanding (state %0d, last address %h)", csr_state, csr_addr));
       if (!in_reset && csr_state >= 2 && csr_ack === 1'b1 && csr_rdata !== csr_held_rdata && !csr_current.write)
         fail("csr_rdata changed while csr_ack was high");
     end
     csr_ack_before = csr_ack;
 
-    if (cfg_checks && cfg_rst_n) begin
+    if (cfg_checks && cfg_rst_n && !csr_direct) begin
       case (csr_state)
         1: begin
           if (csr_ack === 1'b1) begin
@@ -1548,10 +1550,68 @@
       send(1, make_pair(box, 4, box, 8, 1));
       drain("hazards");
     end
+    admission_turns(0, "hazards turns, both updates of port 0 in bank 0");
+    admission_turns(1, "hazards turns, both updates of port 1 in bank 0");
     $display("hazards: admission model %s", admission.summary());
     final_checks("hazards");
   endtask
 
+  // ADMISSION TURNS AT ONE BANK
+  // Both ports offer a pair every cycle from the first one on. Every pair
+  // of the heavy port has both updates in bank 0, every pair of the other
+  // port one in bank 0 and one in bank 1. Bank 0 frees one entry a cycle,
+  // so the ports take turns at it, about one pair in three cycles each. A
+  // priority head short of bank 0 fits within three cycles (the steering
+  // register and two pops), since the other port keeps off the bank
+  // meanwhile, and priority then passes. A head thus waits for at most two
+  // turns, and a port sees at most about seven cycles with no pair taken.
+  // The bound, 24, is over three times that. Without the bank condition
+  // the other port takes the one entry freed each cycle, and the heavy
+  // port waits for the whole stream.
+  localparam int TURN_PAIRS = 1000;
+  localparam int TURN_WAIT_BOUND = 24;
+
+  task automatic admission_turns(int heavy, string where);
+    int run [2];
+    int longest [2];
+    int waited;
+    bit last;
+
+    for (int index = 0; index < TURN_PAIRS; index++) begin
+      last = (index == TURN_PAIRS - 1);
+      send(heavy, make_pair(0, 4 * random.below(64), 1, 4 * random.below(64), last));
+      send(1 - heavy, make_pair(0, 4 * random.below(64), 1, 4 * random.below(64) + 1, last));
+    end
+
+    // longest stretch of each port with a pair offered and none taken
+    for (int port = 0; port < 2; port++) begin
+      run[port] = 0;
+      longest[port] = 0;
+    end
+    waited = 0;
+    while (!ports_empty() && waited < 8 * TURN_PAIRS) begin
+      @(posedge clk);
+      waited++;
+      for (int port = 0; port < 2; port++) begin
+        if (port_offered[port] && !port_transfer[port])
+          run[port]++;
+        else
+          run[port] = 0;
+        if (run[port] > longest[port])
+          longest[port] = run[port];
+      end
+    end
+    $display("%s: %0d cycles, longest wait with a pair offered %0d cycles on port 0 and %0d on port 1, bound %0d", where,
+             waited, longest[0], longest[1], TURN_WAIT_BOUND);
+    for (int port = 0; port < 2; port++)
+      if (longest[port] > TURN_WAIT_BOUND)
+        fail($sformatf("%s: pr%0d_valid high for %0d cycles with no pair taken, bound %0d, as the other port took the bank the priority head waited for",
+                       where, port, longest[port], TURN_WAIT_BOUND));
+
+    // both boxes close on the last pairs and flush
+    drain(where);
+  endtask
+
   // back-to-back rounds of one box with the other idle, on the same atoms
   task automatic test_rounds();
     config_t settings;
@@ -2564,2 +2624,3 @@
     final_checks("core_reset");
+    counter_read_across_reset("core reset during a counter read");
   endtask
@@ -2792,6 +2853,101 @@
     wait_ready(1000, where);
   endtask
 
+  // COUNTER READ ACROSS A CORE RESET
+  // A core reset of 4 to 9 clk cycles whose fall is swept from csr_req
+  // rising to csr_ack rising of a PAIRS_ACCEPTED read, with no traffic.
+  // Every whole clk cycle of that span gets every length, and the lengths
+  // move the fall through the thirds of the cycle. The core clears the
+  // counter at the third or fourth clk edge after rst_n falls. The read
+  // returns the count from before the reset, or 0 only where the clear
+  // can come two cfg_clk periods before csr_ack rises, since the snapshot
+  // is taken no later than that.
+  localparam int ACROSS_RESET_PAIRS = 60;
+
+  // pairs without a tile end, so the boxes stay open until the reset
+  task automatic counter_pairs(string where);
+    for (int index = 0; index < ACROSS_RESET_PAIRS / 2; index++) begin
+      send(0, make_pair(0, random.below(256), 1, random.below(256), 0));
+      send(1, make_pair(1, random.below(256), 0, random.below(256), 0));
+    end
+    wait_ports_empty(500, where);
+    wait_cycles(4);
+    if (model.pairs_accepted != ACROSS_RESET_PAIRS)
+      fail($sformatf("%s: %0d pairs taken since the reset, bench expected %0d", where, model.pairs_accepted,
+                     ACROSS_RESET_PAIRS));
+  endtask
+
+  task automatic counter_read_across_reset(string where);
+    int id;
+    int starts;
+    int tries;
+    int cleared;
+    int released_at;
+    longint old_count;
+    realtime requested;
+    realtime span;
+    realtime offset;
+    realtime fall;
+    realtime clear_from;
+    realtime snapshot_by;
+    string attempt;
+
+    // the span of a read that meets no reset
+    id = csr_post(0, PAIRS_ACCEPTED, 32'h0);
+    @(posedge csr_req);
+    requested = $realtime;
+    csr_wait_for(id);
+    span = csr_ack_time[id] - requested;
+    if (csr_result[id] !== model.pairs_accepted[31:0])
+      fail($sformatf("%s: PAIRS_ACCEPTED reads %0d, expected %0d", where, csr_result[id], model.pairs_accepted));
+    starts = int'($floor(span / period_ns));
+    pulse_core_reset(8);
+    release_core_reset();
+    wait_ready(1000, where);
+
+    tries = 0;
+    cleared = 0;
+    for (int start = 0; start <= starts; start++)
+      for (int low_cycles = 4; low_cycles <= 9; low_cycles++) begin
+        offset = (real'(start) + real'((start + low_cycles) % 3) / 3.0) * period_ns;
+        if (offset > span)
+          continue;
+        attempt = $sformatf("%s, fall %.3f ns after csr_req rose, %0d cycles low", where, offset, low_cycles);
+        counter_pairs(attempt);
+        old_count = model.pairs_accepted;
+        id = csr_post(0, PAIRS_ACCEPTED, 32'h0);
+        @(posedge csr_req);
+        #(offset);
+
+        // rst_n falls between clk edges. The earliest clear is the third
+        // clk edge after the fall, an edge at the fall itself counting.
+        fall = $realtime;
+        rst_n_request = 1'b0;
+        rst_n = 1'b0;
+        repeat ((fall - clk_rise_time > EDGE_SLACK_NS) ? 3 : 2)
+          @(posedge clk);
+        clear_from = $realtime;
+        #(fall + low_cycles * period_ns - $realtime);
+        rst_n_request = 1'b1;
+        @(negedge clk);
+        released_at = cfg_cycle;
+
+        wait_counter_result(id, released_at, attempt);
+        snapshot_by = csr_ack_time[id] - 2.0 * cfg_period_ns;
+        tries++;
+        if (csr_result[id] === 32'h0)
+          cleared++;
+        if (csr_result[id] !== 32'h0 && csr_result[id] !== old_count[31:0])
+          fail($sformatf("%s: PAIRS_ACCEPTED reads %0d, expected %0d or 0", attempt, csr_result[id], old_count));
+        else if (csr_result[id] === 32'h0 && clear_from > snapshot_by + EDGE_SLACK_NS)
+          fail($sformatf("%s: PAIRS_ACCEPTED reads 0, cleared at most %.3f ns before csr_ack, but the snapshot is at least two cfg_clk periods before it",
+                         attempt, csr_ack_time[id] - clear_from));
+        wait_ready(1000, attempt);
+      end
+    $display("%s: %0d resets over a read of %.3f ns, %0d reads returned 0", where, tries, span, cleared);
+    expect_counters(where);
+  endtask
+
   // After rst_n rises the core holds a bundle within 32 cfg_clk cycles
   // (128 ns, 144 clk cycles), and prN_ready is a flop loaded from the
   // core's configuration copy, so both ports are ready 146 cycles after the
@@ -2912,6 +3068,132 @@
     final_checks("short_reset");
   endtask
 
+  // WITHDRAWN ACCESS
+  // The host drives the register port itself here, one step at each
+  // falling cfg_clk edge, and cfg_step's request machine stands aside.
+  localparam logic [31:0] WITHDRAWN_DEST_ID = 32'h0000_6A84;
+  localparam int DIRECT_BOUND = 40;    // cfg_clk cycles for one acknowledge
+
+  task automatic direct_step(output bit rose);
+    @(negedge cfg_clk);
+    rose = csr_ack === 1'b1 && direct_ack_before !== 1'b1;
+    direct_ack_before = csr_ack;
+  endtask
+
+  function automatic void direct_request(bit write, logic [5:0] addr, logic [31:0] wdata);
+    csr_req = 1'b1;
+    csr_write = write;
+    csr_addr = addr;
+    csr_wdata = write ? wdata : junk_random.next();
+  endfunction
+
+  function automatic void direct_drop();
+    csr_req = 1'b0;
+    csr_write = junk_random.next();
+    csr_addr = junk_random.next();
+    csr_wdata = junk_random.next();
+  endfunction
+
+  // With csr_req low the host waits until csr_ack is low, and for at
+  // least minimum steps, and no csr_ack may rise meanwhile.
+  task automatic direct_wait_low(int minimum, string where);
+    bit rose;
+    int waited;
+    waited = 0;
+    do begin
+      direct_step(rose);
+      waited++;
+      if (rose)
+        fail($sformatf("%s: csr_ack rose with csr_req low, but an access whose csr_req falls before its acknowledge gets none",
+                       where));
+    end while ((csr_ack !== 1'b0 || waited < minimum) && waited < DIRECT_BOUND);
+    if (csr_ack !== 1'b0)
+      fail($sformatf("%s: csr_ack still high %0d cfg_clk cycles after csr_req fell", where, DIRECT_BOUND));
+  endtask
+
+  // one access, csr_req dropped at the step that sees csr_ack
+  task automatic direct_access(bit write, logic [5:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
+                               input string where);
+    bit rose;
+    int waited;
+    direct_request(write, addr, wdata);
+    waited = 0;
+    do begin
+      direct_step(rose);
+      waited++;
+    end while (!rose && waited < DIRECT_BOUND);
+    rdata = csr_rdata;
+    if (!rose)
+      fail($sformatf("%s: no csr_ack for the %s of %h in %0d cfg_clk cycles", where, write ? "write" : "read", addr,
+                     DIRECT_BOUND));
+    direct_drop();
+    direct_wait_low(1, where);
+  endtask
+
+  // A read of PAIRS_ACCEPTED acknowledged at edge A, and cfg_rst_n low
+  // from just after A for a little over four cycles. The host, which saw
+  // the acknowledge, keeps csr_req up for drop cycles after cfg_rst_n
+  // rises, so the FRE may start the read again, and drops it then. Every
+  // csr_ack must answer the request that the host has up: a repeated read
+  // returns the count, the DEST_ID0 write that follows gets one
+  // acknowledge with a write's csr_rdata of 0, and DEST_ID0 reads back.
+  task automatic withdrawn_read(int drop, string where);
+    logic [31:0] count;
+    logic [31:0] value;
+    bit rose;
+    int repeated;
+
+    count = model.pairs_accepted[31:0];
+    csr_direct = 1;
+    @(negedge cfg_clk);
+    direct_ack_before = csr_ack;
+    direct_request(0, PAIRS_ACCEPTED, 32'h0);
+
+    // the reset
+    @(posedge csr_ack);
+    #(cfg_period_ns / 8.0);
+    direct_ack_before = 1'b1;
+    cfg_rst_n_request = 1'b0;
+    cfg_rst_n = 1'b0;
+    if (csr_rdata !== count)
+      fail($sformatf("%s: PAIRS_ACCEPTED reads %0d, expected %0d", where, csr_rdata, count));
+    repeat (4)
+      @(posedge cfg_clk);
+    cfg_rst_n_request = 1'b1;
+    @(posedge cfg_rst_n);
+
+    // csr_req held, then withdrawn
+    repeated = -1;
+    for (int step = 1; step <= drop; step++) begin
+      direct_step(rose);
+      if (rose) begin
+        repeated = step;
+        if (csr_rdata !== count)
+          fail($sformatf("%s: the repeated read of PAIRS_ACCEPTED returns %0d, expected %0d", where, csr_rdata, count));
+      end
+    end
+    direct_drop();
+    direct_wait_low(1, where);
+
+    // the next request and a read-back
+    direct_access(1, DEST_ID0, WITHDRAWN_DEST_ID, value, where);
+    if (value !== 32'h0)
+      fail($sformatf("%s: the write's csr_ack carries csr_rdata %h, not a write's 0, so the withdrawn read's acknowledge completed the write",
+                     where, value));
+    host_write(DEST_ID0, WITHDRAWN_DEST_ID);
+    register_writes++;
+    direct_access(0, DEST_ID0, 32'h0, value, where);
+    if (value !== WITHDRAWN_DEST_ID)
+      fail($sformatf("%s: DEST_ID0 reads %h after its write was acknowledged, expected %h, so the write was not performed",
+                     where, value, WITHDRAWN_DEST_ID));
+    direct_wait_low(12, where);
+    csr_direct = 0;
+    if (repeated >= 0)
+      $display("%s: the repeated read acknowledged %0d cfg_clk cycles after cfg_rst_n rose", where, repeated);
+    else
+      $display("%s: csr_req withdrawn before the repeated read was acknowledged", where);
+  endtask
+
   // configuration reset alone, with rounds in flight
   task automatic test_cfg_reset();
     config_t settings;
@@ -3004,6 +3286,16 @@
     cfg_rst_n_request = 1'b1;
     expect_enable_status(1'b1, "cfg_reset first read");
     follow_enable_status(core_enable.changed, 1'b0, seen, "cfg_reset while enabled");
+
+    // reads withdrawn over the reset, from before the repeated read ends to after it
+    if (model.pairs_accepted == 0)
+      fail("cfg_reset: no pairs taken before the withdrawn reads");
+    for (int drop = 1; drop <= 10; drop++) begin
+      withdrawn_read(drop, $sformatf("cfg_reset withdrawn read, csr_req dropped %0d cycles after cfg_rst_n rose", drop));
+      settle_config();
+    end
+    expect_all_registers("cfg_reset withdrawn reads");
+    expect_counters("cfg_reset withdrawn reads");
   endtask
 
   // WATCHDOG AND MAIN SEQUENCE
@@ -3071,6 +3363,8 @@
     csr_random_gaps = 0;
     csr_counter_blocked = 0;
     csr_ack_before = 1'b0;
+    csr_direct = 0;
+    direct_ack_before = 1'b0;
     counter_reads = 0;
     status_reads = 0;
     status_reads_decided = 0;
