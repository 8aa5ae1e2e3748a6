r17: ECO 4 in both parts, laid out anew (release 1.8)
=====================================================

Run r17 is the layout and sign-off of both parts of release 1.8: ``make
ECO=eco4`` (``fre_eco4``, 1.125 GHz) and ``make GRADE=1g25`` (``fre_1g25``,
1.25 GHz), each with 8 threads, on the sources with ECO 4's patches. It
records the test of the mend, the layouts and the sign-offs.

Cause
-----

Release 1.7's admission kept the port without priority off the banks in
which the priority head did not fit in that cycle. During a flush the read
slots take banks 0 and 1 on one cycle and banks 2 and 3 on the next, so full
banks 0 and 2 free entries on alternate cycles. A port 0 head with updates in
banks 0 and 2 was short of one bank in every cycle, and port 1, alternating
pairs for banks 0 and 1 with pairs for banks 2 and 3, took each freed entry.
ECO 4 keeps the other port off every bank of the priority head
(``eco/eco4_rtl.patch``, one term of ``fre_admission``).

Test of the mend
----------------

The flush check in the ``hazards`` run was written from the specification
patch and the plan's Admission section, without reading the RTL patch, and
run on the sources without ``eco/eco4_rtl.patch`` (the "before" trees) and
with it, under sign-off's bench check:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Sources
     - ``fre_eco4``, 1.125 GHz
     - ``fre_1g25``, 1.25 GHz
   * - without the mend
     - BENCH FAIL in 3 of 8 starts: lead 0 and lead 2 with banks 0 and 1
       first (127 cycles), lead 2 with banks 2 and 3 first (128 cycles);
       port 0 takes 2 pairs and port 1 127 during the flush in the first
     - BENCH FAIL in 2 of 8 starts: lead 2, either kind first (127 and
       128 cycles)
   * - with the mend
     - all twelve runs pass; longest wait 2 or 3 cycles in every start,
       43 or 44 pairs a port during the flush
     - the same

A failing line: ``ERROR cycle 42519: hazards flush turns, lead 2, banks 2 and
3 first: pr0_valid high for 128 cycles with no pair taken, bound 24, as the
other port took the entries that the priority head's banks freed during the
flush``. The starts that did not fail before the mend peaked at 3 cycles.
The one-bank check of release 1.7 gives 2 cycles on both ports and both
parts with the mend. The hazards run grew from about 27,200 to 48,500 cycles
(about 0.4 s under the bench's simulator); all twelve runs take about 3 s.

The workload's sustained figure with flushes is 1.804 pairs a cycle on both
parts with the mend and 1.805 without it.

The model's rule was changed too, but its cycle model has no flush reads
and is off for the flush check, and outside a flush the two rules grant
alike, so no run tells the model's two rules apart (the plan of ECO 4,
section What stays open).

Release 1.8 at 1.125 GHz
------------------------

Stage times: synthesis 13 s, placement 21 s, clock tree 295 s (the
insertion-delay chain added no buffer: the tree came out 22.3 ps late at SS
in its estimate), global route 18 s, detailed route 22 s, ECO stage 21 s (90
hold buffers, 180 nets routed again, nothing left), finish 4 s, GDS 67 s.
Final DEF MD5 94c4d736; ``fre.lef`` is byte for byte release 1.3's
(fc9161dc).

