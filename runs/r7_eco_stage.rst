r7: an ECO stage on the routed design, release 1.2
=================================================

Release 1.1 repaired hold before detailed routing with a 9 ps margin for the
step to extracted parasitics, and nothing repaired the routed design. This
run adds an ECO stage between detailed routing and the finish, lowers the
hold target of the repairs before routing to 0 ps, and brings the clock of
the gated input-port registers to the clock's mean arrival. The function,
the RTL, ``QUEUE_DEPTH`` (16), the pin sides, the strap rule, the slices and
the outline are unchanged.

The hold buffers went from 1,865 to 482 and the standard cells from 8,347.0
to 8,262.6 um2. Every target still holds. The worst setup slack at SS fell
from +29.5 to +19.2 ps and the worst hold slack at FF from +9.2 to +3.4 ps,
since the margins that stood behind them are gone. The layout figures below
come from trial e4, whose flow files are those of the release.


ECO stage
---------

``flow/eco.tcl`` (``make eco``) reads the routed database, extracts it and
reads the parasitics at SS and FF under the functional constraints. It
counts hold endpoints under 4.5 ps at either corner, setup endpoints under
6.1 ps at SS, and slew and capacitance violations with the case on
``scan_en`` lifted. The plan describes its rounds of repair, locked
legalization and incremental routing. On the release layout it ran one
round in 31 seconds:

::

  misses on the routed design: 49 hold endpoints under 4.5 ps (both corners), 0 setup endpoints under 6.1 ps (ss), 0 slew, 0 capacitance
  round 1
  hold repair: 47 inserted, 0 removed, 2 resized
    inserted, by cell
      BUFx2_ASAP7_75t_R                47
    resized, by new cell
      BUFx4_ASAP7_75t_R                 2
  setup repair: 0 inserted, 0 removed, 0 resized
  slew and capacitance repair: 0 inserted, 0 removed, 0 resized
  hold repair after the others: 0 inserted, 0 removed, 0 resized
  nets routed again: 98
  router violations: 0
  left after round 1: 0 hold endpoints under 4.5 ps (both corners), 0 setup endpoints under 6.1 ps (ss), 0 slew, 0 capacitance
  ECO: 47 cells inserted, 0 removed, 2 resized in 1 rounds; 98 nets routed again

The stage's extracted slack before and after (ps)::

  routed, extracted
  corner  setup WNS    setup TNS   hold WNS     hold TNS
  ss           54.2          0.0       10.3          0.0
  ff          221.8          0.0       -1.5         -4.1
  after round 1 of the ECO, extracted
  ss           24.4          0.0       15.1          0.0
  ff          208.6          0.0        4.7          0.0

One of the 47 buffers went on ``pkt_ready``, at the port, where the repair
found a hold miss at FF. The same net reaches the enables of the output
FIFO's clock gates, whose setup slack at SS fell from +54.2 to +24.4 ps at the
stage (+19.2 ps at sign-off). These are now the worst setup paths, as they
were in release 1.1 (+29.5 ps). Sign-off's ``frozen`` check, started from
the routed DEF, passed with 47 cells added, 2 resized, 2 moved and 98 nets
rerouted, and the logic, pins, pin order, outline and clock tree kept.

On r6's routed database the stage found nothing under its margins and
passed the database on unchanged, byte for byte. With a forced 14 ps margin
there, it inserted 986 buffers, routed 2,331 nets again in 4 seconds of
detailed routing and left no router violation. No round has yet met a
router stop on a pin without access, so the script's recovery from it has
not run.


Margins
-------

The stage's endpoint slacks were compared with sign-off's on the same
layout (``scripts/compare_slack.py``, stage slack minus sign-off slack, in
ps)::

  r6 (no ECO)                  side   corner bound endpoints  largest   median smallest
                               setup  ss        40        20     3.39    -7.09   -16.12
                               hold   ss        40       169     2.06     0.68    -0.62
                               hold   ff        15       240     1.53     0.34    -2.04
                               hold   ff        40     14072     4.25     0.57   -16.56
  r7 (release)                 setup  ss        40         5     6.04     5.27     0.71
                               hold   ss        40       684     5.55     0.65    -5.07
                               hold   ff        15      1399     3.03     0.30    -4.24
                               hold   ff        40     14138     3.81     0.57   -16.25

