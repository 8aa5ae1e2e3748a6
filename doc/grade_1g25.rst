Kniphofia-FRE speed grade 1g25: release 1.3 at 1.25 GHz
=======================================================

The speed grade ``fre_1g25`` is a new implementation of release 1.3's
function, with ECO 3's mends since release 1.7 and ECO 4's since release
1.8, with the core clock at 1.25 GHz (0.8 ns). The RTL is release 1.2's with
ECO 1's, ECO 3's and ECO 4's RTL patches, and the testbench is release 1.2's
with the same ECOs' bench patches. Release 1.4 (run r12) was the first
layout of the grade, release 1.7 (run r16) the second and release 1.8 (run
r17) the third, from the same scripts and settings. Every other target is release 1.3's: ``cfg_clk`` at
4 ns, scan shift at 10 ns, 27 ps setup and 8 ps hold uncertainty, 5% OCV,
SLVT at most 32% of cells, 3% static IR drop, M1 to M7 for signals and M8 and
M9 for supply, and the die of 117.504 x 172.8 um. The 1.125 GHz part stays as
released.

The grade is pin compatible with release 1.3, so the node's integration team
swaps the views of the four instances and moves nothing: same cell name
(``fre``), outline, pins, pin order and M8/M9 supply straps, and the same mean
clock insertion delay at the registers as far as the faster cells allow.

The port budgets stay in absolute time, because the pipelines and the
network interface outside the block do not get faster with the clock. The
outside delays stay 355 ps at the pair-result ports and 445 ps at the packet
port, so the block keeps 445 ps for the pair-result ports and 355 ps for
``pkt_ready`` and the packet outputs. Each is counted from the mean clock
arrival at the port registers, as for release 1.3.


How the grade is built
----------------------

``make GRADE=1g25 TARGET`` builds the grade in ``build/fre_1g25`` from
synthesis, with the same stages, scripts and settings as the release and a
few grade settings on top (``flow/grade_1g25.tcl``, read after the flow's
settings, and ``grade/1g25.mk``).

- The sources are copied and patched with ECO 1's three patches (RTL,
  specification and testbench) and then ECO 3's and ECO 4's three each.
- The constraints are one set. The core period comes from ``FRE_CLK_PERIOD``
  (800 ps for the grade, the literal 888.889 ps when it is not set), and so
  do the one-period bounds on ``rst_n`` and the crossings. The admission
  budget at placement comes from ``FRE_ADMISSION_BUDGET``, 540 ps for the
  grade (the same 0.675 of the period) and the literal 600 ps when it is not
  set.
- The pins are copied from release 1.3's final DEF, layer, shape and place,
  by way of the committed pin reference (``constraints/fre_pins.def``), and
  the floorplan stage fails on a port that the reference lacks or the
  reverse.
  Macros and sliced registers are placed by the release's own scripts, which
  put them where release 1.3 has them. Nothing moves.
- The grade turns on two steps that the releases do not run: a chain of
  buffers at each clock root after the tree (Clock tree, below), and a
  leakage recovery stage between the ECO stage and the finish.

The releases' scripts read a grade setting only when ``FRE_RUN_SETTINGS``
is set, and the constraints then give exactly the values that they held
before. ``make final`` and ``make ECO=eco1 final`` at the grade's commits
rebuild releases 1.2 and 1.3 with the final DEF of each byte for byte (DEF
MD5 ``1ff9c9a7`` and ``e5036449``); the release build's record gives the
check of the hand-off views.


Release 1.3 at 0.8 ns
---------------------

Run r9 timed release 1.3's final database with the ECO stage's extraction
under the constraints at 800 ps (``scripts/path_classes.tcl``). The table
gives the worst setup slack of each path class at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Class
     - 888.889 ps
     - 800 ps
     - Worst path at 800 ps
   * - Accumulate loop (SUM, 5:1 select, 32-bit adder, SUM)
     - +54.6
     - -34.3
     - ``u_bank1.select_reg[1]`` to ``sum_reg[93]``
   * - SRAM read into RD
     - +575.5
     - +486.6
     - ``u_bank1.u_sram_low`` to ``rd_data_reg[58]``
   * - Steering into the bank queues
     - +97.1
     - +8.2
     - ``u_admission`` bank select to a queue entry
   * - Compactor's pull to the east edge
     - +161.1
     - +72.2
     - ``u_bank2.data_flush_reg`` to ``u_compactor.inflight_reg[3]``
   * - ``pkt_ready`` to the output FIFO's clock-gate enables
     - +18.3
     - -70.6
     - ``pkt_ready`` to ``g_store[3].u_store_gate`` ENA
   * - Pair-result inputs
     - +67.8
     - -21.1
     - ``pr0_slot_i[0]`` to ``u_input0.entry_in_range_i[1]``
   * - Port outputs
     - +233.7
     - +144.8
     - ``pkt_flit_reg[201]`` to ``pkt_data[201]``
   * - Admission loop
     - +120.0
     - +31.1
     - ``u_bank2.sum_address_reg[6]`` to ``u_tracker.inflight[13]``

