# VERSIONS

SYNTH_VERSION := $(shell gatesyn --version 2>&1)
LAYOUT_VERSION := $(shell laypnr --version 2>&1)
EQUIV_VERSION := $(shell eqcheck --version 2>&1)

# SYNTHESIS

SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(RUN_ENV) SYNTH_TOP='$(TOP)' \
        SYNTH_OUT='$(SYNTH_DIR)' \
        SYNTH_LIBS='$(LIB_FILES)' \
        SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
        SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
        SYNTH_FIGURES='$(SYNTH_FIGURES)' \
        SYNTH_SOURCES='$(RTL_FILES)' \
        SYNTH_PARAMETERS='$(PARAMETERS)' \
        SYNTH_SDC='$(SDC_IMPLEMENT)' \
        SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
        SYNTH_THREADS='$(THREADS)' \
        gatesyn $(SYNTH_SCRIPT)

# LAYOUT

# The flow's stages source the hooks, which hold the options of laypnr's own that they use.
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT = $(RUN_ENV) FRE_LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -no_init -no_splash -threads $(THREADS) -exit

# EQUIVALENCE

# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real folder of
# EQUIV_DIR with its inputs in in/. The scan outputs are taken off both sides and scan_en is held at 0.
EQUIV_SCRIPTS := tools/eqcheck_job.py scripts/drop_ports.py
EQUIV_BUDGET_S := 1800
EQUIV_RUN = rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in && \
    { gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIB_FILES)) $(addprefix -G ,$(PARAMETERS)) \
        --remove-port $(SCAN_OUT_PORT) --findings $(EQUIV_DIR)/in/reference.findings \
        -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
      || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }; } && \
    python3 scripts/drop_ports.py --port $(SCAN_OUT_PORT) $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v && \
    cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages && \
    python3 tools/eqcheck_job.py --top $(TOP) --reference in/reference.v --boxes in/reference.v.boxes \
        --netlist in/netlist.v $(addprefix --lib ,$(LIB_FILES)) $(addprefix --clock ,$(CLOCK_PORTS)) \
        --constant $(SCAN_ENABLE_PORT)=0 --hints in/stages --findings $(EQUIV_DIR)/in/reference.findings \
        --budget-s $(EQUIV_BUDGET_S) --threads $(THREADS) \
        > $(EQUIV_DIR)/job.yaml && \
    cd $$(realpath $(EQUIV_DIR)) && status=0 && { eqcheck --config job.yaml > run.log 2>&1 || status=$$?; } && \
    { grep -h "Verdict" run.log || tail -n 20 run.log; } && \
    if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status), see $(EQUIV_DIR)/equiv.log"; exit 1; fi

# TARGET NAMES

.PHONY: eqcheck
eqcheck: equiv
