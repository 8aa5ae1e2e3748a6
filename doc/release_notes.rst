Kniphofia-FRE release notes
===========================

The repository holds no tags, so every release is named by its commit. A
clone of a release still rebuilds it, and its final DEF from ``make final``
(``make ECO=eco1 final`` for release 1.3) is byte for byte that of its
release run. Run r14 checked this again for releases 1.0 to 1.4 in fresh
clones of their commits, on a new machine, and run r15 for releases 1.2 to
1.5 at release 1.6's commit.

Release 1.8
-----------

Release 1.8 is ECO 4 in both parts in use, each laid out anew from synthesis
with release 1.3's pins, outline and top supply wires (the plan of ECO 4):
``fre_eco4`` at 1.125 GHz, with the function of release 1.7's ``fre_eco3``,
and the speed grade ``fre_1g25`` at 1.25 GHz. ECO 4 mends one fault of
release 1.7's admission rule, which both parts shared: during a flush, two
banks that free entries on alternate cycles left a priority pair with an
update in each short of one of them in every cycle, and the other port took
each freed entry, so the priority port could wait through the whole flush
(128 cycles) while the other streamed. The other port now keeps off every
bank of the waiting pair. The ``hazards`` run checks the case over eight
starts against the flush's read slots and fails without the mend (run r17).
The sustained figure with flushes is 1.804 pairs a cycle on both parts,
against 1.805. ``make signoff`` signs off the two parts alone, and ``make
ci`` checks them; release 1.7 is built and signed off at its own commit.

Release 1.8 is commit f2254ef, and run r17 is its layouts. On the main
build, ``SIGNOFF PASS fre_eco4: 29 passed`` and ``SIGNOFF PASS fre_1g25: 29
passed``, each with the record written and the project's own checks
passing, every bad case failing. ``fre_eco4``: setup +38.8 ps at SS, hold +3.2 ps at FF, 47,287
cells at 55.8%, 83.3 mW. The grade: setup +17.1 ps at SS, hold +3.7 ps at
FF, 47,192 cells at 55.8%, 91.3 mW. The abstract of both is byte for byte
release 1.3's. ``fre_eco4``'s mean ``clk`` insertion delay is 13.3 ps over
release 1.3's at SS (the integration notes, section Release 1.8).
``signoff run --release`` passed both parts on the main build (30 passed
each). In a fresh clone of f2254ef, ``make signoff SIGNOFF_FLAGS=--release``
ended in ``SIGNOFF PASS`` for both parts (30 passed each, with the release
bars) in 4,782 s, with the final DEFs as the main build's (run r17, section
Release run).

It adds ``make ECO=eco4`` and ``signoff/fre_eco4.toml``, which read release
1.7's settings and keep release 1.3's pins, pin order and outline, and the
test in ``eco/eco4_bench.patch`` with the new rule in the reference model.

Release 1.7
-----------

Release 1.7 is ECO 3 in both parts in use, each laid out anew from synthesis
with release 1.3's pins, outline and top supply wires (the plan of ECO 3):
``fre_eco3`` at 1.125 GHz, with the function of release 1.6, and the speed
grade ``fre_1g25`` at 1.25 GHz, with the function of release 1.4. ECO 3
mends three faults at the ports that both shared:

- a counter read whose ``csr_req`` fell before its acknowledge was still
  acknowledged, and the next request's ``csr_req`` held that acknowledge, so
  a host that held ``csr_req`` over a configuration reset and then dropped
  it could see its next write completed by the repeated read and lost;
- a core reset just after the core had taken a counter snapshot cleared the
  core's acknowledge, so the snapshot was loaded again after the reset while
  the configuration side could be copying it, against the specification's
  two-period rule;
- admission let the port without priority take the one entry a bank frees
  each cycle while the priority port's pair needed two, so that port could
  wait for as long as the other streamed.

Each has a check in the testbench that fails without the mend (run r16).
The sustained figure with flushes is 1.805 pairs a cycle on both parts,
against 1.809. Release 1.7 has no spare cells. ``make signoff`` signs off
the two parts alone, and ``make ci`` checks them; releases 1.2 to 1.6 are
built and signed off at their own commits.

