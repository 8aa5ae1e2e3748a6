--- a/tb/fre_model_pkg.sv
+++ b/tb/fre_model_pkg.sv
@@ -459,12 +459,31 @@
       return held_pairs[0].size() + held_pairs[1].size();
     endfunction
 
+    // A held pair whose box the other port has not closed cannot leave its
+    // buffer, since that box cannot flush, so STATUS bit 3's source is 1.
+    function bit held_for_open_box();
+      pair_t pair;
+      int box;
+      for (int port = 0; port < 2; port++) begin
+        if (held_pairs[port].size() == 0)
+          continue;
+        pair = held_pairs[port][0];
+        for (int slot = 0; slot < 2; slot++) begin
+          box = (slot == 0) ? pair.slot_i[8] : pair.slot_j[8];
+          if (holds_box(port, box) && !rounds[box][0].both_closed())
+            return 1;
+        end
+      end
+      return 0;
+    endfunction
+
     // STATUS in a quiet state (nothing in flight, no flush running)
     function logic [31:0] quiet_status();
       logic [31:0] value;
       fre_round round;
       value = '0;
       value[1] = order_violation;
+      value[3] = held_count() > 0;
       for (int box = 0; box < 2; box++) begin
         if (rounds[box].size() == 0)
           continue;
--- a/tb/fre_tb.sv
+++ b/tb/fre_tb.sv
@@ -242,6 +242,20 @@
   int        cfg_high_edges;
   bit        cfg_checks;
 
+  // STATUS bit 3's source as far as the bench can tell it, one record a clk
+  // cycle: 1 or 0 where the specification decides it, -1 where it is open
+  typedef struct {
+    realtime stamp;
+    int      state;
+  } held_record_t;
+
+  held_record_t held_history [$];
+  int        quiet_cycles;             // cycles with no pair taken and none held
+  bit        core_emptied;             // buffers emptied by a core reset, no pair taken since
+  realtime   port_transfer_time [2];
+  bit        skip_second_read;         // bad case: the host trusts a STATUS read that does not count
+  int        early_reads_missed;       // reads that do not count, with bits 2 and 3 at 0 and a pair held
+
   // PAIR PORTS AND PACKET PORT (all driving and sampling on the falling edge)
   // Inputs change on the falling edge and outputs only on the rising one, so
   // whatever is seen here is exactly what the next rising edge will use.
@@ -381,6 +395,7 @@
           model.accept(port, port_pair[port]);
           last_accept_cycle[port] = cycle;
           last_transfer_time = $realtime + period_ns / 2.0;
+          port_transfer_time[port] = last_transfer_time;
           if (first_transfer_due) begin
             first_transfer_time = last_transfer_time;
             first_transfer_due = 0;
@@ -428,14 +443,19 @@
     end
 
     record_counters();
+    record_held();
   endtask
 
   always @(negedge clk)
     if (model != null)
       core_step();
 
-  always @(posedge clk)
+  realtime   clk_period_seen;
+
+  always @(posedge clk) begin
+    clk_period_seen = $realtime - clk_rise_time;
     clk_rise_time = $realtime;
+  end
 
   // prN_ready edges
   realtime ready_rises [2][$];
@@ -481,6 +501,8 @@
   int           csr_enable_expected [int];   // STATUS bit 2 as the bounds decide it, -1 if they don't
   int           status_reads;
   int           status_reads_decided;
+  int           held_reads_decided;
+  bit           csr_prompt;            // the host drops csr_req as soon as it sees csr_ack
   longint       csr_low [int];
   longint       csr_high [int];
   int           csr_start_release;
@@ -558,6 +580,70 @@
     end
   endfunction
 
