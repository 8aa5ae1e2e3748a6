r12: speed grade 1g25, release 1.4
==================================

Run r12 is the layout of the 1.25 GHz grade that release 1.4 hands off:
``make GRADE=1g25`` with 8 threads, on the plan's settings, after the two
fixes that r11's sign-off asked for (the leakage recovery's slew check and
the bench's period). Its whole sign-off, ``make GRADE=1g25 signoff
SIGNOFF_FLAGS=--record``, ended in::

  SIGNOFF PASS fre_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with lock, frozen and goals compared (record written, to be compared by the
release run). The project's own checks passed, each with its bad case
failing::

  compare_slack: PASS largest hold difference under 15 ps 3.99 ps, within the 4.50 ps margin
  scan shift: passed (16 chains, 11838 flops); swapped SI and short chain cases failed
  reset check: passed on the patched RTL and on the final netlist; the FIFO count case failed
  trial: PASS (6 of 6 criteria met); the off-grid case failed
  floorplan and scan check: 13 passed, 0 failed
  supply: PASS build/fre_1g25/final/fre.def has exactly the supply wires of build/fre_eco1/final/fre.def on M8 357, M9 21
  supply: FAIL (bad case, one M9 strap moved)


Release run
-----------

Release 1.4 is commit 5c0d4c2. In a fresh clone of it, with an empty build
folder and the locked files beside it, ``make signoff SIGNOFF_JOBS=8
THREADS=8`` built release 1.2, then ECO 1, then the grade, from synthesis to
GDS and hand-off, and signed off each with its own checks::

  SIGNOFF PASS fre: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fre_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
  exit 0 after 6247 s

with lock, frozen, goals and record compared for all three. The grade's
final DEF there is byte for byte the one of this record (MD5 ``e8cf7719``).
``signoff run signoff/fre_1g25.toml --release`` then passed (``SIGNOFF PASS fre_1g25: 30 passed``, 28 minutes), and a
run of its own with ``--record`` wrote the same 14 figures as the committed ``runs/signoff.csv`` (``SIGNOFF PASS fre_1g25: 29 passed``, record not compared in that run).

Fresh clones of the earlier releases rebuilt their final DEFs byte for byte:
87aa74e (``make ECO=eco1 final``) release 1.2's ``1ff9c9a7`` and release
1.3's ``e5036449``, 25cd53e release 1.1's ``380152f1`` and f6057eb release
1.0's ``8b65ca7e``. At the grade's commits, releases 1.2's and 1.3's hand-off
LEF, Liberty, constraints, netlist and parasitics are byte for byte those of
release 1.3's release run; their GDS differ only in the time stamps of the
structures. ``.ci/run`` on a clean clone of 5c0d4c2 with an empty ``HOME``
passed in 1,158 s, with the grade's lock and design checks.


Layout
------

Synthesis: 41,820 cells, 11,840 registers, 91.5% LVT, 8.2% SLVT, the 118
clock gates in RVT. Pins: 554 copied from release 1.3's final DEF. Insertion
chain after the tree::

  clk      target ss 281.3 ff 151.3, tree ss 238.8 ff 144.8, gap 42.5 ps
  clk      chain {BUFx4_ASAP7_75t_R}, tree ss 270.3 ff 161.2, gap 11.0 ps
  cfg_clk  target ss 157.0 ff 83.6, tree ss 123.3 ff 71.8, gap 33.7 ps
  cfg_clk  chain {BUFx2_ASAP7_75t_R}, tree ss 155.1 ff 86.9, gap 3.3 ps

ECO stage: 179 hold buffers inserted and 1 resized in one round, 360 nets
routed again, 0 router violations; setup +21.6 ps at SS, hold +7.3 (SS) and
+4.6 ps (FF) on its extraction. Leakage recovery
(``leakage/reports/leakage.rpt``)::

  pins over a slew or capacitance limit before: 0
  pass at 200.0 ps of slack:  18421 swapped,   633 taken back,  17788 kept
  pass at 120.0 ps of slack:  15998 swapped,  2803 taken back,  13195 kept
  pass at  80.0 ps of slack:   8938 swapped,  3546 taken back,   5392 kept
  pass at  50.0 ps of slack:   6196 swapped,  4988 taken back,   1208 kept
  pass at  30.0 ps of slack:   5874 swapped,  5743 taken back,    131 kept
  pass at  20.0 ps of slack:   6059 swapped,  5997 taken back,     62 kept
  flavours after: RVT 37006, LVT 9894, SLVT 283
  pins over a slew or capacitance limit after: 0
  standard-cell leakage at ss: 0.7510 -> 0.2775 mW