Release 1.7 is commit c266ef5, and run r16 is its layouts. On the main
build, ``SIGNOFF PASS fre_eco3: 29 passed`` and ``SIGNOFF PASS fre_1g25: 29
passed``, each with the record written and the project's own checks passing,
every bad case failing. ``fre_eco3``: setup +16.7 ps at SS, hold +2.1 ps at FF,
46,140 cells at 55.8%, 83.3 mW. The grade: setup +15.6 ps at SS, hold +4.0
ps at FF, 47,362 cells at 55.8%, 91.3 mW. The abstract of both is byte for
byte release 1.3's. In a fresh clone of c266ef5, ``make signoff`` ended in
``SIGNOFF PASS`` for both parts (30 passed each) in 4,969 s, with the final
DEFs as the main build's; ``signoff run --release`` did not reach a verdict
(run r16, section Release run).

It adds:

- ``make ECO=eco3``, which lays out release 1.7 from synthesis with release
  1.2's scripts and ``flow/eco3_settings.tcl``, and
  ``signoff/fre_eco3.toml``, whose ``[frozen]`` table keeps release 1.3's
  pins, pin order and outline;
- the pin reference ``constraints/fre_pins.def`` of release 1.3 (pins, the
  outline and the M8 and M9 supply wires), written by
  ``scripts/pin_reference.py`` (``make pin-reference``), from which both
  parts copy their pins, so that CI needs no earlier release;
- the tests of the three mends in ``eco/eco3_bench.patch``, and the new
  admission rule in the reference model;
- ``make signoff`` and ``make ci`` for the two parts in use alone.

Release 1.6
-----------

Release 1.6 (``fre_eco2``) is ECO 2, the first metal-only change: STATUS bit
3 shows the pairs held in the pair-result ports' buffers, which can still
open a box after bit 2 reads 0 (design review R30), and the specification
states a sequence that software can rely on before it changes a box's
registers (Register port). The change is built from eleven of release 1.5's
spare cells in its routed layout: every cell and fill cell keeps its place,
only signal wires and vias on M2 to M6 and V1 to V5 change, 28 nets are
routed again, and the abstract is byte for byte release 1.3's (the plan of
ECO 2). The speed grade gets no bit 3; its STATUS bit 3 reads 0.