+  // A pair for a box that the other port has not closed stays in its
+  // buffer. A pair not held leaves its buffer within a few cycles, so after
+  // HELD_QUIET_CYCLES with no pair taken and none held the buffers are
+  // empty. The core takes its reset values by the fourth clk edge after
+  // rst_n falls, which empties them, so they count as empty from the sixth
+  // bench step with rst_n low until a pair is taken.
+  localparam int HELD_QUIET_CYCLES = 64;
+
+  function automatic void record_held();
+    held_record_t entry;
+    if (port_transfer[0] || port_transfer[1]) begin
+      core_emptied = 0;
+      quiet_cycles = 0;
+    end
+    else if (model.held_count() > 0)
+      quiet_cycles = 0;
+    else
+      quiet_cycles++;
+    if (!rst_n && core_low_edges >= 6)
+      core_emptied = 1;
+    entry.stamp = $realtime;
+    if (core_emptied)
+      entry.state = 0;
+    else if (rst_n && model.held_for_open_box())
+      entry.state = 1;
+    else if (quiet_cycles >= HELD_QUIET_CYCLES)
+      entry.state = 0;
+    else
+      entry.state = -1;
+    held_history.push_back(entry);
+    if (held_history.size() > 64)
+      void'(held_history.pop_front());
+  endfunction
+
+  // STATUS bit 3 of every read. The read returns its source as it was two
+  // or three cfg_clk cycles before csr_ack, and the source follows the
+  // buffers one clk cycle late, so the bit is decided only where every
+  // record over that span agrees. Reads while pairs are taken are open.
+  function automatic void check_held_status(int id, realtime ack, logic value);
+    realtime first;
+    realtime last;
+    int expected;
+    first = ack - 3.0 * cfg_period_ns - 2.0 * period_ns;
+    last = ack - 2.0 * cfg_period_ns + period_ns;
+    expected = -2;
+    if (held_history.size() == 0 || held_history[0].stamp > first)
+      expected = -1;
+    foreach (held_history[index])
+      if (held_history[index].stamp >= first && held_history[index].stamp <= last) begin
+        if (expected == -2)
+          expected = held_history[index].state;
+        else if (expected != held_history[index].state)
+          expected = -1;
+      end
+    if (expected == -2)
+      expected = -1;
+    if (expected >= 0) begin
+      held_reads_decided++;
+      if (value !== 1'(expected))
+        fail($sformatf("STATUS bit 3 reads %b, expected %0d (pairs held %0d, %0d cycles since a pair was taken or held)",
+                       value, expected, model.held_count(), quiet_cycles));
+    end
+  endfunction
+
   // the host keeps the request up for 0 to 2 cycles after it sees the ack
   function automatic void csr_drop_request();
     csr_req = 1'b0;
@@ -629,6 +715,8 @@
               fail($sformatf("counter read %h finished while the core was in reset", csr_current.addr));
             if (!csr_current.write && is_counter(csr_current.addr))
               counter_reads++;
+            if (!csr_current.write && $isunknown(csr_rdata))
+              fail($sformatf("read of %h returns unknown bits: %h", csr_current.addr, csr_rdata));
             if (!csr_current.write && csr_current.addr == STATUS && csr_rdata[1] === 1'b1 && !model.allow_order_violation)
               fail("STATUS shows the order error");
             csr_result[csr_current.id] = csr_rdata;
@@ -636,12 +724,16 @@
             csr_held_rdata = csr_rdata;
             if (csr_current.write && csr_current.addr == CTRL)
               core_enable.write(cfg_rise_time, csr_current.wdata[0]);
-            if (!csr_current.write && csr_current.addr == STATUS)
+            if (!csr_current.write && csr_current.addr == STATUS) begin
               check_enable_status(csr_current.id, cfg_rise_time, csr_rdata[2]);
+              check_held_status(csr_current.id, cfg_rise_time, csr_rdata[3]);
+            end
             csr_high[csr_current.id] = counter_high_before(csr_current.addr, cfg_rise_time - 2.0 * cfg_period_ns);
             if (csr_start_release != core_releases)
               csr_low[csr_current.id] = 0;
             csr_hold = junk_random.range(0, 2);
+            if (csr_prompt)
+              csr_hold = 0;
             if (csr_hold == 0)
               csr_drop_request();
             else
@@ -882,7 +974,7 @@
     wait_cycles(60);
   endtask
 
-  // bit 2 checked on every read
+  // bit 2 is checked on every read against the bounds, bit 3 here too
   task automatic expect_status(logic [31:0] expected, string where);
     logic [31:0] value;
     csr_read_register(STATUS, value);
@@ -1137,6 +1229,98 @@
       fail($sformatf("%s: %0d core releases met the ready bound, %0d expected", where, release_count, expected));
   endtask
 
+  // SEQUENCE FOR NEW BOX REGISTERS
+  // Steps 1 and 2 of the sequence under Register port: CTRL.enable cleared,
+  // then STATUS read back to back until a read whose csr_ack rises 36 or
+  // more cfg_clk cycles after the write's returns bit 3 = 0, or until limit
+  // such reads have returned 1. A sooner read does not count. The bad case
+  // +skip_second_read takes the first read with bits 2 and 3 at 0 as final.
+  task automatic clear_enable_and_poll(int limit, output bit held);
+    int write_id;
+    int ids [$];
+    int id;
+    int held_reads;
+    realtime written;
+
+    csr_prompt = 1;
+    write_id = csr_post(1, CTRL, 32'h0);
+    ids.push_back(csr_post(0, STATUS, 32'h0));
+    ids.push_back(csr_post(0, STATUS, 32'h0));
+    csr_wait_for(write_id);
+    written = csr_ack_time[write_id];
+    held = 1;
+    held_reads = 0;
+    while (held && held_reads < limit) begin
+      id = ids.pop_front();
+      csr_wait_for(id);
+      if (csr_ack_time[id] >= written + core_enable.settled() - EDGE_SLACK_NS) begin
+        if (csr_result[id][3] === 1'b0)
+          held = 0;
+        else
+          held_reads++;
+      end
+      else if (csr_result[id][2] === 1'b0 && csr_result[id][3] === 1'b0) begin
+        if (model.held_count() > 0)
+          early_reads_missed++;
+        if (skip_second_read)
+          held = 0;
+      end
+      if (held)
+        ids.push_back(csr_post(0, STATUS, 32'h0));
+    end
+    csr_prompt = 0;
+  endtask
+
+  // After the read taken as final no pair taken before the ports closed is
+  // left, and none is taken until CTRL.enable is 1 again, so every box
+  // opens next with the settings that the host writes now.
+  task automatic stop_for_registers(config_t settings, string where);
+    bit held;
+    clear_enable_and_poll(40, held);
+    if (held)
+      fail($sformatf("%s: STATUS bit 3 still 1 in 40 reads that count", where));
+    else if (model.held_count() > 0)
+      fail($sformatf("%s: %0d pairs taken before the ports closed still held after the read taken as final", where,
+                     model.held_count()));
+    model.set_config(settings);
+  endtask
+
+  // FIRST READ AFTER A CORE RESET
+  int reset_read_id;
+
+  // csr_ack rises in the first cfg_clk cycle after the core leaves reset,
+  // which is by the third clk edge after rst_n rises
+  task automatic read_after_core_reset();
+    realtime reset_end;
+    realtime target;
+    @(posedge rst_n);
+    reset_end = $realtime + 3.0 * period_ns;
+    target = cfg_rise_time + cfg_period_ns;
+    while (target <= reset_end + EDGE_SLACK_NS)
+      target += cfg_period_ns;
+    // the request starts at the falling cfg_clk edge before the target edge
+    if (target - cfg_period_ns > $realtime)
+      @(posedge cfg_clk);
+    reset_read_id = csr_post(0, STATUS, 32'h0);
+  endtask
+
+  task automatic check_read_after_core_reset(logic [31:0] expected, logic [31:0] mask, string where);
+    realtime reset_end;
+    logic [31:0] value;
+    wait (reset_read_id != 0);
+    csr_wait_for(reset_read_id);
+    value = csr_result[reset_read_id];
+    reset_end = core_rise_time + 3.0 * period_ns;
+    if (csr_ack_time[reset_read_id] <= reset_end ||
+        csr_ack_time[reset_read_id] > reset_end + cfg_period_ns + EDGE_SLACK_NS)
+      fail($sformatf("%s: STATUS read %.3f ns after the core left reset, not in the first cfg_clk cycle", where,
+                     csr_ack_time[reset_read_id] - reset_end));
+    if ($isunknown(value) || (value & mask) !== (expected & mask))
+      fail($sformatf("%s: first STATUS read after the core reset returns %h, expected %h under mask %h", where, value,
+                     expected, mask));
+    reset_read_id = 0;
+  endtask
+
   // TESTS
 
   function automatic config_t tile_config(int count);
@@ -1449,7 +1633,7 @@
     send(1, make_pair(0, 42, 0, 43, 1));
     wait_ports_empty(200, "reopen second round");
     wait_cycles(50);
-    expect_status(32'h0000_00F0, "reopen pairs held");
+    expect_status(32'h0000_00F8, "reopen pairs held");
 
     // five flits leave, the last six enter the buffer and the flush finishes
     ready_budget = 5;
@@ -1829,12 +2013,13 @@
     send_tile(0, 0, 30);
     send_tile(0, 0, 30);
     send_tile(0, 1, 30);
-    expect_waiting(32'h0000_0030, "order port 0 waits, port 1 idle");
+    expect_waiting(32'h0000_0038, "order port 0 waits, port 1 idle");
     send_tile(1, 1, 30);
-    expect_waiting(32'h0000_0530, "order port 0 waits, port 1 closed box 1");
+    expect_waiting(32'h0000_0538, "order port 0 waits, port 1 closed box 1");
     send_tile(1, 0, 30);
     send_tile(1, 0, 30);
     drain("order port 0 waits");
+    expect_status(32'h0, "order port 0 waited");
 
     // each port waits for a box that both have closed, behind a flush
     // held by the packet port
@@ -1845,7 +2030,7 @@
     send_tile(1, 0, 30);
     send_tile(0, 0, 20);
     send_tile(1, 1, 20);
-    expect_waiting(32'h0000_0F70, "order both wait for boxes closed twice");
+    expect_waiting(32'h0000_0F78, "order both wait for boxes closed twice");
     ready_mode = 0;
     send_tile(0, 1, 20);
     send_tile(1, 0, 20);
@@ -1859,7 +2044,7 @@
     send_tile(1, 1, 30);
     send_tile(0, 0, 20);
     send_tile(1, 1, 20);
-    expect_waiting(32'h0000_05F0, "order one waits alone");
+    expect_waiting(32'h0000_05F8, "order one waits alone");
     ready_mode = 0;
     send_tile(0, 1, 20);
     send_tile(0, 1, 20);
@@ -1873,7 +2058,7 @@
     send_tile(0, 0, 20);
     send_tile(1, 1, 50);
     send_tile(1, 1, 20);
-    expect_deadlock(32'h0000_0532, "order deadlock");
+    expect_deadlock(32'h0000_053A, "order deadlock");
     recover_from_deadlock("order recovery 1");
 
     // the same with the waiting pairs across both boxes, closing in one cycle
@@ -1884,7 +2069,7 @@
     send(1, make_pair(1, 26, 0, 27, 0));
     send_tile(0, 0, 10);
     send_tile(1, 1, 10);
-    expect_deadlock(32'h0000_0352, "order deadlock across boxes");
+    expect_deadlock(32'h0000_035A, "order deadlock across boxes");
     recover_from_deadlock("order recovery 2");
     final_checks("order");
   endtask
@@ -2085,9 +2270,191 @@
       fail($sformatf("csr: back-to-back PAIRS_ACCEPTED %0d %0d, expected %0d", csr_result[ids[0]], csr_result[ids[5]], model.pairs_accepted));
     if (csr_result[ids[1]] !== model.flits_sent[31:0] || csr_result[ids[6]] !== model.flits_sent[31:0])
       fail("csr: back-to-back FLITS_SENT mismatch");
+
+    software_sequence("csr sequence");
+    sequence_race("csr sequence race");
     final_checks("csr");
   endtask
 
+  // The sequence for new box registers with traffic running. Port 0 holds
+  // the next round of box 0 behind the box's full flush while port 1 runs
+  // on box 1, and CTRL.enable is cleared then. The held pairs open that
+  // round while the ports are closed, with the registers written before.
+  // The round keeps them, and the box's next opening takes the new ones.
+  task automatic software_sequence(string where);
+    config_t settings;
+    int waited;
+    int old_flits;
+    int new_flits;
+    bit changed;
+
+    settings = tile_config(1);
+    settings.enable = 1'b1;
+    settings.dest_id[0] = 16'h5E00;
+    settings.dest_id[1] = 16'h5E01;
+    settings.box_size[0] = 9'd256;
+    write_config(settings);
+    flit_ids.delete();
+    flit_boxes.delete();
+    log_flits = 1;
+
+    send_full_tile(0, 0, 0, 1);
+    send_tile(0, 0, 6);
+    send_tile(0, 1, 4);
+    send_tile(1, 0, 40);
+    send_tile(1, 1, 400);
+    send_tile(1, 0, 10);
+    waited = 0;
+    while (model.held_count() == 0 && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (model.held_count() == 0 || port_queue[1].size() < 100)
+      fail($sformatf("%s: no pair held while port 1 runs", where));
+
+    settings.dest_id[0] = 16'h5E10;
+    settings.box_size[0] = 9'd90;
+    stop_for_registers(settings, where);
+    if (model.rounds[0].size() != 1 || model.rounds[0][0].dest_id != 16'h5E00 || port_queue[1].size() == 0)
+      fail($sformatf("%s: the held pairs did not open box 0 while the ports were closed:%s", where, model.describe()));
+    write_config(settings);
+
+    // port 1 closes the round that the held pairs opened, then a round on the new values
+    send_tile(0, 0, 30);
+    send_tile(1, 0, 30);
+    drain(where);
+    log_flits = 0;
+    old_flits = 0;
+    new_flits = 0;
+    changed = 0;
+    foreach (flit_ids[index]) begin
+      if (flit_boxes[index] != 0)
+        continue;
+      if (flit_ids[index] == 16'h5E10) begin
+        new_flits++;
+        changed = 1;
+      end
+      else if (flit_ids[index] == 16'h5E00 && !changed)
+        old_flits++;
+      else
+        fail($sformatf("%s: box 0 flit %0d carries destination %h", where, index, flit_ids[index]));
+    end
+    // the first round sends 128 flits, and the held round at least one more
+    if (old_flits <= 128 || new_flits == 0)
+      fail($sformatf("%s: box 0 sent %0d flits to 5E00 and %0d to 5E10", where, old_flits, new_flits));
+    expect_status(model.quiet_status(), where);
+  endtask
+
+  // A pair for box 0 offered after the write that clears CTRL.enable, at
+  // the offset'th clk edge after the earliest close, and box 0's flush held
+  // at the packet port until one clk cycle after the second STATUS read
+  // samples its synchronizers. A pair taken at the edge at which the ports
+  // close waits for that flush. Bit 2's source falls at that edge and bit
+  // 3's one edge later, so a sample between the two sees both at 0.
+  task automatic offer_after_write(int offset, pair_t pair);
+    realtime start;
+    int edges;
+    do
+      @(posedge csr_ack);
+    while (!(csr_current.write && csr_current.addr == CTRL));
+    start = $realtime + cfg_period_ns;
+    edges = 0;
+    while (edges < offset) begin
+      @(posedge clk);
+      if ($realtime > start)
+        edges++;
+    end
+    send(0, pair);
+    while ($realtime < start + cfg_period_ns + period_ns)
+      @(posedge clk);
+    ready_mode = 0;
+  endtask
+
+  // The sequence against the race that its read of 36 cycles covers. The
+  // clk edge of the offer is swept, and so is the phase of the write's
+  // csr_ack against clk, taken as the time from one cfg_clk cycle after it
+  // to the next clk edge, in quarters of a clk cycle. The clk period is not
+  // a whole fraction of the cfg_clk period in simulation, so the phase
+  // drifts, and the write waits for a cfg_clk edge in its quarter. The
+  // pair opens the round after the held flush with the registers that the
+  // core holds then, and the round after that must take the new ones.
+  task automatic sequence_race(string where);
+    config_t settings;
+    logic [15:0] new_id;
+    realtime next_edge;
+    realtime phase;
+    int quarter;
+    int offset;
+    int waited;
+    int closing;
+    int box_flits;
+
+    closing = 0;
+    for (int attempt = 0; attempt < 12; attempt++) begin
+      quarter = attempt % 4;
+      offset = 2 + attempt / 4;
+      settings = tile_config(1);
+      settings.enable = 1'b1;
+      settings.dest_id[0] = 16'h6000 + 16'(attempt);
+      settings.box_size[0] = 9'd256;
+      write_config(settings);
+
+      // a round of box 0 whose flush waits at the packet port
+      ready_mode = 3;
+      for (int port = 0; port < 2; port++)
+        for (int index = 0; index < 12; index++)
+          send(port, make_pair(0, 40 + 24 * port + 2 * index, 0, 41 + 24 * port + 2 * index, index == 11));
+      wait_ports_empty(200, where);
+      wait_cycles(60);
+      if (pkt_valid !== 1'b1)
+        fail($sformatf("%s: no flit waiting at the packet port", where));
+
+      // a write posted at this edge has its csr_ack one cfg_clk cycle later
+      waited = 0;
+      do begin
+        @(posedge cfg_clk);
+        next_edge = $realtime + 2.0 * cfg_period_ns;
+        phase = clk_rise_time + clk_period_seen * ($floor((next_edge - clk_rise_time) / clk_period_seen) + 1.0) - next_edge;
+        waited++;
+      end while (int'($floor(phase * 4.0 / clk_period_seen)) != quarter && waited < 400);
+      fork
+        offer_after_write(offset, make_pair(0, 150, 0, 10, 1));
+      join_none
+      new_id = 16'h6100 + 16'(attempt);
+      settings.dest_id[0] = new_id;
+      settings.box_size[0] = 9'd64;
+      flit_ids.delete();
+      flit_boxes.delete();
+      log_flits = 1;
+      stop_for_registers(settings, $sformatf("%s %0d", where, attempt));
+      if (port_queue[0].size() > 0 || port_offered[0])
+        $display("%s %0d: clk edge %.3f ns after the write's csr_ack and a cfg_clk cycle, pair offered after clk edge %0d, not taken before the ports closed",
+                 where, attempt, phase, offset);
+      else begin
+        $display("%s %0d: clk edge %.3f ns after the write's csr_ack and a cfg_clk cycle, pair offered after clk edge %0d, taken %.3f ns after pr0_ready fell",
+                 where, attempt, phase, offset, port_transfer_time[0] - ready_fall_time[0]);
+        if (port_transfer_time[0] > ready_fall_time[0] - EDGE_SLACK_NS && port_transfer_time[0] < ready_fall_time[0] + EDGE_SLACK_NS)
+          closing++;
+      end
+      write_config(settings);
+
+      // port 1 closes the pair's round, then one more round from both ports
+      send(1, make_pair(0, 20, 0, 200, 1));
+      send(0, make_pair(0, 30, 0, 220, 1));
+      send(1, make_pair(0, 40, 0, 180, 1));
+      drain(where);
+      log_flits = 0;
+      box_flits = 0;
+      foreach (flit_boxes[index])
+        if (flit_boxes[index] == 0)
+          box_flits = index;
+      if (flit_ids.size() == 0 || flit_ids[box_flits] != new_id)
+        fail($sformatf("%s %0d: box 0's last flush not sent to %h", where, attempt, new_id));
+    end
+    $display("%s: pair taken at the closing edge in %0d tries, %0d early reads returned bits 2 and 3 at 0 while a pair was held",
+             where, closing, early_reads_missed);
+  endtask
+
   // core reset alone, after an odd and an even number of register writes
   task automatic test_core_reset();
     config_t settings;
@@ -2173,6 +2540,7 @@
     wait_ready(1000, "core reset while idle");
     drain("core reset while idle");
     reset_while_disabled("core reset while disabled");
+    reset_with_pairs_held("core reset with pairs held");
 
     // registers written while the core is held in reset reach it afterwards
     pulse_core_reset(20);
@@ -2192,11 +2560,133 @@
       send_tile(1, box, 100);
     end
     send_tile(1, 1, 100);
-    report_releases("core_reset", 15);
+    report_releases("core_reset", 16);
     final_checks("core_reset");
   endtask
 
 
+  // A core reset while port 1 holds two pairs for box 1, which port 0 has
+  // not closed, and port 0 runs on box 0. Rounds of both boxes may be open
+  // from before. The held pairs are lost with the
+  // core state, so they never close box 1's next round. Every STATUS read
+  // from three cfg_clk cycles after the core takes its reset values shows
+  // the core in reset and nothing held, as does the read in the first
+  // cfg_clk cycle after the reset ends.
+  task automatic reset_with_pairs_held(string where);
+    config_t settings;
+    int ids [$];
+    int checked;
+    int waited;
+
+    settings = tile_config(1);
+    settings.enable = 1'b1;
+    settings.dest_id[0] = 16'h0E00;
+    settings.dest_id[1] = 16'h0E01;
+    write_config(settings);
+    send_tile(1, 1, 10);
+    send_tile(1, 1, 6);
+    waited = 0;
+    while (model.held_count() == 0 && waited < 500) begin
+      @(posedge clk);
+      waited++;
+    end
+    wait_cycles(40);
+    expect_status(model.quiet_status(), {where, " before traffic"});
+    send_tile(0, 0, 600);
+    wait_cycles(40);
+    expect_status(model.quiet_status(), {where, " in traffic"});
+
+    @(posedge clk);
+    rst_n_request = 1'b0;
+    csr_prompt = 1;
+    for (int index = 0; index < 6; index++)
+      ids.push_back(csr_post(0, STATUS, 32'h0));
+    csr_wait_for(ids[$]);
+    csr_prompt = 0;
+    checked = 0;
+    foreach (ids[index])
+      if (csr_ack_time[ids[index]] >= core_enable.core_taken() + 3.0 * cfg_period_ns - EDGE_SLACK_NS) begin
+        checked++;
+        if (csr_result[ids[index]] !== 32'h1)
+          fail($sformatf("%s: STATUS reads %h %.3f ns after rst_n fell, expected 00000001", where,
+                         csr_result[ids[index]], csr_ack_time[ids[index]] - core_enable.core_fall));
+      end
+    if (checked < 2)
+      fail($sformatf("%s: only %0d STATUS reads in the core reset", where, checked));
+
+    clear_ports();
+    for (int port = 0; port < 2; port++)
+      for (int box = 0; box < 2; box++)
+        send_tile(port, box, 20);
+    fork
+      read_after_core_reset();
+    join_none
+    release_core_reset();
+    check_read_after_core_reset(32'h1, 32'hFFFF_FFFF, where);
+    wait_ready(1000, where);
+    drain(where);
+    expect_status(32'h0, where);
+    expect_counters(where);
+  endtask
+
+  // A configuration reset while port 0 holds one pair for box 0, which
+  // port 1 has not closed, and port 1 runs on box 1. The pair stays, and
+  // bit 3 shows it in the first read after the reset and after the ports
+  // close. Once the host enables the ports again, port 1 closes box 0 and
+  // the pair opens the box's next round with the reset values.
+  task automatic cfg_reset_with_pair_held(string where);
+    config_t settings;
+    int id;
+    int waited;
+    realtime released;
+    realtime seen;
+
+    settings = tile_config(1);
+    settings.enable = 1'b1;
+    settings.dest_id[0] = 16'hC0C0;
+    settings.dest_id[1] = 16'hC1C1;
+    write_config(settings);
+    send_tile(0, 0, 8);
+    send(0, make_pair(0, 30, 0, 31, 1));
+    send_tile(1, 1, 500);
+    send_tile(1, 0, 8);
+    waited = 0;
+    while (model.held_count() == 0 && waited < 500) begin
+      @(posedge clk);
+      waited++;
+    end
+    wait_cycles(40);
+    expect_status(32'h0000_0138, {where, " before"});
+
+    // reset, with a read queued for the first cycle after it
+    @(posedge cfg_clk);
+    cfg_rst_n_request = 1'b0;
+    repeat (4)
+      @(posedge cfg_clk);
+    id = csr_post(0, STATUS, 32'h0);
+    cfg_rst_n_request = 1'b1;
+    @(posedge cfg_rst_n);
+    released = $realtime;
+    csr_wait_for(id);
+    if ((csr_result[id] & ~32'h4) !== 32'h0000_0138)
+      fail($sformatf("%s: first STATUS read after the reset returns %h, expected 00000138 apart from bit 2", where,
+                     csr_result[id]));
+
+    // the ports close with the reset values, and the pair stays
+    follow_enable_status(released, 1'b0, seen, {where, " ports closed"});
+    if (port_queue[1].size() == 0)
+      fail($sformatf("%s: traffic finished before the ports closed", where));
+    expect_status(32'h0000_0138, {where, " ports closed"});
+    settle_config();
+    settings = host_config;
+    settings.enable = 1'b1;
+    write_config(settings);
+    send_tile(0, 1, 4);
+    send(1, make_pair(0, 32, 0, 33, 1));
+    drain(where);
+    expect_status(model.quiet_status(), {where, " drained"});
+  endtask
+
   // core reset while CTRL.enable is 0, enabled in the first cfg_clk cycle
   // after the core leaves it
   task automatic reset_while_disabled(string where);
@@ -2372,6 +2862,9 @@
       end while (int'($floor(phase * 9.0 / cfg_period_ns)) != pulse && waited < 2000);
       phases.push_back(phase);
       rst_n_request = 1'b0;
+      fork
+        read_after_core_reset();
+      join_none
       wait_cycles(3);
       rst_n_request = 1'b1;
 
@@ -2399,6 +2892,10 @@
       end
       ready_mode = 0;
 
+      // A read this soon may show the bits from before the reset, but no
+      // unknown bit, no order error and no pair held on either side of it.
+      check_read_after_core_reset(32'h0, 32'hA, $sformatf("short reset %0d", pulse));
+
       // nothing written since the configuration above
       configured_round($sformatf("short reset %0d", pulse));
     end
@@ -2497,6 +2994,7 @@
     for (int port = 0; port < 2; port++)
       send_tile(port, 1, 200);
     final_checks("cfg_reset");
+    cfg_reset_with_pair_held("cfg_reset with a pair held");
 
     // reset while enabled, with STATUS read in the first cycle after it
     @(posedge cfg_clk);
@@ -2517,13 +3015,13 @@
     $display("ERROR watchdog: run stopped at %0.1f ns, cycle %0d, register port state %0d, %0d and %0d pairs queued, model:%s",
              $realtime, cycle, csr_state, port_queue[0].size(), port_queue[1].size(), model.describe());
     $display("BENCH FAIL");
-    $finish;
+    $fatal(1, "watchdog");
   end
 
   always @(posedge clk) begin
     if (model != null && model.errors + admission.errors + errors > 40) begin
       $display("BENCH FAIL (too many errors)");
-      $finish;
+      $fatal(1, "too many errors");
     end
   end
 
@@ -2576,12 +3074,19 @@
     counter_reads = 0;
     status_reads = 0;
     status_reads_decided = 0;
+    held_reads_decided = 0;
+    csr_prompt = 0;
+    quiet_cycles = 0;
+    core_emptied = 0;
+    early_reads_missed = 0;
+    skip_second_read = $test$plusargs("skip_second_read");
     ready_budget = 0;
     last_transfer_time = 0.0;
     first_transfer_time = 0.0;
     first_transfer_due = 0;
     closed_reported = 0;
     clk_rise_time = 0.0;
+    clk_period_seen = period_ns;
     release_cycle = 0;
     stimulus_generation = 0;
     for (int port = 0; port < 2; port++) begin
@@ -2591,6 +3096,7 @@
       port_wait[port] = 0;
       port_generation[port] = 0;
       last_accept_cycle[port] = 0;
+      port_transfer_time[port] = 0.0;
     end
     host_config = reset_config();
 
@@ -2626,12 +3132,16 @@
 
     $display("%s: %0d pairs, %0d flits, %0d rounds flushed, %0d cycles", test_name, total_accepted, flits_total,
              model.rounds_flushed, cycle);
-    $display("%s: %0d STATUS reads, bit 2 decided by the bounds in %0d", test_name, status_reads, status_reads_decided);
-    if (errors + model.errors + admission.errors == 0)
+    $display("%s: %0d STATUS reads, bit 2 decided by the bounds in %0d, bit 3 in %0d", test_name, status_reads,
+             status_reads_decided, held_reads_decided);
+    if (errors + model.errors + admission.errors == 0) begin
       $display("BENCH PASS");
-    else
+      $finish;
+    end
+    else begin
       $display("BENCH FAIL (%0d errors)", errors + model.errors + admission.errors);
-    $finish;
+      $fatal(1, "testbench errors");
+    end
   end
 
 endmodule
