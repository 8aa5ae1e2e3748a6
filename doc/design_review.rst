Kniphofia-FRE design review
===========================

The plan was reviewed against the requirements before design work began. Each
finding is a fault shown with a concrete case worked through the plan, and
every one below was fixed in the plan. The last column names the testbench
run or the layout check that covers it. A later change to the architecture is
reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A full box streams one flit a cycle and ``pkt_ready`` then falls for
       three cycles. About five flits are already past the issue point, RD is
       overwritten by the next read and the output buffer had two entries, so
       two or three atoms are lost with their touch bits already clear.
       Issuing against the two free entries alone stretches a full-box flush
       from 256 to 320 cycles.
     - critical
     - An output FIFO as deep as the issue-to-accept loop, and flush reads
       issued only against a credit of free entries less flits in flight.
     - ``+test=stalls`` (``pkt_ready`` low in random stretches of 1 to 20 cycles
       during full-box flushes, every touched atom sent once) and
       ``+test=fullflush`` (128 flits on consecutive cycles)
   * - R2
     - The queue model gives 1.53 pairs per cycle at depth 4 and about 0.9
       at depth 8 during a flush. A first synthesis above the cell estimate
       would have pushed the rule "depth nearest the size" to depth 4, below
       the required 1.6.
     - major
     - The depth is chosen nearest the size only among depths whose
       sustained figure with flushes is at least 1.6, and the workload has
       rounds of realistic length.
     - ``+test=workload`` figure at the chosen depth, and the model's figures for
       the candidate depths in the Kniphofia-FRE plan, section Sizes and
       margins
   * - R3
     - Box 1 is idle and bank 0's last three updates of a round go to atoms
       4, 8 and 12, then only the flush runs. Gated SUM, FWD1 and FWD2 keep
       those sums and tags through the flush, and the next round's first
       update to atom 4 matches SUM and adds to the old sum instead of zero.
     - critical
     - The window counts cycles. Valid bits and tags shift every cycle,
       ungated, and bubbles and flush reads enter as invalid.
     - ``+test=rounds`` (back-to-back rounds on one box, the other idle) and
       ``+test=hazards`` (one atom at distances of 1 to 4 cycles with bubbles
       between)
   * - R4
     - Box 0 has five tiles, three on port 0 and two on port 1. A single
       count of 5 closes neither port, 3 never closes port 1, and 2 closes
       port 0 early so its third tile falls into the next round.
     - major
     - A TILE_COUNT register for each port and box.
     - ``+test=tiles`` (unequal tile counts on the two ports)
   * - R5
     - With a toggle handshake, after an even number of configuration pushes
       a core-only reset leaves the core's last-seen flop equal to the
       request, so no reload happens and ``prN_ready`` stays low. A push in
       flight at the reset is lost as well.
     - critical
     - A four-phase handshake that each reset returns to idle, and a new push
       whenever the configuration side sees the core's reset fall.
     - ``+test=core_reset`` (core reset alone in mid-traffic after an odd and an
       even number of register writes, with a pair offered in the first
       cycle after the reset ends)
   * - R6
     - A configuration register's clock gate opens only on a write to it.
       A configuration reset alone has no write, so the register keeps its
       old value, and at power-up CTRL and so ``prN_ready`` stay unknown.
     - critical
     - Every gate's enable is its load condition or the synchronized reset,
       and valid and tag bits are never gated.
     - the four-state reset simulation (no control output unknown after
       reset) and ``+test=cfg_reset`` (configuration reset alone, then a read-back
       of every register)
   * - R7
     - BOX_SIZE0 is 150 and the last pair of port 0's tile has i at box 0,
       index 200. Dropping the whole pair loses its tile-end, box 0 never
       closes, and the next round's pairs merge into it.
     - major
     - Only the out-of-range update is dropped and counted. The pair's box
       references and tile-end still reach the tile tracker.
     - ``+test=range`` (out-of-range indices on tile-end pairs and on ordinary
       pairs)
   * - R8
     - Port 0 closes box 0 and holds a pair for box 0's next round, while
       port 1 closes box 1 and holds a pair for box 1's next round. Each box
       waits for the port that is held.
     - major
     - Both ports must close the boxes in the same order. The pair that
       would break it is not admitted and a sticky order error is set in
       STATUS, cleared by core reset.
     - ``+test=order`` (breaks the rule, sees the error bit and recovers by core
       reset), and an assertion that the other runs keep the rule
   * - R9
     - About 263 to 300 um2 of slices, adders, select, address pipeline and
       delay cells in an 11 um channel (15 um less the halos) of 34 um rows
       is 70 to 80% local density against 56% for the block, with the
       data-pin band over two thirds full of slices alone.
     - major
     - A channel of about 22 um (a tile about 39 um wide), with the force
       operand and negate bit west of the low SRAM.
     - floorplan check (density in each channel and global-route overflow
       there after the first placement)
   * - R10
     - The admission path ended at the per-entry clock gates, whose clock
       pins arrive 70 to 120 ps early after the tree and whose enable setup
       is 40 to 65 ps at SS. A path that met the 700 ps target at placement
       missed by 20 to 60 ps with the tree in.
     - major
     - A steering register after admission, so the path ends at flop inputs
       and the gate enables start from flops, and a tighter budget at
       placement (Kniphofia-FRE plan, section Sizes and margins).
     - placed timing report (admission paths), checked again after the clock
       tree
   * - R11
     - With 2.0 ns in and out of a 4 ns cycle, ``csr_req`` is still sampled
       high one cycle after a one-cycle ``csr_ack``. An idle port takes the
       same request again, and a later counter read returns two
       acknowledges.
     - minor
     - A four-phase handshake, with ``csr_ack`` held until ``csr_req`` is
       sampled low.
     - ``+test=csr`` (back-to-back requests and counter reads)

The following were checked and found sound: the negation of -2^23 with a
negate bit and carry-in, the three-cycle forwarding depth, first-touch zero, a
pair with i equal to j, a flush that starts on a zero in-flight count, 64 reads
per bank on alternate cycles for a full box, chains split by domain, the pin
counts on each edge, M6 crossings over the SRAMs and the SRAM read path.

Two points are noted without being faults. The kit's Verilog model of the
SRAM has a single port, so the project keeps its own two-port model. Hold at
the SRAM inputs at FF is marginal with the early SRAM clock alone and will need
delay cells.
