Kniphofia-FRE ECO 4: admission through a flush
==============================================

ECO 4 widens the bank condition of admission that ECO 3 added. While the
head of the port with priority is admissible but does not fit alone, the
other port now admits no pair with an update for any bank that the head has
an update for. ECO 3 kept the other port off only the banks in which the
head was short in the current cycle. That was enough while a bank frees one
entry a cycle, but not during a flush.

During a flush the compactor's read slots take banks 0 and 1 in one cycle
and banks 2 and 3 in the next. Once banks 0 and 2 run full, each frees an
entry on alternate cycles only. A priority head with one update in bank 0
and one in bank 2 is then short of one of the two in every cycle, and is
short of the other in the next. A port 1 stream that alternates pairs for
banks 0 and 1 with pairs for banks 2 and 3 takes each freed entry in turn,
and the head waits for the whole flush, 128 cycles at 1.125 GHz, while port 1
takes a pair every cycle. With the wider rule port 1 waits, each bank keeps
what it frees, and the head fits within a few cycles.

The mend is one term of ``fre_admission`` (``eco/eco4_rtl.patch``): the
grant condition of the port without priority reads ``need_one`` of the
priority head in place of ``short_bank``. The specification's sentence on
the exception (``eco/eco4_spec.patch``, Pair-result ports), the plan's
Admission rule and the reference model's admission (``eco/eco4_bench.patch``)
say the same. Both parts in use take it: release 1.8 (``fre_eco4``) at
1.125 GHz with the function of release 1.7, and the speed grade
``fre_1g25`` at 1.25 GHz.


Why a new layout
----------------

The reasons of ECO 3 hold unchanged (the plan of ECO 3, section Why a new
layout). The grant drives the skid pops, the steering register and the
tracker, so the next state of several hundred registers changes, and
release 1.7 and the grade have no spare cells. Both parts are therefore laid
out anew from synthesis with release 1.7's scripts and settings (``make
ECO=eco4``, ``make GRADE=1g25``). Release 1.8 reads ``flow/eco3_settings.tcl``
as release 1.7 does, so it keeps release 1.3's pins, their order, the
outline and the M8 and M9 supply wires, and balances its clock insertion
delay towards release 1.3's. Sign-off's ``frozen`` check and the supply
comparison hold both parts against release 1.3's final DEF.

The scripts of release 1.7 (``eco/eco3.mk``, ``signoff/fre_eco3.toml``) stay
in the tree, outside ``make signoff`` and ``make ci``. Release 1.7's
commit, c266ef5, builds and signs it off.


Test
----

The ``hazards`` run gains a check of the streams above during a full-box
flush, written from the specification and the plan. It runs after the
run's other checks, with BOX_SIZE 256 for both boxes and TILE_COUNT 1 for
box 0 and 1,000 for box 1 on both ports, and ``pkt_ready`` high:

- port 1 offers 128 pairs of box 0 that touch all 256 atoms, and port 0
  one pair (atoms 0 and 1), each closing box 0 with its tile end, so box 0
  flushes 128 flits on consecutive cycles;
- right behind, both ports offer a pair of box 1 every cycle, 1,500 each:
  port 0's with slot i in bank 0 and slot j in bank 2, port 1's alternating
  between banks 0 and 1 and banks 2 and 3, with indices drawn at random;
  the last 1,000 pairs of each port end a tile, so box 1 closes and
  flushes at the end;
- port 1's stream starts with zero to three pairs for banks 1 and 3, and
  with either kind first, so the eight starts move its turns against the
  flush's read slots.

The longest run of cycles with a pair offered and none taken must stay
within 24 for either port, and box 0 must send its 128 flits while the
streams run. A priority head whose banks keep what they free fits within
three cycles, and priority then passes, so a port waits for about six
cycles at most. Flush reads take bank entries that the reference model's
cycle model of admission does not see, so that model checks
``prN_ready`` in the run's earlier parts and not in this one. The model
still checks every flit.

On the sources without ``eco/eco4_rtl.patch`` the check fails in three of
the eight starts at 1.125 GHz and two at 1.25 GHz (run r17), for example
``hazards flush turns, lead 2, banks 2 and 3 first: pr0_valid high for 128
cycles with no pair taken, bound 24``. With the mend the longest wait is 2
or 3 cycles in every start on both parts, and each port takes 43 or 44
pairs while the flush runs.


Results
-------

Run r17 holds both layouts and their sign-offs, with the tables against
release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (sign-off)
     - ``fre_eco4``, 1.125 GHz
     - ``fre_1g25``, 1.25 GHz
   * - verdict
     - SIGNOFF PASS, 29 passed; 30 with the release bars
     - SIGNOFF PASS, 29 passed; 30 with the release bars
   * - setup at SS, hold at FF and SS (ps)
     - +38.8, +3.2, +17.9
     - +17.1, +3.7, +11.3
   * - port skew at SS (ps)
     - 23.8
     - 13.9
   * - placed cells, utilization
     - 47,287, 55.8%
     - 47,192, 55.8%
   * - sustained pairs per cycle
     - 1.804
     - 1.804
   * - longest wait, one bank and during a flush (cycles)
     - 2 and 3
     - 2 and 3
   * - coverage, mutants
     - 100/100%, 28 of 30, 20 of 20
     - 100/100%, 28 of 30, 20 of 20

The mend takes the grant's bank term from the heads' bank decode alone,
which no longer waits for the free counts. On the routed design the worst
setup path of the admission class at SS has 115.2 ps of slack (``make
classes``). The sustained figure with flushes moved from 1.805 to 1.804
pairs a cycle, since the port without priority now also waits while the
priority head is short of only some of its banks.


What stays open
---------------

- Neither part has spare cells, so a later fix of the control logic needs
  a new layout or a functional patch.
- The reference model's cycle model of admission has no flush reads, and
  it is switched off for the flush check. Outside a flush every bank that
  holds entries frees one a cycle, so the old rule and the new one give
  the same grants there, and no run compares the new rule with the RTL
  cycle by cycle. The flush check bounds the waits only.
- Which starts of the flush check fall in step with the flush depends on
  the random indices and on the cycle at which the streams begin. On the
  sources without the mend three of eight starts failed at 1.125 GHz and two
  at 1.25 GHz; a change to the run's earlier traffic can move them, and
  nothing makes sure that a start always falls in step.
- The waits are bounded by test for the two patterns of the ``hazards``
  run, not proved for every pattern.
- ``fre_eco4``'s clock tree came out longer than release 1.3's: the mean
  ``clk`` insertion delay at the registers is 294.6 ps at SS and 157.9 ps at
  FF against 281.3 and 151.3 ps (release 1.7: 283.7 and 152.4 ps), and the
  root's buffer chain can only lengthen it. The integration notes give what
  that means for the node.
- ``fre_eco4``'s port skew at SS is 23.8 ps (release 1.7: 16.6 ps, release
  1.6: 11.1 ps), and it has 667 hold buffers (release 1.7: 526), within
  every limit.
