--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -195,10 +195,13 @@
 A pair is taken at a rising ``clk`` edge at which ``prN_valid`` and
 ``prN_ready`` are both high. ``prN_ready`` is high only when the port's
 two-entry buffer will have room, the core is out of reset, the core has loaded
-a configuration bundle since its last reset, and CTRL.enable is 1. The FRE
-places no rule on ``prN_valid``. A pair that has been taken is always
-processed. Clearing CTRL.enable stops new transfers but not the pairs already
-taken, nor any flush.
+a configuration bundle since its last reset, and CTRL.enable is 1 in that
+bundle. The FRE places no rule on ``prN_valid``. A pair that has been taken is
+always processed. Clearing CTRL.enable stops new transfers but not the pairs
+already taken, nor any flush. CTRL.enable resets to 0, so after a
+configuration reset both ports close once the core holds the reset values,
+and stay closed until the host writes CTRL.enable = 1. STATUS bit 2 shows the
+enable that the core applies (Register port).
 
 A pair gives two updates. Update i adds the force to atom ``slot_i`` and
 update j adds the negated force to atom ``slot_j``. Bits 1:0 of the atom index
@@ -328,14 +331,18 @@
    * - 0x00
      - CTRL
      - RW
-     - 0x00000001
-     - [0] enable
+     - 0x00000000
+     - [0] enable: the pair-result ports take pairs only while the core holds
+       a bundle with this bit set
    * - 0x01
      - STATUS
      - RO
      -
      - [0] core in reset (core reset, or no bundle loaded since it),
        [1] order error,
+       [2] enable applied: the core holds a bundle loaded since its last
+       reset with CTRL.enable set, so the enable term of both ``prN_ready``
+       is 1,
        [4] box 0 open, [5] box 0 closed by port 0, [6] box 0 closed by port 1,
        [7] box 0 flushing,
        [8] box 1 open, [9] box 1 closed by port 0, [10] box 1 closed by port 1,
@@ -413,6 +420,28 @@
 returns each bit as it was two or three ``cfg_clk`` cycles earlier, and bits
 that change together may be seen in different reads.
 
+STATUS bit 2 comes from a core flop that is set at the same ``clk`` edge as
+the ready flops of both pair-result ports take the enable. After a write of
+CTRL, every read whose ``csr_ack`` rises 36 or more ``cfg_clk`` cycles after
+the write's ``csr_ack`` rose returns bit 2 equal to the written enable, if no
+other CTRL write or reset came between. That is the 32 cycles in which the
+core comes to hold the write, the ``clk`` edge at which the bit's source
+takes it, and the two or three cycles of its synchronizer. If such a read,
+with the core out of reset from the write to the read, returns bit 2 as 0
+after a write of 0,
+neither port takes another pair until the host writes CTRL.enable = 1 again,
+since both ``prN_ready`` fell no later than the bit's source did. A read
+sooner than that, or across a core reset, can see a 0 that a push still in
+flight with the old enable turns back to 1.
+
+Clearing the enable does not empty the pair-result ports' buffers. Up to two
+pairs a port that were taken before ``prN_ready`` fell, and more while they
+wait for a closed box's flush, can still be admitted after bit 2 reads 0.
+Such a pair can open an idle box, which then samples the core's copy of the
+registers at that moment. No STATUS bit shows these pairs, so a box's
+registers changed after bit 2 reads 0 reach the box's next round only if no
+such pair opens it first.
+
 The counters are 32 bits wide and wrap. They count only while the core is out
 of reset and are cleared by a core reset alone. A counter includes an event
 from the ``clk`` edge after it, and counts from the ``clk`` cycle that begins
@@ -429,7 +458,18 @@
 writes during one push give one more push. The core's copy holds the values
 of a register write no later than 32 ``cfg_clk`` cycles after the write's
 ``csr_ack`` rises, and after either reset pin rises the core holds a bundle
-within the same number of cycles.
+within the same number of cycles, counted from the end of the core's reset
+if that is later. At the ``clk`` edge after the core comes to hold a bundle,
+both ``prN_ready`` take its enable (as far as their buffers have room) and
+STATUS bit 2's source takes it too. With the core out of reset, the ports
+therefore open or close no later than 32 ``cfg_clk`` cycles plus one ``clk``
+cycle after the write's ``csr_ack`` rises, and no sooner than one ``cfg_clk``
+cycle plus three ``clk`` cycles after it rises. A push that starts while the
+core is in reset waits for the reset to end, and the core then loads the
+values that the push carries, which can be older than a write made during the
+reset. A second push with the latest values follows. A write made during a
+core reset is in the core's copy no later than 32 ``cfg_clk`` cycles after the
+later of its ``csr_ack`` rising and ``rst_n`` rising.
 
 
 Latencies
@@ -469,8 +509,21 @@
      - Configuration reset alone
    * - ``prN_ready``
      - low from the edge at which the core takes its reset values until the
-       core has loaded a bundle after the reset
-     - follows CTRL.enable, which is 1 once the reset values have been pushed
+       core has loaded a bundle after the reset, then as CTRL.enable
+     - unchanged until the core holds the reset values, then low until the
+       host writes CTRL.enable = 1: low no later than 32 ``cfg_clk`` cycles
+       plus one ``clk`` cycle after ``cfg_rst_n`` rises
+   * - STATUS bit 2
+     - 0 in every read whose ``csr_ack`` rises three or more ``cfg_clk``
+       cycles after the core takes its reset values, until the core has
+       loaded a bundle with CTRL.enable set after the reset; with CTRL.enable
+       written to 1 at least 32 ``cfg_clk`` cycles before ``rst_n`` fell, 1
+       in every read whose ``csr_ack`` rises 36 or more ``cfg_clk`` cycles
+       after ``rst_n`` rises
+     - no read during the reset; after it, the enable that the core applied
+       before, until the core holds the reset values; 0 in every read whose
+       ``csr_ack`` rises 36 or more ``cfg_clk`` cycles after ``cfg_rst_n``
+       rises, until the host writes CTRL.enable = 1
    * - ``pkt_valid``
      - low over the same span, even with a flit not yet taken
      - unchanged
