r3: closing order dropped, rebuilt and signed off
=================================================

A second reading of the plan (design review R15) showed that the common
closing order stopped traffic that requirement 2d allows. With port 0 sending
a tile of box 0 and then one of box 1, and port 1 the reverse, port 1's first
tile-end was refused and neither box could flush. The ``order`` run showed
this on the frozen RTL: STATUS read 0x132 (order error set, both boxes
waiting) where 0x530 was expected.

The fix removes the order check from admission (``fre_admission``) and lets a
port hold only behind a box that it has closed, as before. The tile tracker
sets the order error when both heads are held for a box that only their own
port has closed, which is the one case that can never move again. The check
reads registered state and the heads, ends at one sticky flop and drives
nothing in the admission loop. This is the only RTL change since the freeze,
and the outline was kept.

Run r3 is ``make signoff`` in a fresh clone of commit 473806c with an empty
build folder. The clone had no copy of the locked limits beside it, so lock
reported N/A there. ``signoff run --only lock`` in the same clone with the
limits beside it then passed 2 of 2. The whole run took 58 minutes on four
threads.

The sign-off report's check lines::

  signoff 1.6d: fre (block, asap7); logs in /var/cache/r3/build/signoff/fre
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 55 s
  PASS  size         2 of 2 items passed, 68 s
  PASS  grid         7 of 7 items passed, 69 s
  PASS  structure    7 of 7 items passed, 75 s
  PASS  design       14 of 14 items passed, 103 s
  PASS  lvs          7 of 7 items passed, 302 s
  PASS  crossings    5 of 5 items passed, 552 s
  PASS  equiv        6 of 6 items passed, 606 s
  PASS  macros       7 of 7 items passed, 1016 s
  PASS  electrical   13 of 13 items passed, 1026 s
  PASS  parasitics   3 of 3 items passed, 1028 s
  PASS  slack        36 of 36 items passed, 1032 s
  PASS  corners      11 of 11 items passed, 1032 s
  PASS  coverage     3 of 3 items passed, 1617 s
  PASS  rtl          6 of 6 items passed, 1957 s
  PASS  routing      6 of 6 items passed, 2066 s
  PASS  bench        16 of 16 items passed, 2433 s
  PASS  constrained  19 of 19 items passed, 2475 s
  PASS  clocks       16 of 16 items passed, 2476 s
  PASS  exceptions   3 of 3 items passed, 2476 s
  PASS  sdc          21 of 21 items passed, 2476 s
  PASS  power        4 of 4 items passed, 2612 s
  PASS  gatesim      24 of 24 items passed, 2688 s
  PASS  drc          3 of 3 items passed, 2724 s
  PASS  ir           2 of 2 items passed, 2811 s
  PASS  mutants      2 of 2 items passed, 2958 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks on the final netlist (``build/fre/final/fre_final.v``)::

  scan shift: passed (16 chains, 11,835 flops); both bad cases failed, as they must
  reset check: RTL passed; final netlist passed; the bad case failed, as it must
  floorplan check on the final DEF: 13 passed, 0 failed (utilization 56.4%, 1,536 sliced registers at their sites)
  SLVT share of the final netlist: 2.2% (1,236 cells), limit 32%

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r3
   * - synthesized cells
     - 41,129
     - 41,474
   * - placed cells at the routed database
     - 55,434
     - 55,128
   * - setup, func, SS (ps)
     - +22.5
     - +40.5
   * - setup, func, TT and FF (ps)
     - +146.5, +207.2
     - +159.3, +220.2
   * - hold, func, FF, TT and SS (ps)
     - +11.9, +21.1, +27.6
     - +12.0, +15.9, +20.1
   * - shift setup, SS (ps)
     - +7,370
     - +7,338
   * - port skew, ``clk`` at SS (ps)
     - 12.9
     - 11.9
   * - power on the workload, TT (mW)
     - 85.2
     - 85.0
   * - IR drop, VDD
     - 2.57%
     - 2.57% (18 mV)
   * - wire length (um)
     - 387,502
     - 381,820
   * - mutants, all and control
     - 90%, 80%
     - 90%, 100%

The worst setup path at SS is now ``pkt_ready`` into the output FIFO's count
(+40.5 ps), no longer a path through admission. The placement-stage
estimate of the admission loop was -85 ps against its 600 ps budget, which
the post-tree repair closed.

The control mutant that run r2 missed in admission is gone with the code
it mutated. A bench run on the new RTL left one control survivor, a
snapshot that keeps reloading while the counter acknowledge is high. Commit
fe60af5, before r3's, added the specification's bound on the snapshot time
and the bench check that catches it, so r3 catches every control mutant.
Three mutants of the whole draw survive, and none changes what the block's
ports show in mode ``func``:

- bank 2's queue entry 8 clocked on the falling edge. Admission writes a
  queue entry only while it is free, so a half-cycle-early load is never
  read, except at the head of an empty queue, whose issue is gated off.
- bank 2's low SRAM written on the falling edge. A read of the word being
  written in the same cycle is replaced by the forwarded sum, and a flush
  reads a box at least four cycles after its last write.
- the configuration side's copy of the core reset status stuck at 1. It
  drops the push after the reset's fall, but the push that starts while
  STATUS bit 0 shows no configuration brings the core the same values, at
  most a few ``cfg_clk`` cycles sooner.

Not checked by this run: a mirrored placement of the block, and pin access to
the abstract from a top-level router.