The difference grows with the slack. On r7 every endpoint whose
difference exceeded 3.03 ps kept at least 13.6 ps at sign-off (25.7 ps at
SS). The margin of the hold
repair must cover the endpoints that it leaves near the margin, so it is
taken under 15 ps: 3.03 ps on r7, 1.53 ps on r6. The hold margin is the
larger plus the rise between the two layouts, 3.03 + 1.50 = 4.5 ps. An
earlier choice of 4.5 ps as the largest difference under 40 ps had no
headroom (design review R23). The setup margin is 6.1 ps, above the 6.04 ps
seen at the clock-gate enables behind ``pkt_ready``. ``make signoff`` runs
the comparison on every layout and fails when the hold difference under
15 ps exceeds the margin; with a 0 ps margin it fails, as it must.


Hold before routing
-------------------

The repairs after the tree and after global route now aim hold at 0 ps. The
layout tool's hold repair also pads endpoints that meet the margin, for
coupling and variation, unless told otherwise (``tools/README.rst``). In
trial e2, with a 0 ps margin and that padding, every FF endpoint came out at
about +9 ps after global route, as with the 9 ps margin of release 1.1, and
the ECO stage had nothing to do. Trial e3 turned the padding off. The
stages then inserted 576 hold buffers, extraction left 19 endpoints under
the ECO margin of 4.3 ps used then, and the ECO stage added 20. Trial e4 added the port clocks
below.

.. list-table::
   :header-rows: 1

   * - Hold buffers by path class (``make measure``)
     - r6, global route and final
     - r7, global route
     - r7, final
   * - input port to register or clock gate
     - 801
     - 355
     - 372
   * - scan QN to SI
     - 700
     - 47
     - 77
   * - register to SRAM input, alone or with other loads
     - 178
     - 0
     - 0
   * - register to register, alone or with scan inputs
     - 144
     - 0
     - 0
   * - input port to scan SI
     - 42
     - 33
     - 33
   * - total
     - 1,865 (152.6 um2)
     - 435
     - 482 (40.7 um2)

In r6 no stage after global route added a hold buffer, so its two columns
are one. Of the 47 buffers of r7's ECO stage, 30 went on scan steps, 16 on
input-port paths and one on an input whose path ends at a clock gate and a
register. The
padding had made up most of release 1.1's buffers on scan steps, at the
SRAM inputs and between registers.


Input-port registers
--------------------