@@ -492,9 +545,10 @@
      - unchanged
    * - configuration registers
      - unchanged, and pushed to the core once it leaves reset
-     - reset values, then pushed to the core
+     - reset values (CTRL.enable 0), then pushed to the core
    * - register port
-     - answers with STATUS bit 0 set, and a counter read waits for the core
+     - answers with STATUS bits 0 set and 2 clear, and a counter read waits
+       for the core
      - ``csr_ack`` and ``csr_rdata`` low until the reset ends
 
 A pair taken after ``rst_n`` falls but before the core takes its reset values
@@ -503,6 +557,23 @@
 STALL_CYCLES, which counts the cycles in which a port is offered a pair before
 the bundle has loaded.
 
+When the pair-result ports open after a reset:
+
+- After both resets, as at power-up, CTRL.enable is 0 and both ``prN_ready``
+  stay low until the host writes CTRL.enable = 1. They then rise within the
+  bounds of Register port: no sooner than one ``cfg_clk`` cycle plus three
+  ``clk`` cycles and no later than 32 ``cfg_clk`` cycles plus one ``clk``
+  cycle after the write's ``csr_ack`` rises. The host writes DEST_ID,
+  BOX_SIZE and TILE_COUNT before CTRL.enable, so that no pair is taken with
+  the reset values of those registers. STALL_CYCLES counts the cycles in
+  which a pair is offered before then.
+- After a configuration reset alone, the ports close as in the table above
+  and open as after both resets.
+- After a core reset alone, the ports open as below if CTRL.enable is 1. If
+  CTRL.enable was written to 0 at least 32 ``cfg_clk`` cycles before
+  ``rst_n`` fell and not written during the reset, they stay low until the
+  host writes CTRL.enable = 1.
+
 After a core reset alone, with CTRL.enable written to 1 at least 32
 ``cfg_clk`` cycles before ``rst_n`` falls and left alone until the ports are
 ready, both ``prN_ready`` rise no sooner than three ``clk`` cycles after
@@ -544,8 +615,8 @@
        sampled values, and the new values apply from its next opening. A box
        opening while the push is under way samples the copy that the core
        holds in that cycle, so the host should change a box's registers while
-       STATUS shows it idle. CTRL.enable acts on ``prN_ready`` as soon as the
-       core holds it.
+       STATUS shows it idle. CTRL.enable acts on ``prN_ready`` at the ``clk``
+       edge after the core holds it.
    * - A register write while a bundle push is in flight
      - The push in flight carries the old values and a second push follows
        with the new ones.
@@ -558,6 +629,39 @@
    * - A configuration reset during an access
      - ``csr_ack`` falls with the reset. If ``csr_req`` is still high when
        the reset ends, the access is done again.
+   * - A write of CTRL.enable while a bundle push is in flight
+     - The push in flight carries the old enable, and the ports and STATUS
+       bit 2 keep following it. A second push follows with the new enable,
+       within the bounds of Register port counted from the write's
+       ``csr_ack``.
+   * - CTRL.enable cleared while a port takes a tile-end pair
+     - A pair taken at the edge at which ``prN_ready`` falls, or before it, is
+       processed in full: its updates are added, its tile-end closes the box
+       for its port, and the box flushes once both ports have closed it.
+       Clearing the enable holds no flush.
+   * - A configuration reset alone during traffic
+     - The ports keep taking pairs until the core holds the reset values, and
+       then close, no later than 32 ``cfg_clk`` cycles plus one ``clk`` cycle
+       after ``cfg_rst_n`` rises. Every pair taken before they close is added,
+       and its box flushes with the values it sampled when it opened, once
+       both ports have closed it. A box that opens after the core holds the
+       reset values, by a pair taken before the ports closed, samples the
+       reset values (DEST_ID 0, BOX_SIZE 256, TILE_COUNT 1). Once the host
+       enables the ports again, that box closes after one tile a port and
+       its sums go to node 0. To avoid that, the host clears CTRL.enable and
+       waits for STATUS bit 2 to read 0 before a configuration reset. After a
+       configuration reset that came without that, a core reset before the
+       host writes CTRL.enable = 1 clears any such box.
+   * - A core reset while CTRL.enable is 0
+     - If the enable was written to 0 at least 32 ``cfg_clk`` cycles before
+       ``rst_n`` fell, the ports stay low after the reset, and STATUS bit 2
+       reads 0, until the host writes CTRL.enable = 1. A write of 0 later
+       than that can reach the core only after the push that was in flight,
+       which may open the ports for a few cycles after the reset.
+   * - STATUS read during a core reset
+     - Bit 0 reads 1 and bit 2 reads 0 from three ``cfg_clk`` cycles after
+       the core takes its reset values. After the reset, bit 0 falls when the
+       core has loaded a bundle, and bit 2 rises with it if CTRL.enable is 1.
    * - Both ports closing the boxes in opposite orders
      - Allowed. Each box flushes once both ports have closed it.
    * - Each port holding a pair for a box that only it has closed
