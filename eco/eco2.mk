# ECO 2: STATUS bit 3 shows the pairs held in the pair-result ports' buffers. A metal-only change on release 1.5's
# final layout, built from its spare cells; the patched sources carry ECO 1's patches and then ECO 2's.
BUILD := build/$(TOP)_eco2
ECO_RTL_PATCH := eco/eco2_rtl.patch
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_spec.patch eco/eco1_bench.patch \
    $(ECO_RTL_PATCH) eco/eco2_spec.patch eco/eco2_bench.patch
ECO_SOURCE := $(BUILD)/src
DESIGN_JSON := $(ECO_SOURCE)/design.json
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
SIGNOFF_CONFIG := signoff/fre_eco2.toml
# The change is made in the metal of the release with spare cells, whose build it starts from.
ECO_METAL := eco/eco2_delta.txt
ECO_METAL_BASE_BUILD := build/$(TOP)_spare
METAL_BASE_CHAINS := build/$(TOP)_eco1/patch/scan_chains.txt
