# Synthesis and equivalence rules

SYNTH := gatesyn
EQUIV := eqcheck
SIMULATE := tools/simulate.sh
SIMULATE_DELAYS := tools/simulate_delays.sh
export SIMULATE SIMULATE_DELAYS
SYNTH_THREADS := 4
EQUIV_THREADS := 4
EQUIV_WALL_S := 5400

SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_SLOW_LIBS := $(foreach master,$(MACRO_MASTERS),$(SRAM_LIB_DIR)/$(master)_slow_1p08V_125C.lib)

# Synthesize one size of the design into its own folder
# Without a size the RTL's own default holds, so the netlist always matches the
# design that the bench and sign-off elaborate.
# The log is searched for constraints that synthesis could not apply, because
# it only warns about them and would build for the wrong timing.
define synthesize
	mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_THREADS=$(SYNTH_THREADS) KIT_DIR=$(KIT_DIR) SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_PARAMETERS="$(if $(2),COARSE_GROUPS=$(2))" RTL_FILES="$(RTL_FILES)" \
	$(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	if grep -n 'SDC-002' $(1)/synth.log | grep -v 'tools/synth.tcl'; then echo "synthesis: constraints not applied"; exit 1; fi
	grep -E 'FLOW-040|FLOW-046' $(1)/synth.log
	$(PYTHON) scripts/check_cells.py --dont-use $(KIT_DIR)/dont_use.txt $(1)/rank_match.v
endef

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(KIT_DIR)/dont_use.txt

build/synth/rank_match.v: $(SYNTH_INPUTS)
	$(call synthesize,build/synth,$(COARSE_GROUPS))

build/synth_N%/rank_match.v: $(SYNTH_INPUTS)
	$(call synthesize,build/synth_N$*,$*)

# Prove a netlist equal to the RTL
# The checker refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
EQ_DIR = $(realpath build)/eq
EQ_STAGES ?= build/synth/stages

equivalence: $(NETLIST) $(KIT_DIR)/dont_use.txt
	test -d "$(realpath build)"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(TOP) $(if $(COARSE_GROUPS),-G COARSE_GROUPS=$(COARSE_GROUPS)) \
	    --lib $(realpath $(KIT_DIR))/sg13g2_stdcell_slow_1p08V_125C.lib $(addprefix --lib ,$(SRAM_SLOW_LIBS)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(RTL_FILES)
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	$(PYTHON) tools/eqcheck_job.py --netlist $(NETLIST) --out $(EQ_DIR) --top $(TOP) \
	    --liberty $(realpath $(KIT_DIR))/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS) \
	    --remove-port scan_out --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
	cd $(EQ_DIR) && $(EQUIV) --config job.yaml

# Check that the tools are installed
tools-check:
	@missing=0; \
	for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout; do \
	    if ! command -v $$tool >/dev/null 2>&1; then echo "missing tool: $$tool"; missing=1; fi; \
	done; \
	exit $$missing
