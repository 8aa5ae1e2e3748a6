Kniphofia-FRE plan
==================

The FRE is one flat ASAP7 hard macro, level and top module ``fre``, hardened
once and placed four times by the node. Pairs enter on the west edge, are split
into four updates and steered to four accumulator banks in a column at the
centre, and the sums of a finished box leave as flits on the east edge. Each
bank holds 128 atoms (64 words per box) of three 32-bit sums in two two-port
SRAMs (``fakeregfile_128x64``), both ports on ``clk``. The register port,
configuration registers and clock-domain crossings sit on the south edge. What
is seen at the ports and registers is given in the Kniphofia-FRE interface
specification, and this plan gives the structure, the floorplan and clocking,
and the sizes and margins behind them.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Function
   * - ``fre_input_stage``
     - two-entry skid buffer of one pair-result port, with ``prN_ready`` from a
       flop
   * - ``fre_admission``
     - splitter, range check, admission and the steering register that drives
       the four update buses
   * - ``fre_tile_tracker``
     - box states, sampled configuration, tile counts, in-flight counts,
       deadlock check and flush start
   * - ``fre_bank_queue``
     - circular queue of one bank, up to four writes per cycle in bus order
   * - ``fre_bank``
     - issue, SRAM read, forwarding, accumulate and write, touch bits
   * - ``fre_sram``
     - wrapper of one ``fakeregfile_128x64``
   * - ``fre_compactor``
     - flush reads, packing, output FIFO (possibly in a module of its own) and
       the packet port
   * - ``fre_counters``
     - the five counters and the counter-read snapshot
   * - ``fre_config_sync``
     - core side of the bundle and counter-read handshakes, STATUS sources
   * - ``fre_csr``
     - register port, configuration registers, configuration side of both
       handshakes
   * - ``fre_sync``, ``fre_reset_sync``, ``fre_clock_gate``
     - two-flop synchronizers, reset synchronizers and the ICG wrapper

The kit's Verilog model of ``fakeregfile_128x64`` has a single port, so we
keep our own behavioural model with the LEF's pins. A read and a write of one
word at the same edge return the old contents.


Pipeline
--------

The table follows one update that passes through its bank queue with no
contention. Edge E0 is the handshake on the pair-result port.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Edge
     - Stage
     - Work
   * - E0
     - input
     - the pair is taken into the port's skid buffer
   * - E1
     - admit
     - the pair is split into updates i and j, range-checked and admitted,
       and its updates load the steering register
   * - E2
     - queue
     - the steering register writes the bank queue, with write enables and
       clock-gate enables that come from flops
   * - E3
     - issue (I)
     - the queue head, or a flush read in the bank's slot, loads the issue
       register, which drives ``raddr_in`` and ``ren_in``, and the touch bit
       is read and set (cleared for a flush read)
   * - E4
     - read (R)
     - the SRAM samples the read address, the R register carries the update,
       and the forward select is computed against the younger stages
   * - E5
     - read data (D)
     - RD loads ``rdata_out`` beside the data pins, and the one-hot select is
       registered
   * - E6
     - sum (S)
     - SUM loads select plus force and drives ``wdata_in``, ``waddr_in`` and
       ``wen_in``
   * - E7
     - write
     - the SRAM samples the write and the update is committed, while SUM moves
       to FWD1 (and one edge later to FWD2)

Every update passes through its bank queue. A bypass from the steering
register straight into I would save a cycle, but we leave it out, because the
write at E7 is already inside the interface specification's commit bound. When
i and j of one pair go to the same bank, the second update issues one cycle
after the first and is written at E8, which is exactly at the bound. The bank
pulses
``commit_valid`` in the cycle whose ending edge writes the SRAM, and the tile
tracker decrements the box's in-flight count on it.

The accumulate adds ``acc + (sext32(F) ^ {32{neg}}) + neg`` per component. The
queue keeps the 24-bit force and a negate bit, because the negation of -2^23
does not fit in 24 bits.


Forwarding window
-----------------

An update issued at edge t reads the SRAM at t+1, and an update issued at t-k
writes at t-k+4. The write lands before the read only when t-k+4 < t+1, that
is for k of 4 or more. For k = 3 the write and the read share an edge and the
SRAM returns the old word. The window is therefore three cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Writer issued k cycles earlier
     - Writer's stage when the reader is in R
     - Source of the reader's operand
   * - 1
     - D
     - SUM
   * - 2
     - S
     - FWD1
   * - 3
     - FWD1
     - FWD2
   * - 4 or more
     - written
     - RD if the touch bit was set at issue, else zero

