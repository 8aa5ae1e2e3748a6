r8: ECO 1 on release 1.2's layout, release 1.3
===============================================

The node's bring-up asked for two changes at the register port: CTRL.enable
resets to 0, so that no pair is taken with the reset values of DEST_ID,
BOX_SIZE and TILE_COUNT, and STATUS bit 2 shows the enable that the core
applies to ``prN_ready``, so that a host can see when the core has stopped
taking pairs. Both were built into release 1.2's final layout as ECO 1, so
that nothing the node's top already uses moves. The plan of ECO 1 gives the
method; this record gives what it did.

The committed sources of release 1.2 are unchanged. ``make ECO=eco1``
applied the patches in ``eco/`` to a copy, synthesized it with the
release's settings, copied the cones of the changed registers into release
1.2's final database, placed and routed them with everything else held, and
ran the release's timing ECO stage, finish and hand-off on the result.


Cones
-----

The cone search compared the release's and the patched synthesized
netlists (``make ECO=eco1 patch``, ``build/fre_eco1/patch/cones.txt``)::

  release netlist   build/fre/synth/fre_synth.v (11837 registers)
  patched netlist   build/fre_eco1/synth/fre_synth.v (11840 registers)
  compared          11837 registers of the release, by next state and clock gate enable
  exact             4741 registers, whose next state depends on 16 variables or fewer, over every value of them
  random only       7096 registers with larger supports
  changed   u_csr.csr_rdata_reg[2]  (next state, 9 of 32768 random patterns differ), cone 61 cells
  changed   u_csr.enable_reg  (next state, exact, 4096 input values differ), cone 13 cells
  added     u_config_sync.core_enable_status_reg  (...$_SDFF_PP0_), cone 7 cells
  added     u_csr.u_core_enable_status_sync.stage1_reg  (...$_DFF_P_), cone 1 cells
  added     u_csr.u_core_enable_status_sync.stage2_reg  (...$_DFF_P_), cone 1 cells
  cells to copy     76

Its bad case, the same RTL with one more read bit of TILE_COUNT_P1_B1
inverted, listed ``u_csr.csr_rdata_reg[5]`` (14 of 32,768 values), as it
must.


Patch
-----

``flow/functional_patch.tcl`` on release 1.2's final database
(``patch/reports/patch_changes.rpt``)::

  scan: u_config_sync.core_enable_status_reg$_SDFF_PP0_ joins chain 2 after u_tracker.tiles_left[22]$_SDFF_PP0_
        (5.1 um away) and ahead of u_config_sync.core_reset_status_reg$_DFF_P_, clock net clknet_leaf_67_clk
  scan: u_csr.u_core_enable_status_sync.stage1_reg$_DFF_P_ joins chain 15 after u_csr.core_reset_seen_reg$_SDFF_PP0_
        (3.9 um away) and ahead of u_csr.push_due_reg$_SDFF_PP1_, clock net clknet_leaf_8_cfg_clk
  scan: u_csr.u_core_enable_status_sync.stage2_reg$_DFF_P_ joins chain 15 after u_csr.push_due_reg$_SDFF_PP1_
        (1.9 um away) and ahead of u_csr.bundle_req_reg$_SDFFE_PP0P_, clock net clknet_leaf_8_cfg_clk
  clock nets above the leaves held while routing: 286
  router violations: 0
  cells added: 79
    new registers: 3 (scan flops of the new RTL registers)
    cone of u_csr.csr_rdata_reg[2] (next state changed): 61 cells: 4 AO32x1, 2 OR4x1, 3 AO332x1, 25 INVx1,
      12 AND2x2, 2 AND4x1, 5 NOR2x1, 7 AND3x1, 1 OA211x2 (all R)
    cone of u_csr.enable_reg (next state changed): 6 cells: 1 AO33x2, 2 AND2x2, 1 AND3x1, 2 INVx1 (R)
    cone of u_config_sync.core_enable_status_reg (new register): 7 cells: 1 INVx1 (R), 2 OR2x2 (R),
      1 INVx13, 1 INVx8, 1 INVx3, 1 INVx1 (SL)
    cone of u_csr.u_core_enable_status_sync.stage1_reg (new register): 1 cells: 1 INVx1 (R)
    cone of u_csr.u_core_enable_status_sync.stage2_reg (new register): 1 cells: 1 INVx1 (R)
  cells removed: 8 (logic that drove only the old register inputs)
    _43681_ (INVx1), _43684_, _43688_, _43694_ (AO332x1), _43695_ (OR3x1), _43696_ (AO32x1): old cone of u_csr.csr_rdata_reg[2]
    _68668_ (INVx1), _68669_ (AO221x1): old cone of u_csr.enable_reg
  cells changed: 5
    u_csr.csr_rdata_reg[2]$_SDFFE_PP0P_ and u_csr.enable_reg$_SDFFE_PP1P_: D from the new cone
    u_config_sync.core_reset_status_reg, u_csr.push_due_reg, u_csr.bundle_req_reg: SI from the new flop ahead
  nets routed again: 137

