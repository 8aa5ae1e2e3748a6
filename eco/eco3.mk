# ECO 3: a register access whose csr_req falls before its acknowledge gets none, a core reset keeps the counter
# acknowledge up until the request falls, and admission keeps a priority port's pair from waiting while the other
# port streams. Too wide for spares or a patch of the routed design (admission is the longest control path), so
# the layout is built anew from synthesis at 1.125 GHz, from the sources with ECO 1's, ECO 2's and ECO 3's patches.
BUILD := build/$(TOP)_eco3
ECO_RTL_PATCH := eco/eco3_rtl.patch
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_spec.patch eco/eco1_bench.patch \
    eco/eco2_rtl.patch eco/eco2_spec.patch eco/eco2_bench.patch \
    $(ECO_RTL_PATCH) eco/eco3_spec.patch eco/eco3_bench.patch
ECO_SOURCE := $(BUILD)/src
DESIGN_JSON := $(ECO_SOURCE)/design.json
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
SIGNOFF_CONFIG := signoff/fre_eco3.toml
ECO_NEW_RUN := 1

# Pins, their order, the outline and the top supply wires stay those of release 1.3, which the node's top uses.
RUN_SETTINGS := flow/eco3_settings.tcl
RUN_FILES := eco/eco3.mk $(RUN_SETTINGS)
RUN_ENV := FRE_RUN_SETTINGS=$(RUN_SETTINGS)

# STATUS bit 3 comes with ECO 2's patches, so the bad cases of its reset check and its bench run here too.
HELD_RESET_CASE := tests/cases/reset_x_held_status_stuck.patch
HELD_BENCH_CASE := +test=csr +skip_second_read
