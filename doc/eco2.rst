Kniphofia-FRE ECO 2: STATUS bit 3 shows the pairs held at the pair ports
========================================================================

ECO 2 adds STATUS bit 3, which shows the pairs waiting in the pair-result
ports' buffers, and builds it into release 1.5's routed layout in the metal
and via layers alone, from release 1.5's spare cells. It becomes release 1.6
(``fre_eco2``), the first metal-only change of the design.


Request
-------

Design review R30 found that pairs held in the pair-result ports' two-entry
skid buffers can open a box after STATUS bit 2 reads 0: up to two a port
taken before ``prN_ready`` fell, and more while they wait for a box that
their port has closed. A box samples the core's copy of its registers when
it opens, so a host that clears CTRL.enable, waits for bit 2 to read 0 and
then writes a box's registers can see that box open once more with the old
values. No STATUS bit showed those pairs, and no test covered the case.

Bit 3 reads 1 while any pair taken at a pair-result port has not yet passed
the point at which it can open a box. With it, the specification states a
sequence that software can rely on. Nothing else in the function changes,
and every target and limit stays as it is.


The bit
-------

**The point it watches.** A box opens at the ``clk`` edge that admits its
first pair (``opening`` in the tile tracker: an admitted pair that refers to
an idle box), and the same edge takes the pair out of its buffer entry
(``entry_valid`` falls with the pop). A pair in a buffer entry is therefore
the only kind that can still open a box; a pair past admission either opened
its box at that edge or joined an open one. Bit 3's source is the OR of the
four ``entry_valid`` registers of both ports.

**The registers.** ``u_config_sync.core_held_status_reg`` takes that OR at
every ``clk`` edge, and ``u_csr.u_core_held_status_sync`` (two flops on
``cfg_clk``) brings it to the register port, whose read multiplexer puts it
into bit 3 of a STATUS read (``csr_rdata_reg[3]``), where bit 3 read 0.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Register
     - Change
     - Next state
   * - ``u_config_sync.core_held_status_reg``
     - new, ``clk``
     - OR of ``u_input0.entry_valid`` and ``u_input1.entry_valid``; no reset
   * - ``u_csr.u_core_held_status_sync.stage1_reg``, ``stage2_reg``
     - new, ``cfg_clk``
     - two-flop synchronizer of the held status
   * - ``u_csr.csr_rdata_reg[3]``
     - changed
     - a STATUS read returns the synchronized held status in bit 3

**Latency.** The source rises one ``clk`` cycle after a pair is taken (the
entry is valid from the edge that takes it) and falls one ``clk`` cycle after
the last held pair is admitted. A read returns it as it was two or three
``cfg_clk`` cycles earlier, as every STATUS bit.