No cell was resized, and none of the release moved: legalization placed the
79 new cells with every other cell locked, and the script checks that no
release cell moved. The first patched layout let the router move the
``cfg_clk`` tree's root net, whose M3 wire ran over two new cells, and two
gated ``cfg_clk`` leaves. The script now holds the 286 clock nets above the
leaves as special nets while the router runs, and gives them their wires
back. Holding the leaves too left four shorts at new cells' pins, so the
leaves may give way. In the final DEF 68 nets of the release changed: the
new and changed cells' nets and 10 whose pins are unchanged, among them two
gated leaf clock nets (``clknet_leaf_0__12353_``, ``clknet_leaf_1__12351_``).

The timing ECO stage (``flow/eco.tcl``, unchanged) found nothing under its
margins on the patched, extracted layout and passed it on unchanged::

  misses on the routed design: 0 hold endpoints under 4.5 ps (both corners), 0 setup endpoints under 6.1 ps (ss), 0 slew, 0 capacitance
  routed, extracted
  corner  setup WNS    setup TNS   hold WNS     hold TNS
  ss           24.4          0.0       15.1          0.0
  ff          208.6          0.0        4.7          0.0

The new paths from the register port's inputs needed no hold buffer at
either corner.


Sign-off
--------

``make ECO=eco1 signoff SIGNOFF_FLAGS=--record`` on the main build::

  PASS  frozen       6 of 6 items passed
          note: clock_tree: frozen.except allows 3 changes
          note: placement: frozen.except allows 8 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    5 of 5 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 0 (all): fre_clock_gate.sv:9: ... inverted at pin CLK of u_bank2.u_queue.g_entry[8].u_entry_gate.u_icg
          note: survivor 13 (all): fre_sram.sv:13: ... inverted at pin wclk of u_bank2.u_sram_low.u_macro
  SIGNOFF PASS fre_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: cells_added=79 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=155

The slack comparison of the ECO stage's extraction with sign-off's passed
(largest hold difference under 15 ps 3.03 ps, within the 4.5 ps margin; the
bad case with a 0 ps margin failed). The own checks on the ECO's netlist
passed, each bad case failing: the scan shift through all 16 chains (chain
2 with 771 flops and chain 15 with 301, the chains that gained the new
flops, both shift), the four-state reset check on the patched RTL and on
the final netlist, the cone search's bad case, the trial placement of four
copies (6 of 6 criteria), the layout measurements and the floorplan and scan
check (13 of 13).

The bench patch changed once more after that run (STATUS bit 2's bound of
36 cycles), so the checks that use the bench ran again on the final patch,
with ``--record``: design, bench (12 runs), coverage (100% of lines and
branches), mutants (28 of 30 and 20 of 20 caught, the same two survivors),
gatesim (24 of 24), power (83.4 mW, as before) and IR drop (1.40%, 9.8 mV)
passed.


