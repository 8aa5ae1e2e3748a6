SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

TOP := fre
THREADS := 4
BUILD := build/$(TOP)
PARAMETERS :=

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/fre_func.sdc
SDC_SHIFT := constraints/fre_shift.sdc
SDC_BUDGET := constraints/fre_func_budget.sdc
# Synthesis and placement add the admission budget to the functional constraints.
SDC_IMPLEMENT := $(SDC_FUNC) $(SDC_BUDGET)
SIGNOFF_CONFIG := signoff/fre.toml
SIGNOFF_SDC_DIR := /opt/signoff

CLOCK_PORTS := clk cfg_clk
SCAN_ENABLE_PORT := scan_en
SCAN_OUT_PORT := scan_out
DESIGN_JSON := design.json

# ECOS
# An ECO builds in a folder of its own from a patched copy of the sources that its make include describes: make
# ECO=eco1 TARGET. Without ECO, make builds release 1.2. ECO 1 patches the RTL into release 1.2's layout and ECO 2
# is a metal-only change of release 1.5's with its spares; ECO 3 and ECO 4 (ECO_NEW_RUN) are laid out anew from
# synthesis.
RELEASE_BUILD := build/$(TOP)
FUNCTIONAL_ECOS := eco1
METAL_ECOS := eco2
NEW_RUN_ECOS := eco3 eco4
ECOS := $(FUNCTIONAL_ECOS) $(METAL_ECOS) $(NEW_RUN_ECOS)
ECO :=
ECO_METAL :=
ECO_METAL_BASE_BUILD :=
ECO_NEW_RUN :=
RUN_ENV :=
RUN_SETTINGS :=
RUN_FILES :=
ifneq ($(ECO),)
include eco/$(ECO).mk
endif

# SPEED GRADES
# A speed grade is a new implementation of a release's function at another core period, built from synthesis in a
# folder of its own: make GRADE=1g25 TARGET. Its make include sets the period, the source copy and its settings.
# RUN_ENV carries a new run's period and settings file to synthesis and the layout tool, which read the
# constraints.
GRADES := 1g25
GRADE :=
GRADE_DONT_USE :=
GRADE_LEAKAGE :=
ECO_SOURCE_OPTIONS :=
ifneq ($(GRADE),)
include grade/$(GRADE).mk
endif

# The parts in use, which make signoff signs off.
PARTS := ECO=eco4 GRADE=1g25

# A new run takes its pins, their order, the outline and the M8 and M9 supply wires from the pin reference of
# release 1.3 (make pin-reference writes it from that release's final layout).
PIN_REFERENCE := $(if $(ECO_NEW_RUN)$(GRADE),constraints/fre_pins.def)
# An ECO that changes a released layout, rather than one built anew.
LAYOUT_ECO := $(if $(ECO_NEW_RUN),,$(ECO))

# SPARE CELLS
# Release 1.5 places groups of spare cells into release 1.3's routed layout in a folder of its own: make SPARES=1
# TARGET. Its make include names the release that it starts from, which is built first by a make of its own.
SPARES :=
SPARES_BASE_BUILD :=
ifneq ($(SPARES),)
include spares/spares.mk
endif

# KIT

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT ?= RVT LVT SLVT
LIB_FILES := $(foreach vt,$(VT),$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

SIGNOFF_NAME := $(notdir $(BUILD))

# Weak cells that the platform bars, and every flop without a scan twin: the layout swaps DFFHQN for SDFH after
# the floorplan, so DFFHQx4, negative-edge and reset flops, latches and the scan flops themselves stay out.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
SLVT_MAX_PCT := 32
ifneq ($(GRADE_DONT_USE),)
SYNTH_DONT_USE += $(GRADE_DONT_USE)
endif

# Synthesis aims at 90% of each period, which keeps room for the clock tree and the scan multiplexers. On the
# first full netlist this cost no area and moved the worst slack after placement from -15 to +26 ps.
SYNTH_FIGURES := aim 0.9

include tools/tools.mk
include tools/sim.mk

STAMP := python3 scripts/stamp.py
CELL_REPORT := python3 scripts/cell_report.py $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

# $(call logged,LOG,COMMAND): runs a tool with its output in LOG, prints the time, and the log's end on failure.
logged = start=$$(date +%s); \
    if ! $(2) > $(1) 2>&1; then tail -n 40 $(1); echo "failed after $$(( $$(date +%s) - start )) s, see $(1)"; exit 1; fi; \
    echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s"

# $(call sdc_matched,LOG): fails when a constraint in a stage's log matched nothing.
sdc_matched = if grep -E "not found\.|does nothing" $(1); then echo "a constraint matches nothing, see $(1)"; exit 1; fi

# $(call flow_sources,SCRIPT): the stage script and the flow files that it sources.
flow_sources = $(1) $(addprefix flow/,$(shell sed -n 's|^ *source \$$flow_dir/\([A-Za-z0-9_]*\.tcl\).*|\1|p' $(1))) $(RUN_FILES)

.PHONY: synth floorplan slices place cts global_route route eco final handoff equiv early check own bench ci signoff picture figures clean FORCE

# SYNTHESIS

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP)_synth.v
# Spare cells change no function, so their build reads the synthesized netlist of the release that they go into.
SIGNOFF_SYNTH := $(if $(SPARES),$(SPARES_BASE_BUILD)/synth/$(TOP)_synth.v,$(SYNTH_NETLIST))

synth: $(SYNTH_NETLIST)

ifneq ($(ECO_SOURCE),)
# The patched copy of the sources, redone when a source, a patch or the script changes.
ECO_COPIED := design.json $(shell python3 -c 'import json; d = json.load(open("design.json")); \
    print(" ".join(d["files"] + d["bench"]["files"] + [d["spec"], d["model"]]))')

$(BUILD)/source.sha256: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_COPIED) $(ECO_PATCHES) scripts/eco_source.py --text '$(ECO_SOURCE_OPTIONS)'

$(DESIGN_JSON): $(BUILD)/source.sha256
	@echo "sources of $(notdir $(BUILD)): $(ECO_PATCHES)"
	@python3 scripts/eco_source.py --out $(ECO_SOURCE) $(addprefix --patch ,$(ECO_PATCHES)) $(ECO_SOURCE_OPTIONS) \
	    > $(BUILD)/source.log \
	    || { cat $(BUILD)/source.log; exit 1; }

$(RTL_FILES): $(DESIGN_JSON) ;

$(SYNTH_DIR)/inputs.sha256: $(DESIGN_JSON)
endif

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_IMPLEMENT) $(SYNTH_SCRIPT) \
	    --text '$(SYNTH_VERSION) | $(PARAMETERS) | $(LIB_FILES) | $(SYNTH_DONT_USE) | $(SYNTH_FIGURES)$(if $(RUN_ENV), | $(RUN_ENV))'

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(TOP)"
	@rm -rf $(SYNTH_DIR)/stages
	@$(call logged,$(SYNTH_DIR)/synth.log,$(SYNTH))
	@$(CELL_REPORT) --max-slvt-pct $(SLVT_MAX_PCT) $@ | tee $(SYNTH_DIR)/$(TOP)_cells.txt

# LAYOUT

