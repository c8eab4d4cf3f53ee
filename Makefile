# Build of the rank-order gray-level matching unit

TOP := rank_match
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
COARSE_GROUPS ?=
KIT_DIR := build/kit
FLOW_HOME ?= /opt/orfs/flow

# The sign-off reads the kit's views as the flow's platform ships them, so the build reads the same
KIT_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(KIT_VIEWS)/lef/sg13g2_tech.lef
SDC_FUNC := constraints/rank_match.func.sdc
SDC_SHIFT := constraints/rank_match.shift.sdc
MACRO_MASTERS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST ?= build/synth/rank_match.v

# Speed grades: the layout is built at the faster one and signed off at each
# Each grade's period, budgets and sign-off configuration stand in constraints/grades.tcl.
SPEED_GRADE ?= 166
SPEED_GRADES := $(shell $(PYTHON) scripts/speed_grades.py)
GRADE_CONFIGS := $(shell $(PYTHON) scripts/speed_grades.py --field signoff)
ifeq ($(SPEED_GRADES),)
$(error constraints/grades.tcl gave no speed grades)
endif
ifneq ($(words $(SPEED_GRADES)),$(words $(GRADE_CONFIGS)))
$(error constraints/grades.tcl gave no sign-off configuration for some speed grades)
endif
CLK_PERIOD_NS := $(shell $(PYTHON) scripts/grade_design.py --grade $(SPEED_GRADE) --print-period)
export PDK_ROOT KIT_DIR TECH_LEF SPEED_GRADE CLK_PERIOD_NS

.DELETE_ON_ERROR:
.PHONY: stage-cells signoff-run signoff-run-166 signoff-record signoff-record-166 signoff-release signoff-release-166 signoff-density power-sources power-sources-check grade-designs
.PHONY: signoff placed-cells placed-equivalence
.PHONY: crossing-injection crossing-injection-133 crossing-injection-case random-start-133 period-sweep period-sweep-case
.PHONY: all kit synth synth-trials check-cells check-cells-case equivalence lint early ci tools-check reset-x-check reset-x-check-case model-test bench bench-166 random-start docs

all: synth

