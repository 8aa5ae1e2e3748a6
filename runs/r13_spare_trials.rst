r13: first insertion of the spare cells
=======================================

Run r13 is the first insertion of the spare-cell plan into release 1.3's
final database (``make SPARES=1 THREADS=8 final``), and a whole sign-off of
its layout (``signoff run -j 8 signoff/fre_spare.toml --out
build/signoff/fre_spare_try1``). It decided three things: how the spares
are routed with every wire of the release held, how the hand-off
constraints check takes a tied clock pin, and which ``[frozen]`` exception
the spare flops need.


Routing with every wire held
----------------------------

The stage placed the 33 groups, tied their inputs and routed the tie nets
with every net of release 1.3 (46,848 nets) held as a special net. The
first detailed route left 90 violations, and the stage stopped::

  violation type: Short              63
  violation type: Lef58EolKeepOut    16
  violation type: Lef58SpacingEndOfLine 7
  violation type: Corner Spacing      3
  violation type: Metal Spacing       1

The sources were spare scan flops, whose own M2 touched a held M2 wire of
58 nets of the release, and tie wires that found no free M2 track at a
spare's pin. The router could not move the held wires, as intended, so the
stage now moves the spares that the violations name: it blocks the site,
legalizes the spare again with every other cell locked, and routes its tie
net anew. The next run of the stage converged in 8 attempts (90, 32, 27, 31,
8, 9, 4, 0 violations), with 78 moves of spares, nearly all scan flops, in
85 s::

  cells added: 660 in 33 groups, 75.54 um2
  nets routed: 33 tie nets, no wire of the release moved
  spares moved off sites that the router could not use: 78

The largest displacement of a group's cell from its target is 17.55 um, at
``g2_1`` in the channel's filled slice rows; the others stay under 9.4 um.
The ECO stage in its time-only mode found nothing under its margins and
passed the database on.

.. list-table::
   :header-rows: 1

   * - ECO stage, extracted (ps)
     - Release 1.3 (``fre_eco1``)
     - With spares (r13)
   * - setup WNS, SS
     - +24.4
     - +24.4
   * - hold WNS, SS
     - +15.1
     - +14.9
   * - hold WNS, FF
     - +4.7
     - +4.7


Tied clock pins
---------------

The hand-off constraints check failed at SS and FF::

  ss check: check_setup finds nothing unconstrained: FAIL, 66 findings, 0 not found with the source constraints: {unclocked register/latch pin: spare_admission_flop_0/CLK} ...

The 66 are the spare flops' clock pins, tied low, and the source
constraints give the same findings. The check now takes an unclocked pin
whose net a tie cell drives as tied, counts it apart, and fails on every
other finding. A new bad case stops ``cfg_clk`` by case analysis, and the
check must fail on it (950 findings, 66 tied).


Sign-off
--------

The whole sign-off took 1,644 s and ended in::

  SIGNOFF FAIL fre_spare (not signed off): 28 passed; failed: frozen, record; not applicable: antenna, rebuilt, levels, faults
  fail clock_tree: 66 changes: spare_admission_flop_0 (added), spare_admission_flop_1 (added), ...
  error run: runs/signoff.csv has no row for fre_spare: run once with --record, and commit it

``equiv`` and ``rtl`` proved the final netlist with its spares equal to
release 1.3's synthesized netlist and RTL, and ``structure``,
``crossings``, ``constrained`` and ``clocks`` passed, so sign-off takes the
tied spare flops as they are. ``frozen`` counts each spare flop as a
register added to the clock tree. The table now lists ``spare_*_flop_*``
under the exceptions of ``clock_tree``, with the reason, and a run of
``--only frozen,goals`` on the same layout passed ``frozen`` (6 of 6,
"clock_tree: frozen.except allows 66 changes") with ``cells_added`` 627,
``cells_removed`` 0 and ``nets_rerouted`` 33. Sign-off counts 627 added
cells for the 660 placed; its report does not say which 33 it leaves out.
The goals check of that partial run could not judge the bench and die
figures, which it had not measured. The record row is written by run r14.

``make SPARES=1 measure`` on this layout found 660 spares in 33 groups,
75.54 um2, and a largest distance from a standard cell to a spare of each
kind of 28.03 to 30.05 um, within the plan's 32 um. The bad case without
group ``g0_0`` failed, at 50.33 to 53.51 um and on the count by kind.
