r6: area recovery on a smaller outline, release 1.1
===================================================

Release 1.0 spent about a sixth of its placed cells on hold and repair
buffers and left the east and north bands of the floorplan half empty. This
run recovers that area without changing the function, the RTL or
``QUEUE_DEPTH`` (16), and shrinks the outline so that the routed design again
fills 56% of a core of about 3:2. Every other target is unchanged.

The standard cells went from 8,907.3 to 8,347.0 um2 (560 um2, 6.3% less),
and the die from 120.096 x 177.12 um (21,271.4 um2) to 117.504 x 172.8 um
(20,304.7 um2, 4.5% less). The routed design fills 56.2% of the new core.
The layout figures below come from trial t5, whose flow files are those of
the release.


Hold buffers
------------

Release 1.0 had 7,388 hold buffers, 6,342 of them between consecutive scan
flops, where only 412 of the 5,853 buffered pairs missed hold after
extraction without them (run r4). Two causes made the rest.

The chains were stitched by location after global placement, before the
clock tree existed, and only 4,086 of the 11,819 shift pairs hung on one leaf
clock net. The 5% derate then acts on the two unshared branches of every
other pair, which the hold check saw as 13 ps of skew (median of the buffered
pairs). The clock tree stage now restitches each chain once the tree is
built (``flow/scan_order.tcl``). A chain keeps its registers and its last
register, so no chain ends on a synchronizer's first stage, and its
registers are ordered by leaf clock net, the leaf groups running up the west
half of the chain's strip and down its east half. After it, 10,516 of the
11,819 pairs share a leaf.

The repair held 15 ps of hold margin for the step from estimated to
extracted parasitics. We timed every hold endpoint of r5's layout twice, with
the global-route estimate of its last repair and with the extraction of the
routed design. Over the 14,430 endpoints at FF with under 40 ps of estimated
slack, the extracted slack was lower by at most 8.3 ps (1st percentile
3.9 ps, median 0.3 ps higher). The margin is now 9 ps. In this run the worst
hold slack at FF was +9.2 ps at sign-off, so the step took nothing from the
endpoint that the margin left at its floor.

.. list-table::
   :header-rows: 1

   * - Hold buffers by path class (``make measure``)
     - r5
     - r6
   * - scan QN to SI
     - 6,342
     - 700
   * - input port to register or clock gate
     - 455
     - 801
   * - register to SRAM input, alone or with other loads
     - 258
     - 178
   * - register to register
     - 104
     - 142
   * - register to register and scan SI
     - 124
     - 2
   * - register to output port
     - 67
     - 0
   * - input port to scan SI
     - 38
     - 42
   * - total (area)
     - 7,388 (580.2 um2)
     - 1,865 (152.6 um2)

Of the 647 scan pairs that still have buffers, only one shares a leaf; they
are the steps from one leaf group to the next. 54 of them would miss hold
after extraction with no buffer and no margin, and the other 593 are there
for the margin. The input ports took more buffers than before (384 paths
against 250). These paths end on the skid-buffer registers, which sit behind
their entry clock gates, and the port delays count from a reference
register. On one path at FF the reference's early clock arrival is 134.9 ps
and the skid register's late arrival 164.7 ps, so the path needs about
45 ps where its cells give 31 ps. The skid registers' median early arrival
is 2.6 ps after the reference's in r6 and 0.2 ps before it in r5, which
moves many of these paths across a buffer step. We have not traced the rest
of the difference.


Repair buffers
--------------

The 4,034 repair buffers of release 1.0 (385 um2) came almost all from the
placer. Its own timing-driven repair passes, made at 30% and 18% density
overflow before the cells had settled, added 292.6 and 7.6 um2 of buffers
(``GPL-0107``), and the placement stage's DEF held 4,046 buffers of that
repair's name before the clock tree, 644 of them on the scan enable, which
drives the 11,837 SE pins. The slew and capacitance repair after placement
added 23 and global route 4, and setup repair at the clock tree added none
but remapped 665 cells.

The placer now keeps none of its repairs (``-keep_resize_below_overflow 0``
in ``flow/place.tcl``), and the repair after placement buffers on the final
positions: 2,145 buffers in 804 nets. Setup repair at the clock tree then
added 390 buffers, of which 379 remain, and remapped 210 cells.