Every class loses exactly 88.9 ps, so three miss. The ``pkt_ready`` path
binds the whole design. The port delay counts from the mean clock arrival
over all of ``clk``'s registers (the reference register at 307.4 ps at SS),
so the data leaves the port at 752.4 ps. It passes a 32.2 ps hold buffer that
the ECO stage put on the port net, an input buffer and six gates (173.3 ps
from the port together), and arrives at 925.7 ps. The enable belongs to an
``ICGx1`` in RVT on a leaf of the tree whose clock arrives at 147.4 ps, 160 ps
ahead of the reference, and the gate's setup time at SS is 65.3 ps, so the
data is required at 147.4 + 800 - 27 - 65.3 = 855.1 ps: slack -70.6 ps. At
888.889 ps the same path meets by 18.3 ps. The uncertainty is counted in the
required time throughout.

The accumulate loop's launch register (``select_reg``) is clocked 56 ps after
its capture register (``sum_reg``). The pair inputs lose 25.8 ps in a hold
buffer at the port as well.

Release 1.3 is 91% RVT, 5.7% LVT and 3.3% SLVT.


Budgets at 0.8 ns
-----------------

A path between registers has 800 ps less the 27 ps setup uncertainty and
the capture register's setup time (25 to 30 ps for ``SDFHx1`` at SS), plus
the capture clock's arrival less the launch clock's. With the launch's
clock-to-output of about 70 ps in LVT, that leaves about 675 ps for logic and
wires at SS when the two clocks arrive together. The late and early 5%
derates on the clock paths after they part cost up to about 0.1 of that part
of the tree, 10 to 25 ps for registers far apart. Setup must meet at the ECO
stage's extraction with its 6.1 ps margin.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Class
     - Budget (ps)
     - How it is met
   * - Accumulate loop
     - 619 of logic (675 less the 56 ps by which the launch clock trails)
     - Not split. LVT base and SLVT where the repair puts it. The sum and
       select registers keep their sliced sites and clock branches. If the
       loop missed at global route, the select registers would move to a
       later branch; it met (r10), so they stay.
   * - SRAM read into RD
     - 800 less the SRAM's clock-to-output
     - Has 490 ps to spare; nothing to do.
   * - Steering into the bank queues
     - 675 of logic
     - LVT base; the admission budget of 540 ps at placement.
   * - Admission loop
     - 675 of logic; 540 at placement
     - LVT base; the budget at placement keeps its share of the period.
   * - Compactor's pull east
     - 675 of logic, less the clock derates across the die
     - LVT base; wires as in release 1.3 (same macros and slices).
   * - ``pkt_ready`` to the clock-gate enables
     - 355 - 160 - 48 - 27 = 120 from the port to the enable
     - Clock gates in LVT (setup time 48 against 65 ps), no hold buffer on
       the port net, LVT and SLVT logic. The 173.3 ps of release 1.3 less the
       32.2 ps hold buffer leaves 141.1 ps of buffer, gates and wires, which
       must lose 21 ps and the 6.1 ps margin.
   * - Pair-result inputs
     - 445 from the mean arrival
     - Same, with no hold buffer on the port's shared net.
   * - Port outputs
     - 355 to the packet port, 445 to ``prN_ready``
     - Registered outputs, 145 ps to spare in release 1.3.
   * - ``rst_n`` and the crossings
     - 800, without clock latency
     - One core period, as the constraints state; release 1.3 uses under
       half of it.

Threshold voltages
------------------

- **Base flavour.** Synthesis maps logic and flops to LVT and SLVT alone;
  RVT is barred. The RTL's clock gates are ``ICGx1`` in RVT and are swapped
  to their LVT twins at the floorplan. The clock tree is built of LVT
  buffers. Repair in layout takes LVT and SLVT.
- **SLVT.** Synthesis aims at 90% of the period, as for the releases, and
  puts SLVT where its estimate misses that aim; the repairs put it where a
  path misses. The share is counted on the synthesized
  netlist and on the final one by the project's own cell report, which
  fails above 32%. Synthesis at 0.8 ns gives 8.2% SLVT, placement 8.2%.
