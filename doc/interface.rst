Kniphofia-FRE interface specification
=====================================

The force reduction engine (FRE) adds pair forces into per-atom sums for two
home boxes of 256 atoms each. Two pair-result ports each take one pair per
cycle. A pair adds its force to atom i and the exact negation of the force to
atom j. When both ports have sent the last tile of a box, every atom of that
box that received an update is read out, two atoms per 256-bit flit, on the
packet port, while the other box goes on accumulating. A register port on its
own clock holds the destination IDs, box sizes, tile counts and counters.

The block is the flat hard macro ``fre``. This document gives what is seen at
its ports and registers. The pipeline, floorplan and clocking are in the
Kniphofia-FRE plan.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.888889 ns (1.125 GHz)
     - everything but the register port
   * - ``cfg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - register port and configuration registers

In scan shift both clocks run at 10.0 ns.

Each domain has its own active-low reset (``rst_n`` for the core, ``cfg_rst_n``
for the register side), asynchronous at the pin. Each passes through a
two-flop synchronizer in its own domain, and every flop behind it is reset
synchronously, so the clock must run while the reset pin is low. The
synchronized reset asserts at the second or third edge of its clock after the
pin falls and releases at the second or third edge after the pin rises. The
flops take their reset values at the edge after the synchronized reset
asserts. A reset pin must stay low for at least four cycles of its clock.


Ports
-----

Port delays count from the mean clock arrival at the registers, because the
node balances its clock tree to the macro's insertion delay. Every output
comes straight from a flop. In the table N is 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 22 32

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - none
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - configuration clock
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - none
     - configuration reset, active low
   * - ``prN_valid``
     - in
     - 1
     - ``clk``
     - 355 ps input delay
     - pair offered
   * - ``prN_ready``
     - out
     - 1
     - ``clk``
     - 355 ps output delay
     - pair can be taken
   * - ``prN_slot_i``, ``prN_slot_j``
     - in
     - 9 each
     - ``clk``
     - 355 ps input delay
     - bit 8 is the box, bits 7:0 the atom index in the box
   * - ``prN_force_x``, ``prN_force_y``, ``prN_force_z``
     - in
     - 24 each
     - ``clk``
     - 355 ps input delay
     - force on atom i, two's complement
   * - ``prN_tile_end``
     - in
     - 1
     - ``clk``
     - 355 ps input delay
     - last pair of the port's current tile
   * - ``pkt_valid``
     - out
     - 1
     - ``clk``
     - 445 ps output delay
     - flit offered
   * - ``pkt_ready``
     - in
     - 1
     - ``clk``
     - 445 ps input delay
     - flit can be taken
   * - ``pkt_data``
     - out
     - 256
     - ``clk``
     - 445 ps output delay
     - flit
   * - ``csr_req``
     - in
     - 1
     - ``cfg_clk``
     - 2.0 ns input delay
     - access request
   * - ``csr_write``
     - in
     - 1
     - ``cfg_clk``
     - 2.0 ns input delay
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 6
     - ``cfg_clk``
     - 2.0 ns input delay
     - word address
   * - ``csr_wdata``
     - in
     - 32
     - ``cfg_clk``
     - 2.0 ns input delay
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``cfg_clk``
     - 2.0 ns output delay
     - access done
   * - ``csr_rdata``
     - out
     - 32
     - ``cfg_clk``
     - 2.0 ns output delay
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - static, 0 in mode ``func`` and 1 in mode ``shift``
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - chain clock
     - 20% of the chain clock's period
     - chains 0 to 14 on ``clk``, chain 15 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 16
     - chain clock
     - 20% of the chain clock's period
     - as ``scan_in``, and 0 until the chains are stitched

The functional ports keep their budgets in mode ``shift``.


Pair-result ports
-----------------

A pair is taken at a rising ``clk`` edge at which ``prN_valid`` and
``prN_ready`` are both high. ``prN_ready`` is high only when the port's
two-entry buffer will have room, the core is out of reset, the core has loaded
a configuration bundle since its last reset, and CTRL.enable is 1. The FRE
places no rule on ``prN_valid``. A pair that has been taken is always
processed. Clearing CTRL.enable stops new transfers but not the pairs already
taken, nor any flush.

A pair gives two updates. Update i adds the force to atom ``slot_i`` and
update j adds the negated force to atom ``slot_j``. Bits 1:0 of the atom index
select one of four banks and bits 7:2 the word in that bank. Each
component is sign-extended to 32 bits and added to the atom's sum modulo
2^32, and the negation is exact for every value including -2^23. Because the
sums wrap, they do not depend on the order of the updates.

