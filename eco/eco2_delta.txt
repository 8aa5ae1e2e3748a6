# ECO 2's change of release 1.5's netlist: STATUS bit 3 from spare cells, in the metal alone.
#
# net NAME pin INSTANCE/PIN         an existing net, found by a pin of a named register
# net NAME function "EXPRESSION" [near INSTANCE]
#                                   an existing net that computes EXPRESSION, proved over every value of its
#                                   support: r('REGISTER') is a register's state, p('PORT') an input port; where
#                                   several nets compute it, the one whose driver lies nearest to INSTANCE
# cell NAME KIND PIN=NET ...        a spare of KIND, the free one nearest to the pins it joins; NET is an existing
#                                   net above or a new net (eco2_*); a flop's CLK and scan pins come from below
# connect NAME INSTANCE/PIN NET     an existing pin moved to NET
# clock NAME DOMAIN                 the flop's clock: the leaf net of the nearest register of DOMAIN that no
#                                   clock gate drives
# scan NAME after REGISTER          the flop joins that register's chain right after it (REGISTER may be a cell
#                                   of this delta)
#
# scripts/eco_query.py resolves the nets on the release's final netlist and the layout stage
# (flow/metal_eco.tcl) makes the change. doc/eco2.rst gives the reasons.

# Existing nets. A scan flop has only QN, so each entry_valid register gives its complement.
net valid0_n pin u_input0.entry_valid[0]$_SDFF_PP0_/QN
net valid1_n pin u_input0.entry_valid[1]$_SDFF_PP0_/QN
net valid2_n pin u_input1.entry_valid[0]$_SDFF_PP0_/QN
net valid3_n pin u_input1.entry_valid[1]$_SDFF_PP0_/QN
net rdata3_d pin u_csr.csr_rdata_reg[3]$_SDFFE_PP0P_/D
# The register port is idle and the request a read of STATUS (address 0x01).
net status_idle function "~r('u_csr.state_reg[0]*') & ~r('u_csr.state_reg[1]*') & ~p('csr_write') & p('csr_addr[0]') & ~p('csr_addr[1]') & ~p('csr_addr[2]') & ~p('csr_addr[3]') & ~p('csr_addr[4]') & ~p('csr_addr[5]')" near u_csr.csr_rdata_reg[3]$_SDFFE_PP0P_
# csr_rdata loads: out of the configuration reset, and an access in IDLE other than a counter read, the counter
# snapshot arriving in COUNTER_READ, or the request seen low in ACKNOWLEDGE.
net rdata_load function "r('u_cfg_reset_sync.stage2_reg*') & ((~r('u_csr.state_reg[0]*') & ~r('u_csr.state_reg[1]*') & p('csr_req') & ~(~p('csr_write') & p('csr_addr[4]') & ~p('csr_addr[5]') & ~p('csr_addr[3]') & (~p('csr_addr[2]') | (~p('csr_addr[1]') & ~p('csr_addr[0]'))))) | (r('u_csr.state_reg[0]*') & ~r('u_csr.state_reg[1]*') & r('u_csr.counter_req_reg*') & r('u_csr.u_counter_ack_sync.stage2_reg*')) | (r('u_csr.state_reg[1]*') & ~p('csr_req')))" near u_csr.csr_rdata_reg[3]$_SDFFE_PP0P_

# Core domain: any entry of either port's buffer valid, into the launch flop (u_config_sync.core_held_status_reg).
cell held_port0 nand2 A=valid0_n B=valid1_n Y=eco2_held_port0
cell held_port1 nand2 A=valid2_n B=valid3_n Y=eco2_held_port1
cell held_any or2 A=eco2_held_port0 B=eco2_held_port1 Y=eco2_held_any
cell launch flop D=eco2_held_any QN=eco2_held_launch_qn
cell launch_q inv A=eco2_held_launch_qn Y=eco2_held_status
clock launch clk
scan launch after u_config_sync.core_enable_status_reg$_SDFF_PP0_

# Configuration domain: the two-flop synchronizer (u_csr.u_core_held_status_sync) and the read of bit 3.
cell sync1 flop D=eco2_held_status QN=eco2_held_sync1_qn
cell sync1_q inv A=eco2_held_sync1_qn Y=eco2_held_sync1
cell sync2 flop D=eco2_held_sync1 QN=eco2_held_sync2_qn
cell sync2_q inv A=eco2_held_sync2_qn Y=eco2_held_sync
clock sync1 cfg_clk
clock sync2 cfg_clk
scan sync1 after u_csr.u_core_enable_status_sync.stage2_reg$_DFF_P_
scan sync2 after sync1
cell read_bit and2 A=status_idle B=eco2_held_sync Y=eco2_held_read
cell read_mux ao21 A1=rdata_load A2=eco2_held_read B=rdata3_d Y=eco2_rdata3_d
connect read_mux u_csr.csr_rdata_reg[3]$_SDFFE_PP0P_/D eco2_rdata3_d