- **Leakage recovery.** A stage after the ECO stage swaps cells with setup
  slack to spare to the twin one step up (SLVT to LVT, LVT to RVT): same
  footprint and pins, so no cell moves and no wire changes, and the GDS is
  written again from the new masters. Passes run from 200 ps of cell slack
  (the worst setup slack at SS over the cell's pins) down to 20 ps. Within a
  pass the cells go from the most slack down in groups of 250, each group
  timed after the swaps before it, so that two cells of one path do not
  both spend its slack. Before each pass the stage records every endpoint
  under its margins: setup 10 ps at SS, more than the ECO stage's 6.1 ps
  because recovery brings thousands of paths near the margin where the ECO
  stage leaves a few, and hold 4.5 ps at SS and FF. After it, an endpoint that
  is newly under a margin, or worse than before, takes back the pass's swaps
  on the nets of every cell of its path and on the leaf clock nets of its
  launch and capture registers; a swap moves a neighbour's delay through its
  input capacitance and through the timer's worst slew at each pin, even from
  a side input. Where that leaves such an endpoint, the reach grows by one
  net at a time up to three, and then the whole pass is taken back. The stage
  fails if endpoints are still worse with the pass taken back. The clock
  network (every cell with a pin on a clock net but a flop's clock pin), the
  clock gates, the sliced registers and the flops on the leaf net of each
  port budget's reference register keep their cells.

On release 1.3's ECO database timed at 0.8 ns (r9), with 62 endpoints
already under the margins, the stage kept 2,587 swaps in six passes, left
every endpoint as it was (WNS -70.6 ps before and after) and took the
standard cells' leakage at SS from 0.2365 to 0.1713 mW. The grade's standard
cells leak 0.765 mW at SS in LVT before recovery (global-route estimate),
against release 1.3's 0.2365 mW.


Hold
----

LVT cells are faster at FF too, so hold gets harder. Hold is repaired after
the tree and after global route to 0 ps, and by the ECO stage to 4.5 ps at
both corners on the extracted design, as for release 1.2. Setup after the
ECO stage must keep the 6.1 ps margin with the hold buffers in. A hold buffer goes
on the failing load's branch, not on a port's shared net. In release 1.2 a
hold buffer on ``pkt_ready`` at the port took about 30 ps of setup from the
output FIFO's clock-gate enables; in the grade that path must show no hold
buffer. The path report of each class, written for every layout, shows it,
and the measurements count the hold buffers on input-port paths.


Clock tree
----------

The tree is built as for release 1.3 (M5 wires, ``BUFx24`` root, leaf
buffers ``BUFx4`` to ``BUFx16f``), in LVT. The node balances its own tree to
the block's mean insertion delay at the registers, which release 1.3 gives as
281.3 ps at SS and 151.3 ps at FF for ``clk`` and 157.0 and 83.6 ps for
``cfg_clk`` (r8). The LVT tree comes out earlier: 240.6 and 145.7 ps for
``clk``, 124.0 and 72.2 ps for ``cfg_clk`` at global route in r10. A block
clocked 40 ps earlier than the node expects would lose those 40 ps on every
input port at SS in the node.

After the tree and the port-register step, the grade puts ``BUFx2`` cells in
RVT between each clock port and its root, one at a time, while each brings
the larger of the two corners' distances from release 1.3's figures down.
The LVT tree's ratio of SS to FF delay is lower than RVT's, so both corners
cannot be met at once: one buffer adds about 15 ps at SS and 8 ps at FF, and
the chain stops with SS a little early and FF a little late. The figures at
both corners go into the integration notes, with the difference from
release 1.3.

Other targets at SS: clock-pin slew within sign-off's 60 ps at typical; port
skew within sign-off's limit of 5% of the period or 30 ps (40 ps at 0.8 ns,
so 30 ps binds), with release 1.3's 11.1 ps as the aim. The port-register
clock step (``flow/port_clock.tcl``) moves the gates above the input-port
registers to the tree net that brings their mean arrival nearest the clock's
mean.


Power and IR drop
-----------------

Release 1.3 draws 83.4 mW at TT on the workload's activity, of which the
SRAMs' model gives 61.6 mW and the standard cells 21.8 mW. At 1.25 GHz the
dynamic power rises by the clock ratio, 1.111 (92.7 mW), and LVT cells add
internal power and leakage: we expect 95 to 105 mW. The static IR-drop check
takes the specification's fixed 1.5 mW for each SRAM and the cells' own
power. Release 1.3's drop is 9.8 mV, which sign-off gives as 1.40% (of
0.7 V); against the 0.63 V of the SS corner it is 1.56%. If the drop grows
with the cells' power alone, the grade's is 11 to 16 mV, 1.8 to 2.6% of
0.63 V, under the 3% limit. Leakage is reported at SS by the measurements and
at TT by sign-off, against release 1.3.