An update whose atom index is at or above the BOX_SIZE that its box sampled
when it opened is dropped and counted in RANGE_ERRORS, one count per update.
The pair's box references and its tile-end marker still count.

The pairs of one port are admitted in order, and both updates of a pair are
admitted in the same cycle. When both ports have a pair waiting and the banks
cannot take both, priority alternates between the ports. A port's pair that
waits for any reason blocks only that port. The exact admission rule is given
in the Kniphofia-FRE plan, section Admission.


Boxes, tiles and flushes
------------------------

A box is idle until the first pair that references it in either slot, in range
or not, is admitted. That pair opens the box. In that cycle the box samples
its DEST_ID, BOX_SIZE and both ports' TILE_COUNT from the core's copy of the
registers, and the opening pair's own range check already uses the sampled
size. An open box keeps these values until its flush finishes, so register
writes and a configuration reset affect only the next opening.

Each port keeps a note of the boxes that its current tile has referenced, in
any slot and in range or not. When a pair with ``prN_tile_end`` high is
admitted, the port's tile count of every box in the note, including the boxes
of this pair, goes up by one, and the note is cleared. A box in the note that
has flushed since is left out. Port p has closed box b
when that count reaches the sampled TILE_COUNT_Pp_Bb. A port whose sampled
count is 0 has closed the box from the moment it opens.

A pair that references a box which its port has closed is held at the head of
the port until that box's flush finishes. The port's later pairs wait behind
it. The held pair is then admitted normally and opens the next round of the
box.

The two ports may close the boxes in any order. Traffic can still stop for
good when each port holds a pair for a box that only that port has closed:
port 0's head waits for box a, which port 1 has not closed, and port 1's head
waits for the other box, which port 0 has not closed. Neither port can then
close the box that the other one waits for, so neither box can flush. This
happens only when both ports start a box's next round before the other port
has finished the current one. When both heads are held in this way, the FRE
sets the order error (STATUS bit 1). The error changes nothing else, and only
a core reset clears it, which is also the only way out.

The flush of box b starts when both ports have closed b, every admitted update
to b has been written into its bank, and no other flush is running. The flush
finishes when its last flit has entered the output buffer. The box is then
idle again, with its tile counts, closed flags and sampled values cleared, and
FLUSHES counts one.


Packet port
-----------

A flit is taken at a rising ``clk`` edge at which ``pkt_valid`` and
``pkt_ready`` are both high. Once ``pkt_valid`` is high, ``pkt_valid`` and
``pkt_data`` hold until the flit is taken. A core reset is the only exception.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 95:0
     - atom 0 sums, {z, y, x}, 32 bits each, x lowest
   * - 191:96
     - atom 1 sums, same layout
   * - 199:192
     - atom 0 index in the box
   * - 207:200
     - atom 1 index in the box
   * - 208
     - atom 0 valid
   * - 209
     - atom 1 valid
   * - 210
     - last flit of the flush
   * - 211
     - box
   * - 239:212
     - zero
   * - 255:240
     - destination ID that the box sampled when it opened

Every field of an atom that is not valid is zero.

