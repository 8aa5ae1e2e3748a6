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


Release run
-----------

Release 1.5 was first committed as cce4706. In a fresh clone of it, with an
empty build folder and the locked files beside it, ``make signoff
SIGNOFF_JOBS=8 THREADS=8`` built release 1.2, ECO 1, the grade and the
spares from synthesis and signed off the first three::

  SIGNOFF PASS fre: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fre_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL fre_spare (not signed off): 1 passed; failed: design, bench, ...
  error run: design: there is no file build/fre_spare/src/design.json
  exit 2 after 6527 s

The spares' build has no synthesis of its own, and synthesis is what writes
the copy of the sources for the ECO and the grade; on the main build the
copy was there from an earlier ``make SPARES=1 lock``. The sign-off target
now asks for the copy itself (commit 29c76f7, the release commit). The
final DEFs of that clone equal the main build's: release 1.2 ``1ff9c9a7``,
release 1.3 ``e5036449``, the grade ``e8cf7719`` and release 1.5
``5fa75fed``.

In the same clone at 29c76f7, with its layouts as built, ``make SPARES=1
signoff SIGNOFF_JOBS=6 THREADS=6`` wrote the copy of the sources and signed
off release 1.5 with every own check::

  SIGNOFF PASS fre_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  exit 0 after 2488 s

with lock, frozen, goals and record compared.

``signoff run -j 6 signoff/fre_spare.toml --release`` then passed in that
clone (``SIGNOFF PASS fre_spare: 30 passed``, 2,292 s).

That machine was replaced before the ``--record`` run or a whole run of
``make signoff`` at 29c76f7 could end, so the release run was made again
on a new machine of the same kind, with the same tool versions. In a fresh
clone of 29c76f7, with an empty build folder and the locked files beside
it, ``make signoff SIGNOFF_JOBS=8 THREADS=8`` built the four
configurations from synthesis and signed them off, each with its own
checks and bad cases::

  SIGNOFF PASS fre: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fre_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fre_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  exit 0 after 9,308 s

with lock, frozen, goals and record compared in each. ``fre_spare``'s
record check compared 16 figures with the row of ``runs/signoff.csv``
(cell area 8,344.3 um2, wire 3.6096e+05 um, power 83.365 mW, setup
+19.94 ps, hold +3.384 ps). Its own checks gave the figures of the main
build above: slack comparison 3.02 ps within 4.50 ps, scan shift through
the 16 chains, the reset check, the floorplan and scan check 13 of 13
(66 flops with a tied clock left out), the supply comparison (M8 357, M9
21 wires), the constraints check at SS and FF (66 clock pins tied), the
trial 6 of 6 and the measurement (660 spares, 75.54 um2, 33 groups), and
every bad case failed. The final DEFs equal the main build's (MD5 release
1.2 ``1ff9c9a7``, release 1.3 ``e5036449``, the grade ``e8cf7719``,
release 1.5 ``5fa75fed``), and release 1.5's ``fre.lef`` equals release
1.3's byte for byte.

Then, in the same clone, ``signoff run -j 7 signoff/fre_spare.toml
--release`` and ``signoff run -j 7 signoff/fre_spare.toml --record``, each
with a folder of its own, ran side by side (``--record`` cannot run with
``--release``)::

  SIGNOFF PASS fre_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  exit 0 after 1803 s (--release)
  SIGNOFF PASS fre_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  exit 0 after 1867 s (--record: 14 figures written to runs/signoff.csv)

The 14 figures that ``--record`` wrote are those committed from the main
build: ``runs/signoff.csv`` of the clone is unchanged.

On the new machine the earlier releases were rebuilt from their commits
in fresh clones with ``make final`` (``make ECO=eco1 final`` for release
1.3, ``make GRADE=1g25 final`` for release 1.4), and each final DEF is
byte for byte that of its release run: f6057eb release 1.0 ``8b65ca7e``,
25cd53e release 1.1 ``380152f1``, bd98e17 release 1.2 ``1ff9c9a7``,
87aa74e releases 1.2 and 1.3 ``1ff9c9a7`` and ``e5036449``, 5c0d4c2
releases 1.2, 1.3 and 1.4 ``1ff9c9a7``, ``e5036449`` and ``e8cf7719``.

``.ci/run`` on a clean clone of 29c76f7 with an empty ``HOME`` passed in
1,283 s, while the release run used eight cores beside it.
