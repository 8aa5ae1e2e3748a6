Kniphofia-FRE ECO 3: withdrawn accesses, the counter snapshot across a core reset, and fair admission
=====================================================================================================

ECO 3 mends three faults at the ports that every part in use shares: the
register port acknowledged a withdrawn counter read with the next request's
``csr_req``, a core reset during a counter read could reload the snapshot
while the configuration side copied it, and admission could keep one pair
port waiting for as long as the other streamed. The mends are RTL changes
(``eco/eco3_rtl.patch``), written into the specification
(``eco/eco3_spec.patch``) and the plan, with tests in the testbench
(``eco/eco3_bench.patch``). Both parts in use are laid out anew with them:
release 1.7 (``fre_eco3``) at 1.125 GHz with ECO 1's and ECO 2's function,
and the speed grade ``fre_1g25`` at 1.25 GHz with ECO 1's.


The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Unit
     - Rule
     - Design
   * - ``fre_csr``, register port
     - An access whose ``csr_req`` falls before its acknowledge gets none,
       and the next request is served after it (Where requests meet, a
       configuration reset during an access).
     - In COUNTER_READ a flag notes ``csr_req`` seen low. When the core's
       acknowledge arrives the request to the core falls as before, and with
       the flag set the port returns to IDLE without ``csr_ack``, so the
       next request's ``csr_req`` cannot complete the old access.
   * - ``fre_config_sync``, counter snapshot
     - The snapshot is taken at least two ``cfg_clk`` periods before
       ``csr_ack`` rises, and a core reset during a read returns the value
       taken before it or one taken after it (Register port; Where requests
       meet).
     - A core reset keeps ``counter_ack_reg`` once it has risen, until the
       synchronized request falls, and raises it from nothing while it
       lasts. The snapshot loads only while the request has no acknowledge,
       so it is never loaded again while the configuration side may copy it.
   * - ``fre_admission``, priority
     - While the priority port's pair could be admitted but waits for room
       in a bank, the other port admits no pair with an update for that
       bank (Pair-result ports; the plan, section Admission).
     - ``short_bank[p][k]`` marks a bank in which port p's head does not
       fit alone, from the terms that already decide ``fit_alone``. The
       port without priority goes alone only if the priority port cannot
       go and, when that port's head is admissible, it needs none of its
       short banks. Priority passes as before.

The first two change only the register port's handshake, and the third
adds one AND-OR level to the grant of the port without priority, on the
longest control path (the plan, section Sizes and margins).


Why a new layout
----------------

The project's rules leave two ways to build a change into a released layout:
a metal-only change with the spare cells of release 1.5 (the spare-cell plan,
section A metal-only change) and a functional patch that copies the changed
registers' cones into the routed database (the plan of ECO 1, section
Method). Neither fits ECO 3. The admission grant drives the skid pops, the
steering register and the tracker, so the next state of several hundred
registers changes, far beyond the spares within reach of a group or the 79
cells that ECO 1's patch copied. Its path is the design's longest control
path, which no added gate or copied cone can join within the 6.1 ps setup
margin of the ECO stage (the spare-cell plan, section What a group can do,
setup). The grade has no spares at all.

Both parts are therefore laid out anew from synthesis with their releases'
scripts and settings (``make ECO=eco3``, ``make GRADE=1g25``). Release 1.7
reads release 1.2's settings and ``flow/eco3_settings.tcl``, which copies the
pins of release 1.3 and balances the clock insertion delay to release 1.3's
means, as the grade does. Both keep release 1.3's pins, their order, the
outline and the M8 and M9 supply wires, so either takes the place of the part
it replaces in the node without a change at the top. The pins come from the
committed pin reference ``constraints/fre_pins.def``, which
``scripts/pin_reference.py`` writes from release 1.3's final DEF (``make
pin-reference``). Sign-off's ``frozen`` check holds each new layout against
that DEF itself, which make builds for it, and the supply comparison holds the
M8 and M9 wires.

Release 1.7 has no spare cells, since a new layout starts from synthesis. The
scripts of ECO 1's functional patch, the spare cells and ECO 2's metal-only
change stay in the tree for releases 1.3, 1.5 and 1.6, outside ``make
signoff`` and ``make ci``, and release 1.6's commit runs them.


