r1: first route to GDS and the first whole sign-off run
=======================================================

Run r1 took the placed design of QUEUE_DEPTH 16 through the clock tree,
global and detailed routing, fill and the GDS on a core of 115.776 x 172.8 um,
and ran ``signoff run signoff/fre.toml`` on it in full, both modes and every
corner. Before it, the outline had been sized from an earlier route of the
same netlist, which reached 59.8% on the 112.32 x 168.48 um core of run p5:
the hold buffers, port buffers and clock tree add about 9% to the placed
cells.

Stage figures from the flow's own reports (SS setup, FF hold, ps):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS
     - Hold WNS
   * - after the tree, before repair
     - -53.1
     - -38.4 (FF), -59.5 (SS)
   * - after the post-tree repair
     - +19.2
     - +14.6
   * - detailed route, extracted
     - +19.2
     - +12.2

The clock tree has 962 buffers for 11,838 sinks; ``clk`` arrives at 291 ps
(SS mean) with 32 ps of skew. Each SRAM's clock pins hang on a buffer of their
own fed from the bank's register tree, about 40 ps ahead of the bank
registers. Hold repair added about 7,900 buffers, most of them on the short
scan paths between neighbouring flops. Global routing left 34 gcell edges over
the derated capacity and none short of real tracks; the detailed router
finished with no violation.

An earlier trial route of the same netlist on the smaller p5 core showed
where the wires crowd, by the share of global-route capacity in use:

.. list-table::
   :header-rows: 1

   * - Region
     - M3
     - M4
     - M6
   * - west steering spine
     - 40%
     - 37%
     - 21%
   * - busiest bank channel
     - 49%
     - 48%
     - 32%
   * - compactor, east
     - 19%
     - 20%
     - 9%

The tightest gcell sat in a bank channel at 102% of what the detailed router
can fill; the larger r1 core leaves more room there.

The first detailed route of this netlist left 1,178 shorts at the pin columns
of the four west-facing high SRAMs, whose pins sit on a single M5 track; the
router took every pin up on that track. A 0.08 um M5 obstruction over each
such pin column (``flow/global_route.tcl``) removed them.

Sign-off (``build/signoff/full1``, configuration of commit 4d8c58c) gave 24
checks passed and four failed, all four in the configuration, not the design:

::

  FAIL  structure    4 of 6 items passed
          fail constant_output: 28 constant outputs not listed ... pkt_data[212] ...
          fail unread_input: 16 unread inputs not listed ... csr_wdata[16] ...
  FAIL  equiv        4 of 6 items passed
          fail registers: 11836 of 11838 registers' next states differ ...
          note: scan that the synthesised netlist lacks goes in [[inserted]]
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 260 crossings with no [[crossing]] entry ...
  FAIL  rtl          4 of 6 items passed

Fix: the zero flit bits and the unread upper write-data bits are listed under
``[[allow]]``, the crossings under ``[[crossing]]`` (reset, synchronizer and
qualified schemes), and the scan ports and ``scan_en`` under ``[[inserted]]``.
A run of those four checks alone on the same layout (``build/signoff/fix1``)
then passed all four.

Main figures of r1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +22.5 / +146.5 / +207.2 ps
   * - hold slack, func FF / TT / SS
     - +11.9 / +21.1 / +27.6 ps
   * - shift setup slack, SS
     - +7,370 ps
   * - clock skew, clock slew (TT), port skew
     - 32.2 ps, 27.2 ps, 12.9 ps
   * - power on the workload, of which SRAMs
     - 85.2 mW, 61.6 mW (estimate, typical SRAM view)
   * - static IR drop
     - 2.57% (18.0 mV)
   * - utilization, placed cells
     - 56.3%, 55,434
   * - SLVT share
     - 1.6%
   * - DRC, LVS, router violations
     - 0, pass, 0
   * - mutants caught, all and control
     - 90%, 75%
   * - line and branch coverage
     - 100%, 100%

The project's own checks on the final netlist (``make own`` with
``OWN_NETLIST=build/fre/final/fre_final.v``) passed: all 16 chains shift at
100 MHz with the expected inversion, and no control output is unknown after
reset. The floorplan check passed on the final DEF, with all 1,536 sliced
registers at their scripted sites.
