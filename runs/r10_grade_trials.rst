r10 and r11: first layouts of the 1.25 GHz grade
================================================

Both runs are ``make GRADE=1g25`` in ``build/fre_1g25`` with 8 threads, on
the plan's settings: synthesis at 0.8 ns to LVT and SLVT, the clock gates
swapped to LVT, an LVT clock tree, and the pins copied from release 1.3's
final DEF.


r10: through the ECO stage
--------------------------

Synthesis gave 41,820 cells, 91.5% LVT, 8.2% SLVT and the 118 clock gates
in RVT (``FLOW-040``: the 800 ps clock met with 57 ps to spare by its
estimate). With RVT allowed, synthesis had taken RVT for 80% of the cells
and missed its estimate by 112 ps on the read stage's negation.

The floorplan's own pin placement put 521 of the 554 signal pins elsewhere
than release 1.3, because it follows the netlist; the grade now copies them
(``flow/pins_copy.tcl``), and all 554 sit where release 1.3 has them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS / FF (ps)
   * - placement (admission budget 540 ps)
     - -37.9
     - not judged
   * - clock tree, after repair
     - +17.6
     - +4.9 / +0.4
   * - global route, after repair
     - +10.8
     - +8.9 / +0.4
   * - routed, extracted
     - +17.5
     - +2.5 / -2.7
   * - ECO stage (hold repair)
     - +17.5
     - +6.8 / +4.6

Global route overflowed 13 gcell edges at first, 5 after its own passes,
as release 1.3 did. The path classes at global route and at the ECO stage's
extraction (``scripts/path_classes.tcl``)::

  class              global route   extracted
  accumulate             +14.9        +28.4   u_bank3.select_reg[2] -> u_bank3.sum_reg[63]
  sram_read             +487.8       +490.9
  steering               +74.3        +63.5
  compactor_pull        +126.9       +124.1
  pkt_ready              +15.3        +22.5   (+25.3 at the clock gate's enable)
  pair_inputs            +10.8        +24.7
  port_outputs          +144.9       +155.9
  admission             +119.2       +118.5
  sram_inputs           +352.6       +358.1
  all                    +10.8        +17.5   u_counters.flits_sent_reg[0] -> flits_sent_reg[31]

No hold buffer sits on the worst ``pkt_ready`` or pair-input path. The
accumulate loop's launch clock still trails its capture clock by 52 ps, and
the loop meets with 28 ps, so the select registers stay where they are.

The LVT tree put the mean insertion delay at 240.6 ps (SS) and 145.7 ps
(FF) for ``clk`` and 124.0 and 72.2 ps for ``cfg_clk``, against release
1.3's 281.3, 151.3, 157.0 and 83.6 ps. The standard cells leaked 0.765 mW at
SS at global route, against release 1.3's 0.2365 mW.


r11: insertion chain and leakage recovery
-----------------------------------------

r11 adds the insertion chain at each clock root. Its first try measured
nothing, because the tree stage had read the constraints before the tree
was built and the mean arrival counts only then; the step now runs after the
constraints are read again. Trying each listed cell at each step, it took::

  clk      target ss 281.3 ff 151.3, tree ss 238.8 ff 144.8, gap 42.5 ps
  clk      chain {BUFx4_ASAP7_75t_R}, tree ss 270.3 ff 161.2, gap 11.0 ps
  cfg_clk  target ss 157.0 ff 83.6, tree ss 123.3 ff 71.8, gap 33.7 ps
  cfg_clk  chain {BUFx2_ASAP7_75t_R}, tree ss 155.1 ff 86.9, gap 3.3 ps

One ``BUFx4`` in RVT on ``clk`` adds 31.5 ps at SS and 16.4 ps at FF, so
no chain meets both corners; the larger gap fell from 42.5 to 11.0 ps.
Setup after the ECO stage's extraction came out at +21.6 ps at SS, hold
+7.3 ps (SS) and +4.6 ps (FF) after 179 hold buffers.

The first leakage recovery chose every cell of a pass on the timing before
the pass and swapped them together. Many cells of one path were then
swapped at once, most came back, and it ended at 52% RVT and 0.446 mW
(SS) with setup at +8.7 ps. Swapping in groups of 250, each timed after the
ones before it, gave::

  flavours before: RVT 2, LVT 46126, SLVT 1055
  endpoints under the margins before: 10 (setup 6.1 ps at ss, hold 4.5 ps at each corner)
  pass at 200.0 ps of slack:  18421 swapped,   136 taken back,  18285 kept
  pass at 120.0 ps of slack:  15530 swapped,  2223 taken back,  13307 kept
  pass at  80.0 ps of slack:   8229 swapped,  2831 taken back,   5398 kept
  pass at  50.0 ps of slack:   5599 swapped,  4143 taken back,   1456 kept
  pass at  30.0 ps of slack:   4948 swapped,  4783 taken back,    165 kept
  pass at  20.0 ps of slack:   5117 swapped,  5058 taken back,     59 kept
  flavours after: RVT 37893, LVT 9014, SLVT 276
  standard-cell leakage at ss: 0.7510 -> 0.2642 mW

with setup at +6.8 ps at SS, just over the ECO stage's 6.1 ps margin on
thousands of paths. The stage now keeps 10 ps of setup instead (the plan),
and r12 is built with it. The ten endpoints under the hold margin before the
stage are input-port registers at FF (+3.5 to +4.3 ps): the stage reads the
constraints after the parasitics, as sign-off does, and then takes another
reference register for the port budgets than the ECO stage, which reads
them before extraction. The stage leaves them as they are.

An interleaved first version, which timed each cell after swapping the one
before it, took seven minutes a pass; choosing by group takes about two
minutes for the whole stage.


r11: sign-off
-------------

The whole sign-off of r11's layout (0.268 mW of standard-cell leakage at
SS, 79.7% RVT) passed setup (+15.6 ps at SS) and hold (+3.7 ps at FF) and 26
checks, and failed three::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 79 pins over; worst u_bank0.read_addend_reg[62]$_SDFF_PP0_/SE 0.3264 ns (at most 0.32)
  ERROR ir           0 of 1 items passed
        error run: the workload's power is not known (period/clk: the workload test=workload runs clk at 0.888 ns,
        and the mode func signs it off at 0.8 ns; pass the bench that period in power.workload)
  FAIL  power        3 of 4 items passed

The leakage recovery had swapped the scan enable's buffers to RVT. In mode
``func`` the scan enable is a constant, so those buffers had no timing and
every pass took them, and their slew at the scan flops' SE pins rose over
the Liberty limit of 320 ps. The stage now counts pins over a slew or
capacitance limit with the scan enable's case lifted, as the ECO stage does,
and takes back the swaps around each new one in the same loop as the timing
misses; a first version that ran that loop after the timing loop took back a
whole pass, because putting cells back to LVT made a scan path's hold worse.

The workload ran at design.json's 0.889 ns period. The grade's copy of the
sources now gives ``clk`` 0.8 ns in its design.json, so every bench run, the
workload included, runs at the grade's period; the locked bench passes all
12 runs at 0.8 ns with 1.809 pairs per cycle.