Before and after
----------------

Release 1.2 is run r7, ECO 1 this run; sign-off's figures unless noted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r7)
     - Release 1.3 (r8)
   * - setup, func SS / TT / FF (ps)
     - +19.2 / +140.5 / +205.2
     - +20.0 / +139.3 / +205.4
   * - hold, func FF / TT / SS (ps)
     - +3.4 / +11.3 / +15.0
     - +3.4 / +11.3 / +15.0
   * - shift setup, SS (ps)
     - +7,399
     - +7,382
   * - port skew (ps)
     - 11.1
     - 11.1
   * - standard cells (um2), placed cells
     - 8,262.6, 45,961
     - 8,268.8, 46,032
   * - utilization
     - 55.7%
     - 55.8%
   * - power (mW), workload
     - 83.6
     - 83.4
   * - IR drop
     - 1.40% (9.8 mV)
     - 1.40% (9.8 mV)
   * - wire length (um)
     - 360,259
     - 360,478
   * - scan chains
     - 14 x 770, 756, 299
     - 13 x 770, 771, 756, 301
   * - mean insertion delay SS, clk / cfg_clk (ps)
     - 281.3 / 156.3
     - 281.3 / 157.1

The worst setup slack at SS rose by 0.8 ps and the shift setup fell by
17 ps. The paths behind these changes were not traced; hold and port skew
are unchanged to 0.1 ps.


Run time of each step
---------------------

On the main build, 4 threads a tool (sign-off with 8 jobs), with the
release already built:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time
   * - patched copy of the sources
     - under 1 s
   * - synthesis of the patched RTL
     - 16 s
   * - cone search (``scripts/eco_cones.py``)
     - 30 s
   * - functional patch, placement and routing
     - 5 to 6 s
   * - timing ECO stage (extraction, no repair)
     - 11 to 15 s
   * - finish (fill, final views, drop analysis)
     - 4 to 7 s
   * - GDS merge
     - 55 to 66 s
   * - hand-off views and constraints checks
     - about 45 s
   * - ``make ECO=eco1 signoff`` (sign-off, slack comparison, own checks,
       trial, measurements)
     - 32 min


Release run
-----------

Release 1.3 is commit 87aa74e. In a fresh clone of it, with an empty build
folder and the locked files beside it, ``make signoff SIGNOFF_JOBS=8``
built release 1.2 from synthesis to GDS and signed it off, then built ECO 1
on it and signed that off, in 74 minutes, exit 0::

  SIGNOFF PASS fre: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock, frozen, goals and record were compared for both. For each, the slack
comparison (3.03 ps within 4.5 ps), the scan shift and reset checks, the
trial placement (6 of 6), the measurements and the floorplan and scan
check (13 of 13) passed and every bad case failed; for ``fre_eco1`` the cone
search's bad case listed ``u_csr.csr_rdata_reg[5]``. Release 1.2's final DEF
from this clone is byte for byte run r7's, and ECO 1's is byte for byte the
main build's, whose figures are above; ECO 1's LEF is byte for byte release
1.2's. ``signoff run --release`` then passed on ``fre`` (28 minutes) and on
``fre_eco1`` (26 minutes). ECO 1's steps took 15 s (synthesis), 6 s
(patch), 14 s (timing ECO stage), 4 s (finish) and 45 s (GDS) there.

Releases 1.2 (bd98e17), 1.1 (25cd53e) and 1.0 (f6057eb), each in a fresh
clone of its own commit, rebuilt with ``make final`` in 10, 10 and 7
minutes, and each final DEF is byte for byte that of its release run (r7,
r6 and r5).


What was not done or not checked
--------------------------------

- The hold of mode ``shift`` on the new chain links is judged by sign-off's
  slack check alone, which passed; the ECO stage counts no shift-mode miss.
- The clock leaves were not held during routing, so four leaf nets changed
  wires.
- The three weaknesses of the handshake that the specification now states
  (design review R28 to R30) are not fixed in the RTL.