LAYOUT_ENV = FRE_SDC='$(SDC_IMPLEMENT)' FRE_THREADS=$(THREADS)

FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(TOP)_floorplan.odb
FLOORPLAN_INPUTS := $(call flow_sources,flow/floorplan.tcl)

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(SDC_IMPLEMENT) $(FLOORPLAN_INPUTS) $(PIN_REFERENCE) --text '$(LAYOUT_VERSION)'

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	@echo "floorplan"
	@$(call logged,$(FLOORPLAN_DIR)/floorplan.log, \
	    $(LAYOUT_ENV) FRE_NETLIST=$(SYNTH_NETLIST) FRE_OUTPUT=$(FLOORPLAN_DIR) $(LAYOUT) flow/floorplan.tcl)
	@$(call sdc_matched,$(FLOORPLAN_DIR)/floorplan.log)

SLICES_DIR := $(BUILD)/slices
SLICES_DB := $(SLICES_DIR)/$(TOP)_slices.odb
SLICES_INPUTS := $(call flow_sources,flow/slices.tcl)

slices: $(SLICES_DB)

$(SLICES_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_DB) $(SLICES_INPUTS) --text '$(LAYOUT_VERSION)'

$(SLICES_DB): $(SLICES_DIR)/inputs.sha256
	@echo "slices"
	@$(call logged,$(SLICES_DIR)/slices.log, \
	    $(LAYOUT_ENV) FRE_INPUT=$(FLOORPLAN_DB) FRE_OUTPUT=$(SLICES_DIR) $(LAYOUT) flow/slices.tcl)

PLACE_DIR := $(BUILD)/place
PLACE_DB := $(PLACE_DIR)/$(TOP)_place.odb
PLACE_DEF := $(PLACE_DIR)/$(TOP)_place.def
PLACE_NETLIST := $(PLACE_DIR)/$(TOP)_place.v
PLACE_CHAINS := $(PLACE_DIR)/scan_chains.txt
PLACE_INPUTS := $(call flow_sources,flow/place.tcl)

place: $(PLACE_NETLIST)

$(PLACE_DIR)/inputs.sha256: $(SLICES_DB) FORCE
	@$(STAMP) $@ $(SLICES_DB) $(SDC_IMPLEMENT) $(PLACE_INPUTS) --text '$(LAYOUT_VERSION)'

$(PLACE_DB) $(PLACE_DEF) &: $(PLACE_DIR)/inputs.sha256
	@echo "global placement"
	@$(call logged,$(PLACE_DIR)/place.log, \
	    $(LAYOUT_ENV) FRE_INPUT=$(SLICES_DB) FRE_OUTPUT=$(PLACE_DIR) $(LAYOUT) flow/place.tcl)
	@$(call sdc_matched,$(PLACE_DIR)/place.log)

$(PLACE_NETLIST): $(PLACE_DB) scripts/write_netlist.tcl
	@$(call logged,$(PLACE_DIR)/netlist.log, \
	    FRE_INPUT=$(PLACE_DB) FRE_NETLIST=$@ $(LAYOUT) scripts/write_netlist.tcl)
	@$(CELL_REPORT) $@ | tee $(PLACE_DIR)/$(TOP)_cells.txt

# CLOCK TREE, ROUTING AND FINISH

# From the clock tree on, the stages read the functional constraints alone: the admission budget is for
# synthesis and placement.
ROUTE_ENV = FRE_SDC=$(SDC_FUNC) FRE_THREADS=$(THREADS)

CTS_DIR := $(BUILD)/cts
CTS_DB := $(CTS_DIR)/$(TOP)_cts.odb
CTS_INPUTS := $(call flow_sources,flow/cts.tcl)

cts: $(CTS_DB)

