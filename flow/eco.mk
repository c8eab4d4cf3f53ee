# Release 1.1: the rounding option as an ECO on release 1.0's layout

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PNR = $(ECO_DIR)/pnr
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_LIBERTY = $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
RELEASE_PNR = build/pnr
ECO_STAGE_ENV = ECO_DIR=$(ECO_PNR) ECO_PATCH=$(ECO_DIR)/patch.json ECO_CHAINS=$(RELEASE_PNR)/scan_chains.json

.PHONY: eco-src eco eco-gds eco-bench signoff-eco signoff-eco-record signoff-eco-release eco-equivalence eco-scan-shift eco-handoff
.PHONY: eco-abstract-check eco-stage-cells eco-frozen eco-frozen-check eco-timing-model-check eco-interface-timing

# Copy the RTL, model, testbench and cases, and apply the patches
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) eco/bench_runs.txt design.json $(RTL_FILES) $(wildcard model/*.py tb/*.sv tb/macros/*.sv) \
		scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py --design design.json --prefix $(ECO_SRC) --out $@

# Synthesize the patched RTL with the release's settings
$(ECO_DIR)/synth/rank_match.v: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_DIR)/synth/rank_match.v: $(ECO_SRC)/design.json $(SDC_FUNC) tools/synth.tcl $(KIT_DIR)/dont_use.txt
	$(call synthesize,$(ECO_DIR)/synth,$(COARSE_GROUPS))

# Find the logic that changes in the release layout
$(ECO_DIR)/patch.json: $(ECO_DIR)/synth/rank_match.v $(PNR_DIR)/6_final.odb scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --layout $(PNR_DIR)/6_final.v --new $(ECO_DIR)/synth/rank_match.v \
		--liberty $(ECO_LIBERTY) --out $@ | tee $(ECO_DIR)/patch.log

$(ECO_PNR)/4_grt.odb $(ECO_PNR)/5_route.odb $(ECO_PNR)/5_fillers.odb $(ECO_PNR)/6_final.odb: private PNR_DIR = $(ECO_PNR)
$(ECO_PNR)/4_grt.odb $(ECO_PNR)/5_route.odb $(ECO_PNR)/6_final.odb: private PNR_THREADS = $(LONG_STAGE_THREADS)

# Edit the release layout, place, clock, stitch, repair and route globally
$(ECO_PNR)/4_grt.odb: $(ECO_DIR)/patch.json $(PNR_DIR)/6_final.odb $(PNR_SDC) $(PNR_SHIFT_SDC) flow/setup.tcl \
		flow/eco.tcl
	$(call run_stage,flow/eco.tcl,PNR_STAGE_DB=$(RELEASE_PNR)/6_final.odb $(ECO_STAGE_ENV))
	$(CHECK_CELLS) $(ECO_PNR)/4_grt.v

# Route the touched nets in detail
$(ECO_PNR)/5_route.odb: $(ECO_PNR)/4_grt.odb flow/route.tcl
	$(call run_stage,flow/route.tcl,PNR_STAGE_DB=$< ROUTE_STEP=detailed)
	$(CHECK_CELLS) $(ECO_PNR)/5_route.v

# List the kept fill shapes that the new wires came too close to
$(ECO_PNR)/fill_clearance.txt: $(ECO_PNR)/5_route.odb scripts/eco_fill_clearance.py
	$(PYTHON) scripts/eco_fill_clearance.py --release $(RELEASE_PNR)/6_final.def --routed $(ECO_PNR)/5_route.def --out $@

# Put the start filler cells back where they still fit, and take those fill shapes off
$(ECO_PNR)/5_fillers.odb: $(ECO_PNR)/5_route.odb $(ECO_PNR)/fill_clearance.txt flow/eco_fillers.tcl
	$(call run_stage,flow/eco_fillers.tcl,PNR_STAGE_DB=$< ECO_DIR=$(ECO_PNR) ECO_FILL_CLEARANCE=$(ECO_PNR)/fill_clearance.txt)

# Fill, check and save with the release's finish stage
$(ECO_PNR)/6_final.odb: $(ECO_PNR)/5_fillers.odb flow/finish.tcl flow/fill.json
	$(call run_stage,flow/finish.tcl,PNR_STAGE_DB=$<)
	$(CHECK_CELLS) $(ECO_PNR)/6_final.v
	$(HOLD_BUFFERS) --def $(ECO_PNR)/6_final.def

$(ECO_PNR)/final.def: $(ECO_PNR)/6_final.odb
	cp $(ECO_PNR)/6_final.def $@

$(ECO_PNR)/merged.gds: $(ECO_PNR)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --out $@ --tech $(KIT_VIEWS)/sg13g2.lyt \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS))

$(ECO_PNR)/final.gds: $(ECO_PNR)/merged.gds scripts/front_end_fill.py
	$(PYTHON_EXE) scripts/front_end_fill.py --gds $< --out $@

eco: $(ECO_PNR)/final.def
eco-gds: $(ECO_PNR)/final.gds

# Check every ECO netlist for withdrawn cells
eco-stage-cells: $(KIT_DIR)/dont_use.txt $(ECO_PNR)/6_final.odb
	for netlist in $(ECO_DIR)/synth/rank_match.v $(foreach stage,4_grt 5_route 6_final,$(ECO_PNR)/$(stage).v); do \
	    $(PYTHON) scripts/check_cells.py --dont-use $(KIT_DIR)/dont_use.txt $$netlist || exit 1; \
	done

# Run the patched testbench, coverage and mutants in sign-off
eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/$(TOP)_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP)_eco.function

# Run the ECO's sign-off and its release bars
signoff-eco: $(ECO_PNR)/final.gds $(ECO_SRC)/design.json
	signoff run signoff/$(TOP)_eco.toml -j 8 --out build/signoff/$(TOP)_eco

signoff-eco-record: $(ECO_PNR)/final.gds $(ECO_SRC)/design.json
	signoff run signoff/$(TOP)_eco.toml -j 8 --record --out build/signoff/$(TOP)_eco

signoff-eco-release: $(ECO_PNR)/final.gds $(ECO_SRC)/design.json
	signoff run signoff/$(TOP)_eco.toml -j 8 --release --out build/signoff/$(TOP)_eco.release

# Prove the ECO layout's netlist equal to the patched RTL
eco-equivalence: $(ECO_PNR)/6_final.odb
	$(MAKE) equivalence NETLIST=$(ECO_PNR)/6_final.v RTL_FILES="$(ECO_RTL_FILES)" EQ_STAGES=$(ECO_DIR)/synth/stages

# Shift a pattern through every chain of the ECO layout
eco-scan-shift: $(ECO_PNR)/6_final.odb
	scripts/scan_shift.sh $(ECO_PNR)/6_final.v $(ECO_PNR)/scan_chains.json build/scan/eco

# Write the ECO's hand-off views from its layout, and check them
# The release's view rules run on the ECO's folders. The ECO's routed stage is
# taken as old there, so that they never rebuild its layout from release stages.
eco-handoff: $(ECO_PNR)/final.gds
	$(MAKE) handoff PNR_DIR=$(ECO_PNR) VIEWS_DIR=$(ECO_DIR)/views HANDOFF_DIR=$(ECO_DIR)/handoff \
		-o $(ECO_PNR)/5_route.odb

# Hold the ECO's abstract to release 1.0's pins, obstructions and outline
eco-abstract-check: eco-handoff handoff
	$(PYTHON) scripts/compare_abstracts.py --release $(HANDOFF_DIR)/rank_match.lef \
		--eco $(ECO_DIR)/handoff/rank_match.lef

# Write the frozen table's exceptions from the ECO stage's lists
eco-frozen: $(ECO_PNR)/4_grt.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --eco-dir $(ECO_PNR) --out signoff/$(TOP)_eco.frozen.toml

# Check that the committed frozen table names exactly what the ECO changed
eco-frozen-check: $(ECO_PNR)/4_grt.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --eco-dir $(ECO_PNR) --out $(ECO_DIR)/frozen.toml
	diff signoff/$(TOP)_eco.frozen.toml $(ECO_DIR)/frozen.toml || \
		{ echo "eco-frozen-check: signoff/$(TOP)_eco.frozen.toml is out of date; run make eco-frozen"; exit 1; }
	echo "eco-frozen-check: the frozen table names what the ECO changed"

# Hold the ECO's timing models to the timer, and report its interfaces and path groups
eco-timing-model-check: eco-handoff
	$(PYTHON) scripts/check_timing_model.py --views-dir $(ECO_DIR)/views --database $(ECO_PNR)/6_final.odb \
		--work $(TIMING_CHECK_DIR)/eco_model

eco-interface-timing: eco-handoff
	$(PYTHON) scripts/interface_timing.py --views-dir $(ECO_DIR)/views --work $(TIMING_CHECK_DIR)/eco_interface

# Run the project's simulations on the patched copy and the ECO's netlist
ECO_SOURCE = SOURCE_ROOT=$(ECO_SRC)

.PHONY: eco-reset-x-check eco-random-start eco-crossing-injection eco-delay-sim

eco-reset-x-check: $(ECO_SRC)/design.json
	$(ECO_SOURCE) RUN_NAME=eco_xcheck scripts/reset_x_check.sh

eco-random-start: $(ECO_SRC)/design.json
	$(ECO_SOURCE) RUN_NAME=eco_random_start scripts/random_start.sh

eco-crossing-injection: $(ECO_SRC)/design.json
	$(ECO_SOURCE) RUN_NAME=eco_crossing_injection BENCH_EXTRA="+define+CROSSING_CHECKS $(ECO_SRC)/tb/crossing_checks.sv" \
		RUNS="ring resets sweep_core sweep_ring random" SEEDS="1 2" scripts/random_start.sh

eco-delay-sim: eco-handoff
	status=0; \
	for corner in slow fast; do \
	    $(ECO_SOURCE) scripts/netlist_delay_sim.sh $(ECO_DIR)/views/rank_match.v $(ECO_DIR)/views/rank_match_$$corner.sdf \
	        $$corner build/delay_sim/eco_$$corner; \
	    result=$$?; \
	    if [ $$result -gt $$status ]; then status=$$result; fi; \
	done; \
	exit $$status

# Hold the ECO's metal fill changes to the edits: new, moved and removed cells and rerouted nets
# Fill is taken off within 2 um of each edited cell and touched net's route guides, and a guide is a
# gcell wide, so no changed shape may lie over 40 um from an edit.
ECO_FILL_LIMIT_UM = 40

.PHONY: eco-fill-check eco-fill-check-case

eco-fill-check: $(ECO_PNR)/final.def
	$(PYTHON) scripts/compare_fill.py --release $(RELEASE_PNR)/final.def --eco $(ECO_PNR)/final.def \
		--limit $(ECO_FILL_LIMIT_UM)

# Show that the check fails on one fill shape added far from every edit
eco-fill-check-case: $(ECO_PNR)/final.def
	$(PYTHON) tests/cases/fill_far_change.py --def $(ECO_PNR)/final.def --out $(ECO_DIR)/fill_case.def
	$(PYTHON) scripts/compare_fill.py --release $(RELEASE_PNR)/final.def --eco $(ECO_DIR)/fill_case.def \
		--limit $(ECO_FILL_LIMIT_UM) > $(ECO_DIR)/fill_case.log; \
	status=$$?; tail -2 $(ECO_DIR)/fill_case.log; \
	if [ $$status -ne 1 ]; then echo "eco-fill-check-case: expected exit 1, got $$status"; exit 1; fi; \
	echo "eco-fill-check-case: the far fill change was found"

# Show that the patched injection build fails on a request dropped before its acknowledge
.PHONY: eco-crossing-injection-case

eco-crossing-injection-case: $(ECO_SRC)/design.json
	$(ECO_SOURCE) RUN_NAME=eco_crossing_injection BENCH_EXTRA="+define+CROSSING_CHECKS $(ECO_SRC)/tb/crossing_checks.sv" \
		RUNS=ring SEEDS=1 RANDOM_START_OVERRIDE=$(ECO_SRC)/tests/cases/crossing_bad/control_crossing.sv \
		scripts/random_start.sh > build/eco_crossing_injection_case.log 2>&1; \
	status=$$?; tail -5 build/eco_crossing_injection_case.log; \
	if [ $$status -ne 1 ] || ! grep -rq "request fell before its acknowledge rose" build/eco_crossing_injection/override; then \
		echo "eco-crossing-injection-case: the early request drop was not found"; exit 1; fi; \
	echo "eco-crossing-injection-case: the early request drop was found"

# Run the kit's density rules and the density report on the ECO's filled layout
.PHONY: eco-signoff-density eco-density-report eco-layout-check

eco-signoff-density: $(ECO_PNR)/final.gds
	signoff run signoff/$(TOP)_density.toml -D layout=$(ECO_PNR) -j 8 --only drc --out build/signoff/$(TOP)_eco.density

eco-density-report: $(ECO_PNR)/final.gds scripts/density_report.py
	$(PYTHON_EXE) scripts/density_report.py --gds $< --out $(ECO_PNR)/density.txt

# Hold the ECO's layout to the floorplan and scan targets, tracing its chains
eco-layout-check: $(ECO_PNR)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_PNR)/final.def --floorplan-def $(RELEASE_PNR)/1_floorplan.def \
		--flow flow --require-chains --chains $(ECO_PNR)/scan_chains.json $(addprefix --lef ,$(LAYOUT_LEFS))