An atom is touched when at least one in-range update reached it since its box
opened. A flush sends every touched atom of the box exactly once, with the
wrapped sums of all those updates, and no other atom. The order of the atoms
within a flush is free. Every flit of a flush but the last carries two atoms.
The last flit has bit 210 set and carries 0, 1 or 2 atoms, and a box with no
touched atom sends a single flit with neither atom valid. The flits of one
flush are never mixed with those of another. No flit is lost or repeated,
whatever ``pkt_ready`` does.


Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``. The host raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable. The FRE
performs the access once and raises ``csr_ack``, with the read data on
``csr_rdata`` for a read. The host then drops ``csr_req``, and ``csr_ack``
falls after the FRE has sampled ``csr_req`` low. ``csr_rdata`` is valid while
``csr_ack`` is high and zero otherwise. A new request is taken only after
``csr_ack`` has fallen. ``csr_ack`` is low while the configuration side is in
reset. The access time is not fixed, and a counter read waits for the core.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 14 50

   * - Address
     - Register
     - Access
     - Reset value
     - Bits
   * - 0x00
     - CTRL
     - RW
     - 0x00000001
     - [0] enable
   * - 0x01
     - STATUS
     - RO
     -
     - [0] core in reset (core reset, or no bundle loaded since it),
       [1] order error,
       [4] box 0 open, [5] box 0 closed by port 0, [6] box 0 closed by port 1,
       [7] box 0 flushing,
       [8] box 1 open, [9] box 1 closed by port 0, [10] box 1 closed by port 1,
       [11] box 1 flushing
   * - 0x02
     - DEST_ID0
     - RW
     - 0
     - [15:0] destination node ID of box 0
   * - 0x03
     - DEST_ID1
     - RW
     - 0
     - [15:0] destination node ID of box 1
   * - 0x04
     - BOX_SIZE0
     - RW
     - 256
     - [8:0] number of atoms in box 0
   * - 0x05
     - BOX_SIZE1
     - RW
     - 256
     - [8:0] number of atoms in box 1
   * - 0x06
     - TILE_COUNT_P0_B0
     - RW
     - 1
     - [15:0] tiles of box 0 on port 0
   * - 0x07
     - TILE_COUNT_P0_B1
     - RW
     - 1
     - [15:0] tiles of box 1 on port 0
   * - 0x08
     - TILE_COUNT_P1_B0
     - RW
     - 1
     - [15:0] tiles of box 0 on port 1
   * - 0x09
     - TILE_COUNT_P1_B1
     - RW
     - 1
     - [15:0] tiles of box 1 on port 1
   * - 0x10
     - PAIRS_ACCEPTED
     - RO
     - 0
     - pairs taken on both ports, up to two per cycle
   * - 0x11
     - FLITS_SENT
     - RO
     - 0
     - flits taken on the packet port
   * - 0x12
     - FLUSHES
     - RO
     - 0
     - finished flushes
   * - 0x13
     - RANGE_ERRORS
     - RO
     - 0
     - dropped updates, up to four per cycle
   * - 0x14
     - STALL_CYCLES
     - RO
     - 0
     - ``clk`` cycles in which some ``prN_valid`` is high and its ``prN_ready`` low

Unused bits read 0. Writes to read-only or unmapped addresses are ignored, and
unmapped addresses read 0. A box is open from its opening until its flush
finishes, and flushing from the start of its flush until it finishes. Each
STATUS bit crosses to ``cfg_clk`` through its own synchronizer, so a read
returns each bit as it was two or three ``cfg_clk`` cycles earlier, and bits
that change together may be seen in different reads.

The counters are 32 bits wide and wrap. They count only while the core is out
of reset and are cleared by a core reset alone. A counter includes an event
from the ``clk`` edge after it, and counts from the ``clk`` cycle that begins
at the release of the core's synchronized reset. A counter read takes a
snapshot of the counter in the core when the core sees the request. The
request reaches the core after ``csr_req`` rises, and the snapshot is taken at
least two ``cfg_clk`` periods before ``csr_ack`` rises.

The configuration registers reach the core as one bundle of 115 bits (CTRL,
DEST_ID0 and DEST_ID1, BOX_SIZE0 and BOX_SIZE1, the four TILE_COUNT registers).
A push of the bundle starts after every register write, after the
configuration reset ends and after the core leaves reset. A push that becomes
due while another runs follows it and carries the latest values, so several
writes during one push give one more push. The core's copy holds the values
of a register write no later than 32 ``cfg_clk`` cycles after the write's
``csr_ack`` rises, and after either reset pin rises the core holds a bundle
within the same number of cycles.


Latencies
---------

Cycle counts are between rising ``clk`` edges. An event within n cycles of
edge E0 happens at edge E0+n or earlier. An update is committed at the edge at
which its bank's SRAM samples the write of its sum.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Bound
   * - Commit of a pair
     - Both updates of a pair taken at edge E0 are committed within 8 cycles,
       when the port holds no earlier pair, the pair is not held, no update of
       another pair goes to its banks and no flush is running.
   * - Flush of a full box
     - The first flit of the flush is on the packet port within 24 cycles of
       the edge that took the pair whose tile-end closes the box for the
       second port, when no other update is queued, no other flush is running
       and the output buffer is empty. With ``pkt_ready`` high, the 256 atoms
       then leave as 128 flits on 128 consecutive cycles.