Port budgets count from the mean clock arrival over a clock's registers. The
skid entries of the pair ports sit behind four entry clock gates, and the
tree builder left them later than the mean. Once the tree is built,
``flow/port_clock.tcl`` moves each gate above input-port registers to the
tree net and cell size that bring its registers' mean arrival nearest the
clock's mean at the worse corner, within the clock slew limit. Every gate
kept its leaf net, and three of the four went from ICGx1 to ICGx2 (the
stage's estimate, mean of early and late arrival, ps)::

  gate                                      regs clock   mean ss mean ff  was ss  was ff  now ss  now ff  cell
  u_input0.g_entry\[0\].u_entry_gate.u_icg   101 clk       290.5   156.6   296.7   162.1   285.9   157.8  ICGx2
  u_input0.g_entry\[1\].u_entry_gate.u_icg   101 clk       290.5   156.6   294.2   160.2   283.1   155.7  ICGx2
  u_input1.g_entry\[0\].u_entry_gate.u_icg   101 clk       290.5   156.6   290.1   158.3   290.1   158.3  ICGx1
  u_input1.g_entry\[1\].u_entry_gate.u_icg   101 clk       290.5   156.6   293.6   160.2   283.7   156.2  ICGx2

The extracted arrival at the port registers (``make measure``, mean of early
and late arrival, ps):

.. list-table::
   :header-rows: 1

   * - Port registers
     - r6, SS
     - r7, SS
     - r6, FF
     - r7, FF
   * - ``clk``, 31 ungated
     - 285.0 to 295.0
     - 285.0 to 295.8
     - 153.7 to 157.6
     - 153.7 to 157.9
   * - ``clk``, behind the four entry gates (404)
     - 286.3 to 299.1
     - 278.0 to 295.8
     - 154.7 to 164.3
     - 151.6 to 161.4
   * - ``clk``, all 435, spread
     - 14.1
     - 17.9
     - 10.6
     - 9.8
   * - ``cfg_clk``, all 154, spread
     - 5.2
     - 5.2
     - 5.0
     - 5.0

The clock's mean arrival is 281.1 ps at SS and 151.5 ps at FF. The gated
groups moved 10 to 11 ps earlier at SS and now straddle that mean, but the
ungated port registers, on leaf nets that they share with other registers,
stay 4 to 15 ps after it. The spread over all port registers therefore fell
at FF and rose at SS, and sign-off's port skew rose from 9.6 to 11.1 ps.
The hold buffers on input-port paths fell from 842 to 405. Trial e3, with
the ECO stage but without the port clocks, had 528, so the port clocks took
off 123. No RTL
change was made.


Outline
-------

Sized as release 1.1 sizes it, for the 8,381 um2 of cells and taps of trial
e4 with the SRAMs at 56%, the core would be 112.32 x 168.48 um on a die of
116.64 x 172.8 um (20,155.4 um2). Trial o1 laid that outline out in full,
with the MY origin moved to 3.672 um on the 10.8 um period. It routed with
no violation and filled 56.2%, but had 47,098 cells (8,276.7 um2, setup
repair added 870 buffers), +16.9 ps of extracted setup slack at SS against
+24.4, and the core clock's port registers spread over 44.5 ps at SS, with
the ungated ones 30 ps later than the gated ones. The outline stays
117.504 x 172.8 um, and the sign-off configuration's own goal holds the die
to 20,305 um2.


Review
------

The floorplan of release 1.1 and the ECO stage were read against the
requirements and the plan alone. The ten cases, R18 to R27, are in
``doc/design_review.rst``. They led to the second hold repair in each ECO
round and the stop on what is left under a margin, the margin's derivation
from the endpoints near it and the comparison in ``make signoff``, the
untouchable sliced registers, the lifted ``scan_en`` case, setup repair
without logic rebuilds, and corrections of the plan's freeze table, drop
share and floorplan statements.


Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - r7
   * - die (um)
     - 117.504 x 172.8 (20,304.7 um2)
     - same
   * - utilization
     - 56.2%
     - 55.7%
   * - standard cells, taps aside (um2)
     - 8,347.0
     - 8,262.6
   * - placed cells at the routed database
     - 47,682
     - 45,961
   * - hold buffers
     - 1,865 (152.6 um2)
     - 482 (40.7 um2)
   * - repair buffers
     - 2,485 (302.2 um2), and 210 remapped cells
     - 2,157 (328.0 um2), no remapped cell
   * - ECO stage: inserted, resized, removed, nets routed again
     - no stage
     - 47, 2, 0, 98
   * - setup, func, SS, TT and FF (ps)
     - +29.5, +143.0, +207.7
     - +19.2, +140.5, +205.2
   * - hold, func, FF, TT and SS (ps)
     - +9.2, +14.8, +26.1
     - +3.4, +11.3, +15.0
   * - shift setup, SS (ps)
     - +7,404
     - +7,399
   * - port skew (ps)
     - 9.6
     - 11.1
   * - power on the workload, TT (mW)
     - 83.8
     - 83.6
   * - IR drop, VDD
     - 1.40% (9.8 mV)
     - 1.40% (9.8 mV)
   * - wire length (um)
     - 357,765
     - 360,259
   * - SLVT share
     - 2.5%
     - 3.3%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 90%, 100%
     - 90%, 100%

The repair buffers are now all slew repair, 335 of them on the scan enable.
Release 1.1's setup repair had added 379 buffers and remapped 210 cells.
Here it needed neither, but the slew buffers are larger (286.7 um2 for 1,822
against 226.1 um2 for 1,771), which the repair's choice of sizes on the new
placement gives; we did not trace it further.

Stage times of the two release runs on four layout threads (seconds):

.. list-table::
   :header-rows: 1

   * - Stage
     - r6
     - r7
   * - synthesis
     - 22
     - 20
   * - floorplan and slices
     - 5
     - 6
   * - global placement
     - 50
     - 45
   * - clock tree
     - 272
     - 296
   * - global route
     - 23
     - 24
   * - detailed route
     - 30
     - 30
   * - ECO
     - no stage
     - 30
   * - finish
     - 5
     - 5
   * - GDS merge
     - 66
     - 54
   * - hand-off views and constraints checks
     - 44
     - 43
   * - ``make signoff`` in all
     - 40 minutes
     - 40 minutes

The clock tree stage takes about 40 seconds more for the port clocks.


Sign-off on trial e4
--------------------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on trial e4's build
renewed ``runs/signoff.csv`` and ran the whole sign-off, the project's own
checks, the trial placement and the measurements in 33 minutes::

  SIGNOFF PASS fre: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  compare_slack: PASS largest hold difference under 15 ps 3.03 ps, within the 4.50 ps margin
  compare_slack: FAIL under 15 ps the stage read up to 3.03 ps more hold slack than sign-off, over the 0.00 ps margin
  trial: PASS (6 of 6 criteria met)

Every bad case of the project's own checks failed, as it must. ``frozen``
passed (5 of 5), and ``goals`` passed with the locked die limit and the
project's own goal.


Release run
-----------

Release 1.2 is commit bd98e17. Its release run was made in a fresh clone of
that commit with an empty build folder, placed as CI places its clone, so
that the locked limits lay beside it. ``make signoff SIGNOFF_JOBS=8``
rebuilt the design from synthesis to GDS on four layout threads, wrote the
hand-off views and checked the stand-alone constraints, and ran the whole
sign-off, the slack comparison, the project's own checks, the trial
placement and the measurements. It took 40 minutes and exited 0. The final
DEF is byte for byte the one of trial e4, so the figures above hold for the
release. ``signoff run signoff/fre.toml --release`` then ran on the same build in
25 minutes and ended in ``SIGNOFF PASS fre: 30 passed; not applicable:
antenna, rebuilt, levels, faults``, with nothing open and the same figures.

The check lines of the ``make signoff`` run::

  signoff 1.6d: fre (block, asap7); logs in build/signoff/fre
  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 63 s
  PASS  grid         7 of 7 items passed, 69 s
  PASS  macros       7 of 7 items passed, 85 s
  PASS  size         2 of 2 items passed, 91 s
  PASS  structure    7 of 7 items passed, 104 s
  PASS  design       14 of 14 items passed, 128 s
  PASS  frozen       5 of 5 items passed, 292 s
  PASS  coverage     3 of 3 items passed, 348 s
  PASS  parasitics   3 of 3 items passed, 375 s
  PASS  electrical   13 of 13 items passed, 376 s
  PASS  slack        36 of 36 items passed, 381 s
  PASS  corners      11 of 11 items passed, 383 s
  PASS  crossings    5 of 5 items passed, 426 s
  PASS  lvs          7 of 7 items passed, 446 s
  PASS  equiv        6 of 6 items passed, 460 s
  PASS  rtl          6 of 6 items passed, 667 s
  PASS  routing      6 of 6 items passed, 751 s
  PASS  bench        16 of 16 items passed, 1011 s
  PASS  gatesim      24 of 24 items passed, 1345 s
  PASS  drc          3 of 3 items passed, 1415 s
  PASS  power        4 of 4 items passed, 1502 s
  PASS  mutants      2 of 2 items passed, 1539 s
  PASS  ir           2 of 2 items passed, 1624 s
  PASS  exceptions   3 of 3 items passed, 1682 s
  PASS  constrained  19 of 19 items passed, 1682 s
  PASS  clocks       16 of 16 items passed, 1683 s
  PASS  sdc          21 of 21 items passed, 1684 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fre: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks in the same run::

  slack comparison: largest hold difference under 15 ps 3.03 ps, within the
    4.50 ps margin; the bad case (a 0 ps margin) failed, as it must
  hand-off constraints, ss and ff: plain delays, nothing unconstrained, every
    constraint matches, 554 ports' slacks within 1 ps (worst 0.001 ps at
    both corners); both bad cases failed, as they must
  scan shift on the final netlist with the reordered chains: passed
    (16 chains, 11,835 flops); both bad cases failed, as they must
  reset check: RTL passed; final netlist passed; the bad case failed, as it must
  trial: PASS (6 of 6 criteria met); the bad case failed, as it must
  measure: passed; the bad case failed, as it must
  floorplan check on the final DEF: 13 passed, 0 failed
  SLVT share of the final netlist: 3.3% (1,495 cells), limit 32%


Testbench
---------

The testbench files equal the locked copies (lock: 3 of 3). This work found
no fault in the bench, so ``tb/pending`` holds no row and is not in the
repository.


Releases 1.0 and 1.1
--------------------

Both stay buildable from their commits. ``make final`` in a fresh clone of
25cd53e, with an empty build folder, rebuilt release 1.1 from synthesis in
7 minutes, and its final DEF is byte for byte r6's. The same in a clone of
f6057eb rebuilt release 1.0 in 7 minutes, with a final DEF byte for byte
r5's.


Not checked by this run
-----------------------

- The ECO stage's recovery from a router stop on a pin without access has
  not run, because no round has met one.
- The ECO stage counts no hold miss of mode ``shift``. Sign-off's worst
  shift hold equals the functional one, on the same scan steps.
- The DRC deck ran on 44 of the die's 216 windows, the sign-off command's
  own sample. No top was timed with the hand-off views, and the trial's top
  grid was checked for connection and by the router, not by a rule deck.
