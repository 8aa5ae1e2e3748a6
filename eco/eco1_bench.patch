--- a/tb/fre_model_pkg.sv
+++ b/tb/fre_model_pkg.sv
@@ -20,7 +20,7 @@
 
   function automatic config_t reset_config();
     config_t value;
-    value.enable = 1'b1;
+    value.enable = 1'b0;
     for (int box = 0; box < 2; box++) begin
       value.dest_id[box] = 16'h0;
       value.box_size[box] = 9'd256;
@@ -503,6 +503,181 @@
     endfunction
   endclass
 
+  // CORE ENABLE
+  // The enable that the core applies to both prN_ready and to STATUS bit 2,
+  // as far as the specification bounds it. Times are those of csr_ack
+  // rising, of the reset pins and of rising clk edges. A STATUS bit 2 of -1
+  // is one that the bounds leave open.
+
+  localparam real NEVER_NS = 1.0e12;
+  localparam real EDGE_SLACK_NS = 0.001;
+
+  class fre_enable;
+    real     clk_period;
+    real     cfg_period;
+    bit      enable;                   // CTRL.enable in the register
+    realtime changed;                  // last CTRL write's csr_ack, or cfg_rst_n rising
+    realtime closed_from;              // both prN_ready low from this clk edge
+    realtime open_from;                // until this one
+    realtime zero_from;                // STATUS bit 2 reads 0 from this csr_ack on
+    bit      core_low;
+    realtime core_fall;
+    realtime core_rise;
+    int      prior;                    // STATUS bit 2 before the last configuration reset
+    realtime prior_until;
+    realtime prior_core_fall;
+
+    function new();
+      config_t settings;
+      settings = reset_config();
+      clk_period = 0.888889;
+      cfg_period = 4.0;
+      enable = settings.enable;
+      changed = 0.0;
+      closed_from = enable ? NEVER_NS : 0.0;
+      open_from = NEVER_NS;
+      zero_from = NEVER_NS;
+      core_low = 1;
+      core_fall = 0.0;
+      core_rise = -NEVER_NS;
+      prior = -1;
+      prior_until = -NEVER_NS;
+      prior_core_fall = 0.0;
+    endfunction
+
+    // ports follow a write with the core out of reset
+    function realtime latest();
+      return 32.0 * cfg_period + clk_period;
+    endfunction
+
+    function realtime earliest();
+      return cfg_period + 3.0 * clk_period;
+    endfunction
+
+    // STATUS bit 2 follows a write
+    function realtime settled();
+      return 36.0 * cfg_period;
+    endfunction
+
+    // the core takes its reset values by the fourth clk edge after rst_n falls
+    function realtime core_taken();
+      return core_fall + 4.0 * clk_period;
+    endfunction
+
+    // the core leaves reset by the third clk edge after rst_n rises
+    function realtime core_end();
+      return core_rise + 3.0 * clk_period;
+    endfunction
+
+    function bit core_running(realtime at);
+      return !core_low && at >= core_end() - EDGE_SLACK_NS;
+    endfunction
+
+    // ports open after the last CTRL write
+    function realtime open_by();
+      return core_running(changed) ? changed + latest() : NEVER_NS;
+    endfunction
+
+    // A write made in a core reset may reach the core only after a push
+    // that carries the old enable, so no bound holds for it.
+    function void write(realtime ack, bit value);
+      if (value) begin
+        if (!enable)
+          open_from = core_running(ack) ? ack + earliest() : ack;
+        zero_from = NEVER_NS;
+      end
+      else if (enable || closed_from == NEVER_NS) begin
+        closed_from = core_running(ack) ? ack + latest() : NEVER_NS;
+        open_from = NEVER_NS;
+      end
+      enable = value;
+      changed = ack;
+    endfunction
+
+    // The push of the reset values starts only when the reset has ended,
+    // at the second cfg_clk edge after the pin rises or later, so a read
+    // that shows bit 2 from before then sees the enable applied before.
+    function void config_reset(realtime rise, realtime reset_end);
+      realtime closed_at;
+      prior = core_low ? -1 : lasting(rise);
+      prior_until = reset_end + 2.0 * cfg_period;
+      prior_core_fall = core_fall;
+      if (enable) begin
+        closed_from = rise + latest();
+        open_from = NEVER_NS;
+      end
+      // both resets: the first bundle after them holds the reset values
+      if (core_low) begin
+        closed_at = (rise > core_taken()) ? rise : core_taken();
+        if (closed_from > closed_at)
+          closed_from = closed_at;
+        if (zero_from > core_taken() + 3.0 * cfg_period)
+          zero_from = core_taken() + 3.0 * cfg_period;
+      end
+      enable = 0;
+      changed = rise;
+    endfunction
+
+    // An enable of 0 that the core holds when rst_n falls stays applied
+    // after the reset. One written less than 32 cfg_clk cycles before may
+    // follow a push that opens the ports after it.
+    function void core_reset(realtime fall);
+      core_low = 1;
+      core_fall = fall;
+      if (!enable && zero_from == NEVER_NS) begin
+        if (changed + 32.0 * cfg_period <= fall + EDGE_SLACK_NS)
+          zero_from = changed + settled();
+        else
+          closed_from = NEVER_NS;
+      end
+    endfunction
+
+    function void core_release(realtime rise);
+      core_low = 0;
+      core_rise = rise;
+    endfunction
+
+    // ports closed at this edge
+    function bit closed(realtime edge_time);
+      return edge_time >= closed_from - EDGE_SLACK_NS && edge_time < open_from - EDGE_SLACK_NS;
+    endfunction
+
+    // STATUS bit 2 that holds until the next CTRL write or reset
+    function int lasting(realtime ack);
+      if (ack >= zero_from - EDGE_SLACK_NS)
+        return 0;
+      if (core_low)
+        return -1;
+      // written with the core out of reset
+      if (changed >= core_end() - EDGE_SLACK_NS && ack >= changed + settled() - EDGE_SLACK_NS)
+        return enable;
+      // written to 1 at least 32 cfg_clk cycles before rst_n fell
+      if (enable && changed + 32.0 * cfg_period <= core_fall + EDGE_SLACK_NS &&
+          ack >= core_rise + settled() - EDGE_SLACK_NS)
+        return 1;
+      return -1;
+    endfunction
+
+    // STATUS bit 2 at this csr_ack
+    function int status(realtime ack);
+      realtime reset_seen;
+      int value;
+      value = lasting(ack);
+      if (value >= 0)
+        return value;
+      reset_seen = core_taken() + 3.0 * cfg_period - EDGE_SLACK_NS;
+      if (core_low)
+        return (ack >= reset_seen) ? 0 : -1;
+      // A read shows the bit from two cfg_clk cycles back or more, and the
+      // core applies no enable within three clk cycles of rst_n rising.
+      if (ack >= reset_seen && ack < core_rise + 2.0 * cfg_period + 3.0 * clk_period - EDGE_SLACK_NS)
+        return 0;
+      if (ack < prior_until - EDGE_SLACK_NS && core_fall == prior_core_fall)
+        return prior;
+      return -1;
+    endfunction
+  endclass
+
   // ADMISSION
   // Cycle model of both skid buffers, the admission rule, the steering
   // register and the bank queues, so prN_ready can be predicted exactly. It
