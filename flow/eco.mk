# ECO on release 2.4's layout: clock gates shut in reset (release 2.5) and crossing load terms (release 2.6)

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PNR = $(ECO_DIR)/pnr
ECO_PATCHES = eco/rtl.patch eco/crossing.patch
ECO_RTL_FILES := $(addprefix build/eco/src/,$(RTL_FILES))
RELEASE_PNR = build/pnr

.PHONY: eco-src eco-synth

# Copy the RTL and apply the patch
eco-src: $(ECO_SRC)/design.json $(ECO_SRC)/design_166.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) design.json $(RTL_FILES) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py --design design.json --prefix $(ECO_SRC) --out $@

$(ECO_SRC)/design_166.json: $(ECO_SRC)/design.json build/design_166.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --design build/design_166.json --prefix $(ECO_SRC) --out $@

# Synthesize the patched RTL with the release's settings
eco-synth: $(ECO_DIR)/synth/rank_match.v

$(ECO_DIR)/synth/rank_match.v: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_DIR)/synth/rank_match.v: $(ECO_SRC)/design.json $(SDC_FUNC) tools/synth.tcl $(KIT_DIR)/dont_use.txt
	$(call synthesize,$(ECO_DIR)/synth,$(COARSE_GROUPS))

# Simulations of the patched copy
# Each run reads the RTL from the copy and the bench from tb/, which the patch
# leaves as it is.
ECO_SIM_SOURCE = SOURCE_ROOT=$(ECO_SRC) BENCH_ROOT=.
ECO_GATE_CHECK = RESET_X_PLUSARGS=+gates_shut_in_reset
ECO_CROSSING_RUNS = RUNS="ring resets sweep_core sweep_ring random release_in_transfer" SEEDS="1 2"
ECO_SWEEP_DIR = $(ECO_DIR)/period_sweep

.PHONY: eco-reset-x-check eco-reset-x-check-case eco-random-start eco-random-start-133 eco-crossing-injection
.PHONY: eco-crossing-injection-133 eco-period-sweep

# Check that no control output is unknown after reset and that every clock gate is shut in core reset
eco-reset-x-check: $(ECO_SRC)/design.json
	$(ECO_SIM_SOURCE) $(ECO_GATE_CHECK) RUN_NAME=eco_xcheck scripts/reset_x_check.sh

# Show that the enable check fails on release 2.4's RTL, whose gates open in reset,
# and that the check of the patched copy still finds the planted output buffer
eco-reset-x-check-case: $(ECO_SRC)/design.json
	$(ECO_GATE_CHECK) RUN_NAME=eco_xcheck_case_gates scripts/reset_x_check.sh > build/eco_xcheck_case_gates.log 2>&1; \
	status=$$?; grep -m 3 '^XCHECK gate ' build/eco_xcheck_case_gates.log; tail -3 build/eco_xcheck_case_gates.log; \
	if [ $$status -ne 1 ] || ! grep -q '^XCHECK gate u_[a-z_]*\.u_[a-z_]*gate enable = 1 in core reset' \
	        build/eco_xcheck_case_gates.log; then \
	    echo "eco-reset-x-check-case: release 2.4's open gates were not found (exit $$status)"; exit 1; fi
	$(ECO_SIM_SOURCE) $(ECO_GATE_CHECK) RESET_X_OVERRIDE=tests/cases/reset_x_bad/output_stage_eco.sv \
	    RUN_NAME=eco_xcheck_case_output scripts/reset_x_check.sh > build/eco_xcheck_case_output.log 2>&1; \
	status=$$?; grep '^XCHECK [0-9]* unknown samples of \(col_ready\|pix_valid\|pix_eor\)$$' build/eco_xcheck_case_output.log; \
	tail -2 build/eco_xcheck_case_output.log; \
	if [ $$status -ne 1 ] || ! grep -q '^XCHECK [0-9]* unknown samples of pix_valid' build/eco_xcheck_case_output.log; then \
	    echo "eco-reset-x-check-case: the planted output buffer was not found (exit $$status)"; exit 1; fi
	echo "eco-reset-x-check-case: release 2.4's open gates and the planted output buffer were found"

# Run the reset runs from random start states, at the period of each grade
eco-random-start: $(ECO_SRC)/design.json
	$(ECO_SIM_SOURCE) RUN_NAME=eco_random_start_$(SPEED_GRADE) scripts/random_start.sh

eco-random-start-133:
	$(MAKE) eco-random-start SPEED_GRADE=133