$(CTS_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	@$(STAMP) $@ $(PLACE_DB) $(PLACE_CHAINS) $(SDC_FUNC) $(CTS_INPUTS) $(LAYOUT_HOOKS) --text '$(LAYOUT_VERSION)'

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	@echo "clock tree"
	@$(call logged,$(CTS_DIR)/cts.log, \
	    $(ROUTE_ENV) FRE_INPUT=$(PLACE_DB) FRE_OUTPUT=$(CTS_DIR) $(LAYOUT) flow/cts.tcl)
	@$(call sdc_matched,$(CTS_DIR)/cts.log)

GROUTE_DIR := $(BUILD)/global_route
GROUTE_DB := $(GROUTE_DIR)/$(TOP)_global_route.odb
GROUTE_INPUTS := $(call flow_sources,flow/global_route.tcl)

global_route: $(GROUTE_DB)

$(GROUTE_DIR)/inputs.sha256: $(CTS_DB) FORCE
	@$(STAMP) $@ $(CTS_DB) $(SDC_FUNC) $(GROUTE_INPUTS) $(LAYOUT_HOOKS) --text '$(LAYOUT_VERSION)'

$(GROUTE_DB): $(GROUTE_DIR)/inputs.sha256
	@echo "global route"
	@$(call logged,$(GROUTE_DIR)/global_route.log, \
	    $(ROUTE_ENV) FRE_INPUT=$(CTS_DB) FRE_OUTPUT=$(GROUTE_DIR) $(LAYOUT) flow/global_route.tcl)

ROUTE_DIR := $(BUILD)/route
ROUTE_DB := $(ROUTE_DIR)/$(TOP)_route.odb
ROUTE_DEF := $(ROUTE_DIR)/$(TOP)_route.def
ROUTE_INPUTS := $(call flow_sources,flow/detailed_route.tcl)

route: $(ROUTE_DB)

$(ROUTE_DIR)/inputs.sha256: $(GROUTE_DB) FORCE
	@$(STAMP) $@ $(GROUTE_DB) $(SDC_FUNC) $(ROUTE_INPUTS) --text '$(LAYOUT_VERSION)'

$(ROUTE_DB) $(ROUTE_DEF) &: $(ROUTE_DIR)/inputs.sha256
	@echo "detailed route"
	@$(call logged,$(ROUTE_DIR)/detailed_route.log, \
	    $(ROUTE_ENV) FRE_INPUT=$(GROUTE_DB) FRE_OUTPUT=$(ROUTE_DIR) $(LAYOUT) flow/detailed_route.tcl)

# FUNCTIONAL PATCH
# The changed registers' cones from the patched synthesis go into the release's final database, and the new
# registers join the scan chains. The release is built first, by a make of its own.
RELEASE_SYNTH_DIR := $(RELEASE_BUILD)/synth
RELEASE_FINAL_DB := $(RELEASE_BUILD)/final/$(TOP)_final.odb
RELEASE_FINAL_DEF := $(RELEASE_BUILD)/final/$(TOP).def
RELEASE_CHAINS := $(RELEASE_BUILD)/cts/scan_chains.txt
PATCH_DIR := $(BUILD)/patch
PATCH_CONES := $(PATCH_DIR)/cones.tcl
PATCH_DB := $(PATCH_DIR)/$(TOP)_patch.odb
PATCH_CHAINS := $(PATCH_DIR)/scan_chains.txt
PATCH_INPUTS := $(call flow_sources,flow/functional_patch.tcl)

.PHONY: release patch

ifneq ($(LAYOUT_ECO),)
ifeq ($(ECO_METAL),)
release:
	@$(MAKE) --no-print-directory ECO= BUILD=$(RELEASE_BUILD) final

$(RELEASE_FINAL_DEF): release ;

patch: $(PATCH_DB)

$(PATCH_DIR)/cones.sha256: $(SYNTH_NETLIST) release FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(RELEASE_SYNTH_DIR)/$(TOP)_synth.v $(RELEASE_SYNTH_DIR)/registers.tsv $(SYNTH_NETLIST) \
	    $(SYNTH_DIR)/registers.tsv scripts/eco_cones.py --text '$(LIB_FILES)'

$(PATCH_CONES): $(PATCH_DIR)/cones.sha256
	@echo "cones of the changed registers"
	@python3 scripts/eco_cones.py --old-netlist $(RELEASE_SYNTH_DIR)/$(TOP)_synth.v \
	    --old-registers $(RELEASE_SYNTH_DIR)/registers.tsv --new-netlist $(SYNTH_NETLIST) \
	    --new-registers $(SYNTH_DIR)/registers.tsv $(addprefix --lib ,$(LIB_FILES)) --prefix $(ECO) \
	    --report $(PATCH_DIR)/cones.txt --patch $@

$(PATCH_DIR)/inputs.sha256: $(PATCH_CONES) release FORCE
	@$(STAMP) $@ $(RELEASE_FINAL_DB) $(RELEASE_CHAINS) $(PATCH_CONES) $(PATCH_INPUTS) --text '$(LAYOUT_VERSION)'

$(PATCH_DB) $(PATCH_CHAINS) &: $(PATCH_DIR)/inputs.sha256
	@echo "functional patch"
	@$(call logged,$(PATCH_DIR)/patch.log, \
	    FRE_THREADS=$(THREADS) FRE_INPUT=$(RELEASE_FINAL_DB) FRE_PATCH=$(PATCH_CONES) FRE_CHAINS=$(RELEASE_CHAINS) \
	    FRE_OUTPUT=$(PATCH_DIR) $(LAYOUT) flow/functional_patch.tcl)
	@grep -E "^(cells|nets|router)" $(PATCH_DIR)/reports/patch_changes.rpt
else
# METAL-ONLY CHANGE
# The delta's nets are found by query on the base release's final netlist, and the change is made in its final
# database with its spare cells. The base release is built first, by a make of its own.
METAL_DIR := $(BUILD)/metal
METAL_DELTA := $(METAL_DIR)/delta.tcl
METAL_BASE_FINAL_DB := $(ECO_METAL_BASE_BUILD)/final/$(TOP)_final.odb
METAL_BASE_FINAL_DEF := $(ECO_METAL_BASE_BUILD)/final/$(TOP).def
METAL_BASE_NETLIST := $(ECO_METAL_BASE_BUILD)/final/$(TOP)_final.v
PATCH_DIR := $(METAL_DIR)
PATCH_DB := $(METAL_DIR)/$(TOP)_metal.odb
PATCH_CHAINS := $(METAL_DIR)/scan_chains.txt
METAL_INPUTS := $(call flow_sources,flow/metal_eco.tcl)
METAL_QUERY = python3 scripts/eco_query.py --netlist $(METAL_BASE_NETLIST) --def $(METAL_BASE_FINAL_DEF) \
    $(addprefix --lib ,$(LIB_FILES))
METAL_QUERY_CASE := tests/cases/eco_query_no_decode.sed
# The reset check's bad case for the new bit: its source never leaves X, so the reads after the resets see it.
METAL_RESET_CASE := tests/cases/reset_x_held_status_stuck.patch
# The bench's bad case: a host that takes a STATUS read sooner than 36 cfg_clk cycles after clearing CTRL.enable as
# final, which the specification does not count; a pair taken at the last edge then opens a box with old values.
METAL_BENCH_CASE := +test=csr +skip_second_read

release:
	@$(MAKE) --no-print-directory ECO= SPARES=1 final

$(METAL_BASE_FINAL_DEF): release ;

patch: $(PATCH_DB)

$(METAL_DIR)/delta.sha256: release FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(METAL_BASE_NETLIST) $(METAL_BASE_FINAL_DEF) $(ECO_METAL) scripts/eco_query.py scripts/eco_cones.py --text '$(LIB_FILES)'

$(METAL_DELTA): $(METAL_DIR)/delta.sha256
	@echo "nets of the delta, by query"
	@$(METAL_QUERY) --delta $(ECO_METAL) --out $@ --report $(METAL_DIR)/query.rpt > $(METAL_DIR)/query.log 2>&1 \
	    || { cat $(METAL_DIR)/query.log; exit 1; }
	@grep -c "^net " $(METAL_DIR)/query.rpt | sed 's/^/queries resolved: /'

$(METAL_DIR)/inputs.sha256: $(METAL_DELTA) release FORCE
	@$(STAMP) $@ $(METAL_BASE_FINAL_DB) $(METAL_BASE_CHAINS) $(METAL_DELTA) $(METAL_INPUTS) --text '$(LAYOUT_VERSION)'

# An attempt whose route leaves violations at a chosen spare names it, and the next attempt passes it over.
METAL_ATTEMPTS := 4

$(PATCH_DB) $(PATCH_CHAINS) &: $(METAL_DIR)/inputs.sha256
	@echo "metal-only change"
	@rm -f $(METAL_DIR)/avoid.txt && touch $(METAL_DIR)/avoid.txt
	@for attempt in $$(seq 1 $(METAL_ATTEMPTS)); do \
	    before=$$(wc -l < $(METAL_DIR)/avoid.txt); \
	    start=$$(date +%s); \
	    if FRE_THREADS=$(THREADS) FRE_INPUT=$(METAL_BASE_FINAL_DB) FRE_DELTA=$(METAL_DELTA) FRE_CHAINS=$(METAL_BASE_CHAINS) \
	        FRE_OUTPUT=$(METAL_DIR) $(LAYOUT) flow/metal_eco.tcl > $(METAL_DIR)/metal_$$attempt.log 2>&1; then \
	        echo "metal_$$attempt.log: $$(( $$(date +%s) - start )) s"; cp $(METAL_DIR)/metal_$$attempt.log $(METAL_DIR)/metal.log; break; fi; \
	    echo "metal_$$attempt.log: failed after $$(( $$(date +%s) - start )) s"; grep "^spares passed over by" $(METAL_DIR)/metal_$$attempt.log || true; \
	    if [ $$(wc -l < $(METAL_DIR)/avoid.txt) -le $$before ] || [ $$attempt -eq $(METAL_ATTEMPTS) ]; then \
	        tail -n 20 $(METAL_DIR)/metal_$$attempt.log; exit 1; fi; \
	done
	@grep -E "^(cells added|spares used|spares passed|nets routed|router|gates left)" $(METAL_DIR)/reports/metal_changes.rpt
endif
endif

# SPARE INSERTION
# The groups of spare cells go into free sites of the base release's final database, their inputs tied and the tie
# nets routed with every other cell and wire kept; the finish fills again.
SPARES_DIR := $(BUILD)/spares
SPARES_DB := $(SPARES_DIR)/$(TOP)_spares.odb
SPARES_INPUTS := $(call flow_sources,flow/spares.tcl)
SPARES_BASE_FINAL_DB := $(SPARES_BASE_BUILD)/final/$(TOP)_final.odb
SPARES_BASE_FINAL_DEF := $(SPARES_BASE_BUILD)/final/$(TOP).def
SPARES_BASE_CHAINS := $(SPARES_BASE_BUILD)/patch/scan_chains.txt

.PHONY: spares spares-base

ifneq ($(SPARES),)
spares-base:
	@$(MAKE) --no-print-directory SPARES= ECO=$(SPARES_BASE) final

$(SPARES_BASE_FINAL_DEF) $(SIGNOFF_SYNTH): spares-base ;

spares: $(SPARES_DB)

$(SPARES_DIR)/inputs.sha256: spares-base FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(SPARES_BASE_FINAL_DB) $(SPARES_INPUTS) --text '$(LAYOUT_VERSION)'

$(SPARES_DB): $(SPARES_DIR)/inputs.sha256
	@echo "spare cells"
	@$(call logged,$(SPARES_DIR)/spares.log, \
	    FRE_THREADS=$(THREADS) FRE_INPUT=$(SPARES_BASE_FINAL_DB) FRE_OUTPUT=$(SPARES_DIR) $(LAYOUT) flow/spares.tcl)
	@grep -E "^(cells added|nets routed|router)" $(SPARES_DIR)/reports/spare_changes.rpt
endif

# TIMING ECO
# Timing repair on the routed design with extracted parasitics; when nothing misses, it passes the routed
# database on unchanged. In an ECO's build it repairs the patched database. A copy keeps its input's date, so the
# results are touched to stay newer than the stamp.
ECO_INPUT := $(if $(SPARES),$(SPARES_DB),$(if $(LAYOUT_ECO),$(PATCH_DB),$(ROUTE_DB)))
ECO_DIR := $(BUILD)/eco
ECO_DB := $(ECO_DIR)/$(TOP)_eco.odb
ECO_SPEF := $(ECO_DIR)/$(TOP)_eco.spef
ECO_INPUTS := $(call flow_sources,flow/eco.tcl)

eco: $(ECO_DB)

# A build of spares or a metal-only change may not repair, so its stage only times the layout.
ECO_ENV := $(if $(SPARES)$(ECO_METAL),FRE_ECO_TIME_ONLY=1)

$(ECO_DIR)/inputs.sha256: $(ECO_INPUT) FORCE
	@$(STAMP) $@ $(ECO_INPUT) $(SDC_FUNC) $(ECO_INPUTS) $(LAYOUT_HOOKS) --text '$(LAYOUT_VERSION)$(if $(ECO_ENV), | $(ECO_ENV))'

$(ECO_DB) $(ECO_SPEF) &: $(ECO_DIR)/inputs.sha256
	@echo "ECO"
	@$(call logged,$(ECO_DIR)/eco.log, \
	    $(ROUTE_ENV) $(ECO_ENV) FRE_INPUT=$(ECO_INPUT) FRE_OUTPUT=$(ECO_DIR) $(LAYOUT) flow/eco.tcl)
	@$(call sdc_matched,$(ECO_DIR)/eco.log)
	@grep -E "^(misses|left|ECO):" $(ECO_DIR)/reports/eco_changes.rpt
	@touch $(ECO_DB) $(ECO_SPEF)

# LEAKAGE RECOVERY
# A grade that sets GRADE_LEAKAGE swaps cells with slack to spare to a higher threshold voltage on the ECO stage's
# database, with its parasitics: no cell moves and no wire changes. The finish then reads that database.
LEAKAGE_DIR := $(BUILD)/leakage
LEAKAGE_DB := $(LEAKAGE_DIR)/$(TOP)_leakage.odb
LEAKAGE_INPUTS := $(call flow_sources,flow/leakage.tcl)

.PHONY: leakage
leakage: $(LEAKAGE_DB)

$(LEAKAGE_DIR)/inputs.sha256: $(ECO_DB) FORCE
	@$(STAMP) $@ $(ECO_DB) $(ECO_SPEF) $(SDC_FUNC) $(LEAKAGE_INPUTS) $(LAYOUT_HOOKS) --text '$(LAYOUT_VERSION)'

$(LEAKAGE_DB): $(LEAKAGE_DIR)/inputs.sha256
	@echo "leakage recovery"
	@$(call logged,$(LEAKAGE_DIR)/leakage.log, \
	    $(ROUTE_ENV) FRE_INPUT=$(ECO_DB) FRE_SPEF=$(ECO_SPEF) FRE_OUTPUT=$(LEAKAGE_DIR) $(LAYOUT) flow/leakage.tcl)
	@$(call sdc_matched,$(LEAKAGE_DIR)/leakage.log)
	@grep -E "^(pass|flavours|standard-cell)" $(LEAKAGE_DIR)/reports/leakage.rpt

FINISH_INPUT := $(if $(GRADE_LEAKAGE),$(LEAKAGE_DB),$(ECO_DB))
# The stage whose endpoint slacks sign-off's are compared with: the last that times the design.
COMPARE_STAGE := $(if $(GRADE_LEAKAGE),$(LEAKAGE_DIR)/reports --tag leakage,$(ECO_DIR)/reports --tag eco)

FINAL_DIR := $(BUILD)/final
FINAL_DB := $(FINAL_DIR)/$(TOP)_final.odb
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_NETLIST := $(FINAL_DIR)/$(TOP)_final.v
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
FINAL_INPUTS := $(call flow_sources,flow/finish.tcl)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

final: $(FINAL_GDS)

$(FINAL_DIR)/inputs.sha256: $(FINISH_INPUT) FORCE
	@$(STAMP) $@ $(FINISH_INPUT) $(FINAL_INPUTS) --text '$(LAYOUT_VERSION)'

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(FINAL_DIR)/inputs.sha256
	@echo "fill and final views"
	@$(call logged,$(FINAL_DIR)/finish.log, \
	    FRE_THREADS=$(THREADS) FRE_INPUT=$(FINISH_INPUT) FRE_OUTPUT=$(FINAL_DIR) $(LAYOUT) flow/finish.tcl)
	@$(CELL_REPORT) --max-slvt-pct $(SLVT_MAX_PCT) $(FINAL_NETLIST) | tee $(FINAL_DIR)/$(TOP)_cells.txt

# KLayout's Python module. Macros without a layout (the register file) stay empty cells in the GDS.
PYTHON_EXE ?= /opt/eda/bin/python3

$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	@echo "GDS"
	@$(call logged,$(FINAL_DIR)/gds.log, \
	    $(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DEF) $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS)) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --black-box fakeregfile_128x64 \
	    --output $@)