include $(wildcard tools/*.mk)
include flow/flow.mk
include flow/scan.mk
include flow/power.mk
include $(wildcard formal/*.mk)
include flow/eco.mk
include flow/crossing_reset.mk

# Apply the approved cell list
kit: $(KIT_DIR)/dont_use.txt

$(KIT_DIR)/dont_use.txt: scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py --kit $(KIT_VIEWS) --out $(KIT_DIR)

# Synthesize at the chosen size and at the other allowed sizes
synth: build/synth/rank_match.v

synth-trials: build/synth_N32/rank_match.v build/synth/rank_match.v build/synth_N128/rank_match.v

# Check a netlist or DEF for withdrawn cells
check-cells: $(KIT_DIR)/dont_use.txt
	$(PYTHON) scripts/check_cells.py --dont-use $(KIT_DIR)/dont_use.txt $(NETLIST)

# Show that the check fails on a planted netlist
check-cells-case: $(KIT_DIR)/dont_use.txt
	$(PYTHON) scripts/check_cells.py --dont-use $(KIT_DIR)/dont_use.txt tests/cases/withdrawn_cell.v; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-cells-case: expected exit 1, got $$status"; exit 1; fi; \
	echo "check-cells-case: the planted withdrawn cells were found"

# Lint the RTL
# The kit's cell models stand in for the clock gate. Their specify blocks and
# timescale draw warnings that say nothing about the RTL, so those are off.
LINT_DIR := build/lint
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

lint: $(RTL_FILES)
	verilator --lint-only -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timing --top-module $(TOP) -Mdir $(LINT_DIR) \
	    $(RTL_FILES) $(wildcard tb/macros/*.sv) -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v

# Write the design description of the 166 MHz grade, whose bench runs at its own period
grade-designs: build/design_166.json

build/design_166.json: design.json constraints/grades.tcl scripts/grade_design.py scripts/speed_grades.py
	$(PYTHON) scripts/grade_design.py --grade 166 --out $@

# Hold the synthesized netlist's constraints to the limits of both grades
early: $(NETLIST) build/design_166.json
	for config in $(GRADE_CONFIGS); do \
	    signoff run signoff/$$config.toml -j 4 --early $(NETLIST) --out build/signoff/$$config.early_synth || exit 1; \
	done

# Check that no control output is unknown after reset
reset-x-check:
	scripts/reset_x_check.sh

# Show that the check fails on an output buffer without reset
reset-x-check-case:
	RESET_X_OVERRIDE=tests/cases/reset_x_bad/output_stage.sv scripts/reset_x_check.sh; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "reset-x-check-case: expected exit 1, got $$status"; exit 1; fi; \
	echo "reset-x-check-case: the planted fault was found"

# Run the testbench, coverage and mutants in sign-off, at the period of each grade
bench:
	signoff run signoff/$(TOP).toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP).function

bench-166: build/design_166.json
	signoff run signoff/$(TOP)_166.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP)_166.function

# Run the reset runs from random start states, at the period of each grade
random-start:
	RUN_NAME=random_start_$(SPEED_GRADE) scripts/random_start.sh

random-start-133:
	$(MAKE) random-start SPEED_GRADE=133

# Run every bench run at periods from 6.0 to 7.52 ns, from two seeds
period-sweep:
	scripts/period_sweep.sh

# Show that the sweep fails on a bank that reads the bin its write port writes
# It runs at 7.52 ns alone, where every run of the unchanged bench passes.
PERIOD_SWEEP_CASE := build/period_sweep_case

period-sweep-case:
	rm -rf $(PERIOD_SWEEP_CASE) && mkdir -p $(PERIOD_SWEEP_CASE)/source
	cp -r design.json rtl tb tests $(PERIOD_SWEEP_CASE)/source/
	patch -d $(PERIOD_SWEEP_CASE)/source -p1 --batch < tests/cases/faults/bank_collision_read.patch
	SOURCE_ROOT=$(PERIOD_SWEEP_CASE)/source SWEEP_DIR=$(PERIOD_SWEEP_CASE)/sweep PERIODS=7.52 SEEDS=1 \
		scripts/period_sweep.sh > $(PERIOD_SWEEP_CASE)/sweep.log 2>&1; \
	status=$$?; tail -17 $(PERIOD_SWEEP_CASE)/sweep.log; \
	if [ $$status -ne 1 ]; then echo "period-sweep-case: expected exit 1, got $$status"; exit 1; fi; \
	if ! grep -q "test=workload at 7.52 ns, seed 1: FAIL" $(PERIOD_SWEEP_CASE)/sweep.log; then \
		echo "period-sweep-case: the workload run did not fail"; exit 1; fi; \
	echo "period-sweep-case: the planted bank fault was found"

# Run the crossings with synchronizer latency injection and whole-word checks
CROSSING_INJECTION = BENCH_EXTRA="+define+CROSSING_CHECKS tb/crossing_checks.sv" RUN_NAME=crossing_injection

crossing-injection:
	$(CROSSING_INJECTION)_$(SPEED_GRADE) RUNS="ring resets sweep_core sweep_ring random release_in_transfer" SEEDS="1 2" \
		scripts/random_start.sh

crossing-injection-133:
	$(MAKE) crossing-injection SPEED_GRADE=133

# Show that the injection build fails on a request dropped before its acknowledge
crossing-injection-case:
	$(CROSSING_INJECTION) RUNS=ring SEEDS=1 RANDOM_START_OVERRIDE=tests/cases/crossing_bad/control_crossing.sv \
		scripts/random_start.sh > build/crossing_injection_case.log 2>&1; \
	status=$$?; tail -5 build/crossing_injection_case.log; \
	if [ $$status -ne 1 ] || ! grep -rq "request fell before its acknowledge rose" build/crossing_injection/override; then \
		echo "crossing-injection-case: the early request drop was not found"; exit 1; fi; \
	echo "crossing-injection-case: the early request drop was found"

# Parse every document
docs:
	for document in README.rst doc/*.rst runs/*.rst tools/README.rst; do \
	    $(PYTHON) -m docutils --halt=warning $$document /dev/null || exit 1; \
	done

# Run the reference model's self-test
model-test:
	$(PYTHON) model/test_model.py

# Check every netlist from synthesis to the final layout for withdrawn cells
STAGE_NETLISTS := build/synth/rank_match.v $(foreach stage,2_place 3_cts 4_grt 5_route 6_final,build/pnr/$(stage).v)

stage-cells: $(KIT_DIR)/dont_use.txt
	for netlist in $(STAGE_NETLISTS); do \
	    $(PYTHON) scripts/check_cells.py --dont-use $(KIT_DIR)/dont_use.txt $$netlist || exit 1; \
	done

# Run the whole sign-off of each grade on the final layout, comparing its figures with the record
signoff-run: gds
	signoff run signoff/$(TOP).toml -j 8

signoff-run-166: gds build/design_166.json
	signoff run signoff/$(TOP)_166.toml -j 8

# Record the sign-off's figures after a change that moves them
signoff-record: gds
	signoff run signoff/$(TOP).toml -j 8 --record

signoff-record-166: gds build/design_166.json
	signoff run signoff/$(TOP)_166.toml -j 8 --record

# Run the release bars of the sign-off
signoff-release: gds
	signoff run signoff/$(TOP).toml -j 8 --release --out build/signoff/$(TOP).release

signoff-release-166: gds build/design_166.json
	signoff run signoff/$(TOP)_166.toml -j 8 --release --out build/signoff/$(TOP)_166.release

# Run the kit's density rules on the filled block
signoff-density: gds
	signoff run signoff/$(TOP)_density.toml -j 8 --only drc --out build/signoff/$(TOP).density

# Check that the supply feed points follow the floorplan
power-sources-check: $(PNR_DIR)/1_floorplan.odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(PNR_DIR)/1_floorplan.def --out $(PNR_DIR)/power_sources.toml
	diff -I '^# Generated' signoff/$(TOP).power.toml $(PNR_DIR)/power_sources.toml || \
		{ echo "power-sources-check: signoff/$(TOP).power.toml is out of date; run make power-sources"; exit 1; }
	echo "power-sources-check: the feed points follow the floorplan"

# Write the supply feed points again after a floorplan change
power-sources: $(PNR_DIR)/1_floorplan.odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(PNR_DIR)/1_floorplan.def --out signoff/$(TOP).power.toml

# Draw the final layout, the ECO's of release 2.5
doc/layout.png: build/eco/pnr/final.def scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --def build/eco/pnr/final.def $(addprefix --lef ,$(LAYOUT_LEFS)) --out $@

# Rebuild every result from the RTL to GDS, then run the sign-off of both grades and the project's own checks
SIGNOFF_CHECKS := signoff-run signoff-run-166 crosstalk-estimate crosstalk-estimate-case signoff-density \
	power-sources-check stage-cells layout-check hold-buffers \
	density-report fill-timing scan-shift scan-shift-case reset-x-check reset-x-check-case random-start \
	crossing-injection crossing-injection-case model-test timing-model-check timing-model-check-case interface-timing \
	interface-timing-case handoff handoff-check-case delay-sim delay-sim-case delay-sim-clear-case test-mode-release-case \
	fill-timing-case interface-timing-133 delay-sim-133 abstract-check \
	random-start-133 crossing-injection-133 abstract-check-case mutant-proofs mutant-proofs-case mutant-bench-cases \
	mutant-module-differences mutant-91-ports reset-release-timing reset-release-timing-case reset-output-delays \
	reset-output-delays-case period-sweep period-sweep-case gating-checks gating-checks-case power-breakdown \
	power-breakdown-case power-states power-states-case

# Release 2.4's checks and the ECO's run in three lanes side by side, so that
# one run fits a working day: the whole sign-off runs with the power tables that
# read them, the mutant proofs with the density runs, and every other check.
# The shared inputs are built first, so that no two lanes make the same file.
SIGNOFF_LANE_RUNS := signoff-run signoff-run-166 eco-signoff-run eco-signoff-run-166 power-breakdown \
	power-breakdown-case power-states power-states-case eco-power-breakdown eco-power-states eco-power-states-case
SIGNOFF_LANE_FORMAL := mutant-proofs mutant-proofs-case mutant-bench-cases mutant-module-differences mutant-91-ports \
	signoff-density eco-signoff-density eco-mutant-proofs eco-mutant-proofs-case
SIGNOFF_LANE_OTHER := $(filter-out $(SIGNOFF_LANE_RUNS) $(SIGNOFF_LANE_FORMAL),$(SIGNOFF_CHECKS) $(SIGNOFF_ECO_CHECKS))
SIGNOFF_INPUTS := gds build/design_166.json $(VIEW_SPEFS) $(ECO_SIGNOFF_INPUTS) eco-views

signoff: $(SIGNOFF_INPUTS)
	@listed=$$(echo $(SIGNOFF_LANE_RUNS) $(SIGNOFF_LANE_FORMAL) $(SIGNOFF_LANE_OTHER) | wc -w); \
	wanted=$$(echo $(SIGNOFF_CHECKS) $(SIGNOFF_ECO_CHECKS) | wc -w); \
	if [ $$listed -ne $$wanted ]; then echo "signoff: the lanes hold $$listed checks, not $$wanted"; exit 1; fi
	scripts/run_lanes.sh "$(SIGNOFF_LANE_RUNS)" "$(SIGNOFF_LANE_FORMAL)" "$(SIGNOFF_LANE_OTHER)"

# Continuous integration: function, the flow through global placement, its equivalence and constraints
CI_CHECKS := docs model-test lint check-cells-case bench bench-166 synth place placed-cells placed-equivalence \
	early-place floorplan-check floorplan-check-case hold-buffers-case reset-x-check reset-x-check-case \
	power-breakdown-case power-states-case eco-bench eco-reset-x-check eco-reset-x-check-case eco-mutant-reset-cases \
	delay-reset-class-case eco-crossing-reset crossing-reset-case

placed-cells: $(KIT_DIR)/dont_use.txt
	$(PYTHON) scripts/check_cells.py --dont-use $(KIT_DIR)/dont_use.txt build/pnr/2_place.v

placed-equivalence:
	$(MAKE) equivalence NETLIST=build/pnr/2_place.v

ci:
	scripts/run_checks.sh $(CI_CHECKS)
