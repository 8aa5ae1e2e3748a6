Kniphofia-FRE ECO 1: CTRL.enable reset and STATUS enable bit
=============================================================

ECO 1 makes two changes at the register port of release 1.2 and builds them
into release 1.2's routed layout, so that nothing the node's top already uses
moves. It becomes release 1.3.


Request
-------

- **CTRL.enable resets to 0.** Today it resets to 1. When both resets rise
  and a pipeline offers pairs before the host has written DEST_ID, BOX_SIZE
  and TILE_COUNT, the FRE takes them with the reset values, and the first
  flush goes to node 0, which is a live node. With the change, both pair
  ports stay closed after a configuration reset until the host writes
  CTRL.enable = 1.
- **STATUS bit 2 shows the enable that the core applies to prN_ready.** A
  host that clears CTRL.enable before changing a box's registers cannot tell
  today when the core has stopped taking pairs, because the bundle push takes
  up to 32 ``cfg_clk`` cycles. It can only count cycles. The new bit crosses
  to ``cfg_clk`` through its own two-flop synchronizer, as the other STATUS
  bits do.

Nothing else in the function changes, and every target and limit stays as
it is. The interface specification with the change states what bit 2 reads
during and after each reset, how long after a write it follows, when the
ports open after each reset, and the new cases in Where requests meet.


Registers and cones
-------------------

The RTL change touches ``fre_csr``, ``fre_config_sync`` and the top's wiring
between them.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Register
     - Change
     - Next state
   * - ``u_csr.enable_reg``
     - changed
     - reset value 0 in place of 1
   * - ``u_csr.csr_rdata_reg[2]``
     - changed
     - a STATUS read returns the synchronized enable status in bit 2, which
       read 0
   * - ``u_config_sync.core_enable_status_reg``
     - new, ``clk``
     - ``config_loaded_reg && config_reg[0]``, 0 in a core reset, taken at
       the same edge as both ``in_ready`` flops
   * - ``u_csr.u_core_enable_status_sync.stage1_reg``, ``stage2_reg``
     - new, ``cfg_clk``
     - two-flop synchronizer of the enable status

The core's copy of the bundle keeps its reset value of 1 in the enable bit.
Nothing reads that value before ``config_loaded``, and keeping it leaves
``config_reg`` out of the patch.

Synthesis of the patched RTL with release 1.2's settings gives 11,840
registers against 11,837. We find the changed registers by comparing, for
every register that both netlists have, the next state and its clock gate's
enable as functions of the register outputs and the input ports. Where
those depend on 16 inputs or fewer (4,741 registers) every value is tried;
the other 7,096 registers are compared over 32,768 random values of each
input. The two registers above differ, and three are new. The change of
``csr_rdata_reg[2]``, whose next state depends on 24 inputs, shows in only
about one value in 4,096 (a STATUS read with the new bit set), 9 of the
32,768, which is why the count is this high. A random comparison can miss a
change that shows still more rarely, so it only finds the registers to
patch, and a bad case (one more read bit changed) checks that it lists a
planted change. The proof is sign-off's equivalence of the
patched layout's netlist with the resynthesized netlist, and of both with the
patched RTL, and a missed register fails those checks.

The cones that are copied, counted in the patched netlist: 61 cells for
``csr_rdata_reg[2]`` (the address decode and the read multiplexer of bit 2),
13 for ``enable_reg``, 7 for ``core_enable_status_reg`` and one inverter for
each synchronizer stage, 76 cells in all after shared cells are counted once.


Method
------

No tool computes a functional patch, so the patch is built from the
resynthesized netlist and applied to release 1.2's final database by a
script of our own.

1. **Patched sources.** ``make`` copies the RTL, testbench, model,
   specification and ``design.json`` into the build folder and applies the
   patches in ``eco/`` with ``patch -p1``. The committed sources stay those of
   release 1.2.
2. **Synthesis** of the patched copy with release 1.2's script and settings.
3. **Cones.** ``scripts/eco_cones.py`` compares the two synthesized
   netlists, lists the changed and new registers and writes each one's fan-in
   cone, from its D pin back to register outputs and input ports, with new
   cell and net names. Register outputs are matched by register name. An
   input port is joined after the port's input buffer, as the logic that it
   replaces was.
