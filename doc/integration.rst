Kniphofia-FRE integration notes
===============================

The FRE is delivered as one hard macro, ``fre``, which the node places four
times. These notes give what the node's top level needs to place, connect,
power and time it. The behaviour at the ports is in the interface
specification, and the derivations behind the figures are in the plan. The
figures are from run r8, the layout of release 1.3, which is release 1.2's
layout (run r7) with ECO 1 built into it. Its outline, pins and supply straps
are those of release 1.1.


Release 1.8, admission through a flush
---------------------------------------

Release 1.8 replaces both parts in use again: ``fre_eco4`` at 1.125 GHz
takes the place of release 1.7's ``fre_eco3``, and the grade ``fre_1g25`` is
laid out anew. Each is built by ``make ECO=eco4 handoff`` or ``make
GRADE=1g25 handoff`` into ``build/fre_eco4/handoff/`` or
``build/fre_1g25/handoff/``. The node swaps the views of its four instances
and moves nothing: ``fre.lef`` of both parts is byte for byte release
1.3's (run r17).

What changes for the node:

- **Admission.** While the pair of the port with priority waits for room,
  the other port takes no pair for any bank that the waiting pair needs, so
  neither port waits while the other streams, during a flush too. The
  register map, the reset behaviour and every other rule at the ports are
  release 1.7's. The sustained figure with flushes is 1.804 pairs a cycle
  on the testbench's workload (release 1.7: 1.805).
- **New views.** Every view is the new layout's, as for release 1.7, and
  there are no spare cells. M8, M9 and V8 keep release 1.3's supply wires.
- **Clock insertion delay of ``fre_eco4``.** The mean at the registers is
  ``clk`` 294.6 ps at SS and 157.9 ps at FF, and ``cfg_clk`` 154.3 ps and
  82.0 ps (release 1.3: 281.3, 151.3, 157.1 and 83.6 ps; release 1.7: 283.7,
  152.4, 155.4 and 83.0 ps). The tree came out longer than release 1.3's
  mean, which a buffer at the root cannot shorten. A node that keeps its
  tree clocks release 1.8's registers 13.3 ps later than release 1.3's at
  SS and 6.6 ps later at FF, which takes that much setup from the outputs
  and that much hold from the inputs. Otherwise the node balances its tree
  again to these figures.
- **Timing of ``fre_eco4``.** Worst setup +38.8 ps at SS, hold +3.2 ps at
  FF and +17.9 ps at SS, port skew 23.8 ps at SS (release 1.7: 16.6 ps).
  Scan: 16 chains, the longest 770 flops. Power 83.3 mW at TT on the
  workload, static drop 9.8 mV (1.40%).

The section Speed grade 1g25 below gives the grade's figures, and run r17
gives both parts'.


Release 1.7, both parts laid out anew
-------------------------------------

Release 1.7 replaced both parts in use: ``fre_eco3`` at 1.125 GHz took the
place of release 1.6 and the grade ``fre_1g25`` that of release 1.4. At
release 1.7's commit, c266ef5, each is built by ``make ECO=eco3 handoff`` or
``make GRADE=1g25 handoff`` into ``build/fre_eco3/handoff/`` or
``build/fre_1g25/handoff/``. The node swaps
the views of its four instances and moves nothing: ``fre.lef`` of both parts
is byte for byte release 1.3's, which releases 1.5 and 1.6 kept (run r16).

What changes for the node:

- **The register port.** A counter read whose ``csr_req`` falls before its
  acknowledge now gets none, and the next request is served after it. A
  host that drops ``csr_req`` early, or holds it over a configuration reset
  and then drops it, no longer sees the next request completed by the old
  acknowledge. A counter read across a core reset returns the value taken
  before the reset or one taken after it, never a mix.
- **Admission.** While the pair of the port with priority waits for room in
  a bank, the other port takes no pair for that bank, so neither port waits
  while the other streams. The sustained figure with flushes is 1.805 pairs
  a cycle on the testbench's workload (1.809 before).
- **New views.** Every view is the new layout's: cells, wires, clock trees
  and scan chains are built anew, and there are no spare cells. ``fre.gds``,
  ``fre.v``, ``fre_lvs.v``, ``fre.spef`` and the timing views change, as do
  the masks of every layer up to M7 and V7; M8, M9 and V8 keep release 1.3's
  supply wires (the supply comparison of run r16).