--- a/tb/fre_tb.sv
+++ b/tb/fre_tb.sv
@@ -177,6 +177,7 @@
   fre_random random;
   fre_random junk_random;              // idle data and pkt_ready, kept apart from the stimulus
   fre_admission_check admission;
+  fre_enable core_enable;
   string     test_name;
   int        seed;
   int        errors;
@@ -205,6 +206,10 @@
   pair_t     port_pair [2];
   bit        port_transfer [2];
   int        last_accept_cycle [2];
+  realtime   last_transfer_time;       // clk edge of the latest pair taken
+  realtime   first_transfer_time;      // and of the first one while first_transfer_due
+  bit        first_transfer_due;
+  bit        closed_reported;
   int        first_accept_cycle;
   int        final_accept_cycle;
   longint    total_accepted;
@@ -232,6 +237,7 @@
 
   int        cfg_cycle;
   realtime   cfg_rise_time;
+  realtime   clk_rise_time;
   int        cfg_low_edges;
   int        cfg_high_edges;
   bit        cfg_checks;
@@ -324,6 +330,17 @@
         fail("unknown value on a control output");
     end
 
+    // ports closed by the enable
+    if (core_checks && core_enable.closed(clk_rise_time)) begin
+      if ((pr0_ready !== 1'b0 || pr1_ready !== 1'b0) && !closed_reported) begin
+        fail($sformatf("pair ready %b%b at a clk edge %.3f ns after CTRL.enable last changed to %b, where the bounds close both ports",
+                       pr1_ready, pr0_ready, clk_rise_time - core_enable.changed, core_enable.enable));
+        closed_reported = 1;
+      end
+    end
+    else
+      closed_reported = 0;
+
     // pair ports
     for (int port = 0; port < 2; port++) begin
       if (port_offered[port] && port_transfer[port])
@@ -363,6 +380,11 @@
                                      model.in_range(port, port_pair[port].slot_j));
           model.accept(port, port_pair[port]);
           last_accept_cycle[port] = cycle;