# Run the crossings with synchronizer latency injection and whole-word checks
eco-crossing-injection: $(ECO_SRC)/design.json
	$(ECO_SIM_SOURCE) BENCH_EXTRA="+define+CROSSING_CHECKS tb/crossing_checks.sv" \
	    RUN_NAME=eco_crossing_injection_$(SPEED_GRADE) $(ECO_CROSSING_RUNS) scripts/random_start.sh

eco-crossing-injection-133:
	$(MAKE) eco-crossing-injection SPEED_GRADE=133

# Run every bench run at periods from 6.0 to 7.52 ns, from two seeds
# The sweep joins each path of a design description to its source folder, so
# it reads a folder laid out like the project's, with the patched RTL in rtl/.
eco-period-sweep: $(ECO_SRC)/design.json
	rm -rf $(ECO_SWEEP_DIR) && mkdir -p $(ECO_SWEEP_DIR)/source
	cp -r design.json tb tests $(ECO_SWEEP_DIR)/source/
	cp -r $(ECO_SRC)/rtl $(ECO_SWEEP_DIR)/source/
	SOURCE_ROOT=$(ECO_SWEEP_DIR)/source SWEEP_DIR=$(ECO_SWEEP_DIR)/sweep scripts/period_sweep.sh

# The ECO's layout
# Two stages of edits: the clock gates' (release 2.5) on release 2.4's routed
# database, and the crossings' load terms (release 2.6) on the result. Each is
# derived from its start layout's netlist, applied to its final database, routed,
# filled again where it changed and saved, and the second gives the final layout.
ECO_GATES_PNR = $(ECO_DIR)/gates

.PHONY: eco eco-gds

$(ECO_GATES_PNR)/edits.json: $(RELEASE_PNR)/6_final.odb scripts/eco_edits.py $(KIT_DIR)/dont_use.txt
	@mkdir -p $(ECO_GATES_PNR)
	$(PYTHON) scripts/eco_edits.py --netlist $(RELEASE_PNR)/6_final.v --def $(RELEASE_PNR)/6_final.def \
		--liberty $(KIT_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --chains $(RELEASE_PNR)/scan_chains.json \
		--chains-out $(ECO_GATES_PNR)/scan_chains.json --out $@ > $(ECO_GATES_PNR)/edits.log; \
	status=$$?; cat $(ECO_GATES_PNR)/edits.log; exit $$status

$(ECO_PNR)/edits.json: $(ECO_GATES_PNR)/6_final.odb scripts/eco_crossing_edits.py scripts/eco_edits.py
	@mkdir -p $(ECO_PNR)
	$(PYTHON) scripts/eco_crossing_edits.py --netlist $(ECO_GATES_PNR)/6_final.v --def $(ECO_GATES_PNR)/6_final.def \
		--chains $(ECO_GATES_PNR)/scan_chains.json --chains-out $(ECO_PNR)/scan_chains.json --out $@ \
		> $(ECO_PNR)/edits.log; \
	status=$$?; cat $(ECO_PNR)/edits.log; exit $$status

# Run one stage of edits in its folder on its start database
define eco_stage
$(1)/4_grt.odb $(1)/5_route.odb $(1)/5_fillers.odb $(1)/6_final.odb: private PNR_DIR = $(1)
$(1)/4_grt.odb $(1)/5_route.odb $(1)/6_final.odb: private PNR_THREADS = $$(LONG_STAGE_THREADS)

# Edit the start layout, place the new cells and route globally
$(1)/4_grt.odb: $(1)/edits.json $(2)/6_final.odb $$(PNR_SDC) $$(PNR_SHIFT_SDC) flow/setup.tcl flow/eco.tcl
	$$(call run_stage,flow/eco.tcl,PNR_STAGE_DB=$(2)/6_final.odb ECO_DIR=$(1) ECO_EDITS=$(1)/edits.json)
	$$(CHECK_CELLS) $(1)/4_grt.v

# Route the touched nets in detail
$(1)/5_route.odb: $(1)/4_grt.odb flow/route.tcl
	$$(call run_stage,flow/route.tcl,PNR_STAGE_DB=$$< ROUTE_STEP=detailed)
	$$(CHECK_CELLS) $(1)/5_route.v

# List the kept fill shapes that the new wires came too close to
$(1)/fill_clearance.txt: $(1)/5_route.odb scripts/eco_fill_clearance.py
	$$(PYTHON) scripts/eco_fill_clearance.py --release $(2)/6_final.def --routed $(1)/5_route.def --out $$@

# Put the start filler cells back where they still fit, and take those fill shapes off
$(1)/5_fillers.odb: $(1)/5_route.odb $(1)/fill_clearance.txt flow/eco_fillers.tcl
	$$(call run_stage,flow/eco_fillers.tcl,PNR_STAGE_DB=$$< ECO_DIR=$(1) ECO_FILL_CLEARANCE=$(1)/fill_clearance.txt)

# Fill, check and save with the release's finish stage
$(1)/6_final.odb: $(1)/5_fillers.odb flow/finish.tcl flow/fill.json
	$$(call run_stage,flow/finish.tcl,PNR_STAGE_DB=$$<)
	$$(CHECK_CELLS) $(1)/6_final.v
	$$(HOLD_BUFFERS) --def $(1)/6_final.def
endef

$(eval $(call eco_stage,$(ECO_GATES_PNR),$(RELEASE_PNR)))
$(eval $(call eco_stage,$(ECO_PNR),$(ECO_GATES_PNR)))

$(ECO_PNR)/final.def: $(ECO_PNR)/6_final.odb
	cp $(ECO_PNR)/6_final.def $@

$(ECO_PNR)/merged.gds: $(ECO_PNR)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --out $@ --tech $(KIT_VIEWS)/sg13g2.lyt \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS))

