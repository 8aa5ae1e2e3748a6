Kniphofia-FRE design review
===========================

The plan was reviewed against the requirements before design work began. Each
finding is a fault shown with a concrete case worked through the plan, and
every one below was fixed in the plan. The last column names the testbench
run or the layout check that covers it. A later change to the architecture is
reviewed the same way and added here.

R12 to R15 come from a second reading of the plan after the RTL freeze. The
specification already settled R12 to R14, and each of them now has a directed
test that passes on the frozen RTL (commit 641563d) and on the RTL of run r3.
R15 changed the tile tracker and the admission after the freeze (run r3).
Each new test was also run once on a copy of the RTL broken the way its case
describes, and failed there:

- R12: ``pkt_data`` bits 255:240 taken from the flushing box's current ID
  instead of the FIFO entry; ``+test=stalls`` reports flits with the next
  round's destination.
- R13: the core's counter acknowledge not cleared by core reset;
  ``+test=core_reset`` reports a counter read that finished during the
  reset.
- R14: the push started only after a write, a configuration reset or the
  seen fall of the core's reset status; ``+test=short_reset`` reports pair
  ports that stay closed.
- R15: the frozen RTL, which enforces a common closing order;
  ``+test=order`` reports the order error on opposite closing orders.

R16 and R17 come from a reading of the signed-off layout of run r3. R16's
window check failed on a copy of the RTL without the status push, and R17's
change was judged by sign-off's checks on the new layout (run r4).

R18 to R27 come from a reading of the floorplan of release 1.1 and of the
ECO stage of release 1.2 against the requirements and the plan alone, before
run r7. Each was fixed in the plan, the flow or both, and run r7 covers it.

R28 to R40 come from a reading of the plan of ECO 1, the changed
specification and the first patched layout against the requirements and the
plan alone, before the patch was signed off. Where a case was not fixed in
the RTL, the specification now states the behaviour and the plan of ECO 1 lists it
(section What stays open).

R41 to R50 come from a reading of the plan of the 1.25 GHz speed grade and
its locked limits against the requirements alone, before its first full
layout (run r10 had reached global route).

R51 to R61 come from a reading of the spare-cell plan of release 1.5 against
its requirements, before the first insertion run. The reading worked four
cases through the plan on release 1.3's layout and netlist: a new STATUS bit
from a core-domain status register, an inverted condition in the tile
tracker, a fix in the compactor near the east edge and a hold repair at FF
that needs delay. It also recomputed the group's area, the counts, the grid
and the distance bound from the LEF sizes and release 1.3's DEF, and found
them right.