The select compares R's address with the tags of D, S and FWD1 and takes the
youngest match. It is registered as a one-hot select, so the loop is SUM, a 5:1
AND-OR, the 32-bit adder and back to SUM. This loop is not split, because
back-to-back updates to one atom would lose sums. The window counts cycles,
not updates. The valid bits and tags of D, S, FWD1 and FWD2 shift every cycle
and are never gated, and bubbles and flush reads enter as invalid, so a sum
left in SUM or FWD1 from an earlier round can never match.

Touch bits are 512 flops, one per word and box. An accumulation sets its bit at
the edge that loads I and uses the bit's value from before that edge. A flush
read clears its bit at the same point. A clear bit makes the adder take zero,
so a flush needs no write, and the SRAM never has to be cleared.


Admission
---------

Admission takes whole pairs from the two skid buffer heads. A head is
admissible when it is not held (see the interface specification, section
Boxes, tiles and flushes). Only in-range updates count against the queues.
A head fits when for every bank k its updates to k, plus the other port's if
both go, are at most ``free_count[k]`` less the valid updates to k in the
steering register. If both heads are admissible and fit together, both go.
Otherwise the port with priority goes if it fits alone, and priority passes to
the other port. Failing that, the other port goes if it fits alone and, when
the priority port's head is admissible, has no update for any bank that this
head has an update for. Priority stays. Priority starts at port 0 after
reset. The bank condition keeps a priority head from waiting while the other
port takes the entries that its banks free. Such a head may need two entries
of one bank, which frees one a cycle, or one entry of each of two banks that
free entries on alternate cycles, as during a flush. The other port then
waits, each of the head's banks keeps what it frees, and the head fits within
a few cycles.