$(ECO_PNR)/final.gds: $(ECO_PNR)/merged.gds scripts/front_end_fill.py
	$(PYTHON_EXE) scripts/front_end_fill.py --gds $< --out $@

eco: $(ECO_PNR)/final.def
eco-gds: $(ECO_PNR)/final.gds

# Hold the ECO's metal fill changes to the edits: new cells and rerouted nets
# Fill is taken off within 2 um of each new cell and touched net's route
# guides, and a guide is a gcell wide, so no changed shape may lie over 40 um
# from an edit.
ECO_FILL_LIMIT_UM = 40

.PHONY: eco-fill-check eco-fill-check-case

eco-fill-check: $(ECO_PNR)/final.def scripts/compare_fill.py
	$(PYTHON) scripts/compare_fill.py --release $(RELEASE_PNR)/final.def --eco $(ECO_PNR)/final.def \
		--limit $(ECO_FILL_LIMIT_UM)

# Show that the check fails on one fill shape added far from every edit
eco-fill-check-case: $(ECO_PNR)/final.def scripts/compare_fill.py tests/cases/fill_far_change.py
	$(PYTHON) tests/cases/fill_far_change.py --def $(ECO_PNR)/final.def --out $(ECO_DIR)/fill_case.def
	$(PYTHON) scripts/compare_fill.py --release $(RELEASE_PNR)/final.def --eco $(ECO_DIR)/fill_case.def \
		--limit $(ECO_FILL_LIMIT_UM) > $(ECO_DIR)/fill_case.log; \
	status=$$?; tail -2 $(ECO_DIR)/fill_case.log; \
	if [ $$status -ne 1 ]; then echo "eco-fill-check-case: expected exit 1, got $$status"; exit 1; fi; \
	echo "eco-fill-check-case: the far fill change was found"

# Checks of the ECO layout
# Each check of release 2.4's layout runs again on the ECO's and writes under
# build/eco or an eco folder of its own check. A check whose rule takes its
# folders from variables runs in a second make with the ECO's folders, which
# takes the ECO's layout files as old so that it never rebuilds them from
# release stages. Make passes no -o option on to a further make, so a check
# that calls make again has a rule of its own here.
ECO_VIEWS = $(ECO_DIR)/views
ECO_HANDOFF = $(ECO_DIR)/handoff
ECO_GDS = $(ECO_PNR)/final.gds
ECO_CONFIGS = $(patsubst $(TOP)%,$(TOP)_eco%,$(GRADE_CONFIGS))
ECO_LAYOUT = $(addprefix $(ECO_PNR)/,1_floorplan.odb 2_place.odb 3_cts.odb 4_grt.odb 5_route.odb 6_final.odb final.def \
	merged.gds final.gds)
ECO_PARASITICS_ROOT = build/signoff/eco
ECO_PARASITICS = $(foreach config,$(GRADE_CONFIGS),$(ECO_PARASITICS_ROOT)/$(config).parasitics/report.json)
ECO_CHECK_FOLDERS = RELEASE_CASE_REGISTERS= PNR_DIR=$(ECO_PNR) PNR_NETLIST=$(ECO_DIR)/synth/rank_match.v VIEWS_DIR=$(ECO_VIEWS) \
	HANDOFF_DIR=$(ECO_HANDOFF) TIMING_CHECK_DIR=build/timing_check/eco PARASITICS_ROOT=$(ECO_PARASITICS_ROOT) \
	SCAN_NETLIST=$(ECO_PNR)/6_final.v SCAN_CHAINS=$(ECO_PNR)/scan_chains.json SCAN_CASE_DIR=build/scan/eco/case \
	DELAY_CASE_DIR=build/delay_sim/eco/case DELAY_CLEAR_CASE_DIR=build/delay_sim/eco/clear_case \
	RELEASE_CASE_DIR=build/delay_sim/eco/test_mode_release_case
