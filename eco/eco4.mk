# ECO 4: while the priority port's head is admissible but does not fit alone, the other port admits no pair with an
# update for any bank that the head has an update for, so a head whose banks free entries in different cycles is not
# kept waiting through a flush. Admission is the longest control path, so, as for ECO 3, the layout is built anew
# from synthesis at 1.125 GHz, from the sources with ECO 1's, ECO 2's, ECO 3's and ECO 4's patches.
BUILD := build/$(TOP)_eco4
ECO_RTL_PATCH := eco/eco4_rtl.patch
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_spec.patch eco/eco1_bench.patch \
    eco/eco2_rtl.patch eco/eco2_spec.patch eco/eco2_bench.patch \
    eco/eco3_rtl.patch eco/eco3_spec.patch eco/eco3_bench.patch \
    $(ECO_RTL_PATCH) eco/eco4_spec.patch eco/eco4_bench.patch
ECO_SOURCE := $(BUILD)/src
DESIGN_JSON := $(ECO_SOURCE)/design.json
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
SIGNOFF_CONFIG := signoff/fre_eco4.toml
ECO_NEW_RUN := 1

# Release 1.7's settings: pins, their order, the outline and the top supply wires stay those of release 1.3, which
# the node's top uses, and the clock insertion delay is balanced to release 1.3's.
RUN_SETTINGS := flow/eco3_settings.tcl
RUN_FILES := eco/eco4.mk $(RUN_SETTINGS)
RUN_ENV := FRE_RUN_SETTINGS=$(RUN_SETTINGS)

# STATUS bit 3 comes with ECO 2's patches, so the bad cases of its reset check and its bench run here too.
HELD_RESET_CASE := tests/cases/reset_x_held_status_stuck.patch
HELD_BENCH_CASE := +test=csr +skip_second_read
