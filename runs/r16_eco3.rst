r16: ECO 3 in both parts, laid out anew (release 1.7)
=====================================================

Run r16 is the layout and sign-off of both parts of release 1.7: ``make
ECO=eco3`` (``fre_eco3``, 1.125 GHz) and ``make GRADE=1g25`` (``fre_1g25``,
1.25 GHz), each with 8 threads, on the sources with ECO 3's patches. It
records the tests of the three mends, the layouts and the sign-offs.

Tests of the mends
------------------

The bench additions were written from the specification patch and the plan's
Admission section, without reading the RTL patch. Each new check was run on
the sources without ``eco/eco3_rtl.patch`` (the "before" trees, for both
parts) and failed there, and passes with it:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Failure on the sources without the mend
   * - ``hazards``
     - ``pr0_valid high for 994 cycles with no pair taken, bound 24, as the
       other port took the bank the priority head waited for`` (995 cycles
       for port 1 with the ports swapped); the old rule in the model fails
       the mended RTL at ``admission step 3088``. With the mend the longest
       wait is 2 cycles on both ports and both parts.
   * - ``core_reset``
     - ``fall 7.704 ns after csr_req rose, 6 cycles low: PAIRS_ACCEPTED reads
       0, cleared at most 7.984 ns before csr_ack, but the snapshot is at
       least two cfg_clk periods before it`` (12 of 122 tries at 1.125 GHz,
       21 of 136 at 1.25 GHz).
   * - ``cfg_reset``
     - drops 3 to 5 cycles after the reset: ``the write's csr_ack carries
       csr_rdata 000011aa, not a write's 0, so the withdrawn read's
       acknowledge completed the write``, then ``DEST_ID0 reads 00000000
       after its write was acknowledged, expected 00006a84``; drop 6:
       ``csr_ack rose with csr_req low``.

The other nine runs pass on the before trees too. With the mend all twelve
runs pass on both parts; the additions cost about a second of simulation in
``hazards`` and ``core_reset``. The workload's sustained figure with flushes
is 1.805 pairs a cycle on both parts (1.809 before): the port without
priority now waits, in the few cycles a priority head needs to fit, where it
went before.

Release 1.7 at 1.125 GHz
------------------------

Stage times: synthesis 15 s, placement 27 s, clock tree 328 s (with the
insertion-delay chain, which added no buffer: the tree came out 10.5 ps late
at SS and 5.6 ps at FF in its estimate), global route 18 s, detailed route 26
s, ECO stage 25 s (73 hold buffers, 150 nets routed again, nothing left),
finish 4 s, GDS 67 s. The floorplan copied 554 signal pins from the pin
reference. Final DEF MD5 cd0a8a6d; ``fre.lef`` is byte for byte release
1.3's.

