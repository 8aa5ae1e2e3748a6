r15: ECO 2, STATUS bit 3 in release 1.5's metal (release 1.6)
==============================================================

Run r15 is the layout that release 1.6 hands off: ``make ECO=eco2`` with 8
threads on release 1.5's final database (run r14's, rebuilt byte for byte on
this machine: final DEF MD5 5fa75fed), and its sign-off. It records the runs
that decided something, the failed ones first.

First runs of the stage
-----------------------

The stage's first run chose ``spare_csr_ao21_0`` for the read multiplexer,
1 um from ``csr_rdata_reg[3]``. With every other net held, the router left
three violations on M2 between the multiplexer's nets at its pins A2 and B
(two ``Lef58EolKeepOut``, one ``Lef58SpacingEndOfLine``, at 57.82 to
57.85 um east, 9.09 to 9.11 um north), after one router call and after four
calls, and again with A1 and A2 swapped. The stage now names a chosen spare
that a violation touches, and make runs it again with that spare passed
over (``metal/avoid.txt``, up to four attempts). The second attempt took
``spare_sync_ao21_0`` and routed clean in one call.

A first partial sign-off of that layout (``--only
equiv,rtl,structure,crossings,frozen,slack,goals,clocks,electrical``)
passed structure, crossings, frozen (with ``base_layers`` and V7 to M9),
equiv, rtl, electrical and slack, and was stopped when the layout changed
below.

The plan, the specification change and the stage were then read against
the requirements (design review R62 to R68), after these runs and not before
the first layout run as intended. The fixes changed the layout: the query
now proves every match and takes, of several, the net whose driver lies
nearest to the instance that the delta names, so ``status_idle`` became
``eco1_net_40`` (ECO 1's copy, nearer to ``csr_rdata_reg[3]``) in place of
``_13985_``; the stage clears ``dont_touch`` on the spares it takes and sets
it on the one it passed over; the specification's rows on reset and timing
were corrected. The layout was built again (the same eleven spares, 28 nets),
and its final DEF (MD5 da2152d1) did not change when the passed-over spare
was also set ``dont_touch``.

A second partial sign-off of it (``--only logic,layout,decks,timing,goals``)
ended ``SIGNOFF FAIL fre_eco2: 22 passed; failed: goals``, the goal on the
bench's throughput having no figure in a run without the bench; every other
check it ran passed, DRC and LVS of the new GDS among them.

A one-gate change on release 1.6's database (a spare ``buf`` on a register's
output, ``spare_csr_buf_0``) ran through the stage in 16 s with 3 nets
routed again: a spare left ``dont_touch`` by release 1.6 can be taken (R68).

Release layout and sign-off
---------------------------

The stage's report (``metal/reports/metal_changes.rpt``)::

  router violations after call 1: 0
  cells added: 0, removed: 0, moved: 0, resized: 0; fill cells unchanged (105817 cells)
  spares used: 11
  spares passed over, as the router could not reach them in an earlier attempt: spare_csr_ao21_0
  clock launch   clknet_leaf_68_clk, the leaf of u_config_sync.u_bundle_req_sync.stage2_reg$_DFF_P_, 1.40 um away
  clock sync1    clknet_leaf_9_cfg_clk, the leaf of u_csr.u_status_sync.stage1_reg\[0\]$_DFF_P_, 2.92 um away
  clock sync2    clknet_leaf_10_cfg_clk, the leaf of u_csr.u_status_sync.stage2_reg\[2\]$_DFF_P_, 0.54 um away
  scan launch: chain 2 position 769, after u_config_sync.core_enable_status_reg$_SDFF_PP0_
  scan sync1: chain 15 position 11, after u_csr.u_core_enable_status_sync.stage2_reg$_DFF_P_
  scan sync2: chain 15 position 12, after spare_g1_0_flop_1
  spares left free, set dont_touch: 649
  gates left driving nothing: 0
  nets routed again: 28

