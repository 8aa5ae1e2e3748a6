Kniphofia-FRE release 1.5: spare cells for metal-only changes
=============================================================

Release 1.5 (``fre_spare``) is release 1.3's routed layout with groups of
spare cells placed in its free sites. The function, pins, outline, clock
trees, placement and timing stay those of release 1.3. The spares drive
nothing today. They are there so that a later fix of the control logic can
be built from them in the metal and via layers alone, keeping every cell and
fill cell where this release puts it. Release 1.5 has no RTL, constraint,
model or testbench change, and reads release 1.3's sources (release 1.2's
with ECO 1's patches) and its patched testbench.


What the spares are for
-----------------------

The spares serve small changes of control logic in either clock domain:

- a changed condition in the tile tracker, the admission or the compactor,
  such as a term added to or removed from a state transition, an enable or a
  count compare;
- an inverted or gated control (a wrong polarity, a missing qualifier);
- a register or counter bit added to a control state or a counter;
- a new STATUS bit that crosses from ``clk`` to ``cfg_clk``, through a launch
  flop in the core domain and a two-flop synchronizer in the configuration
  domain, and a read select into ``csr_rdata`` (STATUS bit 3 reads 0 today and
  is the free bit nearest the existing ones);
- a hold or slew repair on a path that a later change makes short or slow.

A datapath change (the accumulate, the flit packing, the 32-bit sums) needs
far more logic than a group holds and is not in scope. Such a fix needs a new
layout.


Contents of a group
-------------------

A group holds the cells that the changes above take most often, drawn from
the cells that the layout already uses, in the threshold voltage of most of
its logic (RVT), with two SLVT gates for the paths that RVT cannot serve.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 10 38

   * - Kind
     - Cell
     - Count
     - Area (um2)
     - Use
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 0.729
     - register or counter bit, launch flop, synchronizer stage; the scan
       flop of every register, so that it can join a chain
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.087
     - inversion, the flops' QN polarity
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.175
     - gating, decode
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.175
     - gating, decode
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_R``
     - 1
     - 0.088
     - term added to a condition, read select into a held value
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 0.131
     - two-input multiplexer with an inverter, read multiplexer bit
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 0.160
     - counter bit, compare
   * - ``and2``
     - ``AND2x2_ASAP7_75t_R``
     - 1
     - 0.088
     - qualifier
   * - ``or2``
     - ``OR2x2_ASAP7_75t_R``
     - 1
     - 0.088
     - term added to a condition
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - 0.146
     - hold delay, the cell that the ECO stage's hold repair uses most
   * - ``bufx4``
     - ``BUFx4_ASAP7_75t_R``
     - 1
     - 0.102
     - slew repair, a longer new net
   * - ``nand2slvt``
     - ``NAND2x2_ASAP7_75t_SL``
     - 1
     - 0.146
     - a gate on a path with little setup slack (8 to 15 ps at SS)
   * - ``nor2slvt``
     - ``NOR2x1_ASAP7_75t_SL``
     - 1
     - 0.088
     - likewise
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 0.044
     - ties every input of the group today
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 0.044
     - a constant 1 for a change (an AND used as a buffer, a set input)

The tie cells are LVT, as are all 645 tie cells of the layout. A group is 20
cells and 2.289 um2. Two flops per group give three flops
within reach of the register port (the core-domain launch flop in the group
of ``u_config_sync``, the two synchronizer stages in the group of ``u_csr``)
and a spare state or counter bit near every unit. There is no spare clock
gate: a changed register takes the gated leaf clock of its neighbours. There
is no spare reset flop either: the design's registers reset synchronously,
so a spare flop's reset is a gate in its D path (``and2`` or ``nor2``).

What a group can do sets the size of a fix:

- **Hold.** ``BUFx2`` takes 14 to 25 ps at FF (10 to 20 ps slew, 1 to 6 fF),
  so a group repairs one endpoint that needs 20 to 35 ps with its two
  buffers, or about three that need 10 to 15 ps with the buffers and the
  ``bufx4`` and ``and2``. A hold repair across a bus (the 16 write-data
  inputs into DEST_ID, say) needs 16 to 28 buffers and is not a metal-only
  change.