Tests
-----

Each mend has a check in the testbench, written from the specification and
the plan, that fails on the sources without ``eco/eco3_rtl.patch`` and passes
with it, on both parts (run r16).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Check
   * - ``cfg_reset``
     - The withdrawn read: a read of PAIRS_ACCEPTED is acknowledged at edge
       A, ``cfg_rst_n`` falls just after A for a little over four cycles,
       and the host holds ``csr_req`` for 1 to 10 cycles after the reset
       ends, then writes DEST_ID0 = 0x6a84 once ``csr_ack`` is low. Every
       ``csr_ack`` must answer the request that is up: the repeated read
       returns the count, the write gets one acknowledge with
       ``csr_rdata`` = 0, no acknowledge rises with ``csr_req`` low, and
       DEST_ID0 reads back 0x6a84. The repeated read is acknowledged 7
       cycles after the reset ends, so drops 1 to 6 withdraw it.
   * - ``core_reset``
     - A read of PAIRS_ACCEPTED with ``rst_n`` low for 4 to 9 ``clk``
       cycles, the fall swept over every ``clk`` cycle of the read's span
       (about 18 ns) in thirds of a cycle, 122 tries at 1.125 GHz and 136
       at 1.25 GHz. The value must be the count before the reset, or 0
       when the reset's earliest clear (the third ``clk`` edge after the
       fall) lies two ``cfg_clk`` periods or more before ``csr_ack``.
   * - ``hazards``
     - Both ports offer a pair every cycle, 1,000 each, port 0's with both
       updates in bank 0 and port 1's with one in bank 0 and one in bank 1,
       then the ports swapped. The longest run of cycles with a pair offered
       and none taken must stay within 24 for either port: a priority head
       short of bank 0 fits within three cycles while the other port keeps
       off the bank, so a port waits at most about seven. Each stream ends
       with a tile end, so both boxes flush and the model checks the flits.

The reference model's cycle model of admission follows the new rule, so the
``hazards`` run checks every cycle's ``prN_ready`` against it.


Results
-------

Run r16 holds both layouts and their sign-offs, with the tables against
releases 1.6 and 1.4.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (sign-off)
     - ``fre_eco3``, 1.125 GHz
     - ``fre_1g25``, 1.25 GHz
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS, hold at FF and SS (ps)
     - +16.7, +2.1, +14.4
     - +15.6, +4.0, +12.1
   * - port skew at SS (ps)
     - 16.6
     - 11.7
   * - placed cells, utilization
     - 46,140, 55.8%
     - 47,362, 55.8%
   * - sustained pairs per cycle
     - 1.805
     - 1.805
   * - coverage, mutants
     - 100/100%, 28 of 30, 20 of 20
     - 100/100%, 28 of 30, 20 of 20

The admission mend adds one AND-OR level to the grant of the port without
priority. At placement the admission budget's worst path is the core
reset's fanout into the input stages, not the grant, and the routed
design's worst setup path at SS runs from ``pr1_slot_j[1]`` into the input
stage's range flags. The sustained figure with flushes moved from 1.809 to
1.805 pairs a cycle, since the port without priority now waits the few
cycles a priority head needs to fit.


What stays open
---------------

- Release 1.7 has no spare cells, so a later fix of its control logic needs
  spares placed again, a functional patch or a new layout.
- The bank condition fails during a flush, when the flush's read slots
  make two banks free entries on alternate cycles: a priority head with an
  update in each is short of one of them in every cycle, and the other port
  takes each freed entry, so the head can wait for the whole flush (128
  cycles). Release 1.7 keeps this fault. ECO 4 widens the condition to
  every bank of the head, and release 1.8 and the grade's new layout carry
  it (the plan of ECO 4).
- ``fre_eco3``'s port skew at SS is 16.6 ps against release 1.6's 11.1 ps,
  and its hold at FF +2.1 ps against +3.4 ps: the new layout's tree and
  repair, within every limit.
- Two of the 30 mutants in each part's draw survive, the clock-pin
  inversions of the bank queue and the SRAM model, as in ECO 1's and ECO
  2's draws.