R62 to R68 come from a reading of the plan of ECO 2 (STATUS bit 3, the first
metal-only change on release 1.5), its specification change and its layout
stage against the requirements. The reading came after the stage's first
runs (run r15), not before the first layout run as intended. It worked five
cases through the plan edge by edge: a pair taken at the last edge before
the ports close with bits 2 and 3 in separate synchronizers; each reset alone
with bit 3 at 1 and a read in the first ``cfg_clk`` cycle after it; the
spares, distances and hold of the new paths; scan; and the proofs. It found
the 36-cycle rule sound with 5.3 ns to spare, the new ``clk`` path's hold at
FF +36.1 ps and the scan hops +23.2 to +28.4 ps, so no spare ``buf`` was
needed, and the three rerouted clock leaves moving their other sinks' hold by
1.2 ps at most.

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
     - A sticky order error in STATUS, cleared by core reset, shows the
       deadlock. The first fix, a common closing order enforced at
       admission, was replaced after R15.
     - ``+test=order`` (the deadlock sets the error bit and a core reset
       recovers)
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
   * - R12
     - DEST_ID0 is rewritten during box 0's flush and ``pkt_ready`` falls
       with the last six flits in the output FIFO. The flush finishes, box 0
       reopens and samples the new ID. If a FIFO entry held only bits 211:0
       and took bits 255:240 from the box, the waiting flits would leave
       with the next round's destination, and ``pkt_data`` would change while
       ``pkt_valid`` waits.
     - critical
     - Each FIFO entry stores the 16-bit destination ID with the flit (228
       bits), and a flush finishes when its last flit enters the FIFO. The
       specification held this before the case was raised.
     - ``+test=stalls`` (DEST_ID rewritten during a flush whose last flits
       wait, then a reopening with the new ID) and the bench's check that
       ``pkt_data`` holds while ``pkt_valid`` waits
   * - R13
     - With toggles for counter reads, after an odd number of reads a
       core-only reset clears the core's side to 0 while the host's request
       toggles to 0 during the reset. The core then sees no new request and
       the read hangs, or a level compare answers at once with stale data.
     - critical
     - A four-phase level request and acknowledge for counter reads, both
       reset low, with the request raised only after the acknowledge is seen
       low, and no snapshot while the core is in reset. The specification
       held this before the case was raised.
     - ``+test=core_reset`` (counter reads started during a core-only reset
       after an odd and an even number of earlier reads)
   * - R14
     - ``rst_n`` is low for three core cycles, shorter than a ``cfg_clk``
       period. The core clears its configuration and holds ``prN_ready`` low,
       but in about a third of the phases no ``cfg_clk`` edge sees its reset
       status, so a push started only on its fall never comes.
     - major
     - The configuration side also starts a push whenever STATUS bit 0 (no
       bundle loaded) is set and no push runs. The specification held this
       before the case was raised.
     - ``+test=short_reset`` (three-cycle core resets at eight phases against
       ``cfg_clk``, no register write after them)
   * - R15
     - Port 0 sends a tile of box 0 and then one of box 1, port 1 a tile of
       box 1 and then one of box 0. Under a rule that both ports close the
       boxes in the same order, port 1's first tile-end is refused, port 0
       cannot finish box 0 and the traffic stops, although requirement 2d
       sets no common order and the traffic completes without the rule.
     - major
     - The ports close the boxes in any order. The order error is set only
       for the real deadlock, in which each port's head is held for a box
       that only that port has closed, and it blocks nothing.
     - ``+test=order`` (opposite closing orders complete, the real deadlock
       sets the error and a core reset recovers), and an assertion that the
       other runs never set the error
   * - R16
     - A node leaves a core reset alone with the configuration written and
       waits for both ``prN_ready``. The specification did not say how long
       that takes, so a user could not tell a slow push from a hang, and the
       configuration side's copy of the core reset status stuck at 1 went
       unnoticed by every test.
     - minor
     - The specification now gives the window: from three ``clk`` cycles
       after ``rst_n`` rises to four ``cfg_clk`` and nine ``clk`` cycles
       after it falls, or five ``clk`` cycles after it rises if later. The
       stuck status still survives, because the push on STATUS bit 0 always
       comes first and the ports reopen at the same time with it.
     - ``+test=core_reset`` and ``+test=short_reset`` (every release checked
       against the window)
   * - R17
     - The block's static drop was 2.57% of the supply with its M9 pins as
       ideal sources, which left the node's grid 0.43% (3 mV) of the 3%
       limit for its path to those pins. The drop was spread over M9 to M5,
       with M8 and M9 straps at a 21.6 um pitch for each net.
     - major
     - The M8 and M9 straps are at a 10.8 um pitch for each net, still
       nothing but supply, which lowers the block's drop to 1.84% (12.9 mV)
       and leaves the node's grid 1.16%. VSS and VDD now alternate every
       5.4 um, so one top grid also serves mirrored copies.
     - sign-off's ir, grid, drc, lvs and timing checks on run r4; ``make
       trial``
   * - R18
     - Requirement 3 fixes the outline at RTL freeze, and the freeze table
       gives a die of 120.096 x 177.12 um, but release 1.1 shrank it to
       117.504 x 172.8 um. The plan gave two outlines for one frozen RTL,
       and the pins moved with the west and east edges. On the frozen
       outline the cells of release 1.1 would fill only 53.6%.
     - critical
     - The specification's limits were renewed for release 1.1 and now hold
       the die to at most 20,305 um2, the area of the 117.504 x 172.8 um
       outline, and the project's own goal holds the same area. The plan
       says that the outline was fixed again there. Pins keep their edges
       and order, and the integration notes give their positions.
     - sign-off's goals check (locked limit and own goal), ``frozen``
       (pins, pin order, outline through the ECO stage) and ``make trial``
       on run r7
   * - R19
     - The freeze table gave 56.3% for 8,904 um2 of cells and taps with
       2,247 um2 of SRAMs on 20,006 um2, which is 55.7%.
     - major
     - 56.3% is the floorplan check's figure on r1's final DEF, which
       counts every placed cell, the port buffers and taps included, about
       9,016 um2. The table now says so.
     - floorplan check on every final DEF (``make signoff``)
   * - R20
     - The block's drop of 9.8 mV was given as 1.40%, which is a share of
       the 0.7 V supply of the drop analysis, and the node's grid was left
       1.60% (11.2 mV). Every target holds at SS, 0.63 V, where 3% is
       18.9 mV, so the two would add up to 21.0 mV, 3.33%.
     - major
     - The plan and the integration notes give the drop in mV and the
       node's share against 0.63 V: 18.9 mV less the block's own drop.
       Sign-off's figure stays the percentage that it reports.
     - sign-off's ir check on run r7, with the share recomputed from its
       drop in mV
   * - R21
     - The 80% west share did not follow from the band cells, whose ratio
       of about 1.94 to 1 gives equal density at about 66%. The plan also
       said that every bank is equally far from both edges, that a channel
       holds about 300 um2 at 45%, and that channel density is not
       reported, none of which held for release 1.1.
     - minor
     - The plan gives the share's real source, the trial layouts of run r6
       (65.5% west routed 369,681 um of wire, 80% west with the stack to the
       south 358,474 um), and the channel and distance statements as
       measured.
     - ``make measure`` band and channel densities on run r7
   * - R22
     - The ECO stage repaired hold, then setup, then slew and capacitance,
       and only reported what was left after its last extraction. A setup or
       slew repair after the hold repair can take hold slack away again,
       and an endpoint left under the margin went on to the finish.
     - major
     - Hold is repaired again after the other repairs, and the stage runs
       up to two rounds of repair, routing and extraction. It stops with an
       error if any endpoint is still under a margin.
     - ECO stage report on run r7 (nothing under a margin after round 1)
   * - R23
     - The hold margin of 4.5 ps equalled the largest difference between
       the stage's slack and sign-off's seen over all endpoints under 40 ps
       (4.49 ps), with no headroom, and that largest difference had risen
       from 2.06 to 4.49 ps between two layouts.
     - major
     - The margin is derived from the endpoints that the repair leaves near
       it (stage slack under 15 ps), where the largest difference was 1.53
       and 3.03 ps on two layouts. The margin is the larger plus the rise
       between the layouts. ``make signoff`` compares the two on every
       layout and fails when the difference there exceeds the margin.
     - ``scripts/compare_slack.py`` in ``make signoff`` on run r7, and its
       bad case (a 0 ps margin), which must fail
   * - R24
     - The ECO's repairs could resize a sliced register, which is firm at
       its site. A wider cell would then overlap its locked neighbour or
       leave its site.
     - major
     - The stage marks every firm cell untouchable before it repairs, and
       the floorplan check on the final DEF checks each sliced register's
       site.
     - floorplan check on the final DEF of run r7 (each sliced register's
       site, orientation and fixed status, 1,536 of 1,536)
   * - R25
     - The stage counted its misses in mode ``func``, where ``scan_en`` is
       held at 0, so slew and capacitance on the ``scan_en`` tree were not
       counted or repaired.
     - major
     - The stage lifts the case on ``scan_en`` while it counts and repairs
       slew and capacitance, as the global route stage does. Hold in mode
       ``shift`` is not counted by the stage. Its worst paths are the scan
       steps that mode ``func`` times too, and sign-off's worst shift hold
       equals the functional one. Fanout has no limit in the Liberty or the
       SDC.
     - ECO stage counts and sign-off's electrical and slack checks in both
       modes on run r7
   * - R26
     - The stage's setup repair could rebuild cones of logic, which the
       ``frozen`` check's logic item refuses.
     - minor
     - Setup repair in the stage only sizes and buffers: pin swaps, the
       logic rebuilds that come with them and gate cloning are off.
     - sign-off's ``frozen`` check on run r7
   * - R27
     - The plan gave two hold targets for the repairs before routing, 0 ps
       in the ECO section and 9 ps in the sizes section.
     - minor
     - The sizes section now gives the 0 ps target of release 1.2 and keeps
       9 ps as release 1.1's.
     - run r7 hold buffers by class (``make measure``)
   * - R28
     - A read of STATUS bit 2 = 0 did not prove the ports closed. A push
       that starts while the core is in reset carries the enable of that
       moment and lands when the reset ends, so a write of 0 during a core
       reset was followed by up to 27 ``clk`` cycles of ``prN_ready`` high.
       A write of 1 and then 0 with a fast host showed the same for a read
       made sooner than 36 ``cfg_clk`` cycles.
     - major
     - The specification states the claim only for a read 36 or more
       ``cfg_clk`` cycles after the write with the core out of reset, says
       that a push started in a core reset loads older values, and limits
       the row of a core reset with the enable at 0 to a write made 32
       cycles before the reset. The handshake is unchanged, since the
       request changes nothing else in the function. Listed in the plan of ECO 1, section What stays open.
     - ``+test=csr`` and ``+test=core_reset`` of the patched testbench
   * - R29
     - After a configuration reset alone during traffic, a pair taken
       before the ports close can open a box once the core holds the reset
       values. The box samples DEST_ID 0, BOX_SIZE 256 and TILE_COUNT 1 and,
       once the ports open again, flushes to node 0 after one tile a port.
     - major
     - The specification states the outcome and two ways out: clear
       CTRL.enable and wait for bit 2 = 0 before a configuration reset, or
       reset the core before writing CTRL.enable = 1 after one that came
       without that. Holding such a pair in admission would change the
       admission cone and the function beyond the request, so it is not
       done. Listed in the plan of ECO 1, section What stays open.
     - ``+test=cfg_reset`` of the patched testbench (pairs taken before the
       close are summed and flushed)
   * - R30
     - Pairs in the port buffers, up to two a port and more while held for
       a closed box, can open a box after bit 2 reads 0, so a box's
       registers written after that may miss its next round.
     - major
     - The specification states it under Register port. No STATUS bit
       shows those pairs. Listed in the plan of ECO 1, section What stays open.
     - reasoning on the RTL; no test
   * - R31
     - The plan's configuration reset alone left traffic undisturbed. With
       CTRL.enable resetting to 0 it now closes both ports.
     - major
     - This is the requested change. The ECO's plan records it under
       Request, and the specification's table of a reset of one domain and
       the integration notes say it.
     - ``+test=cfg_reset`` of the patched testbench
   * - R32
     - The ECO had no testbench or model patch, and the model still reset
       CTRL.enable to 1.
     - major
     - ``eco/eco1_bench.patch`` changes the model and the bench, written
       from the changed specification alone, with the directed runs that the
       plan names.
     - sign-off's bench, coverage and mutant checks of ``fre_eco1``
   * - R33
     - The lower bound of 2 ``clk`` cycles for the ports after a CTRL write
       was 3.7 times below the real minimum, and the upper bounds are loose.
     - minor
     - The lower bound is now one ``cfg_clk`` cycle plus three ``clk``
       cycles. The upper bounds of 32 ``cfg_clk`` cycles for the ports and
       36 for STATUS bit 2 stay, since they are the guarantees that the host
       relies on. The bit's bound was 35, one short of the synchronizer's
       third cycle, found when the testbench was written; it is now 36.
     - bounds checks in ``+test=csr`` of the patched testbench
   * - R34
     - The random comparison that finds the changed registers saw
       ``csr_rdata_reg[2]`` differ in 1 of 4,096 patterns, so another seed
       would miss it about one time in three.
     - major
     - Registers whose next state depends on 16 inputs or fewer (4,741) are
       compared over every value of those inputs; the other 7,096 over
       32,768 random values, and the report gives the count of differing
       values of each register (9 for ``csr_rdata_reg[2]``). For those the
       comparison stays a search. Sign-off's ``equiv`` against the
       resynthesized netlist and ``rtl`` against the patched RTL prove the
       result and fail on a missed register. A bad case with one more read
       bit changed must be listed (``make ECO=eco1 own``).
     - ``make ECO=eco1 patch`` report, sign-off's ``equiv`` and ``rtl`` of
       ``fre_eco1``
   * - R35
     - The copied cones repeat logic that the layout has, the address decode
       and four SLVT inverters of the core reset's tree up to INVx13.
     - minor
     - Not changed. The method copies each cone whole, and 76 cells with
       four SLVT inverters cost little in area and SLVT share. The timing ECO
       stage found no miss on the patched layout.
     - ``patch_changes.rpt``, sign-off's slack and electrical checks
   * - R36
     - ``signoff/fre_eco1.toml`` had no ``[frozen]`` table or goals on the
       patch's size, and the timing ECO stage unlocks a release cell that it
       resizes, which could move.
     - major
     - ``[frozen]`` keeps pins, pin order, outline, clock tree and placement,
       with the removed gates and new sinks under ``except``, and goals bound
       cells added, removed and nets routed again. The stage changed nothing
       on this patch, so no release cell was resized or moved.
     - sign-off's ``frozen`` and ``goals`` checks of ``fre_eco1``
   * - R37
     - Chain 2 grows to 771 flops and chain 15 to 301, against 770 and 299
       in the integration notes.
     - minor
     - The integration notes give the new lengths. The shorter chain 9 has
       no flop within 80 um of the new core flop, too far to share its leaf
       clock net.
     - scan shift simulation through every chain of the ECO's netlist
   * - R38
     - The documents did not give the host's new duty at power-up.
     - minor
     - The specification and the integration notes say that the host writes
       DEST_ID, BOX_SIZE and TILE_COUNT before CTRL.enable = 1, and that
       STALL_CYCLES counts offered cycles until then.
     - ``+test=workload`` of the patched testbench brings the FRE up so
   * - R39
     - The changed flop keeps the name ``u_csr.enable_reg$_SDFFE_PP1P_``,
       which suggests a reset value of 1.
     - note
     - Not changed: a new name would remove and add a cell of the frozen
       layout. Sign-off's checks pair registers by their RTL name.
     - sign-off's ``equiv`` and ``rtl`` of ``fre_eco1``
   * - R40
     - The row of a register write during a round said that CTRL.enable acts
       on ``prN_ready`` as soon as the core holds it; it acts at the next
       ``clk`` edge.
     - note
     - Row corrected.
     - bounds checks of the patched testbench
   * - R41
     - The accumulate loop's budget of 675 ps left out the 56 ps by which
       its launch clock trails its capture clock in release 1.3; with it the
       loop has 619 ps, and it missed by 34.3 ps at 0.8 ns (r9).
     - major
     - Budget restated as 619 ps. The select registers would move to a later
       clock branch if the loop missed at global route; it met there (+14.9
       ps, r10) and at extraction (+28.4 ps, r10), so they stay.
     - path classes at global route and extraction of runs r10 and r11, and
       sign-off's setup at SS
   * - R42
     - The plan's ``pkt_ready`` derivation gave 845 ps of path against
       855 ps required (10 ps of slack, not the 18.3 ps of the table),
       counted the 32 ps hold buffer twice in its gain, and did not give the
       120 ps left from the port to the enable.
     - major
     - Derivation restated from the r9 path (752.4 ps at the port, 925.7 ps
       at the enable, 855.1 ps required at 800 ps), with the uncertainty in
       the required time, and the class budgeted as 120 ps from the port to
       the enable. The gate's 160 ps lead stays; the class met at extraction
       (+25.3 ps at the enable, r10).
     - path classes of runs r10 and r11 (no hold buffer on the port net),
       sign-off's setup and hold
   * - R43
     - The plan capped the insertion delay (under 280 ps) but the node
       balances its tree to release 1.3's 281.3 ps; an LVT tree at 240 ps
       would take 40 ps from every input port at SS in the node.
     - major
     - A chain of RVT buffers at each clock root after the tree brings the
       mean insertion delay back toward release 1.3's at both corners; the
       integration notes give both corners and the difference.
     - clock tree stage's insertion report and sign-off's clock latency
       figures of run r11
   * - R44
     - One constraint set for every build could change the released values
       (a share of the period gives 600.000075 ps, not 600 ps) and so the
       released layouts.
     - major
     - The defaults are the released literals (888.889 ps and 600 ps); the
       grade's values come from the environment. Every grade step is read
       only with the grade's settings.
     - ``make final`` and ``make ECO=eco1 final`` at the grade's commit:
       final DEFs byte for byte releases 1.2's and 1.3's
   * - R45
     - The leakage recovery's take-back ended only when no path was under a
       margin, so an endpoint already under one before the pass never let it
       end; and a swap on a side load moves a path that holds no swapped
       cell.
     - major
     - Each pass is judged against the endpoints' slacks before it; a worse
       endpoint takes back the swaps on the nets of its path's cells and on
       its registers' leaf clock nets, then up to three nets further, then
       the whole pass; a cell with a pin on a clock net but a flop's clock
       pin never swaps.
     - the stage on release 1.3's database at 0.8 ns (62 endpoints already
       under a margin, WNS -70.6 ps before and after) and on run r11
   * - R46
     - The 675 ps budget left out the 5% derates on the clock paths after
       launch and capture part, up to about 25 ps across the die.
     - minor
     - Stated in the budgets; the path-class slacks include it.
     - path classes of runs r10 and r11
   * - R47
     - The IR-drop estimate said under 2% at the top of its own power range,
       and quoted 1.40% against 0.7 V where the corner is 0.63 V.
     - minor
     - Restated as 1.8 to 2.6% of 0.63 V, with release 1.3's 9.8 mV as
       1.56% of 0.63 V.
     - sign-off's IR check of run r11
   * - R48
     - The admission loop and the one-period bounds of ``rst_n`` and the
       crossings were missing from the budgets, and the trial that the plan
       cited had no section.
     - minor
     - Both added to the budgets; the trials have their section.
     - path classes of runs r10 and r11
   * - R49
     - ``[frozen]`` keeps pins, their order and the outline, but not the M8
       and M9 supply straps that the plan promises; the views' cell name was
       not stated.
     - minor
     - A script compares the final DEF's M8 and M9 supply wires with release
       1.3's (its bad case moves one M9 strap), run by ``make signoff``; the
       cell stays ``fre``.
     - supply comparison and its bad case in ``make signoff``
   * - R50
     - The plan left the 90% aim undefined, gave release 1.2's leakage as the
       baseline, and counted ECO 1's patches two ways.
     - minor
     - Wording fixed; release 1.3's leakage is the baseline.
     - none needed
   * - R51
     - Case 1, a new STATUS bit 3. The plan took the change's cones from
       resynthesis as ECO 1 did; ECO 1's STATUS bit 2 copied 76 cells, 31 of
       them inverters and many of kinds that no group holds (AO332, AO32,
       AND3), so the same change would not fit the spares.
     - major
     - A metal-only change is written as a delta on release 1.5's netlist
       that reuses its nets (the STATUS read decode exists as one net);
       resynthesis is only the reference for ``equiv``. The plan works bit 3
       through: eight spares from two or three groups, an inverter per flop
       stage for the QN polarity.
     - the spare-cell plan, section A metal-only change; no metal-only
       change was built in this release
   * - R52
     - The ECO stage's worst FF hold on release 1.3 is 4.72 ps against its
       4.5 ps margin. A coupling change of 0.23 ps would make it add hold
       buffers, against the goal and the plan, and the stage had no mode that
       only times, which a metal-only change needs.
     - major
     - The stage has a time-only mode (``FRE_ECO_TIME_ONLY``), used by the
       spares' build: it writes the endpoint lists, fails on a negative slack
       or an electrical violation and changes nothing.
     - run r13: the stage found nothing under its margins and passed the
       database on; sign-off's ``goals`` (``cells_added`` 627)
   * - R53
     - The plan let the router move up to 87 nets of release 1.3, against
       the requirement that every other wire be kept; ECO 1's rates give 32
       to 143 moved nets for 33 tie nets of 37 pins.
     - major
     - Every net of release 1.3 is held as a special net while the tie nets
       are routed. A spare that the router cannot then reach, or whose own
       M2 touches a held wire, is moved to another free site and routed
       anew. ``nets_rerouted`` is at most 33.
     - run r13: 78 spares moved in 8 attempts, 0 violations, sign-off's
       ``nets_rerouted`` 33
   * - R54
     - Case 3, a fix in the compactor near the east edge. The store
       clock-gate enables from ``pkt_ready`` have 20.0 to 32.8 ps at SS and
       are built of SLVT cells, while the fastest spare was an LVT NAND2 of
       15 to 23 ps, so no spare could serve them.
     - major
     - Each group holds an SLVT ``NAND2x2`` and ``NOR2x1``. The plan states
       the setup floor (about 25 ps at SS) under which no spare fits, which
       in release 1.3 is one endpoint, ``g_store[3]``'s enable at 20.0 ps.
     - the spare-cell plan, section Contents of a group; ``make measure``
       counts the SLVT spares
   * - R55
     - The measurement's bad case removed an interior group, but removing
       any of 23 groups leaves every cell within 32 um, so the bad case
       would pass; the plan's "42 um or more" was wrong.
     - major
     - The bad case removes the corner group ``g0_0`` (about 52 um), and the
       sentence gives the computed figures.
     - ``make SPARES=1 measure`` of run r13: the bad case fails at 50.3 to
       53.5 um and on the count by kind
   * - R56
     - Spare flops with the clock tied may be reported unclocked, by
       ``check_setup`` and by sign-off's checks, which had never judged such
       a register on this design.
     - minor
     - Tried on the first layout. Sign-off's ``constrained`` and ``clocks``
       pass; ``frozen`` counts the 66 flops as clock-tree changes, so
       ``clock_tree`` lists ``spare_*_flop_*`` under ``except``. The
       stand-alone constraints check takes an unclocked pin held by a tie
       cell as tied, and a new bad case (``cfg_clk`` stopped) must fail.
     - run r13's sign-off and the hand-off constraints check with its bad
       cases
   * - R57
     - The 3.8 um allowance for legalization is exceeded at the channel
       groups ``g2_1`` and ``g2_2``, whose targets fall in filled slice rows.
     - minor
     - The bound is judged by measurement, per kind, on the layout.
     - ``make SPARES=1 measure``: largest distance 30.05 um (run r13)
   * - R58
     - Case 4, a hold repair at FF. The plan stated no capacity: two
       ``BUFx2`` of 14 to 25 ps each serve about one endpoint, and a bus of
       16 bits needs 16 to 28 buffers.
     - minor
     - The plan states the capacity of a group and that a multi-bit hold
       repair is not a metal-only change.
     - none needed
   * - R59
     - The plan said that M1 stays and that the supply is on M8 and M9
       alone; every pin contact adds an M1 enclosure, the supply also uses
       M1, M2 and M5 to M7, and nothing checked the layers.
     - minor
     - Stated exactly; a later change keeps ``layers`` M8, V8, M9 (and V7)
       in its ``[frozen]`` table besides ``base_layers``.
     - the first metal-only change's ``frozen`` check (not built here)
   * - R60
     - A later change's frozen table left out ``clock_tree``, a spare first
       synchronizer stage could not be told by name, and dead gates would
       carry no spare name.
     - minor
     - ``clock_tree`` kept with used spare flops excepted; first stages from
       the crossings list; dead gates named in the change's report.
     - the first metal-only change (not built here)
   * - R61
     - One 37-pin tie net per group is routed again whenever a spare of the
       group is used; the layout's ties are LVT, not RVT; spares were not
       marked ``dont_touch``; the bank pattern took the queue entries' gates;
       the leakage sentence was wrong.
     - minor
     - The tie net is counted in a later change's goal; the ties are LVT;
       later sessions set ``dont_touch`` on ``spare_*``; the bank pattern
       names the seven pipeline gates; leakage taken from Liberty and the
       measurement.
     - insertion report and ``make measure`` of run r13
   * - R62
     - ECO 2's testbench patch did not exist, and ECO 1's bench failed on the
       new RTL: ``+test=rounds`` read STATUS 0xfc where it expected 0xf0, the
       second round's opening pairs being held in the buffers while box 0
       flushed, so bit 3 read 1 as intended. Nothing tested bit 3.
     - major
     - ``eco/eco2_bench.patch``, written from the specification change alone,
       tests bit 3 with pairs held for a closed box and after they drain, the
       sequence end to end, each reset alone with bit 3 at 1 and a read in the
       first cycle after each reset, and a bad case that skips the 36-cycle
       read; every STATUS comparison counts bit 3.
     - sign-off's bench, coverage and mutant checks of ``fre_eco2``
   * - R63
     - The layout stage ran before this reading; the plan named run r15 with
       no record; the query's bad case file was missing; the integration
       notes had no bit 3 and the old chain lengths.
     - minor
     - Run r15 records the runs, failed ones too; the bad case exists; the
       integration notes have a section for release 1.6 (chains of 772 and
       303 flops).
     - ``make ECO=eco2 own``; run r15
   * - R64
     - At power-up with a core reset of four ``clk`` cycles, a read in the
       first ``cfg_clk`` cycle after it can return bits 0, 2 and 3 unknown,
       and bit 3, whose source has no reset, stays unknown one edge longer
       than bit 2. The specification said every bit was known.
     - minor
     - The specification's row counts only reads three or more cycles after
       the core took its reset values, and says what a sooner read can
       return; the plan says where bit 3 differs from bit 2.
     - four-state reset check, with STATUS reads in the first cycle after each
       reset (bad case: a source that never leaves X)
   * - R65
     - Two timing statements were wrong: a read that counts samples bit 3's
       source 6.2 ns after its latest rise, not two ``cfg_clk`` cycles; and
       the source falls one edge after bit 2's source takes its reset value,
       not at it. The 36-cycle rule holds.
     - minor
     - Both sentences corrected.
     - the bench's 36-cycle reads
   * - R66
     - After a configuration reset with bit 3 at 1, a held pair admitted after
       the core holds the reset values opens its box with them before a read
       can show bit 3 = 0, so the row's "admitted as without the reset"
       promised too much.
     - minor
     - The rows say so and point to R29's remedy (a core reset before
       CTRL.enable = 1).
     - ``+test=cfg_reset`` with pairs held across the reset
   * - R67
     - The query took the first of several matching nets by name, and would
       have taken a match checked on random values alone. Both function
       queries matched two nets (ECO 1's copies).
     - minor
     - A match must be proved over its whole support; several matches need an
       instance named in the query, and the net whose driver lies nearest to
       it is taken; the report lists every match.
     - the query's bad case (an unmapped address decode) in ``make ECO=eco2
       own``
   * - R68
     - The stage set ``dont_touch`` on the spares left free and never cleared
       it, and the database refuses to move a pin of a ``dont_touch`` cell, so
       the next change would stop at its first spare.
     - minor
     - The stage clears ``dont_touch`` on each spare it takes before moving its
       pins.
     - the stage on release 1.6's database with a one-gate delta (run r15)

The following were checked and found sound: the negation of -2^23 with a
negate bit and carry-in, the three-cycle forwarding depth, first-touch zero, a
pair with i equal to j, a flush that starts on a zero in-flight count, 64 reads
per bank on alternate cycles for a full box, chains split by domain, the pin
counts on each edge, M6 crossings over the SRAMs and the SRAM read path. For
release 1.1's floorplan the same reading recomputed the core from 8,480 um2 of
cells and the SRAMs at 56%, the 0.432 and 2.16 um grid of the core, the column
and stack positions and band widths, the pin counts of each edge, and the
totals of both cell tables, and found them consistent.

Two points are noted without being faults. The kit's Verilog model of the
SRAM has a single port, so the project keeps its own two-port model. Hold at
the SRAM inputs at FF is marginal with the early SRAM clock alone and will need
delay cells.