# HAND-OFF VIEWS

# Abstract, parasitics and copies of the final design, then one timing view per corner, each in a session
# with only that corner's libraries. The fast view is checked against the slow one, so it is made second.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_SPEF := $(HANDOFF_DIR)/$(TOP).spef
HANDOFF_SLOW_LIB := $(HANDOFF_DIR)/$(TOP)_ss.lib
HANDOFF_FAST_LIB := $(HANDOFF_DIR)/$(TOP)_ff.lib
HANDOFF_INPUTS := $(sort $(call flow_sources,flow/handoff.tcl) $(call flow_sources,flow/handoff_view.tcl))
HANDOFF_ENV = FRE_INPUT=$(FINAL_DB) FRE_OUTPUT=$(HANDOFF_DIR) FRE_SDC=$(SDC_FUNC) FRE_THREADS=$(THREADS)
HANDOFF_CORNERS := ss ff
HANDOFF_SDCS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).sdc)
HANDOFF_SDC_CHECKED := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/run/sdc_$(corner).checked)
HANDOFF_SDC_CASES := tests/cases/handoff_sdc_late_5ps.awk tests/cases/handoff_sdc_no_packet_output_max.sed \
    tests/cases/handoff_sdc_cfg_clk_stopped.sed

handoff: $(HANDOFF_FAST_LIB) $(HANDOFF_SDCS) $(HANDOFF_SDC_CHECKED)