The new wires are 409 um with 770 vias. The stage took 83 to 118 s for the
first attempt (four router calls) and 10 to 15 s for the second, about two
minutes in all; the ECO stage found nothing to mend (0 hold endpoints under
4.5 ps, 0 setup under 6.1 ps, no slew or capacitance miss).

Its whole sign-off on the main build, ``make ECO=eco2 signoff SIGNOFF_JOBS=8
THREADS=8 SIGNOFF_FLAGS=--record``, ended in::

  SIGNOFF PASS fre_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with lock, frozen and goals compared (record written, to be compared by the
release run), in 35 minutes::

  PASS  frozen       10 of 10 items passed
        note: clock_tree: frozen.except allows 3 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    5 of 5 items passed
  PASS  goals        8 of 8 items passed
  PASS  mutants      2 of 2 items passed

The project's own checks, each with its bad case failing:

::

  compare_slack: PASS largest hold difference under 15 ps 3.02 ps, within the 4.50 ps margin
  scan shift: passed (16 chains, 11841 flops); swapped SI and short chain cases failed
  reset check: passed on the patched RTL and on the final netlist, with a STATUS read in the first
      cfg_clk cycle after both resets, after the core reset alone and after the configuration reset
      alone; the FIFO count case and the held-status case (a source that never leaves X) failed
  query of the delta on a bad case (eco_query_no_decode.sed): FAIL no net is proved to compute ...
  bench case +test=csr +skip_second_read: exit 1, BENCH FAIL (11 errors): failed, as it must
  trial: PASS (6 of 6 criteria met); the off-grid case failed
  supply: PASS build/fre_eco2/final/fre.def has exactly the supply wires of build/fre_spare/final/fre.def on M8 357, M9 21
  floorplan and scan check: 13 of 13 passed, 11841 of 11906 flops in 16 chains, 63 flops with a tied clock left out
  ss check: check_setup finds nothing unconstrained: PASS, 0 findings, 63 clock pins tied
  measure: spares 660 cells, 11 used; largest distance to a free spare 28.03 to 30.05 um (bound 32 um)
  masks: PASS only allowed layers changed (10 of 44); the moved-cell case failed on 14 base layers