ECO_CHECK_OPTIONS = $(ECO_CHECK_FOLDERS) $(addprefix -o ,$(ECO_LAYOUT) $(ECO_PARASITICS))

# Run the release's layout checks on the ECO's folders
ECO_LAYOUT_CHECKS = hold-buffers density-report fill-timing scan-shift-case timing-model-check timing-model-check-case \
	interface-timing interface-timing-case handoff handoff-check-case abstract-check-case delay-sim-case \
	delay-sim-clear-case test-mode-release-case reset-release-timing reset-release-timing-case reset-output-delays \
	reset-output-delays-case gating-checks gating-checks-case

.PHONY: $(addprefix eco-,$(ECO_LAYOUT_CHECKS)) eco-views eco-interface-timing-133 eco-crosstalk-estimate
.PHONY: eco-crosstalk-estimate-case eco-power-breakdown eco-faults eco-signoff-run eco-signoff-run-166
.PHONY: eco-signoff-record eco-signoff-record-166 eco-signoff-release eco-signoff-release-166 eco-signoff-density
.PHONY: eco-frozen eco-frozen-check eco-power-sources-check eco-stage-cells eco-layout-check eco-scan-shift
.PHONY: eco-delay-sim eco-delay-sim-133 eco-abstract-check eco-equivalence eco-power-states eco-power-states-case
.PHONY: eco-timing-model-compare eco-timing-model-compare-case
.PHONY: eco-checks

$(addprefix eco-,$(ECO_LAYOUT_CHECKS)): eco-%: $(ECO_GDS)
	$(MAKE) $(ECO_CHECK_OPTIONS) $*

eco-views: $(ECO_GDS)
	$(MAKE) $(ECO_CHECK_OPTIONS) views

eco-interface-timing-133: $(ECO_GDS)
	$(MAKE) $(ECO_CHECK_OPTIONS) interface-timing SPEED_GRADE=133

# Extract each grade's parasitics of the ECO layout with the ECO's configurations
# The crosstalk estimate finds a grade's extraction by the release configuration's name, so the folders keep it.
# In the second make the release's rule names the same files, and the -o options hold them.
ifneq ($(PARASITICS_ROOT),$(ECO_PARASITICS_ROOT))
$(ECO_PARASITICS) &: $(ECO_PNR)/final.def $(ECO_SRC)/design.json $(ECO_SRC)/design_166.json
	set -- $(ECO_CONFIGS); \
	for config in $(GRADE_CONFIGS); do \
	    signoff run signoff/$$1.toml -j 4 --only parasitics --out $(ECO_PARASITICS_ROOT)/$$config.parasitics || \
	        { echo "FAIL the sign-off did not extract the parasitics of signoff/$$1.toml"; exit 1; }; \
	    shift; \
	done
endif

eco-crosstalk-estimate: $(ECO_GDS) $(ECO_PARASITICS)
	$(MAKE) $(ECO_CHECK_OPTIONS) crosstalk-estimate

eco-crosstalk-estimate-case: $(ECO_GDS) $(ECO_PARASITICS)
	$(MAKE) $(ECO_CHECK_OPTIONS) crosstalk-estimate-case

# Break down the ECO's whole runs, in the order of the grades
eco-power-breakdown:
	$(MAKE) power-breakdown POWER_RUNS="$(addprefix build/signoff/,$(ECO_CONFIGS))" POWER_DIR=build/power/eco

# Write release 2.4's faults again as patches of the patched copy
ECO_FAULTS = $(addprefix $(ECO_DIR)/faults/,bank_collision_read.patch config_request_late.patch \
	row_length_unlatched.patch mutant_91_control_crossing.patch)
ECO_FAULT = $(PYTHON) scripts/eco_fault.py --source-root $(ECO_SRC) --patch $< --out $@

eco-faults: $(ECO_FAULTS)

# The crossing's faults are written for its patched form
$(ECO_DIR)/faults/mutant_91_control_crossing.patch: tests/cases/eco_faults/mutant_91_control_crossing.patch \
		$(ECO_SRC)/design.json scripts/eco_fault.py
	$(ECO_FAULT)

$(ECO_DIR)/faults/config_request_late.patch: tests/cases/eco_faults/config_request_late.patch $(ECO_SRC)/design.json \
		scripts/eco_fault.py
	$(ECO_FAULT)

$(ECO_DIR)/faults/%.patch: tests/cases/faults/%.patch $(ECO_SRC)/design.json scripts/eco_fault.py
	$(ECO_FAULT)