$(HANDOFF_DIR)/inputs.sha256: $(FINAL_DB) $(FINAL_NETLIST) $(FINAL_GDS) FORCE
	@$(STAMP) $@ $(FINAL_DB) $(FINAL_NETLIST) $(FINAL_GDS) $(SDC_FUNC) $(HANDOFF_INPUTS) --text '$(LAYOUT_VERSION)'

$(HANDOFF_LEF) $(HANDOFF_SPEF) &: $(HANDOFF_DIR)/inputs.sha256
	@echo "hand-off: abstract, parasitics, netlist and GDS"
	@$(call logged,$(HANDOFF_DIR)/handoff.log, \
	    $(HANDOFF_ENV) FRE_NETLIST=$(FINAL_NETLIST) FRE_GDS=$(FINAL_GDS) $(LAYOUT) flow/handoff.tcl)

$(HANDOFF_SLOW_LIB): $(HANDOFF_SPEF)
	@echo "hand-off: SS timing view"
	@$(call logged,$(HANDOFF_DIR)/view_ss.log, $(HANDOFF_ENV) FRE_CORNER=ss $(LAYOUT) flow/handoff_view.tcl)
	@$(call sdc_matched,$(HANDOFF_DIR)/view_ss.log)

$(HANDOFF_FAST_LIB): $(HANDOFF_SLOW_LIB)
	@echo "hand-off: FF timing view"
	@$(call logged,$(HANDOFF_DIR)/view_ff.log, $(HANDOFF_ENV) FRE_CORNER=ff $(LAYOUT) flow/handoff_view.tcl)
	@$(call sdc_matched,$(HANDOFF_DIR)/view_ff.log)

# Constraints for each corner with plain port delays, measured with the functional constraints in a session
# that also keeps their port slacks. The check then times the hand-off netlist and parasitics with the plain
# constraints alone, and must fail on each bad case.
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_SPEF) $(SDC_FUNC) flow/handoff_sdc.tcl
	@echo "hand-off: $* constraints"
	@$(call logged,$(HANDOFF_DIR)/sdc_$*.log, $(HANDOFF_ENV) FRE_CORNER=$* $(LAYOUT) flow/handoff_sdc.tcl)
	@$(call sdc_matched,$(HANDOFF_DIR)/sdc_$*.log)
	@grep "^$* constraints:" $(HANDOFF_DIR)/sdc_$*.log

HANDOFF_SDC_CHECK = FRE_OUTPUT=$(HANDOFF_DIR) FRE_CORNER=$* FRE_THREADS=$(THREADS) $(LAYOUT) flow/handoff_sdc_check.tcl

$(HANDOFF_DIR)/run/sdc_%.checked: $(HANDOFF_DIR)/$(TOP)_%.sdc flow/handoff_sdc_check.tcl $(HANDOFF_SDC_CASES)
	@rm -f $@
	@echo "hand-off: $* constraints check"
	@$(call logged,$(HANDOFF_DIR)/sdc_check_$*.log, FRE_SDC=$< $(HANDOFF_SDC_CHECK))
	@$(call sdc_matched,$(HANDOFF_DIR)/sdc_check_$*.log)
	@grep "^$* check:" $(HANDOFF_DIR)/sdc_check_$*.log
	@echo "$* check: every constraint matches: PASS"
	@for case in $(HANDOFF_SDC_CASES); do \
	    bad=$(HANDOFF_DIR)/run/$$(basename $${case%.*})_$*; \
	    if [[ $$case == *.awk ]]; then awk -f $$case $< > $$bad.sdc; else sed -f $$case $< > $$bad.sdc; fi; \
	    echo "$* check on a bad case ($$(basename $$case)), which must fail:"; \
	    if FRE_SDC=$$bad.sdc $(HANDOFF_SDC_CHECK) > $$bad.log 2>&1; then echo "the check passed a bad case"; exit 1; fi; \
	    grep "FAIL" $$bad.log; \
	done
	@touch $@

# TRIAL PLACEMENT

# Four copies of the abstract on a trial floor, two of them mirrored, with a top grid on their supply pins and
# every signal pin routed to a top pin. It reads the kit and copies of the hand-off views alone. The bad case
# moves one copy off the tracks and another off the supply strap period, and the trial must fail on it.
TRIAL_DIR := $(if $(ECO)$(GRADE)$(SPARES),$(BUILD)/trial,build/trial)
TRIAL_VIEWS := $(addprefix $(TRIAL_DIR)/views/,$(notdir $(HANDOFF_LEF) $(HANDOFF_SLOW_LIB) $(HANDOFF_FAST_LIB)))
TRIAL_ENV = FRE_TRIAL_VIEWS=$(TRIAL_DIR)/views FRE_THREADS=$(THREADS)
TRIAL_CASE := tests/cases/trial_off_grid.tcl

.PHONY: trial