Release 1.6 is commit 824958a, and run r15 is its layout. Its sign-off on
the main build ended in ``SIGNOFF PASS fre_eco2: 29 passed`` with lock,
frozen, goals and the new crossing compared, ``equiv`` and ``rtl`` proving
the layout equal to the patched synthesis and RTL, and the record written;
the project's own checks passed, each bad case failing. In a fresh clone of
it, ``make signoff`` ended in ``SIGNOFF PASS`` for ``fre``, ``fre_eco1``,
``fre_1g25``, ``fre_spare`` and ``fre_eco2`` (30 passed each) in 10,608 s,
with the final DEFs of releases 1.2 to 1.5 byte for byte as released, and
``signoff run --release`` then passed on ``fre_eco2`` with 30 checks (run
r15's record, section Release run).

It adds:

- ``make ECO=eco2``, which builds release 1.6 in ``build/fre_eco2`` from
  release 1.5's final database: the delta ``eco/eco2_delta.txt``, whose nets
  ``scripts/eco_query.py`` finds by pin or by proved function, and the
  metal-only stage ``flow/metal_eco.tcl``; and ``signoff/fre_eco2.toml``,
  whose ``[frozen]`` table keeps release 1.5's base layers, V7 to M9, pins,
  pin order, outline and clock tree, with goals of no cell added, removed,
  moved or resized;
- the list of the masks that the revision changes, measured from the GDS of
  releases 1.5 and 1.6 layer by layer (``scripts/compare_masks.py``), in the
  hand-off as ``fre_masks.txt``, with a bad case of one cell moved;
- a hand-off netlist for a top's layout-versus-schematic check,
  ``fre_lvs.v``, which holds every cell of the GDS with its supply pins
  (below);
- STATUS reads in the first ``cfg_clk`` cycle after each reset in the
  four-state reset check, for every configuration, with a bad case for
  bit 3;
- the spares used and free by kind and group in ``make measure``.

**The cells that release 1.5's sign-off left out.** Sign-off counted 627
added cells for release 1.5's 660 spares. Its report gives only the figure.
The 33 it leaves out are the 33 tie-high spares
(``spare_<group>_tiehi_0``), the only added cells with no signal connection:
each group's tie net holds its tie-low cell and 18 spare inputs, 33 times 19
is 627, and the tie-high output is open. The hand-off netlist, the DEF and
the GDS of release 1.5 hold the same 46,692 standard cells and 8 SRAMs by
name and cell, the tie-high spares among them; the netlist writes each of
those as an instance with no pins (``TIEHIx1_ASAP7_75t_L
spare_g1_3_tiehi_0 ();``), and it leaves out the fill, decap and tap cells,
as a functional netlist does. A top's LVS that builds its netlist from
release 1.5's ``fre.v`` would therefore find the decap cells, whose
transistors the GDS holds, and may drop the 33 pinless instances and find
them too. Release 1.6 mends that at its cause: the hand-off also writes
``fre_lvs.v`` with every cell of the layout and its supply pins (105,817
instances, as many as the DEF's), so no cell is pinless or missing. For
release 1.5, a top that runs LVS should take its netlist from the layout
database or use release 1.6's form; release 1.5's views are not changed.

Release 1.5
-----------

Release 1.5 is release 1.3's routed layout with 33 groups of spare cells in
its free sites, so that a later fix of the control logic can be made in the
metal and via layers alone (the spare-cell plan). Each group holds two scan
flops, eleven RVT gates of eight kinds, two SLVT gates, three buffers and a tie-low and
a tie-high cell, 660 spares and 75.5 um2 in all, placed by the data flow
and on a 4 by 6 grid so that every standard cell lies within 32 um of a
spare of each kind. Their inputs are tied, their outputs open, and none is
on a scan chain or a clock net. No cell or wire of release 1.3 moved, the
abstract is byte for byte release 1.3's, and the timing moved by at most
0.16 ps. The sources, constraints and testbench are release 1.3's. The
speed grade gets no spares.

Release 1.5 is commit 29c76f7, and run r14 is its layout. In a fresh clone
of it, ``make signoff`` ended in ``SIGNOFF PASS`` for ``fre``, ``fre_eco1``,
``fre_1g25`` and ``fre_spare`` (30 passed each), and the release bars
passed on ``fre_spare`` (run r14's record, section Release run). It adds:

- ``make SPARES=1``, which builds release 1.5 in ``build/fre_spare`` from
  release 1.3's final database, with the insertion stage
  ``flow/spares.tcl``, and ``signoff/fre_spare.toml``, whose ``[frozen]``
  table keeps release 1.3's pins, pin order, outline, clock tree and
  placement;
- a time-only mode of the ECO stage for builds that may change no cell;
- the spares in ``make measure``, with a bad case, and a map of them in
  ``doc/figures/fre_spare_map.png``;
- the floorplan and scan check and the stand-alone constraints check, which
  take a flop whose clock pin a tie cell holds as a spare, each with a new
  bad case.

What stays open of release 1.5 is given in the spare-cell plan, section
What stays open.

Release 1.4
-----------

Release 1.4 adds the speed grade ``fre_1g25``: release 1.3's function with
the core clock at 1.25 GHz (0.8 ns), pin for pin with release 1.3, as a new
layout of the same RTL (the plan of the grade). The abstract is byte for
byte release 1.3's, and so are the M8 and M9 supply straps. Release 1.3
stays as released: ``make final`` still rebuilds release 1.2 and
``make ECO=eco1 final`` release 1.3, byte for byte, and ``make signoff``
signs off all three configurations.

Release 1.4 is commit 5c0d4c2, and run r12 is its layout. Its sign-off on the
main build ended in ``SIGNOFF PASS fre_1g25: 29 passed``, with setup +15.2 ps
at SS and hold +3.7 ps at FF at 0.8 ns, and the project's own checks passed.
That run wrote the record, and the release run compared it. The release run,
``make signoff`` in a fresh clone with an empty build folder and the locked
limits beside it, ended in SIGNOFF PASS for ``fre``, ``fre_eco1`` and
``fre_1g25`` in 104 minutes, with 30 checks passed for each and lock, frozen,
goals and record compared. Antenna, rebuilt, levels and faults were not
applicable. ``signoff run --release`` then passed on ``fre_1g25`` (``SIGNOFF
PASS fre_1g25: 30 passed``, 28 minutes).

It adds:

- ``make GRADE=1g25``, which builds the grade from synthesis in
  ``build/fre_1g25``, and ``signoff/fre_1g25.toml`` with the grade's locked
  limits and a ``[frozen]`` table that holds its pins, pin order and outline
  to release 1.3's;
- one set of constraints for both speed grades, with the core period and
  the admission budget from the environment and the released values as
  defaults;
- synthesis to LVT and SLVT, the clock gates and the tree in LVT, a buffer
  at each clock root that holds the insertion delay near release 1.3's, and
  a leakage recovery stage that swaps cells with slack back to RVT on the
  routed design (78% of the cells in run r12);
- the hand-off views of the grade, whose LEF is byte for byte release 1.3's.

What stays open of the grade is given in the plan of the grade, section
What stays open.

Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 1, two changes at the register port
built into release 1.2's routed layout (the plan of ECO 1). The outline,
pins and their order, the abstract (``fre.lef``, byte for byte), the
placement of every cell of release 1.2, the clock trees' buffers and root
wires, the macros, slices and supply straps are unchanged. The committed
sources of release 1.2 are unchanged too, and the change is a set of
patches in ``eco/`` that the build applies to a copy, with a sign-off
configuration of its own, ``signoff/fre_eco1.toml``. ``make final`` still
rebuilds release 1.2, and ``make ECO=eco1 final`` builds release 1.3 on it.

Release 1.3 is commit 87aa74e. Run r8's release run, ``make signoff`` in a
fresh clone with an empty build folder and the locked limits beside it,
built and signed off release 1.2 and then ECO 1. It ended in
``SIGNOFF PASS fre: 30 passed`` and ``SIGNOFF PASS fre_eco1: 30 passed``,
with lock, frozen, goals and record compared for both. Antenna, rebuilt,
levels and faults were not applicable. ``signoff run --release`` then
passed on both.

It changes:

- CTRL.enable, which now resets to 0. After power-up and after a
  configuration reset both pair-result ports stay closed until the host
  writes CTRL.enable = 1, after DEST_ID, BOX_SIZE and TILE_COUNT. A
  configuration reset alone during traffic now closes the ports.
- STATUS bit 2, which now reads the enable that the core applies to
  ``prN_ready``, through its own synchronizer.
- the netlist, by 79 cells added (three flops and the copied cones of the
  two changed registers) and 8 removed, with 155 nets routed again. The
  timing ECO stage found nothing to repair.
- scan chain 2 (771 flops) and chain 15 (301), and the hand-off views other
  than the LEF, whose port delays and insertion delays moved by less than
  2 ps on the functional ports.

The bench, model and specification changes are patches too, and the
directed runs for the change are in the patched testbench. What stays open
of ECO 1 is given in the plan of ECO 1, section What stays open.

Release 1.2
-----------

Release 1.2 is the same function as release 1.1, on the same outline,
closed on extracted parasitics. The RTL, ``QUEUE_DEPTH`` (16), the ports,
the pin sides, the timing targets and the testbench are unchanged. Release
1.2 is commit bd98e17. Run r7's release run, ``make signoff`` in a fresh
clone with an empty build folder and the locked limits beside it, rebuilt
the design from synthesis to GDS and ended in
``SIGNOFF PASS fre: 30 passed``, with lock, frozen and record compared.
Antenna, rebuilt, levels and faults were not applicable. ``signoff run
--release`` then passed on the same build with nothing open. The project's
own checks, the slack comparison, the trial placement of the abstract and
the layout measurements passed (excerpts in run r7's record).

It changes:

- the flow, which now has an ECO stage between detailed routing and the
  finish. It repairs hold, setup, slew and capacitance on the extracted
  design, routes the change incrementally and passes the database on
  unchanged when nothing misses. Sign-off's ``frozen`` check holds it to
  sizes and buffers, with the logic, pins, outline and clock tree kept.
- the hold repair before routing, which now aims at 0 ps with nothing
  padded, leaving the ECO stage a 4.5 ps margin on the extracted design.
  The hold buffers fell from 1,865 to 482.
- the clock of the pair ports' skid-entry registers, whose gates are sized
  to bring the registers' arrival to the core clock's mean. With the ECO
  stage, the hold buffers on input-port paths fell from 842 to 405.
- the standard cells, 8,262.6 um2 against 8,347.0, and the utilization,
  55.7% of the same core
- the integration facts that follow the layout: the clock insertion delays
  and the block's drop, now stated in mV with the node's share taken
  against 0.63 V

The hand-off set is written from the ECO stage's database, and the trial
placement is made as before. What stays open is given under What stays
open, below, and in the plan.

Release 1.1
-----------

Release 1.1 is the same function as release 1.0 on a smaller block. The
RTL, ``QUEUE_DEPTH`` (16), the ports, the timing targets and the
testbench are unchanged. Release 1.1 is commit 25cd53e. Run r6 rebuilt it
in a fresh clone with ``make signoff``, which ended in SIGNOFF PASS with the
locked limits and the record compared, and ``signoff run --release`` then
passed on the same build.

It changes:

- the outline, now 117.504 x 172.8 um (20,304.7 um2, 4.5% smaller) at 56.2%
  utilization, with the tile column east of centre and near the north edge
- the standard cells, 8,347.0 um2 against 8,907.3, with 1,865 hold buffers
  against 7,388 and 2,485 repair buffers against 4,034
- the scan chain order inside the block, which now follows the clock tree's
  leaf nets and is written by the layout; the chains keep their registers,
  lengths and ports
- the integration facts that follow the outline: the MY placement origin
  (2.808 um plus a multiple of 10.8 um), the strap extents, the clock
  insertion delays (``clk`` 280.7 ps at SS, 150.9 ps at FF) and the drop
  share (1.40%, leaving 1.60% to the node's grid)

The hand-off set and the trial placement are made as in release 1.0. What
stays open is given under What stays open, below.

Release 1.0
-----------

Release 1.0 is the hard macro ``fre`` built from commit f6057eb, from which
``make signoff`` still builds it. Run r5 rebuilt it in a fresh clone from
synthesis to GDS with ``make signoff`` and ended in SIGNOFF PASS with the
locked limits compared. ``signoff run --release`` then passed on the same
build with nothing open.

The release holds:

- the RTL frozen at commit 641563d, with the one later change of the
  closing order (design review R15)
- the routed layout at 1.125 GHz, 56.4% utilization on a die of
  120.096 x 177.12 um, with the M8 and M9 supply straps at a 10.8 um pitch
  for each net
- the hand-off set of ``make handoff``: GDS with the eight register files
  as empty cells, the abstract with ``SYMMETRY Y``, Liberty at SS and FF,
  stand-alone constraints at SS and FF, the final netlist with 16 scan
  chains, and the extracted parasitics
- the integration notes, with the placement grid for R0 and MY, the supply
  straps, the clock insertion delays, the scan chains and the block's share
  of the drop (1.84%, leaving 1.16% to the node's grid)
- a trial placement of four copies, two of them mirrored, that reads only
  the kit and the hand-off views and routes every pin (``make trial``)

Three mutants of the draw survive with no test that catches them, no top
has yet been timed with the hand-off views, and the hand-off views rest on
one extraction and on the register file's typical-only view (What stays
open, below).

The next work is area recovery, prepared by the measurements of run r4. Most
hold buffers exist for the 15 ps hold margin of the repair, and the east band
of the floorplan is at about half the density of the west band.


What stays open
---------------

These points hold for every release. The plan of ECO 1 and the plan of the
grade each give what stays open of their own part, and the plan gives the
open points of the layout flow with the step they belong to.

- **Surviving mutants.** Three of the 30 mutants in the release's draw
  survive (runs r3, r5, r6, r7 and r8), and none has a test that catches
  it. Two are clocked on the falling edge: bank 2's queue entry 8, which is
  never read within half a cycle of its load, and bank 2's low SRAM write,
  whose word is never read in the same cycle (run r3's record). The third
  is the configuration side's copy of the core reset status stuck at 1.
  The specification now bounds when the pair ports reopen after a core
  reset (design review R16), and the bench checks that bound, but the ports
  reopen at the same time with this mutant, because the push on STATUS
  bit 0 always comes first. Only a register write made a few ``cfg_clk``
  cycles after a core reset reaches the core sooner with it, and the
  specification sets no lower bound there.
- **Reset phase sweep.** The ``short_reset`` run sweeps the reset's phase
  against ``cfg_clk`` in steps of the core period, so it needs a core
  period that does not divide 4 ns. At 1.0 and 2.0 ns its own phase check
  fails. It passes at the specified 0.88889 ns. The plan of the grade,
  section What stays open, gives the run at 0.8 ns.
- **Short configuration reset.** The testbench's ``cfg_reset`` run, as
  locked, holds ``cfg_rst_n`` low for three ``cfg_clk`` cycles in its
  second reset, one under the specification's minimum of four. The run
  passes, but it does not keep to the minimum.
- **Hand-off timing models.** They use one extraction for both corners,
  since the platform's extraction rules hold a single RC model, and the
  register file's view is typical only.
- **Top level.** The trial placement places, powers and routes the abstract
  in R0 and MY, but no top has been timed with the hand-off views, and the
  trial's own M8 and M9 grid was checked for connection and by the router,
  not by a rule deck.
- **DRC sample.** Sign-off's DRC deck runs on its own sample of windows, 44
  of the die's 216 in run r7.
