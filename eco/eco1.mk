# ECO 1: CTRL.enable resets to 0, and STATUS bit 2 shows the enable that the core applies to the pair ports.
BUILD := build/$(TOP)_eco1
ECO_RTL_PATCH := eco/eco1_rtl.patch
ECO_PATCHES := $(ECO_RTL_PATCH) eco/eco1_spec.patch eco/eco1_bench.patch
ECO_SOURCE := $(BUILD)/src
DESIGN_JSON := $(ECO_SOURCE)/design.json
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
SIGNOFF_CONFIG := signoff/fre_eco1.toml
