# Speed grade 1g25: release 1.3's function with ECO 3's and ECO 4's mends, the sources with ECO 1's, ECO 3's and
# ECO 4's patches, implemented anew with the core clock at 1.25 GHz (0.8 ns). Pins, their order and the outline are
# held against release 1.3's final layout.
BUILD := build/$(TOP)_1g25
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_spec.patch eco/eco1_bench.patch \
    eco/eco3_rtl.patch eco/eco3_spec.patch eco/eco3_bench.patch \
    eco/eco4_rtl.patch eco/eco4_spec.patch eco/eco4_bench.patch
ECO_SOURCE := $(BUILD)/src
# The copy's design.json gives the core clock the grade's period, at which the bench runs.
ECO_SOURCE_OPTIONS := --clock clk=0.8
DESIGN_JSON := $(ECO_SOURCE)/design.json
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
SIGNOFF_CONFIG := signoff/fre_1g25.toml

# The admission budget at placement keeps the 1.125 GHz part's share of the period, 600 of 888.889 ps.
RUN_SETTINGS := flow/grade_1g25.tcl
RUN_FILES := grade/1g25.mk $(RUN_SETTINGS)
RUN_ENV := FRE_CLK_PERIOD=800 FRE_ADMISSION_BUDGET=540 FRE_RUN_SETTINGS=$(RUN_SETTINGS)

# Low threshold voltage is the base flavour of logic and flops, SLVT where timing asks for it; RVT stays loaded
# for the RTL's clock gates, which the layout then takes in LVT.
VT := LVT RVT SLVT
GRADE_DONT_USE := *_ASAP7_75t_R

# Cells with setup slack to spare go back to a higher threshold voltage on the routed design.
GRADE_LEAKAGE := 1