- **Setup.** An added gate costs 8 to 15 ps at SS in SLVT and 20 to 35 ps in
  RVT, and a spare lies some microns from the logic it joins. With the ECO
  stage's 6.1 ps setup margin, an endpoint under about 25 ps of setup at SS
  can take no spare at all. In release 1.3 that is one endpoint, the store
  clock-gate enable of ``g_store[3]`` in the compactor from ``pkt_ready``
  (20.0 ps, the design's worst path at sign-off, run r8). The other store
  gates (27.2 to 32.8 ps) take an SLVT gate only, the rest of the compactor
  has 57 ps or more, and the tracker (127 ps or more), the configuration
  synchronizer (231 ps) and the register port (602 ps) take any kind.


Number, place and size
----------------------

The groups are found and placed by query on release 1.3's final database,
from the data flow:

- one group at the median position of the cells of each control unit:
  ``u_csr`` (register port) and ``u_config_sync`` (configuration
  synchronizer) in the south band, ``u_tracker``, ``u_admission`` and
  ``u_compactor`` (which sits at the east edge);
- one group beside each bank tile's control, at the median position of the
  tile's address and valid registers and the clock gates of its pipeline
  (``u_bankN.*address_reg*``, ``*valid_reg*``, ``u_bankN.u_<stage>_gate``),
  which lie in the channel between the tile's two SRAMs; the queue entries'
  gates in the west band are left out;
- one group at the centre of each square of a grid over the core, 4 columns
  by 6 rows of 28.296 x 28.080 um, in every square that holds a standard
  cell. On release 1.3 every square does, so there are 24.

A unit's position comes from its named cells, its registers and clock
gates, since most synthesized gates have flat names. That is 9 plus 24, 33
groups, 660 cells and 75.54 um2, 0.91% of release 1.3's 8,268.8 um2 of
standard cells (run r8). Utilization rises by 0.40 points of the core. The
spares' inputs are constant, so they add leakage and no switching power.
From Liberty, the RVT cells of a group leak about 38 nW at SS and the two
SLVT gates more; ``make measure`` and sign-off give the figure, which is a
few microwatts against release 1.3's 0.24 mW of standard-cell leakage at SS.

A centre that falls on an SRAM or its halo moves to the nearer side of the
column, 1 um clear of the halo (five centres of the east column, 1.26 um
each). A standard cell in a grid square is at most 14.15 + 14.04 = 28.2 um
(Manhattan) from the square's centre. We bound the distance from every
standard cell to the nearest spare of each kind by **32 um**, which leaves
3.8 um for legalization and the group's own extent. A group whose centre
falls in the channel's filled slice rows (``g2_1``, ``g2_2``) spreads further,
but the farthest cells lie elsewhere, and ``make measure`` judges the bound
on the layout. Removing an interior group leaves every cell within the
bound, because the next groups are one pitch away, so the measurement's bad
case removes the corner group ``g0_0``, whose cells then lie about 52 um
from the nearest spare.

.. image:: figures/fre_spare_map.png
   :width: 400

The map shows the spares (red) among the standard cells (grey) and the
SRAMs (blue) of run r14's layout, drawn by ``make SPARES=1 figures``.


What the spares do now
----------------------

- Every input of a group (D, SI, SE and CLK of the flops, every gate input) is
  tied to the group's ``tielo``. The ``tiehi`` output and every spare output
  are left open.
- No spare is on a scan chain or a clock net. The clock trees, the chains and
  their order are release 1.3's, so the scan shift check runs on release
  1.3's chain list. Sign-off's ``frozen`` check counts each spare flop as a
  register added to the clock tree, although its clock pin is tied, so
  ``clock_tree`` lists ``spare_*_flop_*`` under ``except``; every other cell,
  place and sink of the trees is compared.
- Instance names share the prefix ``spare_`` and give the group and the kind:
  ``spare_<group>_<kind>_<n>``, for example ``spare_csr_flop_0`` or
  ``spare_g2_5_nand2_1``. The groups are ``csr``, ``sync``, ``tracker``,
  ``admission``, ``compactor``, ``bank0`` to ``bank3`` and ``g<column>_<row>``
  from the south-west corner. Each group's tie net is ``spare_<group>_tie``.
- Sign-off's ``equiv`` and ``rtl`` checks must prove the final netlist with
  the spares equal to release 1.3's synthesized netlist and RTL. On the first
  layout with spares they did (run r13), the spare flops driving nothing.
- The four-state reset check watches the control and data outputs, which
  no spare reaches, so it runs on the final netlist unchanged.
- A timer finds the spare flops' clock pins unclocked, since a tie is no
  clock (``check_setup``). The stand-alone constraints check of the hand-off
  views lists them and fails on any other finding; how sign-off's
  ``constrained`` check takes them is recorded in run r13.


Insertion stage
---------------

``flow/spares.tcl`` runs on release 1.3's final database (``make SPARES=1
spares``), with its settings in ``flow/spare_settings.tcl``:

1. Remove the filler and decap cells, as the ECO 1 patch did. Every other
   cell keeps its place, and the finish fills again.
2. Compute the targets by query as above and create the 33 groups, each cell
   at its group's target.
3. Lock every cell of release 1.3 and legalize; the stage fails if a release
   cell moved.
4. Create one tie net per group and connect every spare input to it.
5. Route the tie nets with an incremental global and detailed route while
   every net of release 1.3 is held as a special net, its shapes as special
   wires, so that the router can move none of them. Each net gets its own
   wire back afterwards.
6. A spare that the router cannot reach without a wire of the release, or
   whose own metal touches one (the scan flop has M2 inside), is named by the
   router's violations. Its site is blocked, it is legalized again with every
   other cell locked, and its tie net is routed anew, up to 12 times. The
   stage fails on a violation left after that.
7. Write the database and a report of the groups, their targets, boxes and
   displacement, and the spares moved.

The ECO stage then extracts and times the layout. A build of spares may not
repair, so the stage runs in a time-only mode (``FRE_ECO_TIME_ONLY``): it
writes the endpoint lists, fails on a negative slack or a slew or
capacitance violation, and passes the database on unchanged; misses of its
repair margins are left to sign-off. The same mode serves a later metal-only
change. The finish fills, and the hand-off views follow as for every
release. The base release's final database is built by its own make first
(``make ECO=eco1 final``).

Timing is read before and after: sign-off's worst setup at SS, TT and FF and
hold at FF and SS of ``fre_eco1`` and ``fre_spare``, and the ECO stage's
endpoint lists of both builds. The ECO stage's worst FF hold is 4.72 ps on
release 1.3, 0.22 ps over its repair margin, so its margin is no test here.
The new wires are tie nets, which never switch, and no wire of the release
moves, so only coupling to the new wires can move a slack. We take the
noise as the change of the worst slacks between two extractions of nearly
the same layout and expect it well under 1 ps; the run record gives both
sets.


Goals
-----

- ``cells_added`` at most 660, the groups' cells. The ECO stage adds nothing.
- ``cells_removed`` 0.
- ``nets_rerouted`` at most 33, the tie nets: every wire of the release is
  kept.
- The die goal of ``fre_eco1`` (20,305 um2).

``[frozen]`` starts from release 1.3's final DEF and keeps ``pins``,
``pin_order``, ``outline``, ``clock_tree`` (spare flops excepted) and
``placement``.


A metal-only change
-------------------

A later fix is built on this release's final database and keeps every cell
and fill cell where it is, so its ``[frozen]`` table keeps ``base_layers``,
``clock_tree`` (with the spare flops that it uses as new sinks under
``except``), pins, pin order and outline against release 1.5, and holds
``layers`` M8, V8 and M9 (and V7) unchanged. The router changes V1 to V6
and M2 to M7, and M1 only by the VIA12 enclosures on the cell pins it
reaches. The supply shapes on M1, M2 and M5 to M7 are not touched.

1. **Change as a delta.** The fix is written as a small change of release
   1.5's netlist that reuses its nets, found by query: a decode that exists
   (the STATUS read decode is one net), a multiplexer's output, a register's
   output. The changed RTL is resynthesized only as the reference that
   ``equiv`` proves the delta against, and the comparison of ECO 1 only
   lists the registers that changed. A cone copied from resynthesis does not
   fit: ECO 1's STATUS bit 2 copied 76 cells of kinds that a group lacks.
2. **Choice by query.** Each cell of the delta takes a free spare of its kind
   (``spare_*_<kind>_*`` whose output has no net) nearest to the centre of
   the pins it joins. A spare flop has only QN, so each stage gets an
   inverter, as ECO 1's flops have, to keep the RTL's state for ``equiv``.
3. **Disconnect and connect.** The chosen spares' inputs are disconnected
   from their tie net and connected to the delta's nets; the changed
   register's D is disconnected from its old logic, and the gates that then
   drive nothing stay in place with their outputs open and are named in the
   change's report.