The bench's bad case on its own run: 12 tries of the race in ``+test=csr``,
4 with a pair taken at the closing edge, 2 whose early read returned bits 2
and 3 at 0 while that pair was held; with ``+skip_second_read`` the box then
opened with the old DEST_ID and BOX_SIZE (``flit destination 6007, expected
6107``). Without it the run passes. The bench check on the patched copy:
coverage 100% of lines and branches, mutants 28 of 30 and 20 of 20 (the two
survivors are clock-pin inversions of release 1.2's bank queues and SRAM
model, as in ECO 1's draw).

``make measure`` on the release layout, the spares by kind::

  kind      count  used  free  largest distance to a standard cell from a free spare (um)
  flop         66     3    63     29.02
  inv          66     3    63     28.57
  nand2        66     2    64     28.78
  and2         33     1    32     28.92
  or2          33     1    32     29.62
  ao21         33     1    32     29.08
  (the other nine kinds: none used, 28.03 to 30.05 um)
  used in group csr: and2_0, flop_0, inv_1
  used in group g1_0: flop_0, flop_1, inv_0, inv_1, nand2_0, nand2_1, or2_0
  used in group sync: ao21_0

Masks: 44 layer and datatype pairs compared between releases 1.5 and 1.6,
10 changed, all allowed: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3
(35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0). M1 has two
more shapes with the same merged geometry. The bad case, ``spare_admission_buf_0``
moved by one site in a copy, fails on the base layers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (r14)
     - Release 1.6 (r15)
   * - setup at SS, TT, FF (ps)
     - +19.940, +139.352, +205.296
     - +20.005, +139.818, +205.116
   * - hold at FF, SS (ps)
     - +3.384, +14.864
     - +3.384, +14.864
   * - setup of mode ``shift`` at SS (ps)
     - +7,381.5
     - +7,316.9
   * - port skew (ps)
     - 11.09
     - 11.09
   * - new paths' slack
     - none
     - setup at SS: launch flop D +602.9 ps, crossing to the first stage
       +714.7 ps (one-``clk`` bound), second stage +3,776 ps, read into
       ``csr_rdata_reg[3]`` +538.4 ps or more; hold at FF: launch flop D
       +36.1 ps, second stage +39.8 ps, scan hops +23.2 to +28.4 ps
   * - spares used by kind, left free
     - none, 660
     - flop 3, inv 3, nand2 2, or2 1, and2 1, ao21 1; 649 free
   * - nets routed again, cells added, removed, moved, resized (sign-off)
     - 33, 627, 0, 0, 0
     - 28, 0, 0, 0, 0
   * - wire length, vias
     - 360,958 um, 596,427
     - 361,123 um, 596,555
   * - masks changed
     - base layers and M1 to M6 (spares placed)
     - M2 to M6, V1 to V5
   * - standard-cell leakage at SS, TT (mW)
     - 0.2401, 0.0302
     - 0.2401, 0.0302 (the same cells; sign-off's total leakage at TT
       1.0614 mW in both)
   * - power at TT on the workload, static drop
     - 83.365 mW, 9.78 mV (1.40%)
     - 83.371 mW, 9.78 mV (1.40%)
   * - crossings
     - 261
     - 262
   * - stage run time
     - 85 s (insertion, 8 attempts)
     - about 2 minutes (2 attempts)


CI
--

``make ci`` now also runs ``fre_eco2``'s lock, design, bench, coverage and
mutant checks, since its sources differ from ``fre_eco1``'s. ``.ci/run`` on a
clean clone of a563dee with an empty ``HOME`` passed in 1,595 s while a whole
sign-off of ``fre_eco2`` ran beside it on the same machine; ``fre_eco2``'s
bench checks took 300 s of that, ``fre_eco1``'s 280 s. The time without load
was measured on the record commit d3d80db: ``.ci/run`` on a clean clone with
an empty ``HOME`` passed in 1,488 s, with nothing else running; the bench
checks took 426 s for ``fre``, 254 s for ``fre_eco1`` and 280 s for
``fre_eco2``. That is about 5 minutes over the 20 minutes that CI should
hold (run r14 measured 849 s without ``fre_eco2``'s checks). Every function
check still runs in CI; none has been moved to ``make signoff`` alone yet,
and this stays open.

Release run
-----------

Release commit 824958a, in a fresh clone with an empty build folder and the
locked files beside it, ``make signoff SIGNOFF_JOBS=8 THREADS=8`` built and
signed off every configuration and exited 0 after 10,608 s::

  SIGNOFF PASS fre: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fre_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fre_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fre_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

with lock, frozen, goals and record compared for each, every own check
passing and every bad case failing. The final DEFs of the clone equal the
released ones byte for byte: release 1.2 1ff9c9a7, 1.3 e5036449, 1.4
e8cf7719, 1.5 5fa75fed (MD5, first eight digits), and release 1.6's
da2152d1 equals the main build's. ``fre.lef`` of release 1.6 equals release
1.3's. Releases 1.0 and 1.1 were rebuilt byte for byte from their own
commits on this machine in run r14, earlier the same day; they were not
rebuilt again.

Then, in the same clone, ``signoff run signoff/fre_eco2.toml --release``
(``--out build/signoff/fre_eco2_release``)::

  SIGNOFF PASS fre_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 2,099 s, and beside it, as a run of its own since ``--record`` cannot run
with ``--release``, ``signoff run signoff/fre_eco2.toml --record``::

  SIGNOFF PASS fre_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 1,909 s, with 14 figures written and ``runs/signoff.csv`` unchanged from
the committed rows.