- **Timing of ``fre_eco3``.** Worst setup +16.7 ps at SS, hold +2.1 ps at
  FF and +14.4 ps at SS, port skew 16.6 ps at SS against 11.1 ps in release
  1.6, and mean insertion delays at the registers of ``clk`` 283.7 ps at SS
  and 152.4 ps at FF, ``cfg_clk`` 155.4 ps and 83.0 ps (release 1.6: 281.1,
  151.5, 155.8 and 83.1 ps). Scan: 16 chains, the longest 770 flops, so a
  full load at 100 MHz takes 770 cycles. Power 83.3 mW at TT on the
  workload, static drop 9.8 mV (1.40%).

The section Speed grade 1g25 below gives the grade's figures, and run r16
gives both parts'. Release 1.6's
spare cells are gone, so a later fix of release 1.7 is a new layout or a
functional patch, not a metal-only change.


STATUS bit 3, a metal-only revision (release 1.6)
-------------------------------------------------

Release 1.6, ``fre_eco2``, is release 1.5 with STATUS bit 3 built from its
spare cells in the metal and via layers alone. It is built by ``make
ECO=eco2 handoff`` into ``build/fre_eco2/handoff/``. The node swaps the
views of its four instances and moves nothing.

What changes for the node:

- **The register map.** STATUS bit 3 reads 1 while a pair taken at a
  pair-result port waits in the port's buffer and so can still open a box.
  Before it changes a box's registers for the box's next round, software
  writes CTRL.enable = 0, reads STATUS until a read whose ``csr_ack`` rises
  36 or more ``cfg_clk`` cycles after that write returns bit 3 = 0, then
  writes the registers and CTRL.enable = 1. A read sooner than 36 cycles
  does not count for bit 3, even with bit 2 at 0; bit 3 can stay 1 while a
  held pair waits for a box that the other port has not closed, and then
  the ports must run again or the core be reset (the interface
  specification, Register port). Bit 3 is 0 three ``cfg_clk`` cycles after
  a core reset, and a configuration reset leaves it following the core.
- **The masks.** The revision changes the masks of M2, M3, M4, M5 and M6
  and of V1, V2, V3, V4 and V5, and no other (``fre_masks.txt``, measured
  from the GDS of releases 1.5 and 1.6 layer by layer). Every base layer,
  M1, M7 to M9, V0 and V6 to V8 stays as in release 1.5.
- **The timing of ``csr_rdata[3]``.** It comes from ``csr_rdata_reg[3]``
  as before, so the port's output delay and the views' clock-to-output arc
  are those of the other read-data bits; the new read path into that
  register has +538 ps or more at SS, and the crossing from the core to
  the synchronizer +715 ps against its one-``clk``-period bound (run r15).
- **New views.** ``fre.gds``, ``fre.v``, ``fre_lvs.v``, ``fre.spef`` and
  the timing views are this layout's. ``fre_lvs.v`` is the netlist for a
  top's LVS: every cell of the GDS, fill, decap and taps too, with supply
  pins.

What stays as in release 1.5:

- the cell name, outline, every pin and the pin order, and the supply
  straps, so ``fre.lef`` is byte for byte release 1.3's and release 1.5's
  (run r15);
- every cell and fill cell in its place, and every wire but those of the
  28 nets routed again;
- the clock trees: three spare flops joined leaf nets, and the mean
  insertion delays at the registers moved by 0.24 ps at most from release
  1.5's (``clk`` 281.1 ps at SS and 151.5 ps at FF, ``cfg_clk`` 155.8 ps
  and 83.1 ps, sign-off's figures); worst setup +20.0 ps at SS and hold
  +3.4 ps at FF, as in release 1.5 (run r15);
- the scan ports and the 16 chains, with the three new flops inserted:
  chain 2 has 772 flops and chain 15 303, so a full load at 100 MHz takes
  772 cycles;
- power 83.4 mW at TT on the workload and a static drop of 9.8 mV
  (1.40%).