$(TRIAL_DIR)/views/%: $(HANDOFF_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

trial: $(TRIAL_VIEWS) flow/trial.tcl flow/trial_settings.tcl $(TRIAL_CASE)
	@echo "trial placement of the abstract"
	@rm -f $(TRIAL_DIR)/trial.def $(TRIAL_DIR)/trial.png
	@status=0; start=$$(date +%s); \
	$(TRIAL_ENV) FRE_OUTPUT=$(TRIAL_DIR) $(LAYOUT) flow/trial.tcl > $(TRIAL_DIR)/trial.log 2>&1 || status=1; \
	echo "trial.log: $$(( $$(date +%s) - start )) s"; \
	grep -E "^trial: (PASS|FAIL)" $(TRIAL_DIR)/trial.log || { tail -n 20 $(TRIAL_DIR)/trial.log; status=1; }; \
	if [ -f $(TRIAL_DIR)/trial.def ]; then \
	    QT_QPA_PLATFORM=offscreen $(TRIAL_ENV) FRE_INPUT=$(TRIAL_DIR)/trial.def FRE_IMAGE=$(TRIAL_DIR)/trial.png \
	    openroad -no_init -no_splash -exit flow/trial.tcl > $(TRIAL_DIR)/picture.log 2>&1 || status=1; \
	fi; \
	echo "trial on a bad case (copies off the grid), which must fail:"; \
	if $(TRIAL_ENV) FRE_OUTPUT=$(TRIAL_DIR)/off_grid FRE_TRIAL_CASE=$(TRIAL_CASE) $(LAYOUT) flow/trial.tcl \
	    > $(TRIAL_DIR)/off_grid.log 2>&1; then echo "the trial passed a bad case"; status=1; fi; \
	grep -E "^trial: FAIL" $(TRIAL_DIR)/off_grid.log; \
	grep -q "^trial: FAIL origins on the grid" $(TRIAL_DIR)/off_grid.log || status=1; \
	exit $$status

# EQUIVALENCE

# The last netlist of the flow, placed with its scan chains, against the RTL.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST := $(PLACE_NETLIST)

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(EQUIV_SCRIPTS) \
	    --text '$(EQUIV_VERSION) | $(PARAMETERS) | $(LIB_FILES) | $(EQUIV_BUDGET_S)'

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	@rm -f $@
	@start=$$(date +%s); \
	$(EQUIV_RUN) || exit 1; \
	echo "equivalence: $$(( $$(date +%s) - start )) s"
	@touch $@

# CHECKS

# Constraints and taps of the placed design, in every mode and corner.
early: $(PLACE_DEF)
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

# Utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design.
check: $(PLACE_DEF) $(SLICES_DB)
	tclsh scripts/check_floorplan.tcl flow/settings.tcl $(PLACE_DEF) $(SLICES_DIR)/slices.txt
	@echo "floorplan check on a bad case (a pin on the wrong edge), which must fail:"
	@if tclsh scripts/check_floorplan.tcl tests/cases/check_floorplan_wrong_edge.tcl $(PLACE_DEF) \
	    $(SLICES_DIR)/slices.txt > $(PLACE_DIR)/check_bad_case.log 2>&1; then \
	    echo "the floorplan check passed a bad case"; exit 1; fi; \
	    grep -E "FAIL" $(PLACE_DIR)/check_bad_case.log | head -n 3

# Scan shift through every chain at 100 MHz and the four-state reset run, on the RTL and on a netlist with scan,
# each followed by its bad case, which must fail. OWN_NETLIST is the placed netlist in CI, with the chains of
# placement, and the final one at sign-off, with the chains as the clock tree stage reordered them.
OWN_DIR := $(if $(ECO)$(GRADE)$(SPARES),$(BUILD)/own_checks,build/own_checks)
OWN_NETLIST := $(if $(LAYOUT_ECO)$(SPARES),$(FINAL_NETLIST),$(PLACE_NETLIST))
SCAN_CHAINS := $(if $(SPARES),$(SPARES_BASE_CHAINS),$(if $(LAYOUT_ECO),$(PATCH_CHAINS),$(PLACE_CHAINS)))
CONES_CASE := tests/cases/eco_cones_read_bit.patch
FINAL_CHAINS := $(if $(SPARES),$(SPARES_BASE_CHAINS),$(if $(LAYOUT_ECO),$(PATCH_CHAINS),$(CTS_DIR)/scan_chains.txt))
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator '$(SIM_FOUR_STATE)' --chains $(SCAN_CHAINS)
RESET_X = python3 scripts/reset_x.py --simulator '$(SIM_FOUR_STATE)' --design $(DESIGN_JSON)

own: $(OWN_NETLIST) $(if $(LAYOUT_ECO)$(SPARES),,$(PLACE_DB)) $(if $(ECO_SOURCE),$(DESIGN_JSON))
	$(SCAN_SHIFT) --netlist $(OWN_NETLIST) --out $(OWN_DIR)/scan_shift
	$(SCAN_SHIFT) --netlist $(OWN_NETLIST) --out $(OWN_DIR)/scan_swapped_si --case tests/cases/scan_swapped_si.txt
	$(SCAN_SHIFT) --netlist $(OWN_NETLIST) --out $(OWN_DIR)/scan_chain_short --case tests/cases/scan_chain_short.txt
	$(RESET_X) --rtl --out $(OWN_DIR)/reset_rtl
	$(RESET_X) --netlist $(OWN_NETLIST) --out $(OWN_DIR)/reset_netlist
	$(RESET_X) --rtl --case tests/cases/reset_x_fifo_count_no_reset.patch --out $(OWN_DIR)/reset_rtl_case
ifneq ($(LAYOUT_ECO),)
ifeq ($(ECO_METAL),)
	@echo "cone search on a bad case ($(notdir $(CONES_CASE))), which must list u_csr.csr_rdata_reg[5]:"
	@$(MAKE) --no-print-directory ECO=$(ECO) BUILD=$(OWN_DIR)/cones_case ECO_PATCHES='$(ECO_RTL_PATCH) $(CONES_CASE)' \
	    $(OWN_DIR)/cones_case/patch/cones.tcl > $(OWN_DIR)/cones_case.log 2>&1 || { tail -n 20 $(OWN_DIR)/cones_case.log; exit 1; }
	@grep -F "changed   u_csr.csr_rdata_reg[5] " $(OWN_DIR)/cones_case/patch/cones.txt
else
	@echo "query of the delta on a bad case ($(notdir $(METAL_QUERY_CASE))), which must fail:"
	@mkdir -p $(OWN_DIR)/query_case
	@sed -f $(METAL_QUERY_CASE) $(ECO_METAL) > $(OWN_DIR)/query_case/delta.txt
	@if $(METAL_QUERY) --delta $(OWN_DIR)/query_case/delta.txt --out $(OWN_DIR)/query_case/delta.tcl \
	    --report $(OWN_DIR)/query_case/query.rpt > $(OWN_DIR)/query_case/query.log 2>&1; then \
	    echo "the query passed a bad case"; exit 1; fi
	@grep "FAIL" $(OWN_DIR)/query_case/query.rpt
	$(RESET_X) --rtl --case $(METAL_RESET_CASE) --out $(OWN_DIR)/reset_rtl_read_case
	python3 scripts/bench_case.py --simulator '$(SIM_FOUR_STATE)' --design $(DESIGN_JSON) \
	    --plusargs '$(METAL_BENCH_CASE)' --expect 'still held after the read taken as final' --out $(OWN_DIR)/bench_case
endif
endif
ifneq ($(ECO_NEW_RUN),)
	$(RESET_X) --rtl --case $(HELD_RESET_CASE) --out $(OWN_DIR)/reset_rtl_read_case
	python3 scripts/bench_case.py --simulator '$(SIM_FOUR_STATE)' --design $(DESIGN_JSON) \
	    --plusargs '$(HELD_BENCH_CASE)' --expect 'still held after the read taken as final' --out $(OWN_DIR)/bench_case
endif

BENCH_CHECKS := lock,design,bench,coverage,mutants

bench: $(if $(ECO_SOURCE),$(DESIGN_JSON))
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/$(SIGNOFF_NAME)_bench

# The locked files of a configuration, with the design check so that the run judges something where no lock is
# beside the checkout.
.PHONY: lock
lock: $(if $(ECO_SOURCE),$(DESIGN_JSON))
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design --out build/signoff/$(SIGNOFF_NAME)_lock

# The locked files and the design of release 1.2's sources, then each part in use on its patched copy of the
# sources: the testbench checks of both, and for release 1.8 synthesis, placement and the checks of the placed
# design. The grade's own copy lacks ECO 2's bit and runs at its period, so its bench runs too.
ci: lock
	@$(MAKE) --no-print-directory ECO=eco4 THREADS=8 bench place equiv early check own
	@$(MAKE) --no-print-directory GRADE=1g25 THREADS=8 bench
	@echo "ci: the locked files, and for both parts in use the bench, coverage and mutant checks; for release 1.8 synthesis, placement, equivalence, early constraints, floorplan check and own gate-level checks passed"

# Release 1.5 reads the sources of the release that its spares go into, so its testbench checks run only where its
# copy of the sources differs from that release's.
.PHONY: spares-bench
spares-bench: $(if $(SPARES),$(DESIGN_JSON))
	@$(MAKE) --no-print-directory SPARES= ECO=$(SPARES_BASE) $(SPARES_BASE_BUILD)/src/design.json
	@if diff -r -q -x design.json $(ECO_SOURCE) $(SPARES_BASE_BUILD)/src && \
	    diff <(sed 's|$(BUILD)/|BUILD/|g' $(DESIGN_JSON)) <(sed 's|$(SPARES_BASE_BUILD)/|BUILD/|g' $(SPARES_BASE_BUILD)/src/design.json); then \
	    echo "sources of $(notdir $(BUILD)) equal those of $(notdir $(SPARES_BASE_BUILD)): its testbench checks are theirs"; \
	else \
	    echo "sources of $(notdir $(BUILD)) differ from those of $(notdir $(SPARES_BASE_BUILD)): testbench checks"; \
	    $(MAKE) --no-print-directory SPARES=$(SPARES) THREADS=8 bench; \
	fi

# Hold buffers by path class, polarity inverters and cell area by floorplan band, measured on the final layout.
# The target has no prerequisites because it must never rebuild the layout it measures; a missing input fails it.
# The bad case is the final DEF without its SRAMs, and the measurement must fail on it.
MEASURE_DIR := $(BUILD)/measure
MEASURE = python3 scripts/measure_layout.py $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) \
    --timing $(MEASURE_DIR) --netlist $(FINAL_NETLIST) --netlist $(SIGNOFF_SYNTH) \
    $(if $(SPARES)$(ECO_METAL),--spare-settings flow/spare_settings.tcl)