4. **Clock.** A spare flop takes the leaf clock net of the nearest register of
   its domain that no clock gate drives (or the gated leaf of the register it
   joins, if the change keeps that register's enable), and sign-off's clock
   checks judge the leaf's skew.
5. **Scan.** A spare flop joins the chain of that register right after it:
   its SI from the register's QN, the successor's scan link from the new flop,
   SE from the register's SE net. The scan shift check runs on the new chain
   list. A first synchronizer stage, taken from the crossings list rather than
   by name, never gets a successor in a chain other than its second stage,
   so the crossing keeps its structure.
6. **Routing.** The changed nets, the tie nets that lose pins among them, are
   routed again with the incremental global and detailed route, every cell
   locked and every other net held. No filler is removed or placed. Later
   sessions set ``dont_touch`` on ``spare_*``.
7. **Timing.** The ECO stage in its time-only mode extracts and times the
   change. A miss is repaired with spares by a further metal change (a spare
   ``buf`` for hold, ``bufx4`` for slew), and sign-off judges the result.
8. **Checks.** Sign-off's ``frozen`` with ``base_layers`` and ``layers``,
   ``equiv`` and ``rtl`` against the changed RTL and its resynthesis, the
   crossings with the new synchronizer listed, timing, DRC and LVS of the new
   GDS, and the project's scan shift, reset, slack comparison and supply
   comparison.

The new STATUS bit 3, worked through on release 1.3's netlist, takes eight
spares: the launch flop and a reset gate (``nor2``) from the group of
``u_config_sync``, the two synchronizer flops and two inverters from the
group of ``u_csr`` (8.6 um away), a third inverter from ``sync`` or
``tracker``, and one ``ao21`` that joins the existing STATUS decode net, the
synchronized bit and the old hold term of ``csr_rdata_reg[3]``. A change that
needs more than the spares within reach, or a kind that the groups do not
hold in the needed number, is not a metal-only change.


Results
-------

Run r14 is the layout of the release (``make SPARES=1``, 8 threads) and
its sign-off, ``SIGNOFF PASS fre_spare: 29 passed``, with lock, frozen and
goals compared and the record written. Release 1.3's figures are run r8's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (r8)
     - Release 1.5 (r14)
   * - setup at SS, TT, FF (ps)
     - +20.0, +139.3, +205.4
     - +19.9, +139.4, +205.3
   * - hold at FF, SS (ps)
     - +3.4, +15.0
     - +3.4, +14.9
   * - port skew (ps)
     - 11.1
     - 11.1
   * - placed cells, cell area
     - 46,032, 8,268.8 um2
     - 46,692, 8,344.3 um2
   * - utilization
     - 55.8%
     - 56.2%
   * - spares
     - none
     - 660 in 33 groups, 75.5 um2
   * - cells added, removed, nets routed again (sign-off)
     - 79, 8, 155 (ECO 1 on release 1.2)
     - 627, 0, 33
   * - wire length, vias
     - 360,478 um, 594,296
     - 360,958 um, 596,427
   * - standard-cell leakage at SS, TT (mW)
     - 0.2365, 0.0295
     - 0.2401, 0.0302
   * - power at TT on the workload, static drop
     - 83.4 mW, 9.8 mV (1.40%)
     - 83.4 mW, 9.8 mV (1.40%)
   * - largest distance to a spare of each kind
     - none
     - 28.0 to 30.1 um (bound 32 um)

No slack moved by more than 0.16 ps (hold at SS), well within the 1 ps that
we took as the extraction's noise. The ECO stage's endpoint lists of both
builds give the same worst slacks to 0.2 ps.


What stays open
---------------

- The method above was first used by ECO 2 (release 1.6, the plan of ECO
  2): eleven spares, 28 nets routed again and only M2 to M6 and V1 to V5
  changed. One spare there, an ``ao21`` beside the register it was to drive,
  could not be reached without a wire of the release, so the stage passes
  such a spare over and takes the next nearest.
- The compactor's store clock-gate enable of ``g_store[3]`` (20.0 ps at SS)
  can take no spare, and the other store gates only an SLVT one.
- A group repairs the hold of one to three endpoints, so a hold repair
  across a bus is not a metal-only change.
- Sign-off counts 627 added cells for the 660 spares placed; the 33 it
  leaves out are the tie-high spares, which have no signal connection, and
  the hand-off netlist writes them without pins (the release notes,
  Release 1.6).
- Each group's tie net holds its 38 spare inputs, so using one spare routes
  the group's tie net again.