.. list-table::
   :header-rows: 1

   * - Placed cells by group (``make measure``)
     - r5 cells (um2)
     - r6 cells (um2)
   * - flops
     - 11,837 (4,314.8)
     - 11,837 (4,314.8)
   * - hold buffers
     - 7,388 (580.2)
     - 1,865 (152.6)
   * - repair buffers, slew and capacitance
     - 3,378 (328.6)
     - 1,771 (226.1)
   * - repair buffers on the scan enable
     - 656 (55.7)
     - 335 (41.0)
   * - repair buffers, setup
     - 0
     - 379 (35.1)
   * - logic remapped by setup repair
     - 665 (64.6)
     - 210 (22.1)
   * - inverters on a flop's QN
     - 1,553 (74.0)
     - 1,650 (79.7)
   * - clock tree buffers
     - 913 (211.7)
     - 714 (173.9)
   * - port buffers
     - 508 (41.0)
     - 507 (39.2)
   * - tie cells
     - 642 (28.1)
     - 645 (28.2)
   * - clock gates
     - 118 (31.0)
     - 118 (31.0)
   * - other logic
     - 27,432 (3,177.8)
     - 27,651 (3,203.5)
   * - total, taps and fill aside
     - 55,090 (8,907.3)
     - 47,682 (8,347.0)

The r5 column comes from the same measurement script run on r5's final
netlist. There the placer's buffers fall under slew and capacitance, since
its passes are that repair.


Floorplan and outline
---------------------

The tile column moved east so that the west band gets 80% of the free
width, and the stack moved north so that the south band gets 90% of the
free height. The band densities are in the plan. The west and east bands are
at 55% and 40% of their rows, against 63% and 33%, and the north band, whose
16 um in release 1.0 held only bank 3's logic, is down to 3.1 um.

The outline is sized for 8,480 um2 of routed cells with the eight SRAMs at
56%. The width rounds to 0.432 um, and the height now rounds down to 2.16 um,
which gives 113.184 x 168.48 um (1.49 to 1) and 56.2% at the routed design.
Rounding the height up, as before, would have given 170.64 um and 55.5%.


Trial layouts
-------------

Each trial was judged at global route or after detailed routing, on four
layout threads. Slack is the flow's own, after extraction unless the stage
says otherwise.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline and floorplan
     - Changes
     - Result
   * - t1
     - r5's
     - scan order, 9 ps margin
     - global route: 8,594.5 um2, 1,853 hold buffers, setup +18.0 ps
   * - t2
     - r5's
     - t1 and repair on the final placement
     - global route: 8,529.8 um2, 3,453 repair buffers against 4,035, setup +18.0 ps
   * - t3
     - 113.184 x 170.64 um, column 65.5% west, stack centred
     - t2
     - routed: 55.5%, setup +15.3 ps, hold +9.0 ps, west and east bands 59.9% and 30.8%
   * - t4
     - 113.184 x 168.48 um, column 65.5% west, stack centred
     - t2
     - routed: 56.4%, setup +31.1 ps, hold +8.6 ps, wire 369,681 um
   * - t5
     - 113.184 x 168.48 um, column 80% west, stack 90% south
     - t2
     - routed: 56.2%, setup +26.1 ps, hold +9.2 ps, wire 358,474 um, taken