# Run the ECO's whole sign-off at each grade, its record and its release bars
# The frozen table starts from release 2.4's final DEF, and the size and equivalence checks read the ECO's synthesis.
ECO_SIGNOFF_INPUTS = $(ECO_GDS) $(ECO_SRC)/design.json $(ECO_SRC)/design_166.json $(ECO_FAULTS) \
	signoff/$(TOP)_eco.frozen.toml $(ECO_DIR)/synth/rank_match.v $(RELEASE_PNR)/final.def

eco-signoff-run: $(ECO_SIGNOFF_INPUTS)
	signoff run signoff/$(TOP)_eco.toml -j 8

eco-signoff-run-166: $(ECO_SIGNOFF_INPUTS)
	signoff run signoff/$(TOP)_eco_166.toml -j 8

eco-signoff-record: $(ECO_SIGNOFF_INPUTS)
	signoff run signoff/$(TOP)_eco.toml -j 8 --record

eco-signoff-record-166: $(ECO_SIGNOFF_INPUTS)
	signoff run signoff/$(TOP)_eco_166.toml -j 8 --record

eco-signoff-release: $(ECO_SIGNOFF_INPUTS)
	signoff run signoff/$(TOP)_eco.toml -j 8 --release --out build/signoff/$(TOP)_eco.release

eco-signoff-release-166: $(ECO_SIGNOFF_INPUTS)
	signoff run signoff/$(TOP)_eco_166.toml -j 8 --release --out build/signoff/$(TOP)_eco_166.release

# Run the kit's density rules on the ECO's filled layout
# The release's density configuration reads the ECO's files through its layout variable, so that its one
# open row, the chip's TopMetal2, stands for both layouts.
eco-signoff-density: $(ECO_GDS)
	signoff run signoff/$(TOP)_density.toml -D layout=$(ECO_PNR) -j 8 --only drc --out build/signoff/$(TOP)_eco.density

# Write the frozen table's exceptions from the ECO stages' lists
ECO_CELL_LISTS = $(foreach folder,$(ECO_GATES_PNR) $(ECO_PNR),$(addprefix $(folder)/,removed_cells.txt added_cells.txt moved_cells.txt))

eco-frozen: $(ECO_CELL_LISTS) scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --eco-dir $(ECO_GATES_PNR) --eco-dir $(ECO_PNR) --out signoff/$(TOP)_eco.frozen.toml

# Check that the committed frozen table names what the ECO stage changed
eco-frozen-check: $(ECO_CELL_LISTS) scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --eco-dir $(ECO_GATES_PNR) --eco-dir $(ECO_PNR) --out $(ECO_DIR)/frozen.toml
	diff signoff/$(TOP)_eco.frozen.toml $(ECO_DIR)/frozen.toml || \
		{ echo "eco-frozen-check: signoff/$(TOP)_eco.frozen.toml is out of date; run make eco-frozen"; exit 1; }
	echo "eco-frozen-check: the frozen table names what the ECO stage changed"

# Check that the ECO keeps the supply straps that the feed points sit on
eco-power-sources-check: $(ECO_PNR)/final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(ECO_PNR)/final.def --out $(ECO_PNR)/power_sources.toml
	diff -I '^# Generated' signoff/$(TOP).power.toml $(ECO_PNR)/power_sources.toml || \
		{ echo "eco-power-sources-check: the ECO's straps no longer give signoff/$(TOP).power.toml"; exit 1; }
	echo "eco-power-sources-check: the feed points follow the ECO's straps"

