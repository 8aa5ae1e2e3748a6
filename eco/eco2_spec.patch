--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -343,6 +343,8 @@
        [2] enable applied: the core holds a bundle loaded since its last
        reset with CTRL.enable set, so the enable term of both ``prN_ready``
        is 1,
+       [3] pairs held: a pair taken at a pair-result port was waiting in the
+       port's buffer to be admitted, so it could still open its box,
        [4] box 0 open, [5] box 0 closed by port 0, [6] box 0 closed by port 1,
        [7] box 0 flushing,
        [8] box 1 open, [9] box 1 closed by port 0, [10] box 1 closed by port 1,
@@ -438,9 +440,53 @@
 pairs a port that were taken before ``prN_ready`` fell, and more while they
 wait for a closed box's flush, can still be admitted after bit 2 reads 0.
 Such a pair can open an idle box, which then samples the core's copy of the
-registers at that moment. No STATUS bit shows these pairs, so a box's
-registers changed after bit 2 reads 0 reach the box's next round only if no
-such pair opens it first.
+registers at that moment. STATUS bit 3 shows these pairs.
+
+STATUS bit 3 comes from a core flop that takes, at every ``clk`` edge,
+whether either port's buffer held a pair in the cycle before. A pair leaves
+its buffer at the edge that admits it, and a box opens at the edge that
+admits its first pair, so a pair that is still in its buffer is the only kind
+that can open a box later. The bit's source is set one ``clk`` cycle after a
+pair is taken and falls one ``clk`` cycle after the last held pair is
+admitted. A pair admitted within a few ``clk`` cycles of being taken, as in
+steady traffic, may never show in a read. After the ports close, bit 3 falls
+only as the held pairs are admitted: at once where their box is idle or open
+for them, and only after the box's flush where the port has closed it, which
+needs the other port to close it too.
+
+To change a box's registers for its next round without traffic running:
+
+1. Write CTRL.enable = 0.
+2. Read STATUS until a read whose ``csr_ack`` rises 36 or more ``cfg_clk``
+   cycles after the write's ``csr_ack`` rose returns bit 3 = 0. Bit 2 reads 0
+   in every such read, if no reset or other CTRL write came between.
+3. Write the box's registers (DEST_ID, BOX_SIZE, TILE_COUNT), then CTRL.enable
+   = 1 when traffic may resume.
+
+After such a read no pair taken before the ports closed remains in a buffer,
+and no pair is taken until the host writes CTRL.enable = 1 again, so an idle
+box next opens with a pair taken after that write, and samples the values
+written in step 3. A box that is open at that read keeps its sampled values
+until its flush, and takes the new ones at its next opening. The read that
+the sequence needs is the first whose ``csr_ack`` rises 36 cycles after the
+write: one read if it returns bit 3 = 0, and more while held pairs wait.
+The two bits cross through separate synchronizers, and bit 3's source rises
+one ``clk`` cycle after bit 2's source falls for a pair taken at the last
+edge before the ports close. A read sooner than 36 cycles that returns bit 2
+= 0 can therefore return bit 3 = 0 while such a pair is still held, so its
+bit 3 does not count; in any read that counts, bit 3's synchronizer samples
+its source more than 6 ns after the latest time at which the source can rise
+for a pair taken before the ports closed. A pulse of
+bit 3's source shorter than a ``cfg_clk`` cycle can be missed by every read,
+but the pair that it shows was admitted before the read's data was taken.
+While CTRL.enable is 1, bit 3 follows the traffic and only says that some
+pair was held two or three ``cfg_clk`` cycles earlier.
+
+Bit 3 can stay 1: a pair that waits for a box which its port has closed is
+admitted only after that box's flush, and the flush waits for the other port
+to close the box too. If the other port's pairs stopped with the enable, the
+host writes CTRL.enable = 1 until the box flushes, or resets the core, which
+drops the held pairs.
 
 The counters are 32 bits wide and wrap. They count only while the core is out
 of reset and are cleared by a core reset alone. A counter includes an event