The whole sign-off ran on t5's layout and passed every check but the record
check, which compares with release 1.0's figures. A ``--record`` run on the
same layout then renewed ``runs/signoff.csv`` and ended in ``SIGNOFF PASS
fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` in 28 minutes. On a copy of the same flow files, ``make handoff``,
``make trial``, ``make measure`` and ``make own`` on the final netlist with
the reordered chains passed, and each bad case failed as it must.


What limits the recovery
------------------------

- The 11,837 flops are 52% of the cell area. Each is an SDFHx1, the kit's
  smallest scan flop, and their number is set by the function at
  ``QUEUE_DEPTH`` 16.
- The remaining hold buffers guard the input ports (801, since the port
  budgets let data arrive at the mean clock arrival with no delay), the steps
  between leaf groups of the scan chains (700, 603 of them for the margin),
  and the SRAM inputs, whose view asks for 50 ps of hold (178). A hold
  repair on the extracted parasitics of the routed design, after detailed
  routing, would let the margin fall to a few ps and save most of the 603.
- The slew repair serves nets that synthesis leaves with fanouts of 65 and
  more (700 nets), and the scan enable reaches 11,837 SE pins.
- The outline moves in steps of 0.432 um in width and 2.16 um in height, a
  step of about 73 um2 of core or 41 um2 of cells at 56%.
- The channels between the SRAMs stay 21.88 um wide for the sliced
  registers.


Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r5
     - r6
   * - die (um)
     - 120.096 x 177.12 (21,271.4 um2)
     - 117.504 x 172.8 (20,304.7 um2)
   * - utilization
     - 56.4%
     - 56.2%
   * - standard cells, taps aside (um2)
     - 8,907.3
     - 8,347.0
   * - placed cells at the routed database
     - 55,090
     - 47,682
   * - setup, func, SS, TT and FF (ps)
     - +38.1, +160.8, +220.7
     - +29.5, +143.0, +207.7
   * - hold, func, FF, TT and SS (ps)
     - +12.3, +16.9, +25.4
     - +9.2, +14.8, +26.1
   * - shift setup, SS (ps)
     - +7,337
     - +7,404
   * - port skew, ``clk`` at SS (ps)
     - 11.9
     - 9.6
   * - power on the workload, TT (mW)
     - 85.0
     - 83.8
   * - IR drop, VDD
     - 1.84% (12.9 mV)
     - 1.40% (9.8 mV)
   * - wire length (um)
     - 381,433
     - 357,765
   * - SLVT share
     - 2.1%
     - 2.5%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 90%, 100%
     - 90%, 100%


Testbench
---------

The testbench files are now locked, and the lock check compares them (3 of 3
files equal). This work found no fault in the bench, so ``tb/pending`` holds
no row and is not in the repository.


Release run
-----------

Release 1.1 is commit 25cd53e. Its release run was made in a fresh clone of
that commit with an empty build folder, placed as CI places its clone, so
that the locked limits lay beside it. ``make signoff SIGNOFF_JOBS=8``
rebuilt the design from synthesis to GDS on four layout threads, wrote the
hand-off views and checked the stand-alone constraints, and ran the whole
sign-off, the project's own checks, the trial placement and the
measurements. It took 40 minutes and exited 0. The final DEF is byte for
byte the one of trial t5, so the figures above hold for the release.
``signoff run signoff/fre.toml --release`` then ran on the same build in
29 minutes and ended in ``SIGNOFF PASS fre: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with nothing open and the same
figures.

The check lines of the ``make signoff`` run::

  signoff 1.6d: fre (block, asap7); logs in build/signoff/fre
  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 59 s
  PASS  grid         7 of 7 items passed, 86 s
  PASS  design       14 of 14 items passed, 90 s
  PASS  size         2 of 2 items passed, 92 s
  PASS  structure    7 of 7 items passed, 101 s
  PASS  lvs          7 of 7 items passed, 330 s
  PASS  crossings    5 of 5 items passed, 333 s
  PASS  macros       7 of 7 items passed, 382 s
  PASS  equiv        6 of 6 items passed, 384 s
  PASS  parasitics   3 of 3 items passed, 426 s
  PASS  electrical   13 of 13 items passed, 426 s
  PASS  corners      11 of 11 items passed, 429 s
  PASS  slack        36 of 36 items passed, 429 s
  PASS  coverage     3 of 3 items passed, 617 s
  PASS  bench        16 of 16 items passed, 728 s
  PASS  routing      6 of 6 items passed, 1063 s
  PASS  rtl          6 of 6 items passed, 1083 s
  PASS  exceptions   3 of 3 items passed, 1347 s
  PASS  constrained  19 of 19 items passed, 1348 s
  PASS  clocks       16 of 16 items passed, 1348 s
  PASS  sdc          21 of 21 items passed, 1349 s
  PASS  gatesim      24 of 24 items passed, 1394 s
  PASS  drc          3 of 3 items passed, 1461 s
  PASS  mutants      2 of 2 items passed, 1583 s
  PASS  power        4 of 4 items passed, 1651 s
  PASS  ir           2 of 2 items passed, 1761 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same run::

  hand-off constraints, ss and ff: plain delays, nothing unconstrained, every
    constraint matches, 554 ports' slacks within 1 ps (worst 0.001 ps at
    both corners); both bad cases failed, as they must
  scan shift on the final netlist with the reordered chains: passed
    (16 chains, 11,835 flops); both bad cases failed, as they must
  reset check: RTL passed; final netlist passed; the bad case failed, as it must
  trial: PASS (6 of 6 criteria met); the bad case failed, as it must
  measure: passed; the bad case failed, as it must
  floorplan check on the final DEF: 13 passed, 0 failed
  SLVT share of the final netlist: 2.5% (1,207 cells), limit 32%

The trial placement put u_fre0 and u_fre2 in MY at origins 2.808 um past the
10.8 um grid, and u_fre1 and u_fre3 in R0, on a floor of 583.2 x 259.2 um,
and routed the 2,216 signal pins to top pins with 208 supply straps under
top straps of their own net.

Not checked by this run: the DRC deck ran on 44 of the die's 216 windows,
the sign-off command's own sample. No top was timed with the hand-off views, and the trial's
top grid was checked for connection and by the router, not by a rule deck.


Release 1.0
-----------

Release 1.0 stays buildable from commit f6057eb. ``make final`` in a fresh
clone of that commit, with an empty build folder, rebuilt it from synthesis
in under 8 minutes, and its final DEF is byte for byte r5's.
