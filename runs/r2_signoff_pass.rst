r2: whole sign-off from a clean checkout
=========================================

Run r2 is ``make signoff`` in a fresh clone of commit 86e0d01 (RTL frozen at
641563d), with an empty build folder: synthesis, floorplan, slices,
placement, clock tree, global and detailed routing, fill, the final netlist,
the GDS, the whole sign-off command in both modes at every corner, then the
project's own checks on the final netlist and database. It took 58 minutes on
four threads. The layout and every figure equal those of run r1, since every
stage runs with a pinned thread count.

The sign-off report's check lines::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 56 s
  PASS  grid         7 of 7 items passed, 71 s
  PASS  size         2 of 2 items passed, 72 s
  PASS  structure    7 of 7 items passed, 82 s
  PASS  design       14 of 14 items passed, 90 s
  PASS  lvs          7 of 7 items passed, 299 s
  PASS  macros       7 of 7 items passed, 339 s
  PASS  equiv        6 of 6 items passed, 451 s
  PASS  crossings    5 of 5 items passed, 756 s
  PASS  rtl          6 of 6 items passed, 1163 s
  PASS  electrical   13 of 13 items passed, 1243 s
  PASS  parasitics   3 of 3 items passed, 1247 s
  PASS  slack        36 of 36 items passed, 1251 s
  PASS  corners      11 of 11 items passed, 1251 s
  PASS  routing      6 of 6 items passed, 1435 s
  PASS  bench        15 of 15 items passed, 1605 s
  PASS  power        4 of 4 items passed, 1606 s
  PASS  coverage     3 of 3 items passed, 1659 s
  PASS  ir           2 of 2 items passed, 2040 s
  PASS  exceptions   3 of 3 items passed, 2181 s
  PASS  constrained  19 of 19 items passed, 2181 s
  PASS  clocks       16 of 16 items passed, 2181 s
  PASS  sdc          21 of 21 items passed, 2182 s
  PASS  gatesim      22 of 22 items passed, 2511 s
  PASS  drc          3 of 3 items passed, 2754 s
  PASS  mutants      2 of 2 items passed, 2979 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the final netlist (``build/fre/final/fre_final.v``)::

  scan shift: passed in 3 s (exit 0)            16 chains, 11,836 flops, 100 MHz
  scan shift: the bad case failed, as it must   swapped scan inputs in chains 3 and 4
  scan shift: the bad case failed, as it must   chain 15 listed one flop short
  reset check: RTL passed; final netlist passed (pr0_ready, pr1_ready, pkt_valid, csr_ack known from reset on)
  reset check: the bad case failed, as it must  output FIFO count without reset
  floorplan check on the final DEF: 13 passed, 0 failed (utilization 56.3%, 1,536 sliced registers at their sites)
  SLVT share of the final netlist: 1.6%, limit 32%

Main figures: setup +22.5 ps (func, SS), hold +11.9 ps (func, FF), shift
setup +7,370 ps, clock skew 32.2 ps, clock slew 27.2 ps at TT, port skew
12.9 ps, power 85.2 mW of which 61.6 mW in the register files (estimate),
IR drop 2.57%, 55,434 placed cells, 0 DRC and router violations, coverage
100% of lines and branches, mutants 90% and 80% (control).

Not checked by this run: hold and setup of a mirrored placement of the block,
and pin access to the abstract from a top-level router.