**Around each reset.** The source has no reset of its own: a core reset
empties both buffers at the edge after the synchronized reset asserts, the
edge at which ``core_enable_status_reg`` (bit 2's source) takes its reset
value, and bit 3's source reads 0 one edge later. Reads whose ``csr_ack``
rises three or more ``cfg_clk`` cycles after the core takes its reset values
return bit 3 = 0 (2.2 ns to spare), until a pair is taken after the reset. A
configuration reset leaves the core and the held pairs alone, and the
synchronizer flops, which have no reset, keep following the core through
it, so the first read after it, even in its first ``cfg_clk`` cycle, returns
the pairs held two or three cycles earlier. Leaving the source without a
reset saves a spare gate in the delta below. The one difference that a read
can see: at power-up, with a core reset of the minimum four ``clk`` cycles,
a read in the first ``cfg_clk`` cycle after it can find bit 3 unknown one
``clk`` edge longer than bit 2 (R64); the specification counts no such read.
The four-state reset check reads STATUS in the first ``cfg_clk`` cycle after
both resets, after a core reset alone and after a configuration reset alone,
and fails on an unknown bit.

**The software sequence** (Register port in the specification): write
CTRL.enable = 0; read STATUS until a read whose ``csr_ack`` rises 36 or more
``cfg_clk`` cycles after the write's returns bit 3 = 0; then write the box's
registers, and CTRL.enable = 1 to resume. The 36 cycles are bit 2's bound:
the core holds the write within 32 cycles, both ``prN_ready`` and bit 2's
source take it at the next ``clk`` edge (E), a pair can be taken at E itself,
and bit 3's source rises at E plus one ``clk`` cycle, 0.89 ns. A read that
counts samples its synchronizer's first stage at least 34 cycles after the
write, 5.3 ns after the latest rise of bit 3's source plus its 0.89 ns
crossing bound, so bit 3 in it is settled. A read sooner than that which
returns bit 2 = 0 can return bit 3 = 0 while the pair taken at E is still
held (the two bits cross through separate synchronizers, and bit 3 rises
later), so its bit 3 does not count. Case (a) of the review below works this
through, with a pulse of bit 3 shorter than a ``cfg_clk`` cycle.


Method
------

The change is a metal-only one: every cell of the delta is a spare cell of
release 1.5 that the change connects, chosen by query, and only signal wires
and vias change (the spare-cell plan, section A metal-only change).

1. **Sources.** ``eco/eco2_rtl.patch``, ``eco/eco2_spec.patch`` and
   ``eco/eco2_bench.patch`` apply after ECO 1's three patches to a copy of the
   sources (``build/fre_eco2/src``). Synthesis of that copy with release
   1.2's settings is the reference that ``equiv`` proves the layout against
   (``files.synth``): 11,843 registers, ECO 1's 11,840 and the three above.
   No cell of that synthesis goes into the layout.
2. **Delta.** ``eco/eco2_delta.txt`` is the change, a table of eleven cells
   by spare kind and the nets they join. It names the existing nets by
   query, never by a generated name: a pin of a named register, or a
   function of register states and input ports that a net computes
   (``scripts/eco_query.py``, matched on 32,768 random values and then
   proved over every value of its support; a match on random values alone
   is refused). Where several nets compute the function, the query names an
   instance and takes the net whose driver lies nearest to it; with none
   named it fails. The query runs on release 1.5's final netlist and DEF and
   writes the resolved delta for the layout stage.
3. **Layout stage.** ``flow/metal_eco.tcl`` (``make ECO=eco2 patch``) runs on
   release 1.5's final database: each delta cell takes the free spare of its
   kind nearest to the pins it joins; the spare's inputs leave their tie net
   for the delta's nets; the flops take a leaf clock and a place in a scan
   chain; the changed nets lose their wires and are routed again with the
   incremental global and detailed route while every other net is held as a
   special net and every cell stays locked. A spare at which the router
   leaves violations is passed over and the stage runs again. The stage
   fails if a cell is added, removed, moved, turned or resized, or a fill
   cell changes, and reports the spares used (name, kind, group, distance to
   its pins), the gates left driving nothing and the nets routed again.
4. **ECO stage.** The ECO stage times the change in its time-only mode, as
   for release 1.5: it fails on a negative slack, a slew or a capacitance
   miss, and passes the database on unchanged. A miss would be mended by a
   further metal change with spares (a ``buf`` for hold, a ``bufx4`` for
   slew), never by a new cell; none was needed (run r15).
5. **Finish and hand-off** as for every release; fill stays as release 1.5
   placed it.

**The spares left free** are set ``dont_touch`` in the database, as the
spare plan's step 6 promised: a later timing repair in the layout tool then
cannot resize or remove them. The stage clears ``dont_touch`` on each spare
that it takes before it moves the spare's pins, since the database refuses
to connect a pin of a ``dont_touch`` cell, so a later change runs the same
stage on release 1.6's database (R68). No clock tree is built again
after this stage, so a ``dont_touch`` flop stops no tree builder. The
attribute lives in the database only and changes no view.


The delta on release 1.5's netlist
----------------------------------

Existing nets, by query on release 1.5's final netlist (``make ECO=eco2
patch`` writes the answers to ``build/fre_eco2/metal/query.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Name
     - Net
     - Query
   * - ``valid0_n`` to ``valid3_n``
     - ``_10941_``, ``_10942_``, ``_10939_``, ``_10940_``
     - QN of ``u_input0.entry_valid[0]``, ``[1]``, ``u_input1.entry_valid[0]``,
       ``[1]``: the complement of each entry's valid bit, since a scan flop
       has only QN
   * - ``rdata3_d``
     - ``_14020_``
     - D of ``u_csr.csr_rdata_reg[3]``: the old next state of read bit 3
   * - ``status_idle``
     - ``eco1_net_40``
     - the port is in IDLE and the request is a read of STATUS (0x01); proved
       over 9 variables. ``_13985_`` computes it too; the query takes the net
       whose driver lies nearest to ``csr_rdata_reg[3]``, here ECO 1's copy
   * - ``rdata_load``
     - ``_13965_``
     - ``csr_rdata`` loads: out of the configuration reset, and an access in
       IDLE that is not a counter read, the snapshot in COUNTER_READ, or the
       request seen low; proved over 13 variables. ECO 1's ``eco1_net_2``
       computes it too, and lies further away

Cells, each a named spare of its kind. Run r15's stage chose these; the
report lists the distance from each to the pins it joins.

.. list-table::
   :header-rows: 1
   :widths: 12 8 22 58

   * - Cell
     - Kind
     - Spare
     - Function
   * - held_port0
     - nand2
     - ``spare_g1_0_nand2_1``
     - NAND of ``valid0_n``, ``valid1_n``: a pair held at port 0
   * - held_port1
     - nand2
     - ``spare_g1_0_nand2_0``
     - the same for port 1
   * - held_any
     - or2
     - ``spare_g1_0_or2_0``
     - either port; the launch flop's D
   * - launch
     - flop
     - ``spare_g1_0_flop_0``
     - ``u_config_sync.core_held_status_reg``, on ``clk``
   * - launch_q
     - inv
     - ``spare_g1_0_inv_0``
     - QN to the register's value, into the synchronizer
   * - sync1
     - flop
     - ``spare_g1_0_flop_1``
     - ``u_csr.u_core_held_status_sync.stage1_reg``, on ``cfg_clk``
   * - sync1_q
     - inv
     - ``spare_g1_0_inv_1``
     - QN to the stage's value, into the second stage
   * - sync2
     - flop
     - ``spare_csr_flop_0``
     - ``stage2_reg``, on ``cfg_clk``
   * - sync2_q
     - inv
     - ``spare_csr_inv_1``
     - QN to the synchronized value
   * - read_bit
     - and2
     - ``spare_csr_and2_0``
     - ``status_idle`` and the synchronized bit
   * - read_mux
     - ao21
     - ``spare_sync_ao21_0``
     - ``rdata_load`` and ``read_bit``, or ``rdata3_d``; drives the D of
       ``csr_rdata_reg[3]`` in place of ``rdata3_d``

Why this fits:

- **Read bit.** The new next state of ``csr_rdata_reg[3]`` is the old one OR
  (``rdata_load`` AND ``status_idle`` AND the synchronized bit): in a STATUS
  read the old value of bit 3 is 0, and in every other case the new term is
  0. Both terms exist as nets, so the read takes two gates; ECO 1's bit 2
  copied a cone of 61 cells for the same function.
- **Polarity.** Each spare flop stores the RTL register's value, not its
  complement (D is the true next state), and an inverter turns QN back into
  the value, as ECO 1's flops have. So ``equiv`` and ``rtl`` compare like
  with like, register by register.
- **Reset.** The launch flop needs no reset gate: its register has no reset
  in the RTL, and its inputs are reset registers. The synchronizer has none,
  as every synchronizer of the design. ``csr_rdata_reg[3]``'s reset term is
  in ``rdata_load`` and in ``rdata3_d``.
- **Clocks.** Each flop takes the leaf net of the nearest register of its
  domain whose clock reaches the port through buffers and inverters alone:
  ``clknet_leaf_68_clk`` (the leaf of ``u_config_sync``'s bundle request
  synchronizer, 1.4 um away), ``clknet_leaf_9_cfg_clk`` and
  ``clknet_leaf_10_cfg_clk`` (the leaves of ``u_csr.u_status_sync``).
  Sign-off's clock checks judge the leaves' skew.
- **Scan.** The launch flop joins chain 2 right after
  ``u_config_sync.core_enable_status_reg`` (position 769); the two stages
  join chain 15 after ECO 1's ``u_core_enable_status_sync.stage2_reg``, stage
  1 at position 11 and stage 2 at 12, so a first stage's successor is its
  second stage. Each takes SI from its predecessor's QN and SE from its
  predecessor's SE net, and the successor's SI moves to the new flop's QN.
  Chain 2 grows from 771 to 772 flops and chain 15 from 301 to 303; 11,841
  flops in 16 chains. Shift at 100 MHz takes 772 cycles a pattern.
- **Distances.** The ``entry_valid`` registers stand at 35 to 38 um east and
  24 to 26 um north, in the west third of the core; the nearest group is the
  grid group ``g1_0`` (43 to 47 um, 14 to 17 um), 12.8 and 17.5 um from the
  two pairs of registers. The launch flop and the first stage stand in
  ``g1_0``, the second stage and the read gates in the groups of ``u_csr``
  and ``u_config_sync`` in the south band, 10 to 11 um on, and
  ``csr_rdata_reg[3]`` at 58.5, 8.1 um. The longest new net, the read
  multiplexer's output back to ``csr_rdata_reg[3]``, is about 13 um.
- **Gates left driving nothing.** None: the old next state of bit 3 still
  feeds the read multiplexer.
- **Passed over.** The stage first took ``spare_csr_ao21_0`` for the read
  multiplexer, 1 um from ``csr_rdata_reg[3]``. Its pins A2 and B lie side by
  side among held wires, and the router left three end-of-line violations
  on M2 between the two nets there after four calls, with either order of
  A1 and A2. The stage named it and passed it over, and the next nearest,
  ``spare_sync_ao21_0``, routed clean in one call (run r15).

**Nets routed again: 28.** Eleven new nets (``eco2_*``), the four
``entry_valid`` QN nets, ``rdata3_d``, ``status_idle``, ``rdata_load``, the
three clock leaves, the two scan-enable nets and the two scan links that the
flops join after, and the tie nets of the three groups whose spares leave
them (``g1_0``, ``csr``, ``sync``).


What stays frozen, goals
------------------------

The node's top uses release 1.5's abstract and views. ``[frozen]`` in
``signoff/fre_eco2.toml`` starts from release 1.5's final DEF and keeps
``base_layers`` (every cell and fill cell in its place), ``pins``,
``pin_order``, ``outline`` and ``clock_tree``, with the three flops under
``except`` as new sinks; ``layers`` holds V7, M8, V8 and M9, which no signal
uses, so the supply straps there stay as they are. Goals: ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` 0, ``nets_rerouted``
at most 28, and the die goal of ``fre_eco1`` (20,305 um2).

The crossings list names the new source by the launch flop's instance,
``spare_g1_0_flop_0``, since the crossing check reads the final netlist,
where the register keeps the spare's name.


Checks
------

- Sign-off: ``equiv`` against the patched synthesis, ``rtl`` against the
  patched RTL, ``crossings`` with the new synchronizer, ``frozen`` with
  ``base_layers`` and ``layers``, the goals, timing, DRC and LVS of the new
  GDS, and the bench, coverage and mutant checks on the patched copy.
- Own checks on the final netlist: scan shift through the new chain list,
  the four-state reset check (no control output unknown after reset, and
  ``csr_rdata[3]`` known at the first read after either reset), the
  floorplan and scan check, the slack comparison with the ECO stage, the
  supply comparison of M8 and M9, the stand-alone constraints check, the
  trial placement of four copies, and the delta's query on a bad case (a
  decode that no net computes), which must fail.
- Masks: the GDS of releases 1.5 and 1.6 compared layer by layer
  (``scripts/compare_masks.py``), which must show only the signal metal and
  via layers named above, and must fail on a copy with one cell moved.
- ``make measure``: spares used and left by kind and group, and the largest
  distance from a standard cell to the nearest free spare of each kind.


Review
------

R62 to R68 in the design review come from an independent reading of this
plan, the changed specification and the stage against the requirements,
apart from their writing. The order of work was not the one intended: the
reading came after the stage's first runs on release 1.5's database (run
r15, which records them), not before the first layout run. Its findings were
fixed in the specification, the query, the stage and the checks, and the
layout was built again from them (run r15).


What stays open
---------------

- The grade (``fre_1g25``) gets no bit 3: its STATUS bit 3 reads 0 (the
  integration notes say what software on a node that mixes the two parts
  must do).
- Bit 3 can stay 1 while a held pair waits for a box that its port has
  closed and the other port has not: the host must then enable the ports
  again or reset the core (the specification says so).
- Two of the 30 mutants in the bench check's draw on the patched copy
  survive: clock-pin inversions of the bank queue's and the SRAM model's
  clocks, the two that survive ECO 1's draw too. No mutant of the draw fell
  in the new logic; ten made by hand there (the source stuck, one port alone,
  AND for OR, the read bit wrong) each fail a run of the bench.
- The order of work: the independent reading came after the stage's first
  runs (Review, above).