Reset of one domain
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Core reset alone
     - Configuration reset alone
   * - ``prN_ready``
     - low from the edge at which the core takes its reset values until the
       core has loaded a bundle after the reset
     - follows CTRL.enable, which is 1 once the reset values have been pushed
   * - ``pkt_valid``
     - low over the same span, even with a flit not yet taken
     - unchanged
   * - pairs taken, queued updates, bank pipelines, touch bits
     - cleared, so the sums of both boxes and every pair not yet committed
       are lost
     - unchanged
   * - SRAM contents
     - kept, and never read, because every touch bit is clear
     - unchanged
   * - boxes, tile counts, order error
     - both boxes idle, counts and flags clear
     - unchanged, and an open box keeps its sampled values
   * - output buffer and a running flush
     - cleared, so the flits not yet taken are lost
     - unchanged
   * - counters
     - cleared
     - unchanged
   * - configuration registers
     - unchanged, and pushed to the core once it leaves reset
     - reset values, then pushed to the core
   * - register port
     - answers with STATUS bit 0 set, and a counter read waits for the core
     - ``csr_ack`` and ``csr_rdata`` low until the reset ends

A pair taken after ``rst_n`` falls but before the core takes its reset values
is lost with the rest of the core state. Every counter reads 0 after a core
reset, except
STALL_CYCLES, which counts the cycles in which a port is offered a pair before
the bundle has loaded.

After a core reset alone, with CTRL.enable written to 1 at least 32
``cfg_clk`` cycles before ``rst_n`` falls and left alone until the ports are
ready, both ``prN_ready`` rise no sooner than three ``clk`` cycles after
``rst_n`` rises. They rise no later than four ``cfg_clk`` cycles plus nine
``clk`` cycles after ``rst_n`` falls, or five ``clk`` cycles after it rises if
that is later, because the push starts once the configuration side sees STATUS
bit 0 set. For a reset of the minimum four ``clk`` cycles this is 2.67 ns to
20.44 ns after ``rst_n`` rises at the specified periods (0.67 to 5.11
``cfg_clk`` cycles).


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - The same atom from both ports in one cycle
     - Every update is added. The order is free, since the sums wrap.
   * - Updates to one atom taken 1, 2, 3 or 4 cycles apart, with or without
       idle cycles or flush reads between them
     - Every update is added exactly once.
   * - i equal to j in one pair
     - Both updates are added, so the sums are unchanged, and the atom counts
       as touched and is sent in the flush. If the index is out of range,
       RANGE_ERRORS counts two.
   * - A flush read and an accumulation at one bank's read port
     - The flush read takes the port in its slot and the accumulation waits
       in its queue. Both complete, and the accumulation belongs to the other
       box, because a pair for the flushing box is held.
   * - A pair for a box that its port has closed
     - Held, as in Boxes, tiles and flushes. ``prN_ready`` falls once the
       port's buffer is full.
   * - A register write during a round
     - The register reads back the new value at once. An open box keeps its
       sampled values, and the new values apply from its next opening. A box
       opening while the push is under way samples the copy that the core
       holds in that cycle, so the host should change a box's registers while
       STATUS shows it idle. CTRL.enable acts on ``prN_ready`` as soon as the
       core holds it.
   * - A register write while a bundle push is in flight
     - The push in flight carries the old values and a second push follows
       with the new ones.
   * - A counter read while the core is in reset
     - ``csr_ack`` stays low until the core has left reset, and the read then
       returns the counter as the core holds it after the reset.
   * - A core reset during a counter read
     - The read completes, at the latest after the core leaves reset, and
       returns either the value taken before the reset or one taken after it.
   * - A configuration reset during an access
     - ``csr_ack`` falls with the reset. If ``csr_req`` is still high when
       the reset ends, the access is done again.
   * - Both ports closing the boxes in opposite orders
     - Allowed. Each box flushes once both ports have closed it.
   * - Each port holding a pair for a box that only it has closed
     - Neither box can flush. The order error is set, as in Boxes, tiles and
       flushes, and a core reset recovers.
   * - Out-of-range indices
     - The update is dropped and counted, and the pair's box references and
       tile-end still count, also on a tile-end pair. A BOX_SIZE of 0 drops
       every update of the box, and a BOX_SIZE above 256 drops none.
   * - Zero tile counts
     - A port with a sampled count of 0 has closed the box when it opens, and
       its pairs for the box are held until the flush. If both counts are 0,
       the box holds only the pairs admitted in its opening cycle, and flushes
       once they are written.
   * - Two pairs that open the same idle box in one cycle
     - The box opens once and both pairs belong to that round.
   * - Both boxes ready to flush at once
     - Box 0 flushes first, and box 1 starts after box 0's flush finishes.
   * - FLUSHES and FLITS_SENT read during a flush
     - FLUSHES counts when the last flit enters the output buffer, which can be
       before that flit is taken.
