r9: release 1.3 timed at 0.8 ns
===============================

Before the 1.25 GHz grade was planned, release 1.3's final database was
timed with the ECO stage's extraction under the functional constraints at a
core period of 800 ps (``scripts/path_classes.tcl``, ``FRE_CLK_PERIOD=800``),
and at 888.889 ps for comparison. The script gives the worst setup path of
each path class of the grade's plan at SS.

::

  database build/fre_eco1/final/fre_final.odb, parasitics build/fre_eco1/eco/fre_eco.spef, core period 800 ps, setup at ss
  class              slack ps arrival ps  worst path
  accumulate            -34.3     1042.3  u_bank1.select_reg[1]$_SDFF_PP0_/QN -> u_bank1.sum_reg[93]$_SDFF_PP0_/D
  sram_read             486.6      520.8  u_bank1.u_sram_low.u_macro/rdata_out[58] -> u_bank1.rd_data_reg[58]$_SDFF_PP0_/D
  steering                8.2     1005.1  u_admission.g_steer[0].bank_reg[1]$_SDFF_PP0_/QN -> u_bank1.u_queue.g_entry[0].entry_reg[21]$_SDFF_PP0_/D
  compactor_pull         72.2      950.4  u_bank2.data_flush_reg$_SDFF_PP0_/QN -> u_compactor.inflight_reg[3]$_SDFF_PP0_/D
  pkt_ready             -70.6      925.7  pkt_ready -> u_compactor.g_store[3].u_store_gate.u_icg/ENA
  pair_inputs           -21.1     1029.5  pr0_slot_i[0] -> u_input0.entry_in_range_i[1]$_SDFFE_PP0P_/D
  port_outputs          144.8      456.6  u_compactor.pkt_flit_reg[201]$_SDFF_PP0_/QN -> pkt_data[201]
  admission              31.1     1005.1  u_bank2.sum_address_reg[6]$_SDFF_PP0_/QN -> u_tracker.inflight[13]$_SDFF_PP0_/D
  sram_inputs           357.6      592.2  u_bank2.sum_valid_reg$_SDFF_PP0_/QN -> u_bank2.u_sram_high.u_macro/wen_in
  clock_gates           -70.6      925.7  pkt_ready -> u_compactor.g_store[3].u_store_gate.u_icg/ENA
  all                   -70.6      925.7  pkt_ready -> u_compactor.g_store[3].u_store_gate.u_icg/ENA

At 888.889 ps every class had 88.9 ps more, and the worst path was the same
``pkt_ready`` path at +18.3 ps (sign-off's figure for release 1.3 is
+20.0 ps). The first version of the script timed registers alone and missed
it, because the path ends at a clock gate's enable; the classes now end at
any endpoint where a side is open.

The ``pkt_ready`` path starts at 752.4 ps (the reference register's clock at
307.4 ps plus the 445 ps outside), passes the ECO stage's hold buffer
``hold20233`` (32.2 ps), an SLVT input buffer and six SLVT gates, and arrives
at 925.7 ps. Its clock gate, an ``ICGx1`` in RVT, is clocked at 147.4 ps from
a leaf buffer and needs 65.3 ps of setup, so the data is required at
855.1 ps. The pair-input path passes ``hold20230`` (25.8 ps) in the same way.
The accumulate loop's ``select_reg`` is clocked at 309.9 ps and its
``sum_reg`` at 253.5 ps.

The cells are 91.0% RVT, 5.7% LVT and 3.3% SLVT.


Leakage recovery on the same database
-------------------------------------

The grade's leakage recovery stage (``flow/leakage.tcl``) was tried on the
ECO stage's database of release 1.3 at 800 ps, where 62 endpoints are already
under the stage's margins. Its first versions took back whole passes, first
because swapped flops moved the clock arrival of their neighbours on a leaf
net, and then because a swap moves the slew that the timer passes on from a
side input. With both handled (see the plan), it ended::

  candidates: 4138 cells (clock network, clock gates and sliced registers aside)
  flavours before: RVT 41894, LVT 2639, SLVT 1499
  endpoints under the margins before: 62 (setup 6.1 ps at ss, hold 4.5 ps at each corner)
  pass at 200.0 ps of slack:    915 swapped,     3 taken back,    912 kept
  pass at 120.0 ps of slack:    334 swapped,     8 taken back,    326 kept
  pass at  80.0 ps of slack:    485 swapped,    14 taken back,    471 kept
  pass at  50.0 ps of slack:    511 swapped,    25 taken back,    486 kept
  pass at  30.0 ps of slack:    398 swapped,   112 taken back,    286 kept
  pass at  20.0 ps of slack:    339 swapped,   233 taken back,    106 kept
  flavours after: RVT 43905, LVT 1204, SLVT 923
  standard-cell leakage at ss: 0.2365 -> 0.1713 mW

Setup WNS at SS stayed at -70.6 ps and hold at +15.1 (SS) and +4.7 ps (FF).
Release 1.3 itself is unchanged; this was a trial of the stage.
