r5: release 1.0
================

Run r5 is the release run of commit f6057eb. It was made in a fresh clone
with an empty build folder, placed as CI places its clone, so that the
locked limits lay beside it and lock was compared. ``make signoff
SIGNOFF_JOBS=8`` rebuilt the design from synthesis to GDS on four layout
threads, wrote the hand-off views and checked the stand-alone constraints,
and ran the whole sign-off, the project's own checks, the trial placement
of the abstract and the layout measurements. It took 36 minutes and exited
0. ``signoff run signoff/fre.toml --release`` then ran on the same build in
29 minutes, and ``signoff run signoff/fre.toml --record`` renewed
``runs/signoff.csv`` from a third run on that build, since the command
refuses to record in a release run. That third run also ended in SIGNOFF
PASS (28 passed, record not compared while it was written) in 27 minutes.

The layout equals run r4's: the final DEF of r5 is byte for byte the one that
r4's build made from commit 134b099, so every layout figure of r4 holds for
the release.

The release run's check lines::

  signoff 1.6d: fre (block, asap7); logs in build/signoff/release
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 47 s
  PASS  size         2 of 2 items passed, 59 s
  PASS  grid         7 of 7 items passed, 63 s
  PASS  structure    7 of 7 items passed, 65 s
  PASS  design       14 of 14 items passed, 92 s
  PASS  equiv        6 of 6 items passed, 290 s
  PASS  lvs          7 of 7 items passed, 323 s
  PASS  parasitics   3 of 3 items passed, 422 s
  PASS  electrical   13 of 13 items passed, 422 s
  PASS  slack        36 of 36 items passed, 426 s
  PASS  corners      11 of 11 items passed, 426 s
  PASS  rtl          6 of 6 items passed, 546 s
  PASS  coverage     3 of 3 items passed, 779 s
  PASS  crossings    5 of 5 items passed, 864 s
  PASS  macros       7 of 7 items passed, 897 s
  PASS  bench        16 of 16 items passed, 959 s
  PASS  routing      6 of 6 items passed, 1206 s
  PASS  power        4 of 4 items passed, 1326 s
  PASS  exceptions   3 of 3 items passed, 1430 s
  PASS  constrained  19 of 19 items passed, 1430 s
  PASS  clocks       16 of 16 items passed, 1430 s
  PASS  sdc          21 of 21 items passed, 1431 s
  PASS  gatesim      24 of 24 items passed, 1513 s
  PASS  ir           2 of 2 items passed, 1570 s
  PASS  drc          3 of 3 items passed, 1592 s
  PASS  mutants      2 of 2 items passed, 1710 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``make signoff`` run before it ended in the same verdict, with the same
29 checks passed.

The project's own checks in the ``make signoff`` run::

  hand-off constraints, ss and ff: plain delays, nothing unconstrained, every
    constraint matches, 554 ports' slacks within 1 ps (worst 0.001 and
    0.002 ps); both bad cases failed, as they must
  scan shift: passed (16 chains, 11,835 flops); both bad cases failed, as they must
  reset check: RTL passed; final netlist passed; the bad case failed, as it must
  trial: PASS (6 of 6 criteria met); the bad case failed, as it must
  measure: passed; the bad case failed, as it must
  floorplan check on the final DEF: 13 passed, 0 failed
  SLVT share of the final netlist: 2.1% (1,135 cells), limit 32%

The trial placement read only the kit and the hand-off LEF and Liberty,
placed u_fre0 and u_fre2 in MY and u_fre1 and u_fre3 in R0 on a floor of
583.2 x 263.52 um, built one top M8 and M9 grid over the whole floor, and
routed the 2,216 signal pins to top pins::

  trial: PASS origins on the grid: 4 copies, 2216 signal pins on tracks, first rows in step, 212 supply straps on the top grid
  trial: PASS orientations allowed by the abstract: SYMMETRY Y allows MY R0
  trial: PASS global route: 2216 signal nets, no overflow left
  trial: PASS supply: 212 supply straps of 4 copies under top straps of their own net, VDD and VSS grids connected
  trial: PASS router violations: 0 in build/trial/reports/trial_drc.rpt
  trial: PASS block pins reached: 2216 instance pins wired to their top pins

The picture is ``doc/figures/fre_trial.png``. Its bad case moves one MY copy
0.108 um, off the tracks, and one R0 copy 0.432 um, on the tracks but off the
strap period. It failed on the origin check, the supply check, the router
(which found no access to the moved pins) and the pin check.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r5
   * - synthesized cells
     - 41,474
     - 41,474
   * - placed cells at the routed database
     - 55,128
     - 55,090
   * - setup, func, SS, TT and FF (ps)
     - +40.5, +159.3, +220.2
     - +38.1, +160.8, +220.7
   * - hold, func, FF, TT and SS (ps)
     - +12.0, +15.9, +20.1
     - +12.3, +16.9, +25.4
   * - shift setup, SS (ps)
     - +7,338
     - +7,337
   * - port skew, ``clk`` at SS (ps)
     - 11.9
     - 11.9
   * - power on the workload, TT (mW)
     - 85.0
     - 85.0
   * - IR drop, VDD
     - 2.57% (18 mV)
     - 1.84% (12.9 mV)
   * - wire length (um)
     - 381,820
     - 381,433
   * - SLVT share
     - 2.2%
     - 2.1%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 90%, 100%
     - 90%, 100%
   * - sign-off run time
     - 58 min (four threads)
     - 36 min for ``make signoff``, 29 min for ``--release`` (eight threads)

Before the release, the trial also ran with narrower channels on the
abstract of run r3's layout, whose signal pins equal r5's. Between two
packet edges (516 nets), a channel of 8.424 um routed clean in 3 s, one of
6.264 um passed after repairing 279 early violations in 74 s, and one of
5.4 um failed global routing. The integration notes ask for 10 um.

The three surviving mutants are r3's. Their reasons are in the release notes, section What stays open.

Not checked by this run: the DRC deck ran on 47 of the die's 234 windows,
the sign-off command's own sample. No top was timed with the hand-off views,
and the trial's top grid was checked for connection and by the router, not
by a rule deck.
