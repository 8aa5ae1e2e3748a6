r14: spare cells, release 1.5
=============================

Run r14 is the layout that release 1.5 hands off: ``make SPARES=1`` with
8 threads on release 1.3's final database, after the fixes of run r13 (the
spares moved off sites that the router cannot use, the ``clock_tree``
exception for the spare flops, the tied clock pins in the constraints
check). The layout is r13's, since none of the fixes changed the stage's
result. Its whole sign-off, ``make SPARES=1 signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``, ended in::

  SIGNOFF PASS fre_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with lock, frozen and goals compared (record written, to be compared by the
release run)::

  PASS  frozen       6 of 6 items passed
        note: clock_tree: frozen.except allows 66 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  constrained  19 of 19 items passed
  PASS  goals        6 of 6 items passed

The project's own checks passed, each with its bad case failing::

  compare_slack: PASS largest hold difference under 15 ps 3.02 ps, within the 4.50 ps margin
  scan shift: passed (16 chains, 11838 flops); swapped SI and short chain cases failed
  reset check: passed on the patched RTL and on the final netlist; the FIFO count case failed
  trial: PASS (6 of 6 criteria met); the off-grid case failed
  supply: PASS build/fre_spare/final/fre.def has exactly the supply wires of build/fre_eco1/final/fre.def on M8 357, M9 21
  measure: spares 660 cells, 75.54 um2; largest distance 28.03 to 30.05 um; the case without g0_0 failed
  ss check: check_setup finds nothing unconstrained: PASS, 0 findings, 0 not found with the source constraints, 66 clock pins tied

The floorplan and scan check failed in that run::

  FAIL scan_chains: 11838 of 11906 flops in 16 chains (0-14 clk, 15 cfg_clk), 2 reset first stages left out, 66 others unchained

The 66 are the spare flops, which stay out of the chains by the plan. The
check now leaves out a flop whose clock pin a tie cell holds, and fails if
such a flop is in a chain. Run again on the same layout it passed (13 of
13, "66 flops with a tied clock left out"), and on a bad case whose group
``g0_0`` tie net is driven from the ``scan_en`` port it failed ("2 others
unchained"). ``make signoff`` now runs that bad case for release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (r8)
     - Release 1.5 (r14)
   * - setup at SS, TT, FF (ps)
     - +19.984, +139.287, +205.361
     - +19.940, +139.352, +205.296
   * - hold at FF, SS (ps)
     - +3.380, +15.022
     - +3.384, +14.864
   * - setup of mode ``shift`` at SS (ps)
     - +7,381.55
     - +7,381.55
   * - port skew (ps)
     - 11.06
     - 11.09
   * - mean insertion delay, ``clk`` SS/FF (ps, hand-off constraints)
     - 281.294, 151.295
     - 281.319, 151.306
   * - mean insertion delay, ``cfg_clk`` SS/FF (ps)
     - 157.053, 83.593
     - 157.139, 83.637
   * - placed cells, cell area
     - 46,032, 8,268.77 um2
     - 46,692, 8,344.31 um2
   * - utilization
     - 55.77%
     - 56.16%
   * - spares by kind
     - none
     - 66 each of flop, inv, nand2, nor2, buf; 33 each of ao21, ao22, xor2, and2, or2, bufx4, nand2slvt, nor2slvt, tielo, tiehi; 75.54 um2
   * - nets added, routed again
     - none
     - 33 tie nets, 33 (sign-off), no net of release 1.3
   * - wire length, vias
     - 360,478 um, 594,296
     - 360,958 um, 596,427
   * - standard-cell leakage at SS (measure), TT (sign-off) (mW)
     - 0.2365, 0.0295
     - 0.2401, 0.0302
   * - power at TT on the workload
     - 83.363 mW
     - 83.365 mW
   * - static drop
     - 9.78 mV (1.40%)
     - 9.78 mV (1.40%)
   * - insertion stage
     - none
     - 85 s, 8 routing attempts, 78 spares moved

The largest slack change is the hold at SS, -0.16 ps. The ECO stage in its
time-only mode read the same worst slacks as release 1.3's stage (setup at
SS +24.4 ps, hold at FF +4.7 ps, at SS +14.9 against +15.1 ps).

Not run here: the hand-off views were checked by the stand-alone
constraints check and the trial only; no top was timed with them.
