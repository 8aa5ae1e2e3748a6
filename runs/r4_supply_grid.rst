r4: supply grid at half the pitch, and measurements of the signed-off layout
============================================================================

A reading of run r3's layout raised five questions, each answered by a
measurement here. The only change to the design is the M8 and M9 straps of
the supply grid. The RTL, the outline, the 56% utilization and every other
setting are as in r3.

The layout was rebuilt from the floorplan with ``make handoff`` (four
threads), and ``signoff run --only ir,grid,slack,electrical,clocks,corners,
parasitics,drc,lvs,routing,placement -j 8`` ran on it. ``make measure`` gave
the cell counts, the hold buffer classes and the band areas. The build before
the change was made from commit 2e7c359 and equals r3's layout (55,128 placed
cells and the same drop). The build after it is that of commit 134b099.


IR drop by layer
----------------

The block's drop is read with its M9 pins as ideal sources, as sign-off reads
it. To see where it is taken, we ran the drop analysis script of the
sign-off run again, outside the repository, on the same database and
currents with the resistance of the upper layers and their vias set to zero,
one layer at a time from the top. Each step's
difference is that layer's share of the worst drop.

.. list-table::
   :header-rows: 1

   * - Layers and vias
     - Share before (mV)
     - Share after (mV)
   * - M8 and M9
     - 3.7
     - 1.0
   * - M7
     - 4.3
     - 1.9
   * - M6
     - 3.2
     - 3.2
   * - M5
     - 3.7
     - 3.6
   * - M4
     - 0.3
     - 0.3
   * - the rails and below
     - 2.8
     - 2.8
   * - worst drop, VDD
     - 18.0 (2.57%)
     - 12.9 (1.84%)

The worst instance is a low register file in both cases (bank 1 before, bank
2 after). Its 2.1 mA enters through the M5 straps over it and the M6 straps
that cross them, and the current of the whole column reaches them through M7
and M8. Before the change, the M8 straps of each net stood 21.6 um apart and
fed the M7 straps only there. Halving the pitch of M8 and M9 to 10.8 um for
each net quarters the drop along both, and the straps' share of the two
layers rises from 15% to 30%. M8 and M9 carry nothing else, so routing is
untouched. The worst standard cell drops 5.8 mV after the change, against
11.2 before. What is left at the register files sits in M5 and M6, which are
signal layers, and is left for the area work.

The same change puts VSS and VDD 5.4 um apart in turn, with the first strap
centre 6.156 um from the die's edge. A copy mirrored about the y axis then
lands on the same top grid as an unmirrored copy (see the trial placement in
the integration notes).

The checks on the new layout::

  PASS  placement    4 of 4 items passed, 22 s
  PASS  grid         7 of 7 items passed, 74 s
  PASS  lvs          7 of 7 items passed, 240 s
  PASS  electrical   13 of 13 items passed, 365 s
  PASS  parasitics   3 of 3 items passed, 369 s
  PASS  slack        36 of 36 items passed, 372 s
  PASS  corners      11 of 11 items passed, 372 s
  PASS  routing      6 of 6 items passed, 735 s
  PASS  drc          3 of 3 items passed, 1183 s
  PASS  ir           2 of 2 items passed, 1230 s
  PASS  clocks       16 of 16 items passed, 1405 s

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - IR drop, VDD
     - 2.57% (18.0 mV)
     - 1.84% (12.9 mV)
   * - IR drop, VSS
     - not recorded
     - 1.62% (11.3 mV)
   * - setup, func, SS, TT and FF (ps)
     - +40.5, +159.3, +220.2
     - +38.1, +160.8, +220.7
   * - hold, func, FF, TT and SS (ps)
     - +12.0, +15.9, +20.1
     - +12.3, +16.9, +25.4
   * - shift setup, SS (ps)
     - +7,338
     - +7,337
   * - placed cells
     - 55,128
     - 55,090
   * - wire length (um)
     - 381,820
     - 381,433
   * - DRC, router violations
     - 0, 0
     - 0, 0

The node's grid now has 1.16% of the supply (8.1 mV) for its path to the
block's M9 pins, against 0.43% before.


Hold buffers
------------

Hold repair names its buffers ``hold<N>``, and the measurement traces each
chain of them from its start to its end. Of 7,388 hold buffers (580 um2, 6.5%
of the cell area), 6,342 lie between one scan flop's QN and the next flop's
SI.

.. list-table::
   :header-rows: 1

   * - Path class
     - Buffers
   * - scan QN to SI
     - 6,342
   * - input port to register
     - 455
   * - register to SRAM input, or to SRAM input and register alike
     - 257
   * - register to register, or to a register and a scan input alike
     - 228
   * - register to output port
     - 67
   * - input port to scan SI
     - 38
   * - other
     - 1

Of the 11,819 pairs of consecutive flops in the chains, 5,853 have buffers,
1.08 on average. The clock skew between the two flops of a buffered pair
(launch less capture, mean of early and late, at FF with extraction) runs
from -12.4 to +13.4 ps with a median of -0.2 ps, so the tree itself is not
the cause. The hold check sees a median of -13.8 ps, because the 5% derate
acts on the clock branches that the two flops do not share, and only 1.3% of
the buffered pairs hang on one leaf net, against 67% of the others. Without
the buffers, a pair has a median of 30 ps of slack at zero skew and no
uncertainty, and 8.3 ps once the check's skew and the 8 ps uncertainty are
taken off.

So the 15 ps margin that the repair adds before extraction decides nearly
every fix. Only 412 of the 5,853 buffered pairs would miss hold after
extraction without buffers and without the margin. Of the 103,600 ps that
the buffers add, 1.1% is needed for the uncertainty and the check's skew
alone, and 43% with the margin as well. The rest is granularity: the
smallest buffer adds 14 to 16 ps where a pair is about 7 ps short.


Polarity inverters
------------------

The QN output of 1,741 of the 11,837 flops drives an inverter, 1,966
inverters (98 um2) in all, against 1,836 on 1,835 flops in the synthesized
netlist. Synthesis folds the inversion into the next gate for the other
flops, so the expected one inverter for every flop is not there.


Floorplan bands
---------------

Standard-cell area of the routed design by band, taps aside:

.. list-table::
   :header-rows: 1

   * - Band
     - Width (um)
     - Cells (um2)
     - Density of the rows
   * - west
     - 38.448
     - 4,115.0
     - 63.4%
   * - channels, each
     - 21.88
     - 507 to 520
     - 76.6% to 78.5%
   * - east
     - 38.728
     - 2,123.4
     - 32.5%
   * - south, under the column
     - 38.6
     - 288.1
     - 39.5%
   * - north, over the column
     - 38.6
     - 292.6
     - 49.0%

A column with its west edge at x = 52.704 um would balance the west and east
bands at about 48.5% each, if each band kept its cells.


Not checked
-----------

The layer shares come from the drop analysis run with layers set to zero
resistance, which moves the worst point between steps, so they are shares of
the worst drop to within about a millivolt. The bench, mutant, power,
equivalence and crossing checks were not run on r4's layout; the whole
sign-off of the release covers them. The hold-buffer classes rest on the
repair's naming.