# Check the ECO's synthesized netlist and every netlist of its layout for withdrawn cells
eco-stage-cells: $(KIT_DIR)/dont_use.txt $(ECO_DIR)/synth/rank_match.v $(ECO_GDS)
	for netlist in $(sort $(ECO_DIR)/synth/rank_match.v $(ECO_PNR)/6_final.v $(wildcard $(ECO_PNR)/*.v)); do \
	    $(CHECK_CELLS) $$netlist || exit 1; \
	done

# Hold the ECO's layout to release 2.4's floorplan and the scan targets, tracing its chains
eco-layout-check: $(ECO_GDS)
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_PNR)/final.def --floorplan-def $(RELEASE_PNR)/1_floorplan.def \
		--flow flow --require-chains --chains $(ECO_PNR)/scan_chains.json $(addprefix --lef ,$(LAYOUT_LEFS))

# Shift a pattern through every chain of the ECO's final netlist
eco-scan-shift: $(ECO_GDS)
	scripts/scan_shift.sh $(ECO_PNR)/6_final.v $(ECO_PNR)/scan_chains.json build/scan/eco/final

# Run the netlist with the ECO's delays at both corners, at each grade's period
eco-delay-sim: eco-views
	status=0; \
	for corner in slow fast; do \
	    scripts/netlist_delay_sim.sh $(ECO_VIEWS)/rank_match.v $(ECO_VIEWS)/rank_match_$$corner.sdf $$corner \
	        build/delay_sim/eco/$(SPEED_GRADE)_$$corner; \
	    result=$$?; \
	    if [ $$result -gt $$status ]; then status=$$result; fi; \
	done; \
	exit $$status

eco-delay-sim-133:
	$(MAKE) eco-delay-sim SPEED_GRADE=133

# Compare the ECO's timing models with release 2.4's at the ECO model check's port slews and loads
# The table gives each port group's change and has no bound. It fails where an
# arc stands in one model only, as the case shows with the pixel ready input
# renamed in a copy of release 2.4's slow model.
ECO_MODEL_CASE_DIR = build/timing_check/eco/model_compare_case

eco-timing-model-compare: eco-timing-model-check handoff eco-handoff scripts/compare_timing_models.py
	$(PYTHON) scripts/compare_timing_models.py --reference-dir $(HANDOFF_DIR) --model-dir $(ECO_HANDOFF) \
		--figures-dir build/timing_check/eco/model

eco-timing-model-compare-case: eco-timing-model-check handoff eco-handoff scripts/compare_timing_models.py
	rm -rf $(ECO_MODEL_CASE_DIR)
	mkdir -p $(ECO_MODEL_CASE_DIR)
	sed 's/pin("pix_ready")/pin("pix_ready_renamed")/' $(HANDOFF_DIR)/rank_match_slow_1p08V_125C.lib \
		> $(ECO_MODEL_CASE_DIR)/rank_match_slow_1p08V_125C.lib
	$(PYTHON) scripts/compare_timing_models.py --reference-dir $(ECO_MODEL_CASE_DIR) --model-dir $(ECO_HANDOFF) \
		--figures-dir build/timing_check/eco/model --corners slow > $(ECO_MODEL_CASE_DIR)/compare.log 2>&1; \
	status=$$?; tail -n 2 $(ECO_MODEL_CASE_DIR)/compare.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL slow: .*pix_ready_renamed' $(ECO_MODEL_CASE_DIR)/compare.log; then \
	    echo "eco-timing-model-compare-case: the renamed pin was not found"; exit 1; fi; \
	echo "eco-timing-model-compare-case: the renamed pin was found"

# Hold the ECO's abstract to release 2.4's, and to release 1.1's as the release's own check does
RELEASE_HANDOFF = build/handoff

eco-abstract-check: eco-handoff scripts/compare_abstracts.py
	test -f $(RELEASE_HANDOFF)/rank_match.lef || { echo "eco-abstract-check: no release abstract $(RELEASE_HANDOFF)/rank_match.lef"; exit 1; }
	$(PYTHON) scripts/compare_abstracts.py --write "release 2.4 ($(RELEASE_HANDOFF)/rank_match.lef)" \
		--abstract $(RELEASE_HANDOFF)/rank_match.lef --reference $(ECO_DIR)/release_abstract.txt
	$(PYTHON) scripts/compare_abstracts.py --reference $(ECO_DIR)/release_abstract.txt --abstract $(ECO_HANDOFF)/rank_match.lef
	$(PYTHON) scripts/compare_abstracts.py --reference $(RELEASE_ABSTRACT) --abstract $(ECO_HANDOFF)/rank_match.lef

# Prove the ECO layout's netlist equal to the patched RTL
eco-equivalence: $(ECO_GDS) $(ECO_DIR)/synth/rank_match.v
	$(MAKE) equivalence NETLIST=$(ECO_PNR)/6_final.v RTL_FILES="$(ECO_RTL_FILES)" EQ_STAGES=$(ECO_DIR)/synth/stages \
		EQ_DIR=$(realpath build)/eco/eq

# Power with no column flowing and in reset on the ECO layout, beside release 2.4's
# The table fails where the reset window draws more than its goal at a grade,
# or the idle window lies more than 1% from release 2.4's idle run of the same
# make signoff. It reads the ECO's whole runs, so it runs after both. A goal in
# a sign-off configuration of the reset window cannot judge it, because the
# locked limits' goals come with every configuration and need figures that only
# the main bench and the placement measure.
ECO_STATE_DIR = $(STATE_DIR)/eco
ECO_RESET_GOALS = reset:133:4.41 reset:166:5.49
ECO_IDLE_PERCENT = 1

$(ECO_STATE_DIR)/design_%.json: $(ECO_SRC)/design.json constraints/grades.tcl scripts/grade_design.py $(STATE_BENCH)
	$(PYTHON) scripts/grade_design.py --design $(ECO_SRC)/design.json --grade $* --bench $(STATE_BENCH) \
		--plusargs "+seed=1" --out $@

eco-power-states: $(ECO_GDS) $(foreach grade,$(SPEED_GRADES),$(ECO_STATE_DIR)/design_$(grade).json)
	@mkdir -p $(ECO_STATE_DIR)
	for config in $(ECO_CONFIGS); do \
	    for state in $(STATES); do \
	        echo "eco-power-states: $$config, $$state"; \
	        signoff run signoff/$${config}_states.toml -D state=$$state --only power -j 4 \
	            --out build/signoff/$${config}_state_$$state > $(ECO_STATE_DIR)/$${config}_$$state.log 2>&1; \
	        status=$$?; tail -n 4 $(ECO_STATE_DIR)/$${config}_$$state.log; \
	        [ $$status -eq 0 ] || exit 1; \
	        $(POWER_BREAKDOWN) --run build/signoff/$${config}_state_$$state --layout-run build/signoff/$$config \
	            --tsv $(ECO_STATE_DIR)/tables_$${config}_$$state > $(ECO_STATE_DIR)/breakdown_$${config}_$$state.txt || \
	            { tail -n 3 $(ECO_STATE_DIR)/breakdown_$${config}_$$state.txt; exit 1; }; \
	    done; \
	    $(POWER_BREAKDOWN) --run build/signoff/$$config --tsv $(ECO_STATE_DIR)/tables_$${config}_workload \
	        > $(ECO_STATE_DIR)/breakdown_$${config}_workload.txt || \
	        { tail -n 3 $(ECO_STATE_DIR)/breakdown_$${config}_workload.txt; exit 1; }; \
	done
	set -- $(ECO_CONFIGS); \
	configs=""; \
	for grade in $(SPEED_GRADES); do configs="$$configs --config $$1:$$grade"; shift; done; \
	set -- $(GRADE_CONFIGS); \
	baselines=""; \
	for grade in $(SPEED_GRADES); do baselines="$$baselines --baseline $$1:$$grade"; shift; done; \
	$(PYTHON) scripts/power_states.py --tables-dir $(ECO_STATE_DIR) --def $(ECO_PNR)/final.def $$configs \
	    $(addprefix --max ,$(ECO_RESET_GOALS)) $$baselines --within idle:$(ECO_IDLE_PERCENT) > $(ECO_STATE_DIR)/states.txt; \
	status=$$?; cat $(ECO_STATE_DIR)/states.txt; exit $$status

# Show that the table fails on release 2.4's own runs, whose gates stay open in reset
eco-power-states-case:
	@mkdir -p $(ECO_STATE_DIR)/case
	set -- $(GRADE_CONFIGS); \
	configs=""; \
	for grade in $(SPEED_GRADES); do configs="$$configs --config $$1:$$grade"; shift; done; \
	$(PYTHON) scripts/power_states.py --tables-dir $(STATE_DIR) $$configs $(addprefix --max ,$(ECO_RESET_GOALS)) \
	    > $(ECO_STATE_DIR)/case/release.log; \
	status=$$?; grep -E "over the goal|^FAIL" $(ECO_STATE_DIR)/case/release.log; \
	if [ $$status -ne 1 ] || [ "$$(grep -c '^FAIL .* reset at grade [0-9]*: [0-9.]* mW, over the goal of' \
	        $(ECO_STATE_DIR)/case/release.log)" -ne $(words $(SPEED_GRADES)) ]; then \
	    echo "eco-power-states-case: the release's reset power was not found over the goal at every grade"; exit 1; fi; \
	echo "eco-power-states-case: the release's reset power was found over the goal at every grade"

# Run the ECO's checks after release 2.4's
SIGNOFF_ECO_CHECKS := eco-signoff-run eco-signoff-run-166 eco-frozen-check eco-fill-check eco-fill-check-case eco-crosstalk-estimate \
	eco-crosstalk-estimate-case eco-signoff-density eco-power-sources-check eco-stage-cells eco-layout-check \
	eco-hold-buffers eco-density-report eco-fill-timing eco-scan-shift eco-scan-shift-case eco-timing-model-check \
	eco-timing-model-check-case eco-timing-model-compare eco-timing-model-compare-case eco-interface-timing eco-interface-timing-case eco-interface-timing-133 eco-handoff \
	eco-handoff-check-case eco-delay-sim eco-delay-sim-case eco-delay-sim-clear-case eco-test-mode-release-case \
	eco-delay-sim-133 eco-abstract-check eco-abstract-check-case eco-equivalence eco-reset-release-timing \
	eco-reset-release-timing-case eco-reset-output-delays eco-reset-output-delays-case eco-gating-checks \
	eco-gating-checks-case eco-power-breakdown eco-power-states eco-power-states-case
SIGNOFF_ECO_CHECKS += eco-reset-x-check eco-reset-x-check-case eco-random-start eco-random-start-133 eco-crossing-injection \
	eco-crossing-injection-133 eco-period-sweep eco-signoff-release eco-signoff-release-166 eco-mutant-reset-cases \
	eco-mutant-proofs eco-mutant-proofs-case
SIGNOFF_ECO_CHECKS += eco-crossing-reset crossing-reset-case delay-reset-class-case

eco-checks:
	scripts/run_checks.sh $(SIGNOFF_ECO_CHECKS)

# Run the testbench, coverage and mutants in sign-off on the patched copy
.PHONY: eco-bench

eco-bench: $(ECO_SRC)/design.json $(ECO_FAULTS)
	signoff run signoff/$(TOP)_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP)_eco.function

# Release 2.5's surviving mutants
# Mutants 23, 92, 95 and 103 of the ECO sign-off's draw open a bank's clock
# gate in core reset, so the four-state reset check is their test. Mutants 96
# and 99 leave every gate shut and are proved equal on the patched modules.

# Run the four-state reset check on each survivor that opens a bank's gate in core reset
# Each entry names a patch of tests/cases/eco_mutants and the bank that it
# changes. The patch goes on its own copy of the patched RTL, and the case is
# caught only if the check fails on that bank's gate alone.
ECO_MUTANT_CASES_DIR = $(ECO_DIR)/mutant_cases
ECO_MUTANT_PATCHES = tests/cases/eco_mutants
ECO_MUTANT_RESET_CASES = mutant_23_access_inverted:g_reference[2].u_bank mutant_91_issue_unreset:g_reference[3].u_bank \
	mutant_94_issue_stuck:g_reference[1].u_bank mutant_101_written_unreset:g_reference[1].u_bank

.PHONY: eco-mutant-reset-cases

eco-mutant-reset-cases: $(ECO_SRC)/design.json
	@missed=0; cases=0; \
	for entry in $(ECO_MUTANT_RESET_CASES); do \
	    name=$${entry%%:*}; gate=$${entry#*:}.u_clock_gate; folder=$(ECO_MUTANT_CASES_DIR)/$$name; \
	    cases=$$((cases + 1)); \
	    echo "eco-mutant-reset-cases: $$name, expecting $$gate open in core reset"; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r $(ECO_SRC)/rtl $$folder/ || exit 2; \
	    patch -d $$folder -p1 --batch --no-backup-if-mismatch < $(ECO_MUTANT_PATCHES)/$$name.patch > $$folder/patch.log || \
	        { cat $$folder/patch.log; echo "eco-mutant-reset-cases: $$name does not apply"; exit 2; }; \
	    $(PYTHON) scripts/eco_design.py --design design.json --prefix $$folder --out $$folder/design.json || exit 2; \
	    SOURCE_ROOT=$$folder BENCH_ROOT=. $(ECO_GATE_CHECK) RUN_NAME=$${folder#build/}/xcheck scripts/reset_x_check.sh \
	        > $$folder/check.log 2>&1; \
	    status=$$?; \
	    grep '^XCHECK [0-9]* samples of gate ' $$folder/check.log; tail -1 $$folder/check.log; \
	    others=$$(grep '^XCHECK [0-9]* samples of gate ' $$folder/check.log | grep -cvF " gate $$gate open"); \
	    if [ $$status -eq 1 ] && [ $$others -eq 0 ] && \
	            grep -qF " samples of gate $$gate open or unknown in core reset" $$folder/check.log; then \
	        echo "eco-mutant-reset-cases: $$name caught"; \
	    else \
	        echo "eco-mutant-reset-cases: $$name missed (exit $$status, $$others other gates)"; \
	        missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "eco-mutant-reset-cases: $$((cases - missed)) of $$cases caught"; \
	[ $$missed -eq 0 ]

# Check the survivors that leave every gate shut on the patched modules
ECO_MUTANT_LIST = formal/eco_mutants.list

.PHONY: eco-mutant-proofs eco-mutant-proofs-case

# Prove each listed survivor of the patched copy equal at every output
eco-mutant-proofs: $(ECO_SRC)/design.json
	MUTANT_LIST=$(ECO_MUTANT_LIST) formal/run_mutants.sh proof 0

# Show that the check fails on each planted mutant of the patched copy
eco-mutant-proofs-case: $(ECO_SRC)/design.json
	MUTANT_LIST=$(ECO_MUTANT_LIST) formal/run_mutants.sh planted 1
