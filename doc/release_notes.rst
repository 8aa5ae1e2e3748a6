Kniphofia-FRE release notes
===========================

Release 1.4
-----------

Release 1.4 adds the speed grade ``fre_1g25``: release 1.3's function with
the core clock at 1.25 GHz (0.8 ns), pin for pin with release 1.3, as a new
layout of the same RTL (the plan of the grade). Release 1.3 stays as
released: ``make final`` still rebuilds release 1.2 and ``make ECO=eco1
final`` release 1.3, byte for byte, and both still sign off. Release 1.4 is commit 5c0d4c2, and run r12 is
its layout. ``make signoff`` in a fresh clone of it ended in SIGNOFF PASS
for ``fre``, ``fre_eco1`` and ``fre_1g25`` with the locked limits and the
record compared (the grade: setup +15.2 ps at SS, hold +3.7 ps at FF at
0.8 ns), and ``signoff run --release`` then passed (``SIGNOFF PASS fre_1g25: 30 passed``, 28 minutes) on
``fre_1g25``.

It adds:

- ``make GRADE=1g25``, which builds the grade from synthesis in
  ``build/fre_1g25``, and ``signoff/fre_1g25.toml`` with the grade's locked
  limits and a ``[frozen]`` table that holds its pins, pin order and outline
  to release 1.3's;
- one set of constraints for both speed grades, with the core period and
  the admission budget from the environment and the released values as
  defaults;
- LVT as the base flavour, the clock gates in LVT, a buffer at each clock
  root that holds the insertion delay near release 1.3's, and a leakage
  recovery stage that swaps cells with slack back to RVT on the routed
  design;
- the hand-off views of the grade, whose LEF is byte for byte release 1.3's.

Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 1, two changes at the register port
built into release 1.2's routed layout (the plan of ECO 1). The outline,
pins and their order, the abstract (``fre.lef``, byte for byte), the
placement of every cell of release 1.2, the clock trees' buffers and root
wires, the macros, slices and supply straps are unchanged. The committed
sources of release 1.2 are unchanged too, and the change is a set of
patches in ``eco/`` that the build applies to a copy. ``make final`` still
rebuilds release 1.2, and ``make ECO=eco1 final`` builds release 1.3 on it.
Release 1.3 is commit 87aa74e. Run r8 rebuilt it in a fresh clone with
``make signoff``, which ended in SIGNOFF PASS for ``fre`` and ``fre_eco1``
with the locked limits and the record compared, and ``signoff run
--release`` then passed on both.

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
is listed in the README.

Release 1.2
-----------

Release 1.2 is the same function as release 1.1, on the same outline,
closed on extracted parasitics. The RTL, ``QUEUE_DEPTH`` (16), the ports,
the pin sides, the timing targets and the testbench are unchanged. Release
1.2 is commit bd98e17, named by its commit as the releases before it are.
Run r7 rebuilt it in a fresh clone with ``make signoff``, which ended in
SIGNOFF PASS with the locked limits and the record compared, and
``signoff run --release`` then passed on the same build.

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
placement is made as before. What stays open is listed in the README.

Release 1.1
-----------

Release 1.1 is the same function as release 1.0 on a smaller block. The
RTL, ``QUEUE_DEPTH`` (16), the ports, the timing targets and the
testbench are unchanged. Release 1.1 is commit 25cd53e. Like 1.0, it is
named by its commit, since the repository holds no tag for it either. Run
r6 rebuilt it in a fresh clone with ``make signoff``, which ended in
SIGNOFF PASS with the locked limits and the record compared, and
``signoff run --release`` then passed on the same build.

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
stays open is listed in the README.

Release 1.0
-----------

Release 1.0 is the hard macro ``fre`` built from commit f6057eb. The
repository holds no tag for it, so the release is named by that commit, from
which ``make signoff`` still builds it. Run r5 rebuilt it in a fresh clone
from synthesis to GDS with ``make signoff`` and ended in SIGNOFF PASS with
the locked limits compared.
``signoff run --release`` then passed on the same build with nothing open.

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

What stays open is listed in the README. In short, three mutants of the draw
survive with no test that catches them, no top has yet been timed with the
hand-off views, and the hand-off views rest on one extraction and on the
register file's typical-only view.

The next work is area recovery, prepared by the measurements of run r4. Most
hold buffers exist for the 15 ps hold margin of the repair, and the east band
of the floorplan is at about half the density of the west band.