@@ -524,6 +570,19 @@
        before, until the core holds the reset values; 0 in every read whose
        ``csr_ack`` rises 36 or more ``cfg_clk`` cycles after ``cfg_rst_n``
        rises, until the host writes CTRL.enable = 1
+   * - STATUS bit 3
+     - 0 in every read whose ``csr_ack`` rises three or more ``cfg_clk``
+       cycles after the core takes its reset values, since the reset empties
+       both buffers, until a pair is taken after the reset
+     - no read during the reset; the first read after it, even in the first
+       ``cfg_clk`` cycle, returns the pairs held in the core two or three
+       cycles earlier, which the reset does not touch. Pairs taken until the
+       ports close show as after a write of CTRL.enable = 0, with the
+       36 cycles counted from the rise of ``cfg_rst_n``. A held pair admitted
+       after the core holds the reset values opens an idle box with them
+       before a read can show it gone, so bit 3 = 0 then does not show that
+       no box opened with the reset values (A configuration reset alone
+       during traffic)
    * - ``pkt_valid``
      - low over the same span, even with a flit not yet taken
      - unchanged
@@ -547,8 +606,8 @@
      - unchanged, and pushed to the core once it leaves reset
      - reset values (CTRL.enable 0), then pushed to the core
    * - register port
-     - answers with STATUS bits 0 set and 2 clear, and a counter read waits
-       for the core
+     - answers with STATUS bits 0 set and 2 and 3 clear, and a counter read
+       waits for the core
      - ``csr_ack`` and ``csr_rdata`` low until the reset ends
 
 A pair taken after ``rst_n`` falls but before the core takes its reset values
@@ -659,9 +718,37 @@
        than that can reach the core only after the push that was in flight,
        which may open the ports for a few cycles after the reset.
    * - STATUS read during a core reset
-     - Bit 0 reads 1 and bit 2 reads 0 from three ``cfg_clk`` cycles after
-       the core takes its reset values. After the reset, bit 0 falls when the
-       core has loaded a bundle, and bit 2 rises with it if CTRL.enable is 1.
+     - Bit 0 reads 1 and bits 2 and 3 read 0 from three ``cfg_clk`` cycles
+       after the core takes its reset values. After the reset, bit 0 falls
+       when the core has loaded a bundle, bit 2 rises with it if CTRL.enable
+       is 1, and bit 3 stays 0 until a pair is taken.
+   * - A core reset while STATUS bit 3 reads 1
+     - The held pairs are lost with the rest of the core state and never
+       open a box. Bit 3 reads 0 from three ``cfg_clk`` cycles after the core
+       takes its reset values.
+   * - A configuration reset while STATUS bit 3 reads 1
+     - The held pairs stay and are admitted. One admitted after the core
+       holds the reset values opens an idle box with those values, as in A
+       configuration reset alone during traffic, and a core reset before the
+       host writes CTRL.enable = 1 clears such a box. Bit 3 keeps following
+       the held pairs, and the first read after the reset returns it.
+   * - A STATUS read in the first ``cfg_clk`` cycle after a reset ends
+     - Each bit shows the core as it was two or three ``cfg_clk`` cycles
+       earlier. After a configuration reset alone that is the core's state,
+       which that reset leaves alone, so every bit is 0 or 1 once the core
+       has been reset since power-up. After a core reset, a read whose
+       ``csr_ack`` rises three or more ``cfg_clk`` cycles after the core took
+       its reset values returns bit 0 = 1 until the core has loaded a bundle,
+       and bits 2 and 3 = 0; a read sooner, as after a core reset of a few
+       ``clk`` cycles, can return the bits from before it, and at power-up
+       bits 0, 2 and 3 unknown.
+   * - A box's registers written while STATUS bit 3 reads 1
+     - A held pair can open the box before the write reaches the core, and
+       the box then keeps the old values for that round. The sequence under
+       Register port avoids that.
+   * - CTRL.enable written to 1 while STATUS bit 3 reads 1
+     - The ports open as after any such write, and the held pairs go first,
+       in the order taken.
    * - Both ports closing the boxes in opposite orders
      - Allowed. Each box flushes once both ports have closed it.
    * - Each port holding a pair for a box that only it has closed