The grade, ``fre_1g25`` (release 1.4), gets no bit 3: its STATUS bit 3
reads 0 always. Software on a node that mixes the two parts reads STATUS
bit 3 only on parts of release 1.6, or keeps to the older rule on every
part: after clearing CTRL.enable and reading bit 2 = 0, it waits until each
box it will change reads idle in STATUS (bits 4 or 8 clear) and stays idle
over reads that span the time the held pairs need to drain, which the
specification does not bound; a box opened meanwhile by a held pair keeps
the old values for one round. The register map does not tell the parts
apart: software knows each part's release from the node's bill of
materials.

Spare cells (release 1.5)
-------------------------

Release 1.5, ``fre_spare``, is release 1.3's layout with 33 groups of spare
cells in its free sites, for a later fix of the control logic in the metal
and via layers alone. It is built by ``make SPARES=1 handoff`` into
``build/fre_spare/handoff/``. The node swaps the views of its four instances
and moves nothing. The speed grade gets no spares in this release.

What stays as in release 1.3:

- the function, the register map and reset behaviour, the scan ports and
  the 16 chains in their order;
- the cell name, outline, every pin and the pin order, and the supply
  straps, so ``fre.lef`` is byte for byte release 1.3's (run r14);
- every cell of release 1.3 in its place and every wire of it: the spares
  took free sites, only fill gave way, and no net of release 1.3 was routed
  again;
- the clock trees, whose mean insertion delays at the registers moved by
  under 0.1 ps (``clk`` 281.3 ps at SS and 151.3 ps at FF, ``cfg_clk``
  157.1 ps and 83.6 ps), and the timing: worst setup at SS +19.9 ps against
  +20.0 ps, hold at FF +3.4 ps against +3.4 ps (run r14).

What the spares allow: a metal-only revision, which keeps every cell and
fill cell of release 1.5 in its place and changes only the signal routing,
V1 to V6 and M2 to M7, and M1 only by the via enclosures on the cell pins
that it reaches. The supply grid (M1, M2 and M5 to M9 shapes) does not
change. Such a revision gives the node new GDS, netlist, parasitics and
timing views with the same LEF and the same supply grid, and every layer
under M1 stays as it is. The spare-cell plan gives what a group
holds and the changes it can serve.

What differs:

- 660 spare cells (75.5 um2, 0.91% of the standard cells) take part of the
  fill, so the timing views' area is 10,545.8 um2 against 10,470.3 um2, and
  the pin capacitances and port timing are this layout's extraction (the
  reference clock arrivals in the constraints files move by under 0.3 ps).
- The spares have tied inputs and never switch, so power is 83.4 mW at TT
  on the workload as in release 1.3, and standard-cell leakage is
  0.2401 mW at SS and 0.0302 mW at TT against 0.2365 and 0.0295 mW. The
  static drop is 9.8 mV, as in release 1.3.
- ``fre.gds``, ``fre.v`` and ``fre.spef`` are new. The netlist holds the
  spares by name (``spare_<group>_<kind>_<n>``); the timing views see their
  flops as registers without a clock, because each clock pin is tied low.


Speed grade 1g25 (releases 1.4, 1.7 and 1.8)
--------------------------------------------

Release 1.4 added a faster bin of release 1.3, ``fre_1g25``: the same
function and the same pins with ``clk`` at 1.25 GHz (0.8 ns), on a layout of
its own. Releases 1.7 and 1.8 lay it out anew with ECO 3's and then ECO 4's
mends, built by ``make GRADE=1g25 handoff`` into ``build/fre_1g25/handoff/``.
The node swaps the views of its four instances and moves nothing. The
figures below are release 1.8's (run r17).

What is the same:

- the cell name (``fre``), outline, every pin with its layer, shape and
  place, the pin order on each edge, and the M8 and M9 supply straps, so
  ``fre.lef`` is byte for byte release 1.3's (checked in runs r12, r16 and
  r17);
- the register map, the reset behaviour and the boot order of release 1.3
  (CTRL.enable last), and the scan ports and their 16 chains;
- ``cfg_clk`` at 250 MHz, scan shift at 100 MHz, and the port delays outside
  the block: 355 ps at the pair-result ports, 445 ps at the packet port and
  2.0 ns at the register port, so that the block keeps 445 ps for the pair
  ports and 355 ps for the packet port at 0.8 ns.

What differs:

- ``clk`` is 0.8 ns in ``fre_ss.sdc`` and ``fre_ff.sdc`` and in the timing
  views, whose port timing is the new layout's (the stand-alone constraints match the block's port slacks within 0.001 ps at SS and FF).
- The mean clock insertion delay at the registers, to which the node
  balances its tree, is held near release 1.3's by a buffer at each clock
  root, but an LVT tree cannot match both corners:

  .. list-table::
     :header-rows: 1
     :widths: 25 25 25 25

     * - Clock
       - Corner
       - Release 1.3 (ps)
       - Grade (ps)
     * - ``clk``
       - SS
       - 281.3
       - 264.3
     * - ``clk``
       - FF
       - 151.3
       - 157.2
     * - ``cfg_clk``
       - SS
       - 157.1
       - 150.6
     * - ``cfg_clk``
       - FF
       - 83.6
       - 85.6

  A node that keeps its tree clocks the grade's registers 17.0 ps earlier
  than release 1.3's at SS, which takes that much from the inputs' setup
  and gives it to the outputs, and 5.9 ps later at FF, which takes that
  much hold from the inputs. Otherwise the node balances its tree again to
  these figures.
- Power is 91.3 mW at TT on the workload at 1.25 GHz (release 1.3:
  83.4 mW at 1.125 GHz), and the block's static drop is 10.6 mV
  (1.52% of the 0.7 V supply of sign-off's drop analysis, 1.69% of
  0.63 V). That leaves the node's grid 8.3 mV of the 18.9 mV that 3% of
  0.63 V allows, against 9.1 mV with release 1.3.
- The cells are mostly RVT with LVT on the faster paths (81.1% RVT, 18.5%
  LVT and 0.4% SLVT of 47,192 cells), so standard-cell leakage is 0.2582 mW
  at SS and 0.0151 mW at FF, against release 1.3's 0.2365 mW at SS. The
  register files' leakage is unchanged.
- ``fre.gds``, ``fre.v`` and ``fre.spef`` are new.

The trial placement of four copies (``make GRADE=1g25 trial``) and the
stand-alone constraints check passed on the grade's views (two R0 and two MY
copies, all 2,216 pins routed with no violation; 554 ports and 1,016 slacks
within 0.001 ps, run r17).


Changes in release 1.3
----------------------

Release 1.3 changes two things at the register port, as an ECO on release
1.2's routed layout (the plan of ECO 1):

- CTRL.enable resets to 0. After power-up, and after any configuration
  reset, both pair-result ports stay closed until the host writes
  CTRL.enable = 1. The host's boot sequence must now write that bit, after
  DEST_ID, BOX_SIZE and TILE_COUNT, so that no pair is taken with the reset
  values of those registers. STALL_CYCLES counts the cycles in which a pair
  is offered before then. A configuration reset alone during traffic now
  closes both ports within 32 ``cfg_clk`` cycles plus one ``clk`` cycle of
  ``cfg_rst_n`` rising, and a box that opens after that, by a pair already
  taken, samples the reset values. The host avoids that by clearing
  CTRL.enable and waiting for STATUS bit 2 to read 0 before such a reset.
- STATUS bit 2 reads the enable that the core applies to ``prN_ready``. It
  reads 0 in a core reset and until the core has loaded a bundle with
  CTRL.enable set, and follows a CTRL write within 36 ``cfg_clk`` cycles.

The interface specification gives the bounds and the cases where requests
meet. For the node's top:

- ``fre.lef`` is byte for byte release 1.2's: the outline, pins, their
  layers and order, the obstructions and the supply pins are unchanged.
- No placed cell of release 1.2 moved, and the clock trees' buffers, root
  nets and their wires are unchanged. Three flops were added on existing
  leaf nets, whose wires were routed again with two other leaf nets that
  gave way. The mean insertion delays moved by 0.8 ps at most (``cfg_clk``
  at SS, the table below).
- ``fre.gds``, ``fre.v``, ``fre.spef`` and both timing views are new and
  replace release 1.2's. In ``fre_ss.sdc`` and ``fre_ff.sdc`` the port delays
  of the functional ports moved by 1.8 ps at most, and the separate delays of
  a few ``scan_out`` ports by up to 8 ps. The stand-alone constraints check
  and the trial placement of four copies passed on the new set.