The admitted updates load the steering register, buses 0 to 3 in the order
port 0 i, port 0 j, port 1 i, port 1 j. Every bus carries valid, bank, box,
word, the 72-bit force as received and the negate bit. The queues write their
buses in bus order. The admission path ends at flop inputs (skid pops, the
steering register and the tracker's state), and the queue write enables and
clock-gate enables start from the steering register, so they get a cycle of
their own after the clock tree.


Tile tracker
------------

For each box the tracker holds its state (idle, open, flushing), the sampled
DEST_ID, BOX_SIZE and two TILE_COUNT values, a 16-bit tile count and a closed
flag for each port, and an in-flight count. Each port has a two-bit note of
the boxes its current tile has referenced. The in-flight count goes up by the
in-range updates admitted to the box and down by the banks' ``commit_valid``
pulses for it, up to four each way per cycle. The flush start and the finish
follow the interface specification. The tracker sends ``flush_start``,
``flush_box`` and the sampled ``flush_dest_id`` to the compactor and returns
the box to idle on ``flush_done``.

The ports close the boxes in any order, so admission has no order check. The
tracker takes from admission, for each port, whether its head is held for a
box that this port has closed and the other port has not. When both ports
report this in one cycle, the order error, a sticky flop cleared by core reset
alone, is set. The check reads only registered state and the heads, and it
ends at that one flop, off the admission loop.


Compactor and output FIFO
-------------------------

Banks 0 and 1 take flush reads on even cycles and banks 2 and 3 on odd cycles,
by a free-running cycle parity, so accumulation keeps at least half of every
read port. In its slot a bank reads the lowest-numbered touched word of the
flushing box. A full box has 64 touched words per bank, so each slot pair gives
two atoms a cycle and one flit a cycle.

The compactor pulls the four RD outputs east and packs two atoms per flit in
arrival order. RD cannot hold its data, so a flush read is issued only against
a credit, the free FIFO entries less the flits in flight. A FIFO entry holds a
flit's 212 bits of data, index, valid, last and box bits, and also the 16-bit
destination ID. The ID must travel with the flit because the box's sampled
values clear when its last flit enters the FIFO, and the box can reopen with a
new DEST_ID while that flit still waits. An entry is therefore 228 bits. The
compactor marks a flit last when it holds the box's final atoms, which it
knows because the box's touch scan is empty and no read is in flight, so a full
box needs no extra flit.

FIFO depth. The depth follows from the issue-to-accept loop. A credit taken at
issue returns only when a flit leaves the FIFO, so the FIFO must cover every
flit that can be past the issue point, from the issue register through the
SRAM read, RD, packing and the FIFO write, plus the ``pkt_ready`` path back to
the credit count. A flush read decided in cycle c holds a FIFO entry until
the credit check of cycle c+6 sees it free again: the issue register loads at
the end of c, the SRAM samples the address at the end of c+1, RD loads at the
end of c+2, the arrival register at the east edge at the end of c+3, the packed
flit enters the output register or the store at the end of c+4, it is
accepted at the end of c+5, and the freed entry is counted in c+6. At one
flit a cycle that is six entries, counting the output register as one, so the
FIFO holds six flits. The credit rule is: flits in the FIFO plus
ceil((atoms in flight + 2) / 2) at most 6. A trial of the compactor alone gave
the full-box flush on consecutive cycles at depth 6 and not at 4 or 5.


Configuration and crossings
---------------------------

The configuration registers live in the ``cfg_clk`` domain. A push copies
them into a 115-bit bundle register and runs a four-phase request and
acknowledge, each way through a two-flop synchronizer. The core captures the
held bundle when it sees the request, sets ``config_loaded`` and raises its
acknowledge. Each side's reset returns its half of the handshake to idle.

The configuration side keeps its own synchronized copy of the core's reset and
starts a push when that copy falls. The fall of STATUS bit 0 cannot serve for
this, because that bit stays set until a bundle has loaded, which needs the
push. The configuration side also starts a push whenever STATUS bit 0 is set
and no push runs, which covers a core reset too short to pass the
synchronizer. The bundle register has no reset and loads only at the start of
a push, so a configuration reset during a push cannot change the data the core
is capturing.

A counter read uses the same four-phase scheme with the counter index held
stable. The core loads a 32-bit snapshot register and raises its acknowledge,
and the configuration side copies the snapshot into ``csr_rdata``. The
snapshot register has no reset and loads only when a request arrives that has
no acknowledge yet. A core reset keeps an acknowledge that has risen until the
request falls, and raises none while it lasts, so the snapshot is never loaded
again while the configuration side may copy it, and a core reset during a read
leaves either the old snapshot or a new one, never a partly cleared value. A
counter read whose ``csr_req`` falls before its acknowledge still completes
the handshake with the core, with no ``csr_ack``, and the next request is
served after it. STATUS bits cross one by one through two-flop synchronizers.
No other signal crosses.


Floorplan
---------

The outline follows 56% utilization, counting standard cells, taps and macros
over the core at the routed database. The first estimate is 50,000 placed
cells at about 0.13 um2 each (6,500 um2) plus eight SRAMs of 8.36 x 33.6 um
(280.9 um2 each, 2,247 um2). The 8,747 um2 at 56% give about 15,600 um2, or
102 x 153 um at 3:2, taller than wide.

The synthesis at ``QUEUE_DEPTH`` 16 gives 6,791 um2 of cells and 11,826 flops.
The scan swap adds 862 um2 and the taps about 65 um2, and 8% is kept for
repair, the clock tree and hold buffers, which gives 8,340 um2 of placed
cells. With the SRAMs that is a core of 18,924 um2 at 56%: 112.32 x 168.48 um
(1.50 to 1), on a die of 116.64 x 172.80 um with a 2.16 um margin. The width
is a multiple of 0.432 um and the height of 2.16 um, so the SRAM grid lines up
with the core edge.

The routed design of run p5's netlist reached 59.8% on that core, because the
clock tree, the port buffers and about 7,900 hold buffers add about 9% to the
placed cells. Releases up to 1.0 therefore sized the core for about
9,000 um2 of routed cells with the SRAMs at 56%, 115.776 x 172.8 um with a
centred tile column.

Release 1.1 (run r6) sizes it for 8,480 um2, the cells, taps, tree and
buffers of the routed design once the scan chains follow the clock tree and
the repairs were trimmed (see the sizes below). With the SRAMs that is
19,155 um2 at 56%. The width is rounded to 0.432 um and the height is rounded
down to 2.16 um, so that the utilization does not fall below the target,
which gives a core of 113.184 x 168.48 um (1.49 to 1) and a die of
117.504 x 172.8 um. The routed design fills 56.2% of it.

The tile column is 38.6 um wide from x = 61.776 um, with the SRAMs from
y = 30.24 to 167.52 um. In release 1.0 it was centred, and the west band,
which holds the skid buffers, steering and queues, had twice the cells of
the east band, which holds little beyond the compactor and output FIFO.
The column now leaves 80% of the free width to the west, and the stack
leaves 90% of the free height to the south, since the north edge has no
pins and the north band of release 1.0 held only the logic of bank 3. The
shares come from the trial layouts of run r6, not from the band cells, whose
ratio of about 1.94 to 1 would give equal density at about 66% west. With
65.5% west and the stack centred the routed design had 369,681 um of wire,
and with 80% west and the stack to the south 358,474 um. The
standard-cell area of the routed design in each band of the core is below
(``make measure`` on the final DEF, taps aside, density over the rows that
the SRAM keep-outs leave).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Band
     - Release 1.0 (r4): size (um), cells (um2), density
     - Release 1.1 (r6): size (um)
     - Release 1.1 (r6): cells (um2), density
   * - west, pair ports
     - 38.448 x 172.8, 4,115.0, 63.4%
     - 59.616 x 168.48
     - 5,407.4, 54.7%
   * - four tile channels
     - 21.88 x 33.6 each, 507 to 520 each, 76.6% to 78.5%
     - 21.88 x 33.6 each
     - 335 to 433 each, 50.6% to 65.4%
   * - east, packet port
     - 38.728 x 172.8, 2,123.4, 32.5%
     - 14.968 x 168.48
     - 944.8, 39.9%
   * - south, under the column
     - 38.6 x 19.44, 288.1, 39.5%
     - 38.6 x 28.08
     - 413.6, 38.9%
   * - north, over the column
     - 38.6 x 16.08, 292.6, 49.0%
     - 38.6 x 3.12
     - 0, 0%

The placer does not keep each band's cells when the column moves. It drew
logic from the channels and the east band into the wider west band, so the
two sides are at 55% and 40%. The wire length fell by 6%, from 381,433 to
358,474 um.

Release 1.2 keeps this outline. With hold repaired on the extracted design
and the port registers' clocks brought together, the routed design has
8,263 um2 of standard cells and 118 um2 of taps, 84 um2 fewer than release
1.1, and fills 55.7% of the core (run r7). Sized as release 1.1 sizes it,
for those 8,381 um2 with the SRAMs at 56%, the core would be two steps of
0.432 um narrower, 112.32 x 168.48 um, on a die of 116.64 x 172.8 um
(20,155.4 um2, 0.7% less). We laid that outline out in full (trial o1 of run
r7). It routed clean and filled 56.2%, but it came out worse in every figure
that the outline was meant to hold:

- The cells grew to 8,276.7 um2 (47,098 cells), more than on the larger
  core, because setup repair added 870 buffers, where it added none there.
- The extracted setup slack at SS fell from +24.4 to +16.9 ps.
- The tree builder left the core clock's ungated port registers 30 to 45 ps
  later than the gated ones, and the port registers spread over 44.5 ps at
  SS, against 17.9 ps on this outline. That is the spread that the port
  register clocks of release 1.2 set out to close.

No step was taken, and the die stays 117.504 x 172.8 um (20,304.7 um2). The
project's goal in the sign-off configuration holds it there. The routed
design therefore stays under the 56% target. It fills 55.7% of the core in
release 1.2 (run r7), 55.8% with ECO 1's cells in release 1.3 (run r8) and
55.7% in the speed grade (run r12).


RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 641563d. The outline is fixed with it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die
     - 120.096 x 177.12 um, 21,271 um2
   * - core
     - 115.776 x 172.8 um, 20,006 um2, 1.49 to 1, taller than wide
   * - core margin
     - 2.16 um on every side
   * - utilization at the routed database (run r1)
     - 56.3%, as the floorplan check counts it on the final DEF (every
       placed cell, taps and port buffers included, about 9,016 um2, and
       2,247 um2 of SRAMs)

From here on an RTL change needs a reason from a report, a review or a failing
test, and the reason goes into its commit and into ``runs/``.

One change has been made since: the common closing order was dropped from the
tile tracker and the admission (design review R15), because it stopped
traffic that the requirements allow. The outline stayed as it is; run r3
rebuilt the design on it. Release 1.1 (run r6) shrank the outline to
117.504 x 172.8 um with the RTL unchanged (see the floorplan above), and the
specification's limits were renewed with it: they now hold the die to at
most 20,305 um2, the area of that outline. The pins keep their edges and
their order, and the integration notes give their positions.

The four banks stand in one column between the west inputs and the east
output, and the two long edges take the pair-result and packet pins. Since
release 1.1 the column stands east of centre, so the banks lie about 60 um
from the west edge and 15 um from the east edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - west band
     - pair-result pins, skid buffers, splitter, admission and a vertical
       steering spine of four update buses, with each bank's queue at that
       bank's height
   * - centre column
     - four bank tiles, each about 34 um high and 39 um wide
   * - east band
     - touch-bit scan, compactor, flit register, output FIFO and output
       registers at the east pins
   * - south band
     - register port, configuration registers, synchronizers, clock and scan
       pins

In a bank tile the low SRAM ({y, x}) is mirrored with its pins east and the
high SRAM (z) is not, so both data-pin edges face a channel of about 22 um.
The channel holds the slices, three adders, the select, the address pipeline
and the SRAM-input delay cells, 335 to 433 um2 of cells and 50.6% to 65.4% of
its rows after the halos in release 1.1 (run r6). The force operand and negate bit stay west of the low SRAM.
RD, SUM, FWD1 and FWD2 (``rd_data_reg``, ``sum_reg``, ``fwd1_reg``,
``fwd2_reg``) stand in bit-order columns in the channel, RD beside
``rdata_out`` and SUM beside ``wdata_in``, placed and fixed by the slice
script before global placement, and the routed database must keep each of them
at its scripted site. Queue data crosses the low SRAM and RD data
crosses the high SRAM on M6, the only horizontal signal layer over the macros,
whose obstructions cover M1 to M4.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Pins
     - Signals
   * - west
     - 186
     - both pair-result ports (93 each)
   * - east
     - 258
     - ``pkt_valid``, ``pkt_ready``, ``pkt_data``
   * - south
     - 110
     - register port (73), clocks and resets (4), scan (33)

Signals route on M1 to M7, and M8 and M9 carry only power. The standard-cell
rails are tied to straps on M8 and M9, and the block's supply pins are the M9
straps. Every SRAM has a halo and a macro grid that reaches its M4 supply
stripes from the upper straps.


Clocking
--------

``clk`` enters on the south edge and drives the flops, the clock gates and the
sixteen SRAM clock pins. We clock the SRAMs about 40 ps ahead of their bank
registers. That covers part of the SRAM input hold and
adds to the read path, and the channel keeps room for delay cells where skew is
not enough. ``cfg_clk`` has a small tree in the south band. The port budgets
count from the mean clock arrival at the registers, which the tree report
gives to the node.

An input-port register clocked later than that mean needs hold delay on its
port path for the difference. The skid entries of the pair ports sit behind
their entry clock gates, and the tree builder left them up to 8 ps later than
the mean at FF. Once the tree is built, each clock gate above input-port
registers is moved to the tree net and cell size (ICGx1 to ICGx5) that bring
its registers' mean arrival nearest the clock's mean at the worse corner,
within the clock slew limit. The gates keep the leaf nets that the tree
builder gave them, and three of the four take ICGx2. The configuration
clock's port registers lie within 5 ps of each other and are left alone.

The mean arrival at the registers behind the three resized gates came 10 to
11 ps earlier at SS and 3 to 5 ps earlier at FF (``make measure``, r6 against
r7), and hold buffers on input-port paths fell from 842 to 405 together with
the ECO stage. The 31 ungated port registers, which hang on leaf nets shared
with other registers, still arrive 4 to 15 ps after the mean at SS. The
spread over all 435 port registers of ``clk`` therefore fell only at FF,
from 10.6 to 9.8 ps, and rose at SS from 14.1 to 17.9 ps. Sign-off's port
skew went from 9.6 to 11.1 ps.

The ECO stage of release 1.2 put a hold buffer on ``pkt_ready`` at the port,
and the same net reaches the enables of the output FIFO's clock gates. Their
setup slack at SS fell from +54.2 to +24.4 ps at the stage's extraction, and
at sign-off they are the worst setup paths, at +19.2 ps against release
1.1's +29.5 ps (run r7).

Timing exceptions, each with its reason:

- ``rst_n`` and ``cfg_rst_n`` reach only the first flop of their synchronizer,
  so their delay is bounded to one period of their clock and hold is not
  checked.
- Paths between ``clk`` and ``cfg_clk`` end at a synchronizer's first flop or
  at data held stable by a four-phase handshake, so they are bounded to one
  core period without clock latency and hold is not checked.
- ``scan_en`` is held at 0 in mode ``func``.


DFT and clock gating
--------------------

Every flop but the first stage of the reset synchronizers is scanned. The
flops are swapped to SDFH after the floorplan and stitched by location after
the first global placement into sixteen chains, 15 in the core domain
(chains 0 to 14) and one in the configuration domain (chain 15), so no chain
crosses domains. ``scan_en`` gets a buffer tree. In the RTL it drives only the
clock gates' test enable, and ``scan_out`` is tied to 0. At ``QUEUE_DEPTH`` 16
the 11,836 scanned flops give 15 core chains of about 770 flops and a
configuration chain of about 300, so a shift at 100 MHz takes under 8 us.

Clock gates are ``ICGx1`` cells behind ``fre_clock_gate``, with the test enable
on ``scan_en``. There is one per queue entry, one per bank data register group
(data only), one per output FIFO entry and one per configuration register.
Every gate's enable is its load condition or the domain's synchronized reset,
so a synchronous reset always reaches the gated flops. Valid bits, forwarding
tags, counters and state machines are never behind a gate.


Sizes and margins
-----------------

We count the flops from the widths in this plan. The last column is the
synthesis at ``QUEUE_DEPTH`` 16 (run p5), counted by instance name.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Group
     - Planned flops
     - Synthesis
   * - skid buffers, 2 ports x 2 entries x 92
     - 368
     - 428
   * - steering register, 4 buses x 83
     - 332
     - 361
   * - bank queues, 4 x 8 entries x 80 (planned at depth 8)
     - 2,560
     - 5,172 (depth 16)
   * - bank pipelines, 4 x about 680 (I, R, D, RD, SUM, FWD1, FWD2, tags)
     - 2,720
     - 2,792
   * - touch bits
     - 512
     - 520
   * - admission and tile tracker state
     - about 250
     - 177
   * - compactor, flit register and output FIFO (six entries of 228 assumed)
     - about 1,900
     - 1,761
   * - counters and snapshot
     - 192
     - 160 (counters)
   * - configuration registers, bundle register, core copy
     - 345
     - 298 (register port) and 165 (core side)
   * - register port, handshakes, synchronizers
     - about 100
     - included above
   * - total
     - about 9,300
     - 11,838

As SDFH cells (0.3645 um2) the flops take about 3,400 um2, about half of the
6,500 um2 of standard cells in the estimate. That leaves about 3,100 um2 for
the other 40,700 cells, 0.076 um2 each on average. The synthesis at depth 16
gives 41,129 cells and 11,838 flops in 6,778 um2, 0.165 um2 a cell on
average, and 45,905 cells after the scan swap, placement repair and tie
cells (run p5).

The routed design has 47,682 placed cells, taps and fill aside (run r6),
against 55,090 in release 1.0 (run r4). They break down as below, counted by
instance name and cell in the final netlist with ``make measure``. These
groups, and the hold-buffer classes of the same measurement, rest on the
instance names that the repairs give their cells.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Release 1.0
     - Release 1.1
     - Share in 1.1
   * - flops (SDFH after the scan swap)
     - 11,837
     - 11,837
     - 24.8%
   * - inverters on a flop's QN output
     - 1,553
     - 1,650
     - 3.5%
   * - hold buffers
     - 7,388
     - 1,865
     - 3.9%
   * - buffers of slew and capacitance repair
     - 4,034
     - 2,106
     - 4.4%
   * - buffers of setup repair
     - 0
     - 379
     - 0.8%
   * - logic remapped by setup repair
     - 665
     - 210
     - 0.4%
   * - clock tree buffers
     - 913
     - 714
     - 1.5%
   * - port buffers
     - 508
     - 507
     - 1.1%
   * - tie cells
     - 642
     - 645
     - 1.4%
   * - clock gates
     - 118
     - 118
     - 0.2%
   * - other logic
     - 27,432
     - 27,651
     - 58.0%

Synthesis keeps each register's polarity, but the QN output of only about
1,650 of the 11,837 flops drives an inverter. Synthesis folds the polarity
into the next gate for the others (an OA or AO gate with an inverted input,
for example).

In release 1.0 the hold buffers were mostly on scan paths from one flop's QN
to the next flop's SI (6,342 of 7,388). The chains were stitched before the
clock tree, so only a third of the shift pairs shared a leaf clock net, and
the 5% derate on the unshared branches added a median 13 ps of skew to each
buffered pair's hold check. The repair also held a 15 ps margin for the
step from estimated to extracted parasitics. Release 1.1 orders each chain by
leaf clock net after the tree is built (89% of the pairs share a leaf) and
repairs to 9 ps, just above the largest loss seen in that step on r5's
layout (8.3 ps). Scan paths held 700 hold buffers, input ports 801 and
SRAM inputs 178. The repair buffers of release 1.0 came almost all from the
placer's own repair passes, made before its cells had settled, which are now
left to the repair after placement (run r6).

Release 1.2 repairs hold to 0 ps after the tree and after global route,
with nothing padded beyond it, and the ECO stage repairs what extraction
then shows to its own margin (see the closing section below). The hold
buffers by class are in the run record of r7.

We give the accumulate loop the allocation below at SS with 5% OCV, and keep
the other half of the period for wire in the channel.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Allocation
   * - SUM clock-to-output into ``wdata_in`` (5 fF), FWD1 and the select
     - 95 ps
   * - 5:1 AND-OR select
     - 45 ps
   * - 32-bit adder with carry-in
     - 220 ps
   * - SUM setup
     - 30 ps
   * - setup uncertainty
     - 27 ps
   * - 5% OCV on the path
     - 20 ps
   * - total, of 889 ps
     - about 440 ps

The SRAM read path is an estimate, because the SRAM has only a typical view.
``rdata_out`` comes 218 ps after the clock, or 240 ps with the 10% derate that
we apply to that view. Wire to RD, RD setup and the uncertainty bring it to
about 320 ps, against the period plus the 40 ps by which the SRAM clock leads.

The SRAM inputs need 50 ps of hold in the typical view, plus 8 ps of hold
uncertainty, at every corner (estimate). The early SRAM clock gives 40 ps, and
the rest must come from clock-to-output and wire of the bank registers, which
is marginal at FF, so delay cells go in the channel where needed.

Admission is the longest control path, from the skid heads through the range
check, the per-bank counts and the priority decision to the skid pops, the
steering register and the tracker. It must meet 600 ps at placement, because
the clock tree takes margin away later (the clock gates' clock pins arrive 70
to 120 ps early and their enable setup is 40 to 65 ps at SS). Synthesis does
not keep such a path short by itself, since it trades every path that is not
critical for area, so synthesis and placement read a 600 ps budget on the
paths into the front end's flops (``constraints/fre_func_budget.sdc``), which
sign-off does not read. In run p5 the loop arrives at 540 ps and ends at
590 ps with setup.

Static IR drop stays within 3% of each rail at the signed-off workload, with
1.5 mW for each SRAM (estimate, typical view). SLVT cells are at most 32% of
all cells, and LVT is unrestricted.

The block's own drop, with its M9 pins as ideal sources, is 9.8 mV on VDD
(runs r6 and r7), which sign-off reports as 1.40% of the 0.7 V supply of its
analysis, with the M8 and M9 straps at a 10.8 um pitch for each net. It was
1.84% in release 1.0 (run r4). The drops of the block and of the node's grid
add, and the 3% limit at the signed-off corner, 0.63 V, is 18.9 mV. The
node's grid therefore has 9.1 mV (1.44% of 0.63 V) for its path to the
block's pins. Most of the block's drop lies in the M5 and M6 straps over the
register files.

Queue depth. A queue model with random banks, whole-pair admission and
alternating priority gives these sustained figures without flushes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``QUEUE_DEPTH``
     - Pairs per cycle
   * - 4
     - 1.53
   * - 5
     - 1.61
   * - 6
     - 1.67
   * - 8
     - 1.75
   * - 16
     - 1.87

During a flush each bank keeps half its read port and depth 8 falls to about
0.9. A full-box flush therefore costs about 64 cycles of full-rate
accumulation, and a round of N pairs at rate r gives N / (N/r + 64). For
rounds of a few thousand pairs, depth 5 falls below 1.6 and depth 6 stays above
it (1.63 at 4,000 pairs). ``QUEUE_DEPTH`` is set after the first synthesis to
the depth whose size comes nearest the estimate among the depths whose
sustained figure with flushes, measured by the testbench, is at least 1.6.
In the testbench's workload run, both ports offer a pair every cycle, in
tiles of 400 pairs within one box with atom indices drawn at random, four
tiles a port for each round and four rounds of each box. The rounds of the
two boxes are staggered so that one flushes while the other accumulates, and
``pkt_ready`` is high. The trial synthesis and the workload run at each depth
(run s3) gave these figures with flushes.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``QUEUE_DEPTH``
     - Synthesized cells
     - Sustained pairs per cycle
     - Placed cells (estimate)
   * - 4
     - 26,886
     - 1.375
     - 29,300
   * - 6
     - 29,131
     - 1.575
     - 31,800
   * - 8
     - 31,663
     - 1.675
     - 34,600
   * - 12
     - 36,837
     - 1.766
     - 40,200
   * - 16
     - 41,557
     - 1.809
     - 45,300

The placed estimate is 1.09 times the synthesized count, the ratio of run p1.
Depths 4 and 6 miss 1.6. Of the others, 16 comes nearest 50,000 placed cells,
so ``QUEUE_DEPTH`` is 16. The placed design of run p5 has 45,905 cells before
the clock tree and hold repair.


Timing modes and corners
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 40

   * - Mode
     - Clocks
     - ``scan_en``
     - Checks
   * - ``func``
     - ``clk`` 0.888889 ns, ``cfg_clk`` 4.0 ns, asynchronous
     - 0
     - setup and hold, port budgets
   * - ``shift``
     - ``clk`` and ``cfg_clk`` 10.0 ns
     - 1
     - setup and hold along the chains

``fre`` is the only level: it is one flat macro with no hardened block inside,
so there is no hierarchy to time flat, and sign-off times the whole layout.

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
27 ps of setup uncertainty and 8 ps of hold uncertainty on every clock. The
SRAM arcs carry a 10% derate on their typical-only view.


Closing on the routed design
----------------------------

The layout runs in stages, each with its own database: floorplan, slices,
global placement, clock tree, global route, detailed route, ECO, finish
(fill and final views) and hand-off. Setup is repaired at SS, and hold at SS
and FF together, after the clock tree and again after global route, each time
on estimated parasitics. These repairs aim hold at 0 ps and pad no endpoint
that already meets it, and the ECO stage repairs what extraction shows.

The ECO stage reads the routed database, extracts it with the kit's
extraction rules and reads the parasitics at SS and FF, under the functional
constraints with sign-off's uncertainties and derates. It counts the misses:
hold endpoints under its hold margin at either corner, setup endpoints under
its setup margin at SS, and slew and capacitance violations, with the case
on ``scan_en`` lifted so that its tree counts too. It counts no hold miss of
mode ``shift``, whose worst paths mode ``func`` times too. When there are
no misses, it passes the routed database on unchanged, byte for byte, and
says so. A build that may not change a cell (the spares of release 1.5, a
later metal-only change) runs it in a time-only mode, which writes the
same endpoint lists, fails on a negative slack or a slew or capacitance
violation, and otherwise passes the database on unchanged.

Otherwise it runs rounds of repair, routing and extraction:

- Hold is repaired at both corners, then setup, then slew and capacitance,
  and hold once more, since the repairs after it can take hold slack away.
  Hold repair adds delay only at the endpoints under the margin. No repair
  moves a cell, setup repair only sizes and buffers, and it leaves out its
  last steps, which may change the clock tree. The sliced registers are
  untouchable.
- Every cell that the repair did not add or resize is locked while the new
  and resized cells are legalized, so nothing else moves.
- A net loses its wires when it is new, when its pins changed, or when one
  of its cells was added, resized or moved, and only those nets are routed
  again, globally and then in detail. If the router stops on a pin that it
  cannot reach, the nets that it names lose their wires too and the route
  runs again, up to three times. That has not happened yet, so this
  recovery has not run. The stage stops unless detailed routing ends with
  no violation.
- The design is extracted again and the misses are counted again. After the
  second round the stage stops with an error if anything is still under a
  margin.

The stage lists the cells it inserted, removed and resized by repair and by
cell, and the slack left at each corner. The finish and hand-off stages
read its database.

The margins follow from the difference between the stage's extracted slack
and sign-off's, endpoint by endpoint, on the same layout
(``scripts/compare_slack.py``). What matters for hold is the difference at
the endpoints that the repair leaves near its margin, so it is taken over the
endpoints whose slack at the stage is under 15 ps. Over all endpoints under
40 ps it is larger, up to 5.55 ps at SS and 3.81 ps at FF on r7, but every
endpoint whose difference exceeded 3.03 ps kept at least 13.6 ps at
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - FF hold, endpoints under 15 ps
     - FF hold, largest difference
     - SS setup, largest difference under 40 ps
   * - r6 (release 1.1, no ECO)
     - 240
     - +1.53 ps
     - +3.39 ps
   * - r7 (release 1.2)
     - 1,399
     - +3.03 ps
     - +6.04 ps

No SS hold endpoint came under 15 ps. The hold margin is the larger
difference, 3.03 ps, plus its rise between the two layouts, 1.50 ps, which
gives 4.5 ps. The margin rests on these two layouts alone, so ``make signoff``
compares the stage's slack with sign-off's on every layout and fails when the
largest hold difference under 15 ps exceeds the margin. The setup margin is
6.1 ps, above the largest setup difference, which lies at the enables of the
output FIFO's clock gates behind the ``pkt_ready`` input.

Sign-off's ``frozen`` check holds the stage to what an ECO may change. Its
start is the routed database before the stage, and it keeps the logic
(only sizes, buffers and like changes may differ), the pins, their order on
each edge, the outline and the clock tree.

A functional change after a release is built the same way, into the
release's routed layout, and is described in a plan of its own. The first,
ECO 1, makes release 1.3. ``make ECO=eco1`` builds it in ``build/fre_eco1``
from the release's final database, a patched copy of the sources
(``eco/``) and a patch script, ``flow/functional_patch.tcl``, that copies the
changed registers' cones, places them with everything else locked and
routes the changed nets. The timing ECO stage above then runs on the result.


What is measured where
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Measured by
     - Result
   * - sustained pairs per cycle
     - testbench, workload run
     - 1.804 (depth 16, release 1.8, run r17)
   * - commit bound, full-box flush, the cases where requests meet
     - testbench assertions and directed runs
     - all twelve runs pass (runs r3, r5 and r6)
   * - cells, flops, SLVT share, ``QUEUE_DEPTH``
     - synthesis
     - 41,129 cells, 11,838 flops, 5.9% SLVT, depth 16
   * - channel density and global-route overflow
     - floorplan check after the first placement
     - utilization 54.7% placed (p5); routed global overflow 34 edges over the derated capacity, none short of tracks (r1); band and channel densities by ``make measure`` (r6, r7)
   * - admission slack
     - placed timing report
     - 540 ps arrival (run p5)
   * - timing, IR drop, DRC and LVS
     - sign-off
     - run r1: setup +22.5 ps, hold +11.9 ps, IR drop 2.57%, DRC and LVS clean;
       run r3, after the closing-order change: setup +40.5 ps, hold +12.0 ps,
       IR drop 2.57%, DRC and LVS clean; run r5, release 1.0, after the
       supply grid change: setup +38.1 ps, hold +12.3 ps, IR drop 1.84%,
       DRC and LVS clean; run r6, release 1.1 on the smaller outline: setup
       +29.5 ps, hold +9.2 ps, IR drop 1.40%, DRC and LVS clean; run r7,
       release 1.2 with the ECO stage: setup +19.2 ps, hold +3.4 ps, IR drop
       1.40%, DRC and LVS clean