Trials
------

Run r10 took the plan's settings through the ECO stage without the insertion
chain: setup +10.8 ps at SS at global route and +17.5 ps at extraction, with
every class met at both (``runs/r10_grade_trials.rst``). Run r11 added the
insertion chain (``clk`` 270.3 and 161.2 ps at SS and FF after the tree,
``cfg_clk`` 155.1 and 86.9 ps) and the leakage recovery, whose first form
swapped a whole pass at once and kept too little. Run r12 is the layout of
the release, with the stage's 10 ps setup margin and its slew check
(``runs/r12_grade_1g25.rst``): sign-off setup +15.2 ps at SS, hold +3.7 ps
at FF, 78.4% RVT, 21.0% LVT and 0.6% SLVT, power 91.3 mW and static drop
10.6 mV (1.69% of 0.63 V). Run r16 is release 1.7's layout, from the sources
with ECO 3's patches and the same scripts and settings: sign-off setup
+15.6 ps at SS, hold +4.0 ps at FF and +12.1 ps at SS, 78.0% RVT, 21.1% LVT
and 0.9% SLVT of 47,362 cells, power 91.3 mW and static drop 10.6 mV. Run
r17 is release 1.8's layout, from the sources with ECO 4's patches added:
sign-off setup +17.1 ps at SS, hold +3.7 ps at FF and +11.3 ps at SS, 81.1%
RVT, 18.5% LVT and 0.4% SLVT of 47,192 cells, power 91.3 mW and static drop
10.6 mV. What it leaves open is given below.


Sign-off
--------

``signoff/fre_1g25.toml`` includes the grade's locked limits, reads the
patched sources, keeps release 1.3's modes (with ``FRE_CLK_PERIOD`` = 800 in
``func``), macros, crossings, allowances and scan entries, and has a
``[frozen]`` table: start release 1.3's final DEF, keep ``pins``,
``pin_order`` and ``outline``. ``make signoff`` builds release 1.3's final
DEF for that table and signs off ``fre_eco4`` and then ``fre_1g25``, each
with the project's own checks on its netlist (scan shift, four-state reset, floorplan and scan check, slack
comparison of the last timing stage with sign-off, measurements). For the
grade the slack comparison reads the leakage recovery stage's endpoint
slacks, since that stage times the design last, and a script compares the
M8 and M9 supply wires of the final DEF with release 1.3's, which no
``[frozen]`` key covers (its bad case moves one M9 strap).


What stays open
---------------

Release 1.8's layout of the grade (run r17) against release 1.3's (run r8):

- **Insertion delay.** The mean ``clk`` insertion delay is 264.3 ps at SS
  and 157.2 ps at FF, against release 1.3's 281.3 and 151.3 ps (release
  1.4: 265.0 and 157.5 ps, release 1.7: 266.1 and 159.3 ps). The buffer at
  the clock root cannot match both corners with an LVT tree, so a node that
  keeps its tree gives the grade's inputs 17.0 ps less setup at SS and 5.9
  ps less hold at FF than release 1.3's. The integration notes, section Speed grade 1g25, give the figures
  of both clocks.
- **Hold buffers.** The grade has 770 hold buffers against release 1.3's
  482 (release 1.4: 704, release 1.7: 899), 294 of them on scan paths
  (release 1.3: 77), since its flops and tree are faster at FF.
- **Leakage and drop.** The standard cells leak 0.2582 mW at SS and
  0.0151 mW at FF after the leakage recovery (release 1.4: 0.2775 mW at
  SS, release 1.7: 0.2925 mW), against release 1.3's 0.2365 mW at SS. The block's drop, 10.6 mV,
  leaves the node's grid 8.3 mV of the 3% at 0.63 V, against 9.1 mV.

Port skew is 13.9 ps at SS (release 1.3: 11.1 ps), and after the leakage
recovery no endpoint reads under the ECO stage's 4.5 ps hold margin at FF
(release 1.4's layout left ten input-port registers at 3.5 to 4.3 ps there).

- **Bench at 0.8 ns.** The grade's bench is release 1.3's patched bench,
  run with the core clock at 0.8 ns as its ``design.json`` states, and its
  ``short_reset`` run passes at that period. Because 0.8 ns divides the
  4 ns ``cfg_clk`` period, the core clock's edges meet only five phases of
  ``cfg_clk``, 0.8 ns apart, where the run aims at nine (0.7 to 3.9 ns
  after a ``cfg_clk`` edge in run r12's sign-off). The run's phase check
  allows a gap of two ninths of the ``cfg_clk`` period (0.89 ns), so it
  passes. The release notes, section What stays open, give the sweep at
  other periods.