- Scan chain 2 has 771 flops and chain 15 has 301, so a full load takes 771
  shift cycles.


Views
-----

``make ECO=eco1 handoff`` writes release 1.3's hand-off set into
``build/fre_eco1/handoff/`` from ECO 1's final database, and ``make handoff``
writes release 1.2's into ``build/fre/handoff/``. Every file comes from the
committed sources; none is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``fre.gds``
     - layout with the kit's cells merged; the eight register files are empty
       cells of their own name, to be replaced by the memory views at the
       top's GDS merge
   * - ``fre.lef``
     - abstract: outline, ``SYMMETRY Y``, pins on their layers, obstructions
       on M1 to M7 over the whole block, supply pins on the M8 and M9 straps
   * - ``fre_ss.lib``, ``fre_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written in a session
       with only that corner's libraries and the block's extracted parasitics
   * - ``fre_ss.sdc``, ``fre_ff.sdc``
     - the block's functional constraints for each corner, with every port
       delay a plain number against its clock, for propagated clocks
   * - ``fre.v``
     - final netlist, with the scan chains
   * - ``fre.spef``
     - extracted parasitics of the final layout

The port budgets of the specification count from the mean clock arrival at
the block's registers. The hand-off stage writes them out as numbers, measured
after the clock tree at each corner, so the constraints read nothing but
themselves. A fresh session that reads only the hand-off netlist, parasitics,
the kit's Liberty and one of these files finds no unconstrained endpoint or
input, no constraint that matches nothing, and the same setup and hold slack
at every port, within 1 ps, as the block's own constraints give.


Placement
---------

The die is 117.504 x 172.8 um. The long edges carry the data pins: the pair
result ports on the west edge, the packet port on the east edge. The register
port, both clocks, both resets and the scan ports are on the south edge, and
the north edge has no pins. Edge pins are on M4 and M6 (west, east) and M5
(south), each on the kit's routing tracks (M4 and M5 at 0.012 um plus a
multiple of 0.048 um, M6 at 0.016 um plus a multiple of 0.064 um). The first
row is at y = 2.16 um in orientation N.

The abstract declares ``SYMMETRY Y``, and the block may be placed in R0 or MY.
MX and R180 are not allowed, because no mirror about a horizontal line keeps
both the M4 and the M6 pins on their tracks.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Orientation
     - Origin x (um)
     - Origin y (um)
   * - R0
     - a multiple of 10.8
     - a multiple of 8.64
   * - MY
     - 2.808 plus a multiple of 10.8
     - a multiple of 8.64

The pins stay on the tracks and the rows in step on a finer grid (R0 x a
multiple of 0.432 um, MY x at 0.216 um plus a multiple of 0.432 um, y a
multiple of 8.64 um, the common multiple of the M4 and M6 pitches and a row
pair). The coarser x grid of the table also puts the supply straps of every
copy on one top grid, as the next section shows. A y origin that is a
multiple of 43.2 um does the same for the M8 straps.

Signals route inside the block on M1 to M7 only, and the block obstructs M1
to M7 over its whole outline, so every pin is reached from outside the edge.
We keep at least 10 um between two facing pin edges and 8.64 um below the
south edge. In trial placements with narrower channels, made on the
abstract of run r3's layout, whose long edges were 2.4% longer than release
1.1's and carried the same pins in the same order, the 516 nets between two
packet edges routed clean at 8.4 um, needed repair of 279 early violations
at 6.3 um, and overflowed global routing at 5.4 um.

The trial placement (``make ECO=eco1 trial``, run r8, as ``make trial`` in
run r7) read only the kit and the hand-off LEF and Liberty, placed two copies in R0 and two in MY on this grid
with one top M8 and M9 grid over the whole floor, and routed all 2,216 signal
pins of the four copies to top pins with no router violation.


Power
-----