Worst path of each class on the final database with the ECO stage's
extraction (``make GRADE=1g25 classes``)::

  accumulate             14.2   u_bank2.select_reg[1] -> u_bank2.sum_reg[63]
  sram_read             482.8
  steering               10.8   u_admission.g_steer[0].force_reg[91] -> u_bank2.u_queue.g_entry[7].entry_reg[19]
  compactor_pull         56.1
  pkt_ready              25.9   pkt_ready -> u_compactor.g_store[1].u_store_gate.u_icg/ENA
  pair_inputs            11.1   pr0_valid -> u_input0.entry_in_range_i[1]
  port_outputs           77.6
  admission              29.4
  all                    10.4   u_tracker.flush_start -> u_compactor.scan_multi_reg[0]

No hold buffer sits on the ``pkt_ready`` or pair-input paths above. The
leakage recovery took every class down toward its 10 ps margin, which is
why the accumulate loop reads +14.2 ps here against +28.4 ps at the ECO
stage of r10. Sign-off's worst setup path is +15.2 ps at SS.


Release 1.3 against the grade
-----------------------------

Sign-off figures of each release run's layout (release 1.3: run r8 at
0.889 ns; grade: r12 at 0.8 ns); leakage at SS from ``make measure`` and at
TT from sign-off's power run, standard cells alone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (r8)
     - Grade 1g25 (r12)
   * - Core period
     - 888.889 ps
     - 800 ps
   * - Setup SS / TT / FF
     - +20.0 / +139.3 / +205.4 ps
     - +15.2 / +112.4 / +159.3 ps
   * - Hold FF / SS
     - +3.4 / +15.0 ps
     - +3.7 / +9.7 ps
   * - Shift setup at SS
     - +7,382 ps
     - +7,420 ps
   * - Port skew (sign-off)
     - 11.1 ps
     - 12.5 ps
   * - Input-port registers' clock spread, ``clk``, SS / FF
     - 17.9 / 9.8 ps
     - 10.5 / 8.7 ps
   * - Cell area, placed cells
     - 8,268.8 um2, 46,032
     - 8,260.4 um2, 47,183
   * - Utilization
     - 55.8%
     - 55.7%
   * - RVT / LVT / SLVT cells
     - 41,894 / 2,639 / 1,499 (91.0 / 5.7 / 3.3%)
     - 37,006 / 9,894 / 283 (78.4 / 21.0 / 0.6%)
   * - Hold buffers (scan QN to SI)
     - 482 (77)
     - 704 (256)
   * - Repair buffers (slew and load, rebuffer)
     - 1,822 + 335 on the scan enable
     - 1,507 + 816 rebuffer + 314 on the scan enable
   * - Mean insertion ``clk`` SS / FF
     - 281.3 / 151.3 ps
     - 265.0 / 157.5 ps
   * - Mean insertion ``cfg_clk`` SS / FF
     - 157.1 / 83.6 ps
     - 152.6 / 85.7 ps
   * - Power at TT, workload
     - 83.4 mW
     - 91.3 mW
   * - Standard-cell leakage SS / TT
     - 0.2365 / 0.0295 mW
     - 0.2775 / 0.0290 mW
   * - Static IR drop
     - 1.40% (9.8 mV)
     - 1.52% (10.6 mV)
   * - Wire length
     - 360,478 um
     - 371,319 um
   * - Workload
     - 13,475 ns, 1,123 nJ
     - 12,203 ns, 1,114 nJ

Stage times of the grade, 8 threads: synthesis 17 s, floorplan 3 s,
placement 23 s, clock tree 254 s (with the insertion chain), global route
17 s, detailed route 22 s, ECO stage 23 s, leakage recovery 96 to 115 s,
finish 5 s, GDS 52 to 62 s, hand-off views and constraints about 25 s. The
rebuilt release 1.2 layout under release 1.3 took 178 to 188 s for its tree
today and the same as in run r7 for the other stages, and ECO 1's stages
as in run r8. The whole sign-off took 23 minutes.


Not met or not checked
----------------------

- The insertion delays match release 1.3's only within 16.3 ps at SS and
  6.2 ps at FF for ``clk`` (integration notes).
- Port skew rose by 1.4 ps, at a register on an output path; the spread of
  the input-port registers fell.
- Hold buffers rose from 482 to 704.
- The standard cells leak 17% more at SS than release 1.3's (and 2% less at
  TT).