# With spares, a second bad case removes the group of the south-west grid square, whose cells then lie about
# 52 um from the nearest spare.
SPARES_CASE_GROUP := g0_0

.PHONY: measure

measure:
	@mkdir -p $(MEASURE_DIR)
	@$(call logged,$(MEASURE_DIR)/measure_layout.log, \
	    FRE_INPUT=$(FINAL_DB) FRE_SPEF=$(ECO_SPEF) FRE_SDC=$(SDC_FUNC) FRE_CHAINS=$(FINAL_CHAINS) \
	    FRE_OUTPUT=$(MEASURE_DIR) FRE_THREADS=$(THREADS) $(LAYOUT) scripts/measure_layout.tcl)
	$(MEASURE) --def $(FINAL_DEF) --out $(MEASURE_DIR)/measure.txt
	@echo "measurement on a bad case (the final DEF without its SRAMs), which must fail:"
	@grep -v -w fakeregfile_128x64 $(FINAL_DEF) > $(MEASURE_DIR)/no_srams.def
	@if $(MEASURE) --def $(MEASURE_DIR)/no_srams.def --out $(MEASURE_DIR)/no_srams.txt \
	    > $(MEASURE_DIR)/no_srams.log 2>&1; then echo "the measurement passed a bad case"; exit 1; fi; \
	    rm -f $(MEASURE_DIR)/no_srams.def; grep "FAIL" $(MEASURE_DIR)/no_srams.log
ifneq ($(SPARES),)
	@echo "measurement on a bad case (spare group $(SPARES_CASE_GROUP) removed), which must fail:"
	@grep -v -E "^ *- spare_$(SPARES_CASE_GROUP)_" $(FINAL_DEF) > $(MEASURE_DIR)/no_group.def
	@if $(MEASURE) --def $(MEASURE_DIR)/no_group.def --out $(MEASURE_DIR)/no_group.txt \
	    > $(MEASURE_DIR)/no_group.log 2>&1; then echo "the measurement passed a bad case"; exit 1; fi; \
	    rm -f $(MEASURE_DIR)/no_group.def; grep "FAIL" $(MEASURE_DIR)/no_group.log
endif

# Worst setup path of each path class at SS, on the final database with the ECO stage's extraction.
CLASSES_DIR := $(BUILD)/classes

.PHONY: classes

classes:
	@mkdir -p $(CLASSES_DIR)
	@$(call logged,$(CLASSES_DIR)/path_classes.log, \
	    FRE_INPUT=$(FINAL_DB) FRE_SPEF=$(ECO_SPEF) FRE_SDC=$(SDC_FUNC) FRE_OUTPUT=$(CLASSES_DIR) FRE_THREADS=$(THREADS) \
	    $(LAYOUT) scripts/path_classes.tcl)
	@cat $(CLASSES_DIR)/path_classes.txt

# The whole sign-off of the routed design, then the project's own checks on the final netlist and database, the
# trial placement of the abstract and the layout measurements.
SIGNOFF_OUT := build/signoff/$(SIGNOFF_NAME)
SIGNOFF_JOBS := $(THREADS)
SIGNOFF_FLAGS :=

# The ECO stage's endpoint slacks against sign-off's on the same layout: the stage may read no more hold slack
# than sign-off by more than the ECO's hold margin.
ECO_HOLD_MARGIN := $(shell sed -n 's/^set eco_hold_margin \([0-9.]*\).*/\1/p' flow/settings_route.tcl)
SLACK_COMPARE = python3 scripts/compare_slack.py --stage $(COMPARE_STAGE) --signoff $(SIGNOFF_OUT)/timing/func

# The pin reference is generated from release 1.3's final DEF, which a make of its own builds (release 1.2's layout
# and ECO 1's patch), and committed. Sign-off holds a new run's pins and outline against that DEF itself.
PIN_RELEASE_DEF := build/$(TOP)_eco1/final/$(TOP).def

.PHONY: pin-release pin-reference
pin-release:
	@$(MAKE) --no-print-directory ECO=eco1 GRADE= final

pin-reference: pin-release
	python3 scripts/pin_reference.py --def $(PIN_RELEASE_DEF) --release "release 1.3 (commit 87aa74e)" \
	    --supply-layer M8 --supply-layer M9 --out constraints/fre_pins.def

ifneq ($(PIN_REFERENCE),)
$(PIN_RELEASE_DEF): pin-release ;
endif

# A grade keeps the M8 and M9 supply wires of the release that it replaces, which no [frozen] key covers; the bad
# case moves one M9 strap.
SUPPLY_COMPARE = python3 scripts/compare_supply.py --reference $(FROZEN_START) --layer M8 --layer M9
SUPPLY_CASE := tests/cases/supply_m9_strap_moved.sed
ifneq ($(GRADE)$(SPARES)$(ECO_METAL)$(ECO_NEW_RUN),)
SUPPLY_CHECK = $(SUPPLY_COMPARE) --layout $(FINAL_DEF) || status=1; \
    echo "supply comparison on a bad case ($(notdir $(SUPPLY_CASE))), which must fail:"; \
    sed -f $(SUPPLY_CASE) $(FINAL_DEF) > $(MEASURE_DIR)/supply_case.def; \
    if $(SUPPLY_COMPARE) --layout $(MEASURE_DIR)/supply_case.def > $(MEASURE_DIR)/supply_case.log 2>&1; then \
        echo "the supply comparison passed a bad case"; status=1; fi; \
    rm -f $(MEASURE_DIR)/supply_case.def; grep "FAIL" $(MEASURE_DIR)/supply_case.log || status=1;