4. **Patch.** ``flow/functional_patch.tcl`` reads release 1.2's final database,
   removes the filler cells, creates the copied cells, connects the changed
   registers' D pins to the new cones and removes every gate that then drives
   nothing. New registers are the scan flops of release 1.2 (SDFH). Each one
   takes its clock from the leaf net of a nearby chain flop of its own clock
   domain that no clock gate drives, and joins that flop's scan chain right
   after it, so the chain's hold buffers keep serving the link that follows.
   It writes the new chain order. The enable status flop joins chain 2
   (770 to 771 flops) and the synchronizer's stages chain 15 (299 to 301).
   The shorter chain 9 has no flop within 80 um, too far to share a leaf.
5. **Placement and routing.** New cells are placed at the centre of the pins
   they join and legalized with every other cell locked. The changed nets'
   wires are removed and routed again with an incremental global route and a
   detailed route. The detailed router moves wires of untouched nets to make
   way, and on the first patched layout it moved the ``cfg_clk`` tree's root
   net, where new cells sat under its M3 wire. The script therefore holds
   every clock net above the leaves as a special net, with its shapes as
   special wires, while the router runs, and gives each its own wire back
   afterwards. Holding the leaf nets too left four shorts at new cells'
   pins, so the leaves may give way. The script lists the cells added,
   removed and changed by group, with the reason.
6. **Timing ECO stage.** Release 1.2's ECO stage (``flow/eco.tcl``, as it is)
   runs on the patched database, extracts it, and repairs any hold, setup,
   slew or capacitance miss, mainly the hold of the new paths from the
   register port's inputs.
7. **Finish and hand-off** as in release 1.2: fill, final views, GDS, the
   hand-off views, the constraints check and the trial placement.

The ECO has its own sign-off configuration, ``signoff/fre_eco1.toml``. It
includes the same locked limits, reads the patched sources, and adds the new
synchronizer to the crossings.


Testbench
---------

The model and testbench changes are a patch too (``eco/eco1_bench.patch``),
written from the changed specification alone. The model resets CTRL.enable
to 0 and predicts STATUS bit 2 in every read as 0, 1 or open from the
specification's bounds, and the bench brings the FRE up by writing the
other registers and then CTRL.enable = 1. Every run checks that both ports
stay low while the bounds close them and checks bit 2 in every STATUS read.
The directed checks sit in the existing runs, since the bench already has
the twelve runs that sign-off allows:

- ``csr``: pairs offered from the end of both resets are not taken until
  CTRL.enable is written, and the ports open within the bounds of the
  write; bit 2 follows writes of 1 and 0, and no pair is taken after a read
  of 0 that the specification qualifies.
- ``cfg_reset``: a configuration reset alone during traffic closes both
  ports within 32 ``cfg_clk`` cycles plus one ``clk`` cycle, every pair
  already taken is summed and flushed, and a register access in the first
  ``cfg_clk`` cycle after the reset reads CTRL as 0 or writes it. A STATUS
  read in the first cycle after a reset with the ports enabled shows bit 2
  as 1, the enable that the core still applies, and bit 2 reads 0 from 36
  cycles after ``cfg_rst_n`` rises.
- ``core_reset``: bit 2 reads 0 during a core reset and 1 in every read 36
  cycles or more after ``rst_n`` rises; a core reset with CTRL.enable at 0
  keeps the ports closed, and a write of CTRL.enable = 1 early after the
  reset opens them within the bounds.

Each check was seen to fail on a copy of the RTL broken its way (enable
resetting to 1, bit 2 tied to 0, taken from CTRL or delayed by 34 cycles, a
write that starts no push, ready taken straight from the register, and
others), and every run of release 1.2 still passes on the copy, the workload
at 1.809 pairs a cycle. All twelve runs take about 1.8 s of simulation.


What stays frozen
-----------------

The node's top already uses release 1.2's abstract, timing views and pin
plan, so the ECO keeps:

- pins, their order on each edge and the outline, so the LEF's pins and size
  are unchanged;
- the clock tree: no clock buffer is added, moved or resized, the three new
  flops hang on existing leaf nets and are listed under ``except`` as new
  sinks, and the nets above the leaves keep their wires, so the insertion
  delays move by under 1 ps;
