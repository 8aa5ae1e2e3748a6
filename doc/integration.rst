Kniphofia-FRE integration notes
===============================

The FRE is delivered as one hard macro, ``fre``, which the node places four
times. These notes give what the node's top level needs to place, connect,
power and time it. The behaviour at the ports is in the interface
specification, and the derivations behind the figures are in the plan.


Views
-----

``make handoff`` writes the hand-off set into ``build/fre/handoff/`` from the
final database. Every file comes from the committed sources; none is kept in
the repository.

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
     - abstract: outline, pins on their layers, obstructions on M1 to M7 over
       the whole block, supply pins on the M8 and M9 straps
   * - ``fre_ss.lib``, ``fre_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written in a session
       with only that corner's libraries and the block's extracted parasitics
   * - ``fre.v``
     - final netlist, with the scan chains
   * - ``fre.spef``
     - extracted parasitics of the final layout
   * - ``fre.sdc``
     - the block's functional constraints, as signed off

``fre.sdc`` sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
gives the port delays their reference at the mean clock arrival of the
block's registers. A top that reads the SDC needs that file, or the same
procedure of its own.


Placement
---------

The die is 120.096 x 177.12 um. The long edges carry the data pins: the pair
result ports on the west edge, the packet port on the east edge. The register
port, both clocks, both resets and the scan ports are on the south edge. Edge
pins are on M4 and M6 (west, east) and M5 (south). Only the unmirrored
orientation has been laid out and checked.

Signals route inside the block on M1 to M7 only. The top may route over the
block on M8 and M9 only where it keeps clear of the block's own supply straps
on those layers.


Power
-----

VDD and VSS are pins on the block's M9 straps, which run over an M8 and M7
mesh down to the rails. The top feeds them from its own grid on M9. With the
supply pins as ideal sources, the block's own static drop is 2.57% (18 mV)
on the signed-off workload (85.0 mW, 1.5 mW for each register file, run r3).
The 3% limit covers the block and the top together, since their drops add, so
the top's grid has about 0.4% of the supply left for its path to the block's
pins unless the limit is shared out otherwise. Power and drop rest on the
register file's typical-only model and are estimates.


Clocks, resets and timing
-------------------------

``clk`` (1.125 GHz) and ``cfg_clk`` (250 MHz) are asynchronous to each other.
Each has its own tree inside the block; the mean arrival at the registers is
292 ps at SS for ``clk`` and 159 ps for ``cfg_clk`` (run r3). The node
balances its tree to this insertion delay, and the port budgets (355 ps on the
pair ports, 445 ps on the packet port, 2.0 ns on the register port) count from
it.

``rst_n`` and ``cfg_rst_n`` are asynchronous and may change at any time; each
passes a two-flop synchronizer in its own domain, so each clock must run while
its reset is low. ``scan_en`` must be held low in functional mode; in scan
shift both clocks run at 10 ns, and the 16 chains (15 on ``clk``, one on
``cfg_clk``) run from ``scan_in[k]`` to ``scan_out[k]``.

Hold at the ports is met with the port delays of the specification at a
minimum of 0; a top that delivers data earlier than the clock's mean arrival
must check hold at the block's inputs against the FF model.