``make ECO=eco4 signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS fre_eco4:
29 passed; not applicable: antenna, rebuilt, levels, faults, record`` (the
record written, 14 figures). ``frozen`` passed with pins, pin order and
outline against release 1.3's final DEF, rebuilt here byte for byte
(e5036449, and release 1.2's 1ff9c9a7). Own checks: slack comparison 3.61 ps
within 4.5 ps; scan shift of 16 chains, 11,842 flops; four-state reset on
RTL and final netlist; bench case ``+test=csr +skip_second_read`` fails as it
must; supply comparison M8 357 and M9 21 wires equal to release 1.3's;
floorplan and scan check 13 of 13; trial of four copies 6 of 6; every bad
case fails.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.7 (r16)
     - Release 1.8 (r17)
   * - setup SS / TT / FF (ps)
     - +16.7 / +160.5 / +223.0
     - +38.8 / +157.7 / +220.4
   * - hold FF / SS (ps)
     - +2.1 / +14.4
     - +3.2 / +17.9
   * - shift setup SS (ps)
     - +7,388.6
     - +7,415.4
   * - port skew SS (ps)
     - 16.6
     - 23.8
   * - mean insertion ``clk`` SS / FF (ps)
     - 283.7 / 152.4
     - 294.6 / 157.9
   * - mean insertion ``cfg_clk`` SS / FF (ps)
     - 155.4 / 83.0
     - 154.3 / 82.0
   * - placed cells, cell area
     - 46,140, 8,283.9 um2
     - 47,287, 8,282.5 um2
   * - utilization
     - 55.8%
     - 55.8%
   * - SLVT share
     - 2.5%
     - 3.2%
   * - hold buffers
     - 526
     - 667
   * - wire, vias
     - 354,211 um, 587,717
     - 364,134 um, 586,017
   * - power TT, static drop
     - 83.33 mW, 9.81 mV (1.40%)
     - 83.28 mW, 9.79 mV (1.40%)
   * - crossings
     - 262
     - 262
   * - coverage, mutants
     - 100/100%, 28 of 30, 20 of 20
     - 100/100%, 28 of 30, 20 of 20
   * - longest scan chain
     - 770
     - 770

By path class at SS on the ECO stage's extraction (``make classes``), the
least slack is in a bank's accumulator (+29.4 ps), and admission has
+115.2 ps. The two surviving mutants are the old clock-pin inversions of the
bank queue and the SRAM model.

The grade at 1.25 GHz
---------------------

Stage times: synthesis 14 s, placement 19 s, clock tree 279 s (the
insertion chain added a ``BUFx2_ASAP7_75t_R`` at each clock root, leaving
gaps of 10.3 ps for ``clk`` and 3.6 ps for ``cfg_clk`` in the tree stage's
estimate), global route 15 s, detailed route 19 s, ECO stage 22 s (170 hold
buffers, 14 resized, 373 nets routed again, nothing left), leakage recovery
112 s (standard-cell leakage at SS 0.7598 to 0.2582 mW, setup at SS +10.6
ps and hold at FF +4.5 ps after it), finish 3 s, GDS 66 s. Final DEF MD5
13f70f42; ``fre.lef`` is byte for byte release 1.3's.

``make GRADE=1g25 signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS fre_1g25:
29 passed; not applicable: antenna, rebuilt, levels, faults, record`` (the
record renewed). Own checks: slack comparison 2.48 ps within 4.5 ps against
the leakage stage; scan shift, four-state reset, floorplan and scan check
13 of 13, supply comparison M8 357 and M9 21, trial 6 of 6, stand-alone
constraints within 0.001 ps at SS and FF; every bad case fails.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.7 (r16)
     - Release 1.8 (r17)
   * - setup SS / TT / FF (ps)
     - +15.6 / +109.0 / +154.8
     - +17.1 / +118.7 / +163.1
   * - hold FF / SS (ps)
     - +4.0 / +12.1
     - +3.7 / +11.3
   * - shift setup SS (ps)
     - +7,345.1
     - +7,379.6
   * - port skew SS (ps)
     - 11.7
     - 13.9
   * - mean insertion ``clk`` SS / FF (ps)
     - 266.1 / 159.3
     - 264.3 / 157.2
   * - mean insertion ``cfg_clk`` SS / FF (ps)
     - 155.4 / 87.3
     - 150.6 / 85.6
   * - placed cells, cell area
     - 47,362, 8,277.1 um2
     - 47,192, 8,283.7 um2
   * - RVT / LVT / SLVT
     - 78.0 / 21.1 / 0.9%
     - 81.1 / 18.5 / 0.4%
   * - hold buffers (on scan paths)
     - 899 (233)
     - 770 (294)
   * - standard-cell leakage SS
     - 0.2925 mW
     - 0.2582 mW
   * - power TT, static drop
     - 91.3 mW, 10.6 mV (1.52%)
     - 91.3 mW, 10.6 mV (1.52%)
   * - crossings
     - 261
     - 261
   * - coverage, mutants
     - 100/100%, 28 of 30, 20 of 20
     - 100/100%, 28 of 30, 20 of 20

By path class at SS on the ECO stage's extraction, the least slack is +10.6
ps from a bank's ``sum_address`` into the tracker's in-flight count, which
the admission class holds.

CI
--

``.ci/run`` on a clean clone of 7f9c198 with an empty ``HOME`` passed in
1,069 s, with the grade's sign-off running beside it: the lock and design
check of the committed sources (no lock beside the clone, so ``lock`` is not
applicable there), ``fre_eco4``'s bench, coverage and mutant checks,
synthesis, placement, equivalence, early constraints, floorplan check and
own checks with their bad cases, and the grade's bench checks.

Release run
-----------

On the main build, ``signoff run --release`` on each part after its
recorded sign-off gave ``SIGNOFF PASS fre_eco4: 30 passed`` and ``SIGNOFF
PASS fre_1g25: 30 passed`` (not applicable: antenna, rebuilt, levels,
faults; the record compared, 16 of 16 figures), nothing open.

In a fresh clone of the release commit f2254ef with an empty build folder
and the locked files beside it, ``make signoff SIGNOFF_JOBS=8 THREADS=8
SIGNOFF_FLAGS=--release`` ended with exit 0 after 4,782 s: ``SIGNOFF PASS
fre_eco4: 30 passed`` and ``SIGNOFF PASS fre_1g25: 30 passed`` with the
release bars, lock and record compared, every own check passing and every
bad case failing. It rebuilt releases 1.2 and 1.3 byte for byte (final DEF
MD5 1ff9c9a7 and e5036449), and the final DEFs of both parts equal the main
build's (``fre_eco4`` 94c4d736, ``fre_1g25`` 13f70f42), with both LEFs
release 1.3's (fc9161dc).