VDD and VSS are pins on the block's M8 and M9 straps, which run over an M7,
M6 and M5 mesh down to the rails. The straps are 1.6 um wide and 5.4 um
apart, VSS and VDD in turn, in block coordinates:

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Layer
     - Net
     - Strap centres (um)
     - Extent (um)
   * - M9
     - VSS
     - x = 6.156 + 10.8k, k = 0 to 10
     - y = 2.151 to 170.649
   * - M9
     - VDD
     - x = 11.556 + 10.8k, k = 0 to 9
     - y = 2.151 to 170.649
   * - M8
     - VSS
     - y = 6.156 + 10.8k, k = 0 to 15
     - x = 2.888 to 114.956
   * - M8
     - VDD
     - y = 11.556 + 10.8k, k = 0 to 14
     - x = 3.912 to 112.456

Nothing lies above M9, so the top's M9 straps can only land on the block's
own straps. With every copy on the grid of the placement table, one top grid
serves all four: VDD M9 straps centred at x = 0.756 + 10.8j and VSS at
x = 6.156 + 10.8j in top coordinates, 1.6 um wide. An R0 copy at x = X then
has its VDD straps at X + 11.556 + 10.8k and an MY copy at
X + 2.808 has them at X + 0.756 + 10.8k, both on the top's VDD straps. The
top's M8 straps follow the same pattern in y where they cross the blocks.
The top places no M8 to M9 via over a block, since the block has its own.

The block's static drop, with its M9 pins as ideal sources, is 9.8 mV on
VDD (1.40% of the 0.7 V supply of sign-off's drop analysis) on the
signed-off workload (83.4 mW, 1.5 mW for each register file, run r8; 83.6
mW in run r7). The
specification's 3% limit covers the block and the top together, since their
drops add, and holds at SS, 0.63 V, where it is 18.9 mV. The node's grid
therefore has 9.1 mV (1.44% of 0.63 V) for its path to the block's M9 pins.
Power and drop rest on the register file's typical-only model and are
estimates.


Clocks, resets and timing
-------------------------

``clk`` (1.125 GHz) and ``cfg_clk`` (250 MHz) are asynchronous to each other.
Each has its own tree inside the block. The node balances its tree to the
mean insertion delay at the block's registers (run r8, with release 1.2's of
run r7 for comparison):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - SS (ps)
     - FF (ps)
   * - ``clk``
     - 281.3 (281.3)
     - 151.3 (151.3)
   * - ``cfg_clk``
     - 157.1 (156.3)
     - 83.6 (83.2)

The port budgets (355 ps on the pair ports, 445 ps on the packet port, 2.0 ns
on the register port) count from that arrival.

``rst_n`` and ``cfg_rst_n`` are asynchronous and may change at any time; each
passes a two-flop synchronizer in its own domain, so each clock must run while
its reset is low.

Hold at the ports is met with the port delays of the specification at a
minimum of 0. A top that delivers data earlier than the clock's mean arrival
must check hold at the block's inputs against the FF model.


Scan
----

``scan_en`` must be held low in functional mode. In scan shift it is high and
both clocks run at 10 ns (100 MHz). The 16 chains run from ``scan_in[k]`` to
``scan_out[k]``, and every chain inverts, since the scan flops have only a QN
output.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Chains
     - Flops each
     - Clock
   * - 0, 1, 3 to 8, 10 to 14
     - 770
     - ``clk``
   * - 2
     - 771
     - ``clk``
   * - 9
     - 756
     - ``clk``
   * - 15
     - 301
     - ``cfg_clk``

A full load takes 771 shift cycles (770 in release 1.2). The tester must meet the shift mode's
port budgets of the specification, 2.0 ns for ``scan_in`` setup and for
``scan_out`` valid, counted from the mean clock arrival above, with 0 hold.
Shift setup has 7.4 ns of slack at SS on the chains inside the block (run r8).
The chain order inside the block follows the clock tree's leaf nets and is
written by the layout flow, so it changes with each layout; the order of
release 1.3 is the one in its final netlist. ECO 1 put its new flops each
right after a neighbour on the same leaf clock net.


Register files
--------------

The eight ``fakeregfile_128x64`` instances are empty cells of that name in
``fre.gds``, and the top's merge must supply their layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Instance
     - Orientation
     - Role
   * - ``u_bank0.u_sram_low.u_macro`` to ``u_bank3.u_sram_low.u_macro``
     - MY
     - each bank's x and y force sums
   * - ``u_bank0.u_sram_high.u_macro`` to ``u_bank3.u_sram_high.u_macro``
     - R0
     - each bank's z force sums