``make ECO=eco3 signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS fre_eco3:
29 passed; not applicable: antenna, rebuilt, levels, faults, record`` (the
record written, 14 figures). ``frozen`` passed with pins, pin order and
outline against release 1.3's final DEF, rebuilt here byte for byte
(e5036449, and release 1.2's 1ff9c9a7) after the layout scripts' settings
variable was renamed. Own checks: slack comparison 3.45 ps within 4.5 ps;
scan shift of 16 chains, 11,842 flops; four-state reset on RTL and final
netlist with STATUS reads after each reset; bench case ``+test=csr
+skip_second_read`` fails as it must; supply comparison M8 357 and M9 21
wires equal to release 1.3's; floorplan and scan check 13 of 13; trial of
four copies 6 of 6; every bad case fails.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.6 (r15)
     - Release 1.7 (r16)
   * - setup SS / TT / FF (ps)
     - +20.0 / +139.8 / +205.1
     - +16.7 / +160.5 / +223.0
   * - hold FF / SS (ps)
     - +3.4 / +14.9
     - +2.1 / +14.4
   * - shift setup SS (ps)
     - +7,316.9
     - +7,388.6
   * - port skew SS (ps)
     - 11.1
     - 16.6
   * - mean insertion ``clk`` SS / FF (ps)
     - 281.1 / 151.5
     - 283.7 / 152.4
   * - mean insertion ``cfg_clk`` SS / FF (ps)
     - 155.8 / 83.1
     - 155.4 / 83.0
   * - placed cells, cell area
     - 46,692 (660 spares), 8,344.3 um2
     - 46,140, 8,283.9 um2
   * - utilization
     - 56.2%
     - 55.8%
   * - SLVT share
     - 3.4%
     - 2.5%
   * - hold buffers
     - (release 1.3's)
     - 526
   * - wire, vias
     - 361,123 um, 596,555
     - 354,211 um, 587,717
   * - power TT, static drop
     - 83.37 mW, 9.78 mV (1.40%)
     - 83.33 mW, 9.81 mV (1.40%)
   * - crossings
     - 262
     - 262
   * - coverage, mutants
     - 100/100%, 28 of 30, 20 of 20
     - 100/100%, 28 of 30, 20 of 20
   * - longest scan chain
     - 772
     - 770

The worst setup path at SS runs from ``pr1_slot_j[1]`` into the input
stage; hold at FF is least on a scan link into the steering register. The
two surviving mutants are the old clock-pin inversions of the bank queue
and the SRAM model.

The grade at 1.25 GHz
---------------------

Stage times: synthesis 18 s, placement 23 s, clock tree 372 s (the
insertion chain added a ``BUFx4_ASAP7_75t_R`` at the ``clk`` root and a
``BUFx2_ASAP7_75t_R`` at the ``cfg_clk`` root, leaving gaps of 10.8 and 5.2
ps in the tree stage's estimate), global route 18 s, detailed route 28 s, ECO
stage 29 s (172 hold buffers, 345 nets routed again, nothing left), leakage
recovery 145 s (standard-cell leakage at SS 0.7658 to 0.2925 mW, setup at SS
+10.1 ps and hold at FF +4.6 ps after it), finish 4 s, GDS 78 s. ``fre.lef``
is byte for byte release 1.3's.

``make GRADE=1g25 signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS fre_1g25:
29 passed; not applicable: antenna, rebuilt, levels, faults, record`` (the
record renewed). It ran while the CI run below shared the machine. Own
checks: slack comparison 3.15 ps within 4.5 ps against the leakage stage;
scan shift, four-state reset, floorplan and scan check 13 of 13, supply
comparison M8 357 and M9 21, trial 6 of 6, stand-alone constraints within
0.001 ps at SS and FF; every bad case fails.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.4 (r12)
     - Release 1.7 (r16)
   * - setup SS / TT / FF (ps)
     - +15.2 / +112.4 / +159.3
     - +15.6 / +109.0 / +154.8
   * - hold FF / SS (ps)
     - +3.7 / +9.7
     - +4.0 / +12.1
   * - shift setup SS (ps)
     - +7,420
     - +7,345.1
   * - port skew SS (ps)
     - 12.5
     - 11.7
   * - mean insertion ``clk`` SS / FF (ps)
     - 265.0 / 157.5
     - 266.1 / 159.3
   * - mean insertion ``cfg_clk`` SS / FF (ps)
     - 152.6 / 85.7
     - 155.4 / 87.3
   * - placed cells, cell area
     - 47,183, 8,260.4 um2
     - 47,362, 8,277.1 um2
   * - RVT / LVT / SLVT
     - 78.4 / 21.0 / 0.6%
     - 78.0 / 21.1 / 0.9%
   * - hold buffers (on scan paths)
     - 704 (256)
     - 899 (233)
   * - standard-cell leakage SS
     - 0.2775 mW
     - 0.2925 mW
   * - power TT, static drop
     - 91.3 mW, 10.6 mV (1.52%)
     - 91.3 mW, 10.6 mV (1.52%)
   * - crossings
     - 261
     - 261
   * - coverage, mutants
     - 100/100%, 28 of 30, 20 of 20
     - 100/100%, 28 of 30, 20 of 20

The worst setup path at SS runs from the tracker's ``flush_box`` into the
compactor; hold at FF is least on a scan link in bank 2's queue.

CI
--

``.ci/run`` on a clean clone of 810d3d2 with an empty ``HOME`` passed in
1,123 s, with the grade's sign-off running beside it: the lock and design
check of the committed sources (no lock beside the clone, so ``lock`` is not
applicable there), ``fre_eco3``'s bench checks (bench 16, coverage 3, mutants
2), synthesis, placement, equivalence (22 s), early constraints, floorplan
check and own checks with their bad cases, and the grade's bench checks.

Release run
-----------

In a fresh clone of the release commit c266ef5 with an empty build folder and
the locked files beside it, ``make signoff SIGNOFF_JOBS=8 THREADS=8`` ended
with exit 0 after 4,969 s: ``SIGNOFF PASS fre_eco3: 30 passed`` and
``SIGNOFF PASS fre_1g25: 30 passed`` (not applicable: antenna, rebuilt,
levels, faults; lock and record compared), every own check passing and every
bad case failing. It rebuilt releases 1.2 and 1.3 byte for byte (final DEF
MD5 1ff9c9a7 and e5036449), and the final DEFs of both parts equal the main
build's (``fre_eco3`` cd0a8a6d, ``fre_1g25`` fd04e449).

``signoff run --release`` on both parts was started in the clone after that,
but the session ended its runs before either reached a verdict, so the
release bars of release 1.7 are not checked. It stays open.