+          last_transfer_time = $realtime + period_ns / 2.0;
+          if (first_transfer_due) begin
+            first_transfer_time = last_transfer_time;
+            first_transfer_due = 0;
+          end
           if (total_accepted == 0)
             first_accept_cycle = cycle;
           if (model.flush_box >= 0)
@@ -412,6 +434,29 @@
     if (model != null)
       core_step();
 
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
+  // prN_ready edges
+  realtime ready_rises [2][$];
+  realtime ready_fall_time [2];
+
+  function automatic void note_ready(int port, logic ready);
+    if (ready === 1'b1) begin
+      ready_rises[port].push_back($realtime);
+      if (ready_rises[port].size() > 64)
+        void'(ready_rises[port].pop_front());
+    end
+    else
+      ready_fall_time[port] = $realtime;
+  endfunction
+
+  always @(pr0_ready)
+    note_ready(0, pr0_ready);
+
+  always @(pr1_ready)
+    note_ready(1, pr1_ready);
+
   // REGISTER PORT
 
   typedef struct {
@@ -432,6 +477,10 @@
   bit           csr_random_gaps;
   bit           csr_counter_blocked;   // a counter read may not finish now
   logic [31:0]  csr_result [int];
+  realtime      csr_ack_time [int];
+  int           csr_enable_expected [int];   // STATUS bit 2 as the bounds decide it, -1 if they don't
+  int           status_reads;
+  int           status_reads_decided;
   longint       csr_low [int];
   longint       csr_high [int];
   int           csr_start_release;
@@ -492,6 +541,23 @@
     return counter_high(addr);
   endfunction
 
+  // STATUS bit 2 of every read
+  function automatic void check_enable_status(int id, realtime ack, logic value);
+    int expected;
+    string core;
+    expected = core_enable.status(ack);
+    csr_enable_expected[id] = expected;
+    status_reads++;
+    if (expected >= 0) begin
+      status_reads_decided++;
+      core = core_enable.core_low ? "in a core reset" :
+             $sformatf("%.1f after rst_n rose", (ack - core_enable.core_rise) / cfg_period_ns);
+      if (value !== 1'(expected))
+        fail($sformatf("STATUS bit 2 reads %b, expected %0d, %.1f cfg_clk cycles after CTRL.enable last changed to %b, %s",
+                       value, expected, (ack - core_enable.changed) / cfg_period_ns, core_enable.enable, core));
+    end
+  endfunction
+
   // the host keeps the request up for 0 to 2 cycles after it sees the ack
   function automatic void csr_drop_request();
     csr_req = 1'b0;
@@ -534,6 +600,8 @@
     if (released) begin
       host_config = reset_config();
       counter_reads = 0;
+      // the reset ends at the second rising edge or later
+      core_enable.config_reset($realtime, cfg_rise_time + 2.0 * cfg_period_ns);
     end
 
     in_reset = (!cfg_rst_n && cfg_low_edges >= 4) || (cfg_rst_n && cfg_high_edges <= 3);
@@ -564,7 +632,12 @@
             if (!csr_current.write && csr_current.addr == STATUS && csr_rdata[1] === 1'b1 && !model.allow_order_violation)
               fail("STATUS shows the order error");
             csr_result[csr_current.id] = csr_rdata;
+            csr_ack_time[csr_current.id] = cfg_rise_time;
             csr_held_rdata = csr_rdata;
+            if (csr_current.write && csr_current.addr == CTRL)
+              core_enable.write(cfg_rise_time, csr_current.wdata[0]);
+            if (!csr_current.write && csr_current.addr == STATUS)
+              check_enable_status(csr_current.id, cfg_rise_time, csr_rdata[2]);
             csr_high[csr_current.id] = counter_high_before(csr_current.addr, cfg_rise_time - 2.0 * cfg_period_ns);
             if (csr_start_release != core_releases)
               csr_low[csr_current.id] = 0;
@@ -695,9 +768,10 @@
     model.set_config(host_config);
   endtask
 
+  // CTRL.enable cleared first, set last
   task automatic write_config(config_t settings);
-    if (settings.enable != host_config.enable)
-      csr_write_register(CTRL, {31'h0, settings.enable});
+    if (!settings.enable && host_config.enable)
+      csr_write_register(CTRL, 32'h0);
     for (int box = 0; box < 2; box++) begin
       if (settings.dest_id[box] != host_config.dest_id[box])
         csr_write_register(6'(DEST_ID0 + box), {16'h0, settings.dest_id[box]});
@@ -708,6 +782,12 @@
       for (int box = 0; box < 2; box++)
         if (settings.tile_count[port][box] != host_config.tile_count[port][box])
           csr_write_register(6'(TILE_COUNT_P0_B0 + port*2 + box), {16'h0, settings.tile_count[port][box]});
+    // the ports open with every value written
+    if (settings.enable && !host_config.enable) begin
+      model.set_config(settings);
+      csr_write_register(CTRL, 32'h1);
+      expect_ports_open({test_name, " enable"});
+    end
     settle_config();
   endtask
 
@@ -802,11 +882,101 @@
     wait_cycles(60);
   endtask
 
+  // bit 2 checked on every read
   task automatic expect_status(logic [31:0] expected, string where);
     logic [31:0] value;
     csr_read_register(STATUS, value);
-    if (value !== expected)
-      fail($sformatf("%s: STATUS reads %h, expected %h", where, value, expected));
+    if ((value & ~32'h4) !== (expected & ~32'h4))
+      fail($sformatf("%s: STATUS reads %h, expected %h apart from bit 2", where, value, expected));
+  endtask
+
+  // STATUS bit 2 that the bounds decide
+  task automatic expect_enable_status(bit expected, string where);
+    int id;
+    id = csr_post(0, STATUS, 32'h0);
+    csr_wait_for(id);
+    if (csr_enable_expected[id] != int'(expected))
+      fail($sformatf("%s: the bounds give STATUS bit 2 as %0d, not %0d", where, csr_enable_expected[id], expected));
+    else if (csr_result[id][2] !== expected)
+      fail($sformatf("%s: STATUS bit 2 reads %b, expected %b", where, csr_result[id][2], expected));
+  endtask
+
+  // STATUS bit 2 after a change, up to the read that the bound decides
+  task automatic follow_enable_status(realtime since, bit expected, output realtime settled, input string where);
+    int id;
+    int reads;
+    realtime seen;
+    reads = 0;
+    seen = -1.0;
+    do begin
+      id = csr_post(0, STATUS, 32'h0);
+      csr_wait_for(id);
+      reads++;
+      if (seen < 0.0 && csr_result[id][2] === expected)
+        seen = csr_ack_time[id];
+    end while (csr_ack_time[id] < since + core_enable.settled() - EDGE_SLACK_NS);
+    settled = csr_ack_time[id];
+    if (csr_enable_expected[id] != int'(expected))
+      fail($sformatf("%s: the bounds give STATUS bit 2 as %0d, not %0d", where, csr_enable_expected[id], expected));
+    if (seen < 0.0 || csr_result[id][2] !== expected)
+      fail($sformatf("%s: STATUS bit 2 not %b in a read %.1f cfg_clk cycles after the change", where, expected,
+                     (csr_ack_time[id] - since) / cfg_period_ns));
+    else
+      $display("%s: STATUS bit 2 reads %b %.1f cfg_clk cycles after the change, %0d reads", where, expected,
+               (seen - since) / cfg_period_ns, reads);
+  endtask
+
+  // ports open after a CTRL write, or open throughout
+  task automatic expect_ports_open(string where);
+    realtime written;
+    realtime rise [2];
+    bit      rose [2];
+    written = core_enable.changed;
+    if (core_enable.open_by() >= NEVER_NS) begin
+      fail($sformatf("%s: CTRL.enable written in a core reset, which no bound covers", where));
+      return;
+    end
+    forever begin
+      for (int port = 0; port < 2; port++) begin
+        rose[port] = 0;
+        foreach (ready_rises[port][index])
+          if (!rose[port] && ready_rises[port][index] > written) begin
+            rose[port] = 1;
+            rise[port] = ready_rises[port][index];
+          end
+      end
+      if ((rose[0] && rose[1]) || clk_rise_time > core_enable.open_by() + EDGE_SLACK_NS)
+        break;
+      @(negedge clk);
+    end
+    for (int port = 0; port < 2; port++) begin
+      if (rose[port]) begin
+        if (rise[port] < core_enable.open_from - EDGE_SLACK_NS || rise[port] > core_enable.open_by() + EDGE_SLACK_NS)
+          fail($sformatf("%s: pr%0d_ready rose %.3f ns after the write's csr_ack, bound %.3f to %.3f ns", where, port,
+                         rise[port] - written, core_enable.open_from - written, core_enable.open_by() - written));
+      end
+      else if (!(ready_fall_time[port] < written && (port == 0 ? pr0_ready : pr1_ready) === 1'b1))
+        fail($sformatf("%s: pr%0d_ready not high %.3f ns after the write's csr_ack", where, port,
+                       core_enable.open_by() - written));
+    end
+    if (rose[0] && rose[1])
+      $display("%s: ports open %.3f and %.3f ns after the write's csr_ack, bound %.3f to %.3f ns", where,
+               rise[0] - written, rise[1] - written, core_enable.open_from - written, core_enable.open_by() - written);
+  endtask
+
+  // ports closed after a change
+  task automatic expect_ports_closed(realtime since, string where);
+    realtime latest;
+    latest = since + core_enable.latest();
+    while (clk_rise_time < latest + EDGE_SLACK_NS)
+      @(negedge clk);
+    if (pr0_ready !== 1'b0 || pr1_ready !== 1'b0)
+      fail($sformatf("%s: pair ready %b%b %.3f ns after the change", where, pr1_ready, pr0_ready, core_enable.latest()));
+    else if (last_transfer_time > latest + period_ns + EDGE_SLACK_NS)
+      fail($sformatf("%s: pair taken %.3f ns after the change", where, last_transfer_time - since));
+    else
+      $display("%s: ports closed %.3f and %.3f ns after the change, last pair taken after %.3f ns, bound %.3f ns", where,
+               ready_fall_time[0] - since, ready_fall_time[1] - since, last_transfer_time - since, core_enable.latest());
   endtask
 
   task automatic final_checks(string where);
@@ -830,8 +1000,11 @@
       fail($sformatf("%s: pair ports not ready %0d cycles after reset", where, limit));
   endtask
 
+  // CTRL.enable resets to 0, so the ports stay closed until a test sets it
   task automatic start_up();
     wait_cycles(16);
+    core_enable.clk_period = period_ns;
+    core_enable.cfg_period = cfg_period_ns;
     repeat (8)
       @(posedge cfg_clk);
     cfg_rst_n_request = 1'b1;
@@ -839,8 +1012,7 @@
       @(posedge cfg_clk);
     @(posedge clk);
     rst_n_request = 1'b1;
-    wait_ready(1000, "start-up");
-    model.set_config(host_config);
+    settle_config();
   endtask
 
   // core reset in mid-traffic, with the ports offering pairs throughout
@@ -919,11 +1091,15 @@
       release_outside(0, $realtime - core_rise_time);
     release_pending = 0;
     core_fall_time = $realtime;
+    if (core_enable != null)
+      core_enable.core_reset($realtime);
   end
 
   always @(posedge rst_n) begin
     core_rise_time = $realtime;
     release_pending = release_checks && release_qualifies();
+    if (core_enable != null)
+      core_enable.core_release($realtime);
   end
 
   always @(pr0_ready or pr1_ready) begin
@@ -988,6 +1164,7 @@
     rounds = 4;
     tile_pairs = 400;
     settings = tile_config(tiles_per_round);
+    settings.enable = 1'b1;
     settings.dest_id[0] = 16'h1A2B;
     settings.dest_id[1] = 16'h3C4D;
     write_config(settings);
@@ -1080,6 +1257,7 @@
     config_t settings;
 
     settings = host_config;
+    settings.enable = 1'b1;
     settings.dest_id[0] = 16'h00A0;
     settings.dest_id[1] = 16'h00B1;
     write_config(settings);
@@ -1198,6 +1376,7 @@
     for (int box = 0; box < 2; box++) begin
       // one port carries the box, the other has a zero tile count
       settings = host_config;
+      settings.enable = 1'b1;
       settings.dest_id[box] = 16'h0100 + 16'(box);
       settings.tile_count[box][box] = 1;
       settings.tile_count[1 - box][box] = 0;
@@ -1306,6 +1485,7 @@
   task automatic test_stalls();
     config_t settings;
     settings = tile_config(2);
+    settings.enable = 1'b1;
     settings.dest_id[0] = 16'hBEEF;
     settings.dest_id[1] = 16'hCAFE;
     write_config(settings);
@@ -1384,6 +1564,7 @@
   task automatic test_fullflush();
     config_t settings;
     settings = host_config;
+    settings.enable = 1'b1;
     settings.dest_id[0] = 16'h0F0F;
     settings.dest_id[1] = 16'hF0F0;
     write_config(settings);
@@ -1426,6 +1607,7 @@
     config_t settings;
 
     settings = host_config;
+    settings.enable = 1'b1;
     settings.tile_count[0][0] = 3;
     settings.tile_count[1][0] = 2;
     settings.tile_count[0][1] = 2;
@@ -1505,6 +1687,7 @@
     logic [31:0] value;
 
     settings = host_config;
+    settings.enable = 1'b1;
     settings.box_size[0] = 150;
     settings.box_size[1] = 200;
     settings.dest_id[0] = 16'h5150;
@@ -1605,6 +1788,7 @@
     config_t settings;
 
     settings = tile_config(1);
+    settings.enable = 1'b1;
     settings.dest_id[0] = 16'h0D00;
     settings.dest_id[1] = 16'h0D01;
     write_config(settings);
@@ -1705,17 +1889,79 @@
     final_checks("order");
   endtask
 
+  // Both resets with pairs offered from their end. None is taken before
+  // CTRL.enable is written, and the rounds sample the registers written
+  // before it.
+  task automatic open_after_both_resets(string where);
+    config_t settings;
+    longint accepted;
+    realtime written;
+
+    @(posedge clk);
+    rst_n_request = 1'b0;
+    @(posedge cfg_clk);
+    cfg_rst_n_request = 1'b0;
+    repeat (6)
+      @(posedge cfg_clk);
+    clear_ports();
+    for (int port = 0; port < 2; port++) begin
+      send_tile(port, 2, 30);
+      send_tile(port, 0, 30);
+      send_tile(port, 1, 30);
+    end
+    cfg_rst_n_request = 1'b1;
+    repeat (2)
+      @(posedge cfg_clk);
+    @(posedge clk);
+    rst_n_request = 1'b1;
+    accepted = total_accepted;
+
+    settings = reset_config();
+    settings.dest_id[0] = 16'hE0E0;
+    settings.dest_id[1] = 16'hE1E1;
+    settings.box_size[0] = 9'd150;
+    for (int port = 0; port < 2; port++)
+      for (int box = 0; box < 2; box++)
+        settings.tile_count[port][box] = 16'd2;
+    write_config(settings);
+    expect_enable_status(1'b0, where);
+    if (total_accepted != accepted)
+      fail($sformatf("%s: %0d pairs taken before CTRL.enable was written", where, total_accepted - accepted));
+    if (!port_offered[0] || !port_offered[1])
+      fail($sformatf("%s: no pair offered before CTRL.enable was written", where));
+
+    // first pair after the write
+    first_transfer_due = 1;
+    settings.enable = 1'b1;
+    write_config(settings);
+    written = core_enable.changed;
+    if (first_transfer_due)
+      fail($sformatf("%s: no pair taken after CTRL.enable was written", where));
+    else if (first_transfer_time < core_enable.open_from + period_ns - EDGE_SLACK_NS ||
+             first_transfer_time > core_enable.open_by() + period_ns + EDGE_SLACK_NS)
+      fail($sformatf("%s: first pair taken %.3f ns after the write's csr_ack, bound %.3f to %.3f ns", where,
+                     first_transfer_time - written, core_enable.open_from + period_ns - written,
+                     core_enable.open_by() + period_ns - written));
+    else
+      $display("%s: first pair taken %.3f ns after the write's csr_ack", where, first_transfer_time - written);
+    drain(where);
+    expect_counters(where);
+  endtask
+
   // register port: back-to-back requests, read-back, counters, one ack each
   task automatic test_csr();
     config_t settings;
     logic [31:0] values [10];
     int ids [$];
     int accepted;
+    realtime seen;
 
     // reset values
     expect_all_registers("csr reset values");
     expect_status(32'h0, "csr reset status");
+    expect_enable_status(1'b0, "csr reset status");
     expect_counters("csr reset counters");
+    open_after_both_resets("csr both resets");
 
     // random values, written back to back, read back to back
     for (int pass = 0; pass < 3; pass++) begin
@@ -1798,16 +2044,38 @@
     send_tile(1, 0, 400);
     wait_cycles(100);
     csr_write_register(CTRL, 32'h0);
-    wait_cycles(100);
+    follow_enable_status(core_enable.changed, 1'b0, seen, "csr disable");
     accepted = total_accepted;
     wait_cycles(200);
     if (total_accepted != accepted)
       fail("csr: pairs taken while CTRL.enable is 0");
+    if (last_transfer_time > seen)
+      fail($sformatf("csr: pair taken %.3f ns after STATUS bit 2 read 0 36 cfg_clk cycles after the write", last_transfer_time - seen));
+    if (ports_empty())
+      fail("csr: no pair offered while CTRL.enable is 0");
     expect_counter_live(STALL_CYCLES, "csr stalls while disabled");
     expect_register(CTRL, 32'h0, "csr disabled");
     csr_write_register(CTRL, 32'h1);
+    expect_ports_open("csr enable");
+    follow_enable_status(core_enable.changed, 1'b1, seen, "csr enable");
     drain("csr enable");
 
+    // enable cleared among tile ends
+    for (int tile = 0; tile < 40; tile++)
+      for (int port = 0; port < 2; port++)
+        send_tile(port, tile % 2, random.range(1, 3), 64);
+    wait_cycles(30);
+    csr_write_register(CTRL, 32'h0);
+    follow_enable_status(core_enable.changed, 1'b0, seen, "csr disable among tile ends");
+    wait_cycles(200);
+    if (model.closed_waiting() > 0 || model.flush_box >= 0)
+      fail($sformatf("csr: a box closed by both ports not flushed while CTRL.enable is 0:%s", model.describe()));
+    if (ports_empty())
+      fail("csr: tile-end pairs finished before CTRL.enable was cleared");
+    csr_write_register(CTRL, 32'h1);
+    expect_ports_open("csr enable among tile ends");
+    drain("csr enable among tile ends");
+
     // back-to-back counter reads
     ids.delete();
     for (int index = 0; index < 10; index++)
@@ -1824,10 +2092,13 @@
   task automatic test_core_reset();
     config_t settings;
     int id;
+    realtime seen;
 
     release_checks = 1;
     settings = tile_config(2);
+    settings.enable = 1'b1;
     settings.dest_id[0] = 16'h0C00;
+    settings.dest_id[1] = 16'h0C01;
     write_config(settings);
     $display("core_reset: %0d register writes before the first reset", register_writes);
     if (register_writes % 2 != 1)
@@ -1861,6 +2132,7 @@
     wait_cycles(250);
     pulse_core_reset(30);
     expect_status(32'h1, "core reset status");
+    expect_enable_status(1'b0, "core reset status");
     csr_counter_blocked = 1;
     id = csr_post(0, PAIRS_ACCEPTED, 32'h0);
     wait_cycles(150);
@@ -1878,6 +2150,7 @@
     csr_wait_for(id);
     if (csr_result[id] > csr_high[id])
       fail($sformatf("core_reset: counter read across reset gave %0d, at most %0d expected", csr_result[id], csr_high[id]));
+    follow_enable_status(core_enable.core_rise, 1'b1, seen, "core reset status after even writes");
     wait_ready(1000, "core reset after even writes");
     drain("core reset after even writes");
     expect_counters("core reset after even writes");
@@ -1899,6 +2172,7 @@
     release_core_reset();
     wait_ready(1000, "core reset while idle");
     drain("core reset while idle");
+    reset_while_disabled("core reset while disabled");
 
     // registers written while the core is held in reset reach it afterwards
     pulse_core_reset(20);
@@ -1923,6 +2197,32 @@
   endtask
 
 
+  // core reset while CTRL.enable is 0, enabled in the first cfg_clk cycle
+  // after the core leaves it
+  task automatic reset_while_disabled(string where);
+    int id;
+    realtime seen;
+
+    csr_write_register(CTRL, 32'h0);
+    follow_enable_status(core_enable.changed, 1'b0, seen, where);
+    pulse_core_reset(12);
+    clear_ports();
+    for (int port = 0; port < 2; port++)
+      for (int box = 0; box < 2; box++)
+        send_tile(port, box, 20);
+    expect_enable_status(1'b0, where);
+    release_core_reset();
+    wait (rst_n === 1'b1);
+    repeat (3)
+      @(posedge clk);
+    id = csr_post(1, CTRL, 32'h1);
+    csr_wait_for(id);
+    $display("%s: CTRL written %.3f ns after rst_n rose", where, csr_ack_time[id] - core_rise_time);
+    expect_ports_open(where);
+    drain(where);
+    expect_counters(where);
+  endtask
+
   // The specification bounds no counter read, so a read that waits for the
   // core gets the 32 cfg_clk cycles that it allows for the bundle after a
   // reset. The handshake itself needs about six.
@@ -2036,6 +2336,7 @@
 
     release_checks = 1;
     settings = host_config;
+    settings.enable = 1'b1;
     settings.dest_id[0] = 16'h0A53;
     settings.dest_id[1] = 16'h0B35;
     settings.box_size[0] = 9'd120;
@@ -2118,55 +2419,93 @@
   task automatic test_cfg_reset();
     config_t settings;
     int id;
+    int flushed;
+    longint accepted;
+    realtime released;
+    realtime seen;
 
     settings = tile_config(2);
+    settings.enable = 1'b1;
     settings.dest_id[0] = 16'hA5A5;
     settings.dest_id[1] = 16'h5A5A;
     settings.box_size[0] = 9'd200;
     write_config(settings);
-    // both boxes open before the reset
+    // box 0 closes in the reset, box 1 after it
     for (int port = 0; port < 2; port++) begin
-      send_tile(port, 2, 600);
-      send_tile(port, 0, 500);
-      send_tile(port, 1, 500);
+      send_tile(port, 2, 300);
+      send_tile(port, 0, 300);
+      send_tile(port, 1, 600);
     end
-    wait_cycles(200);
+    while (port_queue[0].size() > 640 || port_queue[1].size() > 640)
+      @(posedge clk);
+    flushed = model.rounds_flushed;
+    ready_mode = 3;
 
     // reset, with a read queued for the first cycle after it
     @(posedge cfg_clk);
     cfg_rst_n_request = 1'b0;
-    repeat (6)
+    repeat (30)
       @(posedge cfg_clk);
+    if (model.rounds[0].size() != 1 || !model.rounds[0][0].both_closed())
+      fail($sformatf("cfg_reset: box 0 not closed by both ports in the reset:%s", model.describe()));
     id = csr_post(0, CTRL, 32'h0);
     cfg_rst_n_request = 1'b1;
+    @(posedge cfg_rst_n);
+    released = $realtime;
     csr_wait_for(id);
-    if (csr_result[id] !== 32'h1)
+    if (csr_result[id] !== 32'h0)
       fail($sformatf("cfg_reset: CTRL reads %h in the first access after reset", csr_result[id]));
     expect_all_registers("cfg_reset read-back");
-    settle_config();
+    expect_ports_closed(released, "cfg_reset");
     if (port_queue[0].size() == 0 || port_queue[1].size() == 0)
-      fail("cfg_reset: traffic finished before the reset settled");
+      fail("cfg_reset: traffic finished before the ports closed");
+
+    // box 0 flushes while the ports are closed
+    accepted = total_accepted;
+    ready_mode = 0;
+    wait_cycles(400);
+    if (model.rounds_flushed != flushed + 1 || model.flush_box >= 0)
+      fail($sformatf("cfg_reset: box 0 not flushed while the ports were closed:%s", model.describe()));
+    if (total_accepted != accepted)
+      fail("cfg_reset: pairs taken after the ports closed");
+    expect_status(model.quiet_status(), "cfg_reset ports closed");
+    expect_enable_status(1'b0, "cfg_reset ports closed");
+    settle_config();
 
-    // later rounds run on reset values
+    // box 1 on its old values, later rounds on reset values
+    settings = host_config;
+    settings.enable = 1'b1;
+    write_config(settings);
     for (int port = 0; port < 2; port++) begin
       send_tile(port, 0, 300);
       send_tile(port, 1, 300);
     end
     drain("cfg_reset traffic");
 
-    // reset while idle, then a write in the first cycle after it
+    // reset while idle, then CTRL.enable written in the first cycle after it
     @(posedge cfg_clk);
     cfg_rst_n_request = 1'b0;
     repeat (3)
       @(posedge cfg_clk);
-    id = csr_post(1, DEST_ID1, 32'h0000_6789);
+    id = csr_post(1, CTRL, 32'h1);
     cfg_rst_n_request = 1'b1;
     csr_wait_for(id);
+    expect_ports_open("cfg_reset write after reset");
+    csr_write_register(DEST_ID1, 32'h0000_6789);
     expect_all_registers("cfg_reset write after reset");
     settle_config();
     for (int port = 0; port < 2; port++)
       send_tile(port, 1, 200);
     final_checks("cfg_reset");
+
+    // reset while enabled, with STATUS read in the first cycle after it
+    @(posedge cfg_clk);
+    cfg_rst_n_request = 1'b0;
+    repeat (4)
+      @(posedge cfg_clk);
+    cfg_rst_n_request = 1'b1;
+    expect_enable_status(1'b1, "cfg_reset first read");
+    follow_enable_status(core_enable.changed, 1'b0, seen, "cfg_reset while enabled");
   endtask
 
   // WATCHDOG AND MAIN SEQUENCE
@@ -2235,7 +2574,14 @@
     csr_counter_blocked = 0;
     csr_ack_before = 1'b0;
     counter_reads = 0;
+    status_reads = 0;
+    status_reads_decided = 0;
     ready_budget = 0;
+    last_transfer_time = 0.0;
+    first_transfer_time = 0.0;
+    first_transfer_due = 0;
+    closed_reported = 0;
+    clk_rise_time = 0.0;
     release_cycle = 0;
     stimulus_generation = 0;
     for (int port = 0; port < 2; port++) begin
@@ -2258,6 +2604,7 @@
                     test_name.len() > 1 ? 8'(test_name[1]) : 8'h0, test_name.len() > 2 ? 8'(test_name[2]) : 8'h0, 32'h0});
     model = new();
     admission = new();
+    core_enable = new();
     $display("test %s seed %0d clock %0.6f ns", test_name, seed, period_ns);
 
     start_up();
@@ -2279,6 +2626,7 @@
 
     $display("%s: %0d pairs, %0d flits, %0d rounds flushed, %0d cycles", test_name, total_accepted, flits_total,
              model.rounds_flushed, cycle);
+    $display("%s: %0d STATUS reads, bit 2 decided by the bounds in %0d", test_name, status_reads, status_reads_decided);
     if (errors + model.errors + admission.errors == 0)
       $display("BENCH PASS");
     else