endif

# A metal-only change lists the masks that it changes, measured layer by layer from the base release's GDS and its
# own, which may hold only the signal metal and via layers that its plan names. The bad case moves one cell of the
# new GDS by a site, and the comparison must fail on a base layer.
ifneq ($(ECO_METAL),)
MASK_LAYERS := M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
MASK_CASE_CELL := spare_admission_buf_0
MASKS = $(PYTHON_EXE) scripts/compare_masks.py --before $(ECO_METAL_BASE_BUILD)/final/$(TOP).gds --after $(FINAL_GDS) \
    --top $(TOP) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
    $(addprefix --allow ,$(MASK_LAYERS)) --threads $(THREADS)
HANDOFF_MASKS := $(HANDOFF_DIR)/$(TOP)_masks.txt

handoff: $(HANDOFF_MASKS)

$(HANDOFF_MASKS): $(FINAL_GDS) scripts/compare_masks.py
	@echo "hand-off: masks changed from $(notdir $(ECO_METAL_BASE_BUILD))"
	@mkdir -p $(@D)
	@$(call logged,$(HANDOFF_DIR)/masks.log, $(MASKS) --report $@)
	@grep -E "^(PASS|FAIL)" $@

MASK_CHECK = echo "mask comparison on a bad case ($(MASK_CASE_CELL) moved by a site), which must fail:"; \
    mkdir -p $(MEASURE_DIR); \
    if $(MASKS) --move-instance $(MASK_CASE_CELL) 0.054 --report $(MEASURE_DIR)/masks_case.txt \
        > $(MEASURE_DIR)/masks_case.log 2>&1; then echo "the mask comparison passed a bad case"; status=1; fi; \
    grep "^FAIL" $(MEASURE_DIR)/masks_case.txt || status=1;
endif

# Spare flops, whose clocks are tied, stay out of the chains; the bad case drives one group's tie net from a port.
SPARES_CHAIN_CASE := tests/cases/check_floorplan_spare_clock_from_port.sed
ifneq ($(SPARES),)
SPARES_CHAIN_CHECK = echo "floorplan and scan check on a bad case ($(notdir $(SPARES_CHAIN_CASE))), which must fail:"; \
    sed -f $(SPARES_CHAIN_CASE) $(FINAL_DEF) > $(MEASURE_DIR)/chain_case.def; \
    if tclsh scripts/check_floorplan.tcl flow/settings.tcl $(MEASURE_DIR)/chain_case.def $(SLICES_LIST) \
        > $(MEASURE_DIR)/chain_case.log 2>&1; then echo "the floorplan and scan check passed a bad case"; status=1; fi; \
    rm -f $(MEASURE_DIR)/chain_case.def; grep "FAIL scan_chains" $(MEASURE_DIR)/chain_case.log || status=1;
endif

# Without ECO, GRADE or SPARES, make signoff signs off each part in use on its own build.
FROZEN_START := $(if $(SPARES),$(SPARES_BASE_FINAL_DEF),$(if $(ECO_METAL),$(METAL_BASE_FINAL_DEF),$(if $(PIN_REFERENCE),$(PIN_RELEASE_DEF),$(if $(ECO),$(RELEASE_FINAL_DEF),$(ROUTE_DEF)))))
SLICES_LIST := $(if $(LAYOUT_ECO)$(SPARES),$(RELEASE_BUILD),$(BUILD))/slices/slices.txt

.PHONY: signoff-design

ifeq ($(ECO)$(GRADE)$(SPARES),)
signoff:
	@status=0; \
	for part in $(PARTS); do $(MAKE) --no-print-directory $$part signoff-design || status=1; done; \
	exit $$status
else
signoff: signoff-design
endif

signoff-design: $(SIGNOFF_SYNTH) $(FROZEN_START) $(FINAL_DEF) $(FINAL_GDS) $(HANDOFF_FAST_LIB) $(HANDOFF_SDCS) \
    $(HANDOFF_SDC_CHECKED) $(HANDOFF_MASKS) $(if $(ECO_SOURCE),$(DESIGN_JSON))
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) | tee build/signoff_$(SIGNOFF_NAME).log || status=1; \
	$(SLACK_COMPARE) --limit $(ECO_HOLD_MARGIN) --out $(ECO_DIR)/reports/compare_slack.txt || status=1; \
	echo "slack comparison on a bad case (a 0 ps margin), which must fail:"; \
	if $(SLACK_COMPARE) --limit 0 > $(ECO_DIR)/reports/compare_slack_bad_case.log 2>&1; then \
	    echo "the slack comparison passed a bad case"; status=1; fi; \
	grep "FAIL" $(ECO_DIR)/reports/compare_slack_bad_case.log || status=1; \
	$(MAKE) --no-print-directory own OWN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(FINAL_CHAINS) || status=1; \
	$(MAKE) --no-print-directory trial || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	$(MAKE) --no-print-directory classes || status=1; \
	tclsh scripts/check_floorplan.tcl flow/settings.tcl $(FINAL_DEF) $(SLICES_LIST) || status=1; \
	$(SUPPLY_CHECK) \
	$(SPARES_CHAIN_CHECK) \
	$(MASK_CHECK) \
	$(CELL_REPORT) --max-slvt-pct $(SLVT_MAX_PCT) $(FINAL_NETLIST) > /dev/null || status=1; \
	exit $$status

# PICTURES

picture: $(PLACE_DEF)
	QT_QPA_PLATFORM=offscreen FRE_INPUT=$(PLACE_DEF) FRE_IMAGE=$(PLACE_DIR)/$(TOP)_place.png \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# The pictures in doc/figures are generated here from the final design, at 0.25 um a pixel, and by the
# trial placement; with spares, a map of the spares among the cells too.
figures: $(FINAL_DEF) trial
	QT_QPA_PLATFORM=offscreen FRE_INPUT=$(FINAL_DEF) FRE_IMAGE=doc/figures/$(SIGNOFF_NAME)_final.png FRE_IMAGE_RESOLUTION=0.25 FRE_IMAGE_WIRES=1 \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/figures.log 2>&1
	cp $(TRIAL_DIR)/trial.png doc/figures/$(SIGNOFF_NAME)_trial.png
ifneq ($(SPARES),)
	$(PYTHON_EXE) scripts/spare_map.py --def $(FINAL_DEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    --output doc/figures/$(SIGNOFF_NAME)_map.png
endif

clean:
	rm -rf $(BUILD) $(foreach eco,$(ECOS),build/$(TOP)_$(eco)) $(foreach grade,$(GRADES),build/$(TOP)_$(grade)) \
	    build/$(TOP)_spare build/signoff

FORCE:
