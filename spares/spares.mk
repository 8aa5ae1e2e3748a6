# Release 1.5: groups of spare cells placed into release 1.3's routed layout, for later metal-only changes. The
# function is release 1.3's, so the build reads the sources with ECO 1's patches and release 1.3's synthesis.
BUILD := build/$(TOP)_spare
SPARES_BASE := eco1
SPARES_BASE_BUILD := build/$(TOP)_$(SPARES_BASE)
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_spec.patch eco/eco1_bench.patch
ECO_SOURCE := $(BUILD)/src
DESIGN_JSON := $(ECO_SOURCE)/design.json
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
SIGNOFF_CONFIG := signoff/fre_spare.toml