- placement: no cell of release 1.2 moves. The eight cells that the patch
  removes are listed under ``except`` with their reason. The filler cells
  are removed and placed again by the finish, and the check does not count
  them;
- macros, the SRAM slices, supply straps and the clock roots, which the patch
  script never touches.

The frozen design's RTL, testbench, constraints and flow scripts are
unchanged, so ``make final`` still rebuilds release 1.2's final DEF byte for
byte, and the testbench files in ``tb/`` stay equal to the locked copies.


Sizes and goals
---------------

The patch adds the 76 copied cone cells and the three flops, 79 cells. It
removes the gates that drove only the old D inputs of the two changed
registers. Most of the old read multiplexer and address decode also serves
the other bits, so only eight gates go. The nets that the patch routes again
are those of the new cells (about 90), the old D nets, the nets that lost a
removed gate, and the nets that gain a pin: the clock leaves, scan-enable
nets, input buffers and register outputs that the new cells join. That gave
137 nets. The detailed router also moved the wires of 18 neighbouring nets,
two leaf clock nets among them, so sign-off's ``frozen`` check counts 155
nets routed again (156 on the first patched layout, before the clock nets
above the leaves were held). The timing ECO stage found nothing
under its margins on the patched layout (setup +24.4 ps at SS, hold +4.7 ps
at FF after extraction, as in release 1.2), so it changed nothing and no
cell of the release was resized or moved.

The goals in ``signoff/fre_eco1.toml`` bound the patch at these sizes:
``cells_added`` at most 79, ``cells_removed`` at most 8 and
``nets_rerouted`` at most 160, a margin of four nets over the count of the
first patched layout for the router's choice of neighbours.

On the signed-off layout the patch took 6 seconds, and the cells added by
cone are: 61 for ``csr_rdata_reg[2]``, 6 more for ``enable_reg`` (7 of its
13 are shared with the first cone), 7 for ``core_enable_status_reg``, one
inverter for each synchronizer stage, and the three flops. The removed gates
are six of ``csr_rdata_reg[2]``'s old cone and two of ``enable_reg``'s. Five
registers changed pins: the two changed registers' D, and the SI of the
three chain flops that now follow a new flop.


What stays open
---------------

- **Handshake weaknesses.** ECO 1 leaves three weaknesses of the register
  port's handshake, which the specification now states (design review R28
  to R30). A read of STATUS bit 2 = 0 proves the ports closed only 36
  ``cfg_clk`` cycles or more after the write of 0 and with the core out of
  reset, since a push that started in a core reset carries the enable of
  that moment. After a configuration reset alone during traffic, a pair
  already taken can open a box that samples the reset values (DEST_ID 0)
  and later flushes to node 0, unless the host cleared CTRL.enable before
  the reset or resets the core before enabling again. Pairs in the ports'
  buffers can open a box after bit 2 reads 0, and no STATUS bit shows them.
  Fixing them would change the handshake or the admission, beyond the
  request.
- **Search for changed registers.** The 7,096 registers whose next state
  depends on more than 16 inputs are compared by random values alone
  (Registers and cones, above), so the search can only find the registers
  to patch. Sign-off's ``equiv`` and ``rtl`` checks prove the patched
  layout, so a missed register would fail there, not pass. The copied
  cones repeat some logic that the layout already has, the address decode
  and four SLVT inverters of the core reset's tree (design review R35).
- **Reference points of the bench.** The patched testbench derives the
  specification's internal reference points (the edge at which the core
  takes its reset values, the end of its reset) from the reset
  synchronizer's stated two or three edges, since neither can be seen at
  the pins. It arranges the configuration-reset run so that no box opens in
  the window that design review R29 describes.
- **Writes during a core reset.** The bench leaves writes of CTRL made
  during a core reset untested, and no run makes such a write.
- **Clock leaves.** Four leaf clock nets were routed again, two with new
  flops and two that gave way, and the mean ``cfg_clk`` insertion delay
  moved by 0.8 ps at SS. The clock nets above the leaves kept their wires.
- **Surviving mutants.** Two of the 30 mutants in ECO 1's draw survive,
  both clocked on the falling edge, as in the release's draw (the release
  notes, section What stays open). The configuration side's copy of the
  core reset status stuck at 1, the third survivor of release 1.2's draw,
  is not in ECO 1's draw and still passes every run when planted by hand.
