# Layout stages

PYTHON ?= python3
PYTHON_EXE ?= python3
KIT_DIR ?= build/kit
PNR_DIR = build/pnr
PNR_NETLIST ?= build/synth/rank_match.v
PNR_SDC ?= constraints/rank_match.func.sdc
PNR_SHIFT_SDC ?= constraints/rank_match.shift.sdc
RCX_RULES ?= $(KIT_VIEWS)/rcx_patterns.rules
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
LAYOUT_LEFS = $(TECH_LEF) $(KIT_DIR)/sg13g2_stdcell.lef \
	$(SRAM_LEF_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
PNR_ENV = PNR_DIR=$(PNR_DIR) KIT_DIR=$(KIT_DIR) PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SHIFT_SDC=$(PNR_SHIFT_SDC) RCX_RULES=$(RCX_RULES)

# Run one stage with its log, and drop its database if it fails
define run_stage
	@mkdir -p $(PNR_DIR)
	{ $(PNR_ENV) $(2) $(PNR) $(1); echo $$? > $@.status; } 2>&1 | tee $(basename $@).log
	@status=$$(cat $@.status); rm -f $@.status; \
		if [ "$$status" -ne 0 ]; then rm -f $@; echo "$(1) failed with status $$status"; exit 1; fi
endef

.PHONY: floorplan place floorplan-check floorplan-check-case early-place layout-picture

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
layout-picture: $(PNR_DIR)/2_place.png

# Outline, macros, pins, scan flops and grid
$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) $(PNR_SDC) $(PNR_HOOKS) $(KIT_DIR)/dont_use.txt \
		flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
	$(call run_stage,flow/floorplan.tcl)

# Global placement and the checks on it
$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_SDC) $(PNR_HOOKS) flow/setup.tcl flow/place.tcl flow/fences.tcl flow/scan_stitch.tcl
	$(call run_stage,flow/place.tcl,PNR_STAGE_DB=$<)

# Hold the placed design to the floorplan and scan targets
floorplan-check: $(PNR_DIR)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/2_place.def --floorplan-def $(PNR_DIR)/1_floorplan.def \
		--flow flow --require-chains --chains $(PNR_DIR)/scan_chains.json $(addprefix --lef ,$(LAYOUT_LEFS))

# Show that the floorplan check fails on the planted case
floorplan-check-case: $(KIT_DIR)/dont_use.txt
	@mkdir -p $(PNR_DIR)
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --flow flow \
		$(addprefix --lef ,$(LAYOUT_LEFS)) > $(PNR_DIR)/floorplan_case.log; \
	status=$$?; cat $(PNR_DIR)/floorplan_case.log; \
	if [ $$status -ne 1 ]; then echo "floorplan-check-case: expected exit 1, got $$status"; exit 1; fi; \
	grep -q "FAIL macro orientation" $(PNR_DIR)/floorplan_case.log && grep -q "FAIL pin sides" $(PNR_DIR)/floorplan_case.log || \
		{ echo "floorplan-check-case: the planted faults were not both found"; exit 1; }; \
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --flow flow --require-chains \
		$(addprefix --lef ,$(LAYOUT_LEFS)) > $(PNR_DIR)/floorplan_case_chains.log; \
	status=$$?; grep "scan chains" $(PNR_DIR)/floorplan_case_chains.log | head -3; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL scan chains" $(PNR_DIR)/floorplan_case_chains.log; then \
		echo "floorplan-check-case: the unstitched chains were not found"; exit 1; fi; \
	echo "floorplan-check-case: the planted faults were found"

# Hold the placed design's constraints to the limits of both grades
early-place: $(PNR_DIR)/2_place.odb build/design_166.json
	for config in $(GRADE_CONFIGS); do \
	    signoff run signoff/$$config.toml --early $(PNR_DIR)/2_place.def --out build/signoff/$$config.early_place || exit 1; \
	done

# Draw the placed layout
$(PNR_DIR)/2_place.png: $(PNR_DIR)/2_place.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --def $(PNR_DIR)/2_place.def $(addprefix --lef ,$(LAYOUT_LEFS)) --out $@

# Clock tree, routing and fill
LONG_STAGE_THREADS = 8
CHECK_CELLS = $(PYTHON) scripts/check_cells.py --dont-use $(KIT_DIR)/dont_use.txt
HOLD_BUFFERS = $(PYTHON) scripts/hold_buffers.py $(addprefix --lef ,$(wordlist 2,99,$(LAYOUT_LEFS)))
SRAM_GDS_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
LAYOUT_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(SRAM_GDS_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.gds $(SRAM_GDS_DIR)/RM_IHPSG13_2P_256x16_c2_bm_bist.gds

.PHONY: cts grt route final gds layout-check hold-buffers hold-buffers-case density-report fill-timing fill-timing-case

cts: $(PNR_DIR)/3_cts.odb
grt: $(PNR_DIR)/4_grt.odb
route: $(PNR_DIR)/5_route.odb
final: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/3_cts.odb $(PNR_DIR)/4_grt.odb $(PNR_DIR)/5_route.odb $(PNR_DIR)/6_final.odb: PNR_THREADS = $(LONG_STAGE_THREADS)

# Clock trees, timing repair and hold buffers
$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/2_place.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_HOOKS) flow/setup.tcl flow/cts.tcl
	$(call run_stage,flow/cts.tcl,PNR_STAGE_DB=$<)
	$(CHECK_CELLS) $(PNR_DIR)/3_cts.v
	$(HOLD_BUFFERS) --def $(PNR_DIR)/3_cts.def

# Global route and antenna repair
$(PNR_DIR)/4_grt.odb: $(PNR_DIR)/3_cts.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_HOOKS) flow/setup.tcl flow/route.tcl
	$(call run_stage,flow/route.tcl,PNR_STAGE_DB=$< ROUTE_STEP=global)
	$(CHECK_CELLS) $(PNR_DIR)/4_grt.v

# Detailed route
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/4_grt.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_HOOKS) flow/setup.tcl flow/route.tcl
	$(call run_stage,flow/route.tcl,PNR_STAGE_DB=$< ROUTE_STEP=detailed)
	$(CHECK_CELLS) $(PNR_DIR)/5_route.v

# Fill, final checks and the sign-off views
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/5_route.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_HOOKS) flow/setup.tcl flow/finish.tcl \
		flow/fill.json
	$(call run_stage,flow/finish.tcl,PNR_STAGE_DB=$<)
	$(CHECK_CELLS) $(PNR_DIR)/6_final.v
	$(HOLD_BUFFERS) --def $(PNR_DIR)/6_final.def

$(PNR_DIR)/final.def: $(PNR_DIR)/6_final.odb
	cp $(PNR_DIR)/6_final.def $@

# Merge the cells' and memories' layouts into the design's
$(PNR_DIR)/merged.gds: $(PNR_DIR)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --out $@ --tech $(KIT_VIEWS)/sg13g2.lyt \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS))

# Fill Activ and GatPoly in the stream, where no cell stands
$(PNR_DIR)/final.gds: $(PNR_DIR)/merged.gds scripts/front_end_fill.py
	$(PYTHON_EXE) scripts/front_end_fill.py --gds $< --out $@

# Report each layer's density on the filled layout
density-report: $(PNR_DIR)/final.gds scripts/density_report.py
	$(PYTHON_EXE) scripts/density_report.py --gds $< --out $(PNR_DIR)/density.txt

# Bound the fill's effect on timing at each grade: no fill against grounded fill
# Grounded fill loads each wire at least as much as floating fill can, so the
# check fails where the slow corner's setup slack with it falls below 0.
FILL_TIMING_LOGS = $(foreach grade,$(SPEED_GRADES),$(foreach model,none grounded,$(PNR_DIR)/fill_timing_$(model)_$(grade).log))

fill-timing: $(FILL_TIMING_LOGS) scripts/judge_fill_timing.py
	grep -H "^Fill .* scene" $(FILL_TIMING_LOGS)
	$(PYTHON) scripts/judge_fill_timing.py $(foreach grade,$(SPEED_GRADES),$(PNR_DIR)/fill_timing_grounded_$(grade).log)

# Show that the judgement fails on a log whose grounded-fill slack is negative
fill-timing-case:
	$(PYTHON) scripts/judge_fill_timing.py tests/cases/fill_timing_grounded_166.log; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "fill-timing-case: expected exit 1, got $$status"; exit 1; fi; \
	echo "fill-timing-case: the negative slack was found"

$(FILL_TIMING_LOGS): PNR_THREADS = 4

$(PNR_DIR)/fill_timing_%.log: $(PNR_DIR)/6_final.odb flow/fill_timing.tcl flow/setup.tcl constraints/grades.tcl
	model=$(word 1,$(subst _, ,$*)); grade=$(word 2,$(subst _, ,$*)); \
	{ $(PNR_ENV) PNR_STAGE_DB=$< FILL_MODEL=$$model SPEED_GRADE=$$grade $(PNR) flow/fill_timing.tcl; \
	  echo $$? > $@.status; } > $@.part 2>&1; \
	status=$$(cat $@.status); rm -f $@.status; \
	if [ "$$status" -ne 0 ] || ! grep -q "^Fill $$model *scene" $@.part; then tail -20 $@.part; exit 1; fi; mv $@.part $@

# Hold the final layout to the floorplan and scan targets, tracing the chains again
layout-check: $(PNR_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/final.def --floorplan-def $(PNR_DIR)/1_floorplan.def \
		--flow flow --require-chains --chains $(PNR_DIR)/scan_chains.json $(addprefix --lef ,$(LAYOUT_LEFS))

# Report the hold buffers' share of the cell area
hold-buffers: $(PNR_DIR)/6_final.odb
	$(HOLD_BUFFERS) --def $(PNR_DIR)/6_final.def

# Show that the report fails over its limit
hold-buffers-case: $(KIT_DIR)/dont_use.txt
	@mkdir -p $(PNR_DIR)
	$(HOLD_BUFFERS) --def tests/cases/hold_buffers_bad.def > $(PNR_DIR)/hold_buffers_case.log; \
	status=$$?; cat $(PNR_DIR)/hold_buffers_case.log; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL" $(PNR_DIR)/hold_buffers_case.log; then \
		echo "hold-buffers-case: expected a failure over the limit"; exit 1; fi; \
	echo "hold-buffers-case: the planted excess was found"

# Hand-off views, one corner a session
VIEWS_DIR = build/views
HANDOFF_DIR = build/handoff
VIEWS_SDC = constraints/rank_match.views.sdc
VIEWS_RCX_RULES = $(KIT_VIEWS)/IHP_rcx_patterns.rules
VIEW_LIBRARIES = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_CORNERS = $(foreach library,$(VIEW_LIBRARIES),$(firstword $(subst _, ,$(library))))
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rank_match_$(corner).spef)
VIEW_FILES = rank_match.lef rank_match.v rank_match_pg.v \
	$(foreach grade,$(SPEED_GRADES),rank_match_$(grade).sdc rank_match_shift_$(grade).sdc) \
	$(foreach library,$(VIEW_LIBRARIES),rank_match_$(library).lib) $(notdir $(VIEW_SPEFS)) \
	$(foreach corner,$(VIEW_CORNERS),rank_match_$(corner).sdf)
CELL_LIBERTY = $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,$(MACRO_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --netlist $(HANDOFF_DIR)/rank_match.v \
	--def $(PNR_DIR)/6_final.def --tech-lef $(TECH_LEF) --cell-lef $(KIT_DIR)/sg13g2_stdcell.lef \
	$(addprefix --cell-liberty ,$(CELL_LIBERTY)) --kit-dir $(KIT_DIR)

.PHONY: views handoff handoff-check-case

views: $(VIEW_SPEFS)

$(VIEW_SPEFS): PNR_THREADS = 4

# Extract, model and write the views of one corner
$(VIEWS_DIR)/rank_match_%.spef: $(PNR_DIR)/6_final.odb $(VIEWS_SDC) $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_HOOKS) constraints/grades.tcl \
		flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,flow/views.tcl,VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES))

# Collect the views with the layout and the cell-list scripts, and check each once
# The check reads the port clocks of the models from the first constraints
# file, so the build grade's come first. It reads each corner's SDF back in
# the sign-off's timer and fails on any instance not found or arc left out.
HANDOFF_GRADES = $(SPEED_GRADE) $(filter-out $(SPEED_GRADE),$(SPEED_GRADES))

handoff: $(VIEWS_DIR)/handoff_check.log

$(VIEWS_DIR)/handoff_check.log: $(VIEW_SPEFS) $(PNR_DIR)/final.gds scripts/check_views.py scripts/corner_libraries.tcl \
		scripts/cell_list.py scripts/check_cells.py scripts/manifest.py
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/rank_match.gds
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) scripts/cell_list.py scripts/check_cells.py $(HANDOFF_DIR)/
	$(CHECK_CELLS) $(HANDOFF_DIR)/rank_match.v
	$(PYTHON) scripts/manifest.py --folder $(HANDOFF_DIR)
	$(CHECK_VIEWS) --work $(VIEWS_DIR)/check --gds $(HANDOFF_DIR)/rank_match.gds --lef $(HANDOFF_DIR)/rank_match.lef \
		$(foreach library,$(VIEW_LIBRARIES),--liberty $(HANDOFF_DIR)/rank_match_$(library).lib) \
		$(foreach spef,$(notdir $(VIEW_SPEFS)),--spef $(HANDOFF_DIR)/$(spef)) \
		$(foreach grade,$(HANDOFF_GRADES),--sdc $(HANDOFF_DIR)/rank_match_$(grade).sdc --sdc $(HANDOFF_DIR)/rank_match_shift_$(grade).sdc) \
		$(foreach corner,$(VIEW_CORNERS),--sdf $(HANDOFF_DIR)/rank_match_$(corner).sdf) \
		> $@.part; \
	status=$$?; cat $@.part; mv $@.part $@; exit $$status

# Show that the view check fails on an abstract without one pin, on one without a pin's antenna areas and on an
# SDF with one misnamed instance
handoff-check-case: $(VIEWS_DIR)/handoff_check.log tests/cases/sdf_misnamed_instance.py
	@mkdir -p $(VIEWS_DIR)/case
	$(PYTHON) tests/cases/abstract_missing_pin.py --lef $(HANDOFF_DIR)/rank_match.lef --pin col_ready \
		--out $(VIEWS_DIR)/case/rank_match.lef
	$(CHECK_VIEWS) --work $(VIEWS_DIR)/case --lef $(VIEWS_DIR)/case/rank_match.lef > $(VIEWS_DIR)/case/check.log; \
	status=$$?; cat $(VIEWS_DIR)/case/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL abstract pins: .*col_ready" $(VIEWS_DIR)/case/check.log; then \
		echo "handoff-check-case: the missing pin was not found"; exit 1; fi; \
	echo "handoff-check-case: the missing pin was found"
	$(PYTHON) tests/cases/abstract_missing_pin.py --lef $(HANDOFF_DIR)/rank_match.lef --pin "col_ref[0]" --antenna-only \
		--out $(VIEWS_DIR)/case/rank_match_antenna.lef
	$(CHECK_VIEWS) --work $(VIEWS_DIR)/case --lef $(VIEWS_DIR)/case/rank_match_antenna.lef > $(VIEWS_DIR)/case/antenna.log; \
	status=$$?; grep "antennas" $(VIEWS_DIR)/case/antenna.log; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL abstract antennas: input col_ref\[0\] lacks" $(VIEWS_DIR)/case/antenna.log; then \
		echo "handoff-check-case: the pin without antenna areas was not found"; exit 1; fi; \
	echo "handoff-check-case: the pin without antenna areas was found"
	$(PYTHON) tests/cases/sdf_misnamed_instance.py --sdf $(VIEWS_DIR)/rank_match_slow.sdf \
		--out $(VIEWS_DIR)/case/rank_match_slow.sdf
	$(CHECK_VIEWS) --work $(VIEWS_DIR)/case --sdf $(VIEWS_DIR)/case/rank_match_slow.sdf > $(VIEWS_DIR)/case/sdf.log; \
	status=$$?; grep "sdf" $(VIEWS_DIR)/case/sdf.log; \
	if [ $$status -ne 1 ] || ! grep -qF 'FAIL sdf rank_match_slow.sdf: 1 instance not found, first u_ring_node/segment\[0\]$$_DFFE_PP0P_' \
		$(VIEWS_DIR)/case/sdf.log; then \
		echo "handoff-check-case: the misnamed instance was not found"; exit 1; fi; \
	echo "handoff-check-case: the misnamed instance was found"

# Hold the abstract to release 1.1's pins, obstructions and outline
RELEASE_ABSTRACT = tests/cases/release_1_1_abstract.txt

.PHONY: abstract-check abstract-check-case

abstract-check: $(VIEWS_DIR)/handoff_check.log scripts/compare_abstracts.py
	$(PYTHON) scripts/compare_abstracts.py --reference $(RELEASE_ABSTRACT) --abstract $(HANDOFF_DIR)/rank_match.lef

# Show that the comparison fails on an abstract without one pin
abstract-check-case: $(VIEWS_DIR)/handoff_check.log
	@mkdir -p $(VIEWS_DIR)/case
	$(PYTHON) tests/cases/abstract_missing_pin.py --lef $(HANDOFF_DIR)/rank_match.lef --pin pix_valid \
		--out $(VIEWS_DIR)/case/rank_match_release.lef
	$(PYTHON) scripts/compare_abstracts.py --reference $(RELEASE_ABSTRACT) \
		--abstract $(VIEWS_DIR)/case/rank_match_release.lef > $(VIEWS_DIR)/case/release.log; \
	status=$$?; cat $(VIEWS_DIR)/case/release.log; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL pin pix_valid is missing" $(VIEWS_DIR)/case/release.log; then \
		echo "abstract-check-case: the missing pin was not found"; exit 1; fi; \
	echo "abstract-check-case: the missing pin was found"

.PHONY: timing-model-check timing-model-check-case interface-timing interface-timing-133 interface-timing-case

# Hold the timing models to the timer on the routed netlist
TIMING_CHECK_DIR = build/timing_check

timing-model-check: $(VIEW_SPEFS)
	$(PYTHON) scripts/check_timing_model.py --views-dir $(VIEWS_DIR) --database $(PNR_DIR)/6_final.odb \
		--work $(TIMING_CHECK_DIR)/model

# Show that the check fails on a model with one shifted arc
timing-model-check-case: $(VIEW_SPEFS)
	$(PYTHON) tests/cases/timing_model_shift.py --model $(VIEWS_DIR)/rank_match_slow_1p08V_125C.lib \
		--pin 'col_ref[0]' --shift 0.3 --out-dir $(TIMING_CHECK_DIR)/case
	$(PYTHON) scripts/check_timing_model.py --views-dir $(VIEWS_DIR) --model-dir $(TIMING_CHECK_DIR)/case \
		--corners slow --work $(TIMING_CHECK_DIR)/case > $(TIMING_CHECK_DIR)/case/check.log; \
	status=$$?; grep -E "col_ref\[0\] |passed" $(TIMING_CHECK_DIR)/case/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL slow col_ref\[0\] .*setup rise [^,]*!" $(TIMING_CHECK_DIR)/case/check.log; then \
		echo "timing-model-check-case: the shifted arc was not found"; exit 1; fi; \
	echo "timing-model-check-case: the shifted arc was found"

# Report each interface's slack, the clock latencies, the memories' clock leads and each path group's worst path
interface-timing: $(VIEW_SPEFS)
	$(PYTHON) scripts/interface_timing.py --views-dir $(VIEWS_DIR) --work $(TIMING_CHECK_DIR)/interface_$(SPEED_GRADE)

interface-timing-133:
	$(MAKE) interface-timing SPEED_GRADE=133

# Show that the report fails on views without the memories
INTERFACE_CASE_DIR = $(TIMING_CHECK_DIR)/interface_case

interface-timing-case: $(VIEW_SPEFS)
	$(PYTHON) tests/cases/views_without_memories.py --views-dir $(VIEWS_DIR) --corner slow \
		--out $(INTERFACE_CASE_DIR)/views
	$(PYTHON) scripts/interface_timing.py --views-dir $(INTERFACE_CASE_DIR)/views --corners slow \
		--work $(INTERFACE_CASE_DIR) > $(INTERFACE_CASE_DIR)/check.log; \
	status=$$?; grep -E "^(register|memory) to (register|memory)|^FAIL" $(INTERFACE_CASE_DIR)/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL slow: no setup path for register to memory" $(INTERFACE_CASE_DIR)/check.log \
		|| ! grep -q "^FAIL slow: no hold path for memory to register" $(INTERFACE_CASE_DIR)/check.log; then \
		echo "interface-timing-case: the missing memory paths were not found"; exit 1; fi; \
	echo "interface-timing-case: the missing memory paths were found"

# Report the reset releases of test mode as shift mode times them
RESET_RELEASE_DIR = $(TIMING_CHECK_DIR)/reset_release_$(SPEED_GRADE)

.PHONY: reset-release-timing reset-release-timing-case

reset-release-timing: $(VIEW_SPEFS)
	$(PYTHON) scripts/reset_release_timing.py --views-dir $(VIEWS_DIR) --work $(RESET_RELEASE_DIR)

# Show that the report fails on late releases, on a bypass that test mode leaves off and on a window that starts too early
reset-release-timing-case: $(VIEW_SPEFS)
	@mkdir -p $(RESET_RELEASE_DIR)_case
	$(PYTHON) scripts/reset_release_timing.py --views-dir $(VIEWS_DIR) --sdc tests/cases/shift_late_reset.sdc \
		--work $(RESET_RELEASE_DIR)_case/late > $(RESET_RELEASE_DIR)_case/late.log; \
	status=$$?; grep "^FAIL" $(RESET_RELEASE_DIR)_case/late.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL slow: setup slack -[0-9.]* ns from rst_n to the clock gates" \
		$(RESET_RELEASE_DIR)_case/late.log || ! grep -q "^FAIL slow: setup slack -[0-9.]* ns from ring_rst_n," \
		$(RESET_RELEASE_DIR)_case/late.log; then \
		echo "reset-release-timing-case: the late releases were not found"; exit 1; fi; \
	echo "reset-release-timing-case: the late releases were found"
	$(PYTHON) scripts/reset_release_timing.py --views-dir $(VIEWS_DIR) --sdc tests/cases/shift_bypass_off.sdc \
		--work $(RESET_RELEASE_DIR)_case/bypass > $(RESET_RELEASE_DIR)_case/bypass.log; \
	status=$$?; grep "^FAIL" $(RESET_RELEASE_DIR)_case/bypass.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL slow: no setup path from rst_n to the clock gates" \
		$(RESET_RELEASE_DIR)_case/bypass.log; then \
		echo "reset-release-timing-case: the missing bypass path was not found"; exit 1; fi; \
	echo "reset-release-timing-case: the missing bypass path was found"
	$(PYTHON) scripts/reset_release_timing.py --views-dir $(VIEWS_DIR) --window-start-ns 1.0 \
		--work $(RESET_RELEASE_DIR)_case/early > $(RESET_RELEASE_DIR)_case/early.log; \
	status=$$?; grep -A6 "^Clock" $(RESET_RELEASE_DIR)_case/early.log; grep "^FAIL" $(RESET_RELEASE_DIR)_case/early.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL slow: clk mean arrival at the port registers 1\.[0-9]* ns, later than the window's early end of 1\.000 ns" \
		$(RESET_RELEASE_DIR)_case/early.log || [ "$$(grep -c "^FAIL" $(RESET_RELEASE_DIR)_case/early.log)" -ne 2 ]; then \
		echo "reset-release-timing-case: the clock arrival after the window's early end was not found alone"; exit 1; fi; \
	echo "reset-release-timing-case: the clock arrival after the window's early end was found"

# Report the clock gating setup and hold at every clock gate's enable, at each grade
# The views are written at one period, and the constraints give each grade's own.
GATING_CHECKS_DIR = $(TIMING_CHECK_DIR)/gating_checks

.PHONY: gating-checks gating-checks-case

gating-checks: $(VIEW_SPEFS)
	@mkdir -p $(GATING_CHECKS_DIR)
	$(PYTHON) scripts/gating_checks.py --views-dir $(VIEWS_DIR) --work $(GATING_CHECKS_DIR) \
		> $(GATING_CHECKS_DIR)/report.txt.part; \
	status=$$?; cat $(GATING_CHECKS_DIR)/report.txt.part; mv $(GATING_CHECKS_DIR)/report.txt.part \
		$(GATING_CHECKS_DIR)/report.txt; exit $$status

# Show that the report fails on a late enable and on a gate whose check is disabled
gating-checks-case: $(VIEW_SPEFS)
	@mkdir -p $(GATING_CHECKS_DIR)_case
	$(PYTHON) scripts/gating_checks.py --views-dir $(VIEWS_DIR) --sdc tests/cases/gating_late_enable.sdc \
		--grades $(SPEED_GRADE) --work $(GATING_CHECKS_DIR)_case/late > $(GATING_CHECKS_DIR)_case/late.log; \
	status=$$?; grep "^FAIL" $(GATING_CHECKS_DIR)_case/late.log; \
	if [ $$status -ne 1 ] || [ "$$(grep -c "^FAIL" $(GATING_CHECKS_DIR)_case/late.log)" -ne 2 ] \
		|| ! grep -q "^FAIL $(SPEED_GRADE) slow: gating setup slack -[0-9.]* ns at u_column_intake\.u_port_gate\.u_cell/GATE from " \
		$(GATING_CHECKS_DIR)_case/late.log \
		|| ! grep -q "^FAIL $(SPEED_GRADE) fast: gating setup slack -[0-9.]* ns at u_column_intake\.u_port_gate\.u_cell/GATE from " \
		$(GATING_CHECKS_DIR)_case/late.log; then \
		echo "gating-checks-case: the late enable was not found alone"; exit 1; fi; \
	echo "gating-checks-case: the late enable was found"
	$(PYTHON) scripts/gating_checks.py --views-dir $(VIEWS_DIR) --sdc tests/cases/gating_check_off.sdc \
		--grades $(SPEED_GRADE) --corners slow --work $(GATING_CHECKS_DIR)_case/off > $(GATING_CHECKS_DIR)_case/off.log; \
	status=$$?; grep "^FAIL" $(GATING_CHECKS_DIR)_case/off.log; \
	if [ $$status -ne 1 ] || [ "$$(grep -c "^FAIL" $(GATING_CHECKS_DIR)_case/off.log)" -ne 2 ] \
		|| ! grep -qx "FAIL $(SPEED_GRADE) slow: no gating setup check at u_rank_logic\.u_pair_gate\.u_cell/GATE, 0 other path ends there" \
		$(GATING_CHECKS_DIR)_case/off.log \
		|| ! grep -qx "FAIL $(SPEED_GRADE) slow: no gating hold check at u_rank_logic\.u_pair_gate\.u_cell/GATE, 0 other path ends there" \
		$(GATING_CHECKS_DIR)_case/off.log; then \
		echo "gating-checks-case: the gate without a check was not found alone"; exit 1; fi; \
	echo "gating-checks-case: the gate without a check was found"

# Report each reset's assertion delay to the outputs that it clears, against the interface's bounds
# The delays do not depend on the grade, since no clock period enters them.
RESET_OUTPUTS_DIR = $(TIMING_CHECK_DIR)/reset_outputs

.PHONY: reset-output-delays reset-output-delays-case

reset-output-delays: $(VIEW_SPEFS)
	$(PYTHON) scripts/reset_output_delays.py --views-dir $(VIEWS_DIR) --work $(RESET_OUTPUTS_DIR)

# Show that the report fails on a slow clear arc and on an interface row without a path
reset-output-delays-case: $(VIEW_SPEFS)
	@mkdir -p $(RESET_OUTPUTS_DIR)_case
	$(PYTHON) tests/cases/sdf_slow_clear.py --sdf $(VIEWS_DIR)/rank_match_slow.sdf \
		--out $(RESET_OUTPUTS_DIR)_case/slow_clear.sdf
	$(PYTHON) scripts/reset_output_delays.py --views-dir $(VIEWS_DIR) --corners slow \
		--extra-sdf $(RESET_OUTPUTS_DIR)_case/slow_clear.sdf --work $(RESET_OUTPUTS_DIR)_case/slow_clear \
		> $(RESET_OUTPUTS_DIR)_case/slow_clear.log; \
	status=$$?; grep -E "^(ring_rst_n +ring_out|FAIL)" $(RESET_OUTPUTS_DIR)_case/slow_clear.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL slow: ring_rst_n clears ring_out [0-9.]* ns after its assertion, over the interface's bound" \
		$(RESET_OUTPUTS_DIR)_case/slow_clear.log; then \
		echo "reset-output-delays-case: the slow clear arc was not found"; exit 1; fi; \
	echo "reset-output-delays-case: the slow clear arc was found"
	$(PYTHON) tests/cases/interface_reset_row.py --interface doc/interface.rst --reset ring_rst_n --output pix_valid \
		--out $(RESET_OUTPUTS_DIR)_case/interface.rst
	$(PYTHON) scripts/reset_output_delays.py --views-dir $(VIEWS_DIR) --corners slow \
		--interface $(RESET_OUTPUTS_DIR)_case/interface.rst --work $(RESET_OUTPUTS_DIR)_case/extra_row \
		> $(RESET_OUTPUTS_DIR)_case/extra_row.log; \
	status=$$?; grep "^FAIL" $(RESET_OUTPUTS_DIR)_case/extra_row.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL slow: the interface gives a delay from ring_rst_n to pix_valid, which has no timed path" \
		$(RESET_OUTPUTS_DIR)_case/extra_row.log; then \
		echo "reset-output-delays-case: the row without a path was not found"; exit 1; fi; \
	echo "reset-output-delays-case: the row without a path was found"

# Judge the final layout by the router's coupling estimate at every grade, beside the plain reading
# The sign-off reads no crosstalk, so these figures are only an estimate, yet
# the check fails on any end below zero in it: setup and hold at slow and fast,
# in every mode, each corner on the sign-off's own extraction and in a session
# of its own. It runs in make signoff.
CROSSTALK_DIR = $(TIMING_CHECK_DIR)/crosstalk
CROSSTALK_CASE_DIR = $(TIMING_CHECK_DIR)/crosstalk_case
PARASITICS_ROOT = build/signoff
CROSSTALK_PARASITICS = $(foreach config,$(GRADE_CONFIGS),$(PARASITICS_ROOT)/$(config).parasitics/report.json)
CROSSTALK_INPUTS = $(PNR_DIR)/6_final.odb $(PNR_DIR)/final.def $(CROSSTALK_PARASITICS) flow/crosstalk_estimate.tcl \
	flow/setup.tcl flow/register_pins.tcl $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_HOOKS) constraints/grades.tcl \
	scripts/crosstalk_report.py scripts/speed_grades.py
CROSSTALK_CHECK = $(PNR_ENV) $(PYTHON) scripts/crosstalk_report.py --timer "$(PNR)" --database $(PNR_DIR)/6_final.odb \
	--layout-def $(PNR_DIR)/6_final.def --def-file $(PNR_DIR)/final.def

.PHONY: crosstalk-estimate crosstalk-estimate-case

# Extract each grade's parasitics with the sign-off, one run after the other
$(CROSSTALK_PARASITICS) &: $(PNR_DIR)/final.def build/design_166.json
	for config in $(GRADE_CONFIGS); do \
	    signoff run signoff/$$config.toml -j 4 --only parasitics --out $(PARASITICS_ROOT)/$$config.parasitics || \
	        { echo "FAIL the sign-off did not extract the parasitics of signoff/$$config.toml"; exit 1; }; \
	done

crosstalk-estimate: PNR_THREADS = 4
crosstalk-estimate: $(CROSSTALK_INPUTS)
	$(CROSSTALK_CHECK) --parasitics-root $(PARASITICS_ROOT) --work $(CROSSTALK_DIR)

# Show that the check fails on faulty extractions, on a planted load and on an unread reading
# The first run reads the 133 MHz grade without its fast file and with the net
# of pix_valid taken out of its slow file, and the 166 MHz grade with its slow
# file cut after half its nets and a word in its fast file where the timer
# stops. The second reads the 133 MHz grade alone, with
# 0.3 in the file's units (0.34 pF) added to the net of col_ready at slow and
# 1.0 (0.88 pF) at fast. The plain reading still meets that path at both
# corners, the crosstalk reading does not. The third reads the 133 MHz grade
# with a timer script whose fast sessions leave setup out.
crosstalk-estimate-case: PNR_THREADS = 4
crosstalk-estimate-case: $(CROSSTALK_INPUTS) tests/cases/crosstalk_parasitics.py tests/cases/crosstalk_script_drop.py
	rm -rf $(CROSSTALK_CASE_DIR)
	$(PYTHON) tests/cases/crosstalk_parasitics.py --source $(PARASITICS_ROOT)/rank_match.parasitics \
	    --out $(CROSSTALK_CASE_DIR)/faulty/rank_match.parasitics --leave-out fast --drop-net slow:pix_valid
	$(PYTHON) tests/cases/crosstalk_parasitics.py --source $(PARASITICS_ROOT)/rank_match_166.parasitics \
	    --out $(CROSSTALK_CASE_DIR)/faulty/rank_match_166.parasitics --cut slow:0.5 --garble fast:col_ready
	$(CROSSTALK_CHECK) --parasitics-root $(CROSSTALK_CASE_DIR)/faulty --work $(CROSSTALK_CASE_DIR)/faulty/check \
	    > $(CROSSTALK_CASE_DIR)/faulty.log 2>&1; \
	status=$$?; grep "^FAIL" $(CROSSTALK_CASE_DIR)/faulty.log; \
	if [ $$status -ne 1 ]; then echo "crosstalk-estimate-case: expected exit 1 on the faulty files, got $$status"; exit 1; fi; \
	for expected in "grade 133: no fast parasitics at " "grade 133: corner fast not read" \
	        "grade 133 setup at fast: not read" "grade 166 setup at fast: not read" \
	        "grade 133 corner slow crosstalk: the parasitics hold [0-9]+ nets, the layout [0-9]+ loaded nets" \
	        "grade 133 corner slow crosstalk: 1 driver of loaded nets without parasitics" \
	        "grade 133 corner slow crosstalk: 1 loaded net without wire in scene shift_slow max, such as pix_valid" \
	        "grade 166 corner slow crosstalk: the parasitics hold [0-9]+ nets, the layout [0-9]+ loaded nets" \
	        "grade 166 corner slow crosstalk: [0-9]+ drivers of loaded nets without parasitics" \
	        "grade 166 corner fast crosstalk: the session stopped with exit [1-9]"; do \
	    grep -qE "^FAIL $$expected" $(CROSSTALK_CASE_DIR)/faulty.log || \
	        { echo "crosstalk-estimate-case: no line FAIL $$expected"; exit 1; }; \
	done
	$(PYTHON) tests/cases/crosstalk_parasitics.py --source $(PARASITICS_ROOT)/rank_match.parasitics \
	    --out $(CROSSTALK_CASE_DIR)/planted/rank_match.parasitics --plant slow:col_ready:0.3 --plant fast:col_ready:1.0
	$(CROSSTALK_CHECK) --parasitics-root $(CROSSTALK_CASE_DIR)/planted --work $(CROSSTALK_CASE_DIR)/planted/check \
	    --grades 133 > $(CROSSTALK_CASE_DIR)/planted.log 2>&1; \
	status=$$?; grep "^FAIL" $(CROSSTALK_CASE_DIR)/planted.log; \
	if [ $$status -ne 1 ]; then echo "crosstalk-estimate-case: expected exit 1 on the planted load, got $$status"; exit 1; fi; \
	for corner in slow fast; do \
	    grep -qF "FAIL grade 133 setup at $$corner: 1 end from u_column_intake.col_ready to col_ready below zero" \
	        $(CROSSTALK_CASE_DIR)/planted.log || \
	        { echo "crosstalk-estimate-case: the planted load was not found at $$corner"; exit 1; }; \
	done
	$(PYTHON) tests/cases/crosstalk_script_drop.py --corner fast --check setup \
	    --out $(CROSSTALK_CASE_DIR)/unread/crosstalk_estimate.tcl
	$(CROSSTALK_CHECK) --script $(CROSSTALK_CASE_DIR)/unread/crosstalk_estimate.tcl --parasitics-root $(PARASITICS_ROOT) \
	    --work $(CROSSTALK_CASE_DIR)/unread/check --grades 133 > $(CROSSTALK_CASE_DIR)/unread.log 2>&1; \
	status=$$?; grep "^FAIL" $(CROSSTALK_CASE_DIR)/unread.log; \
	if [ $$status -ne 1 ]; then echo "crosstalk-estimate-case: expected exit 1 on the unread reading, got $$status"; exit 1; fi; \
	for expected in "grade 133 corner fast crosstalk: no setup ends listed in mode func" \
	        "grade 133 corner fast crosstalk: no setup path for register to register in mode func"; do \
	    grep -qF "FAIL $$expected" $(CROSSTALK_CASE_DIR)/unread.log || \
	        { echo "crosstalk-estimate-case: no line FAIL $$expected"; exit 1; }; \
	done
	echo "crosstalk-estimate-case: the faulty extractions, the planted loads and the unread reading were found"

# Netlist simulation with annotated delays
DELAY_CASE_DIR = build/delay_sim/case

.PHONY: delay-sim delay-sim-133 delay-sim-case delay-sim-clear-case delay-reset-class-case test-mode-release-case

# Run the reset, sweep, workload, core-release, ring-edge and test-mode release runs at the slow and the fast
# corner, at the grade's period, from seeds 1 and 2
delay-sim: $(VIEW_SPEFS)
	status=0; \
	for corner in slow fast; do \
	    scripts/netlist_delay_sim.sh $(VIEWS_DIR)/rank_match.v $(VIEWS_DIR)/rank_match_$$corner.sdf $$corner \
	        build/delay_sim/$(SPEED_GRADE)_$$corner; \
	    result=$$?; \
	    if [ $$result -gt $$status ]; then status=$$result; fi; \
	done; \
	exit $$status

# Run the same at the 133 MHz grade's period
delay-sim-133:
	$(MAKE) delay-sim SPEED_GRADE=133

# Show that the check fails on a flop whose clock-to-output delay is far too long
# The planted clock-to-output ends 0.32 ns before the next edge, inside its setup window at either period.
SLOW_FLOP_NS = $(shell $(PYTHON) -c 'print(round($(CLK_PERIOD_NS) - 0.32, 2))')

delay-sim-case: $(VIEW_SPEFS)
	rm -rf $(DELAY_CASE_DIR)
	mkdir -p $(DELAY_CASE_DIR)
	$(PYTHON) tests/cases/sdf_slow_flop.py --sdf $(VIEWS_DIR)/rank_match_slow.sdf --delay-ns $(SLOW_FLOP_NS) \
	    --out $(DELAY_CASE_DIR)/rank_match_slow.sdf
	DELAY_SIM_RUNS=workload DELAY_SIM_ROWS=1 DELAY_SIM_SEEDS=1 scripts/netlist_delay_sim.sh $(VIEWS_DIR)/rank_match.v \
	    $(DELAY_CASE_DIR)/rank_match_slow.sdf slow $(DELAY_CASE_DIR)/run > $(DELAY_CASE_DIR)/run.log 2>&1; \
	status=$$?; \
	cat $(DELAY_CASE_DIR)/run.log; \
	if [ $$status -ne 1 ]; then echo "delay-sim-case: expected exit 1, got $$status"; exit 1; fi; \
	if ! grep -q 'FAIL (.*timing faults' $(DELAY_CASE_DIR)/run.log; then \
	    echo "delay-sim-case: the slow flop drew no timing fault"; exit 1; fi; \
	echo "delay-sim-case: the slow flop was found"

# Show that the test-mode release run fails on an rst_n release at the clock edge at the pin
# It runs at fast and 6.0 ns, where such a release draws recovery faults at test counter and row flops, ten on
# release 2.4's layout and three counter flops on release 2.3's.
RELEASE_CASE_DIR = build/delay_sim/test_mode_release_case
RELEASE_CASE_PERIOD_NS = $(shell $(PYTHON) scripts/grade_design.py --grade 166 --print-period)

# The registers that fault depend on the layout's reset tree. In release
# 2.4's the counters do. The ECO's draws no recovery fault at this release, so
# its case sets no registers and shows the failure by the bench's own window
# check alone.
RELEASE_CASE_REGISTERS ?= u_test_counters

test-mode-release-case: $(VIEW_SPEFS)
	rm -rf $(RELEASE_CASE_DIR)
	mkdir -p $(RELEASE_CASE_DIR)
	DELAY_SIM_RUNS=test_mode_release DELAY_SIM_SEEDS=1 DELAY_SIM_PLUSARGS=+core_release_early_ns=0 \
	    CLK_PERIOD_NS=$(RELEASE_CASE_PERIOD_NS) scripts/netlist_delay_sim.sh $(VIEWS_DIR)/rank_match.v \
	    $(VIEWS_DIR)/rank_match_fast.sdf fast $(RELEASE_CASE_DIR)/run > $(RELEASE_CASE_DIR)/run.log 2>&1; \
	status=$$?; \
	cat $(RELEASE_CASE_DIR)/run.log; \
	if [ $$status -ne 1 ]; then echo "test-mode-release-case: expected exit 1, got $$status"; exit 1; fi; \
	if [ -z "$(RELEASE_CASE_REGISTERS)" ]; then \
	    if ! grep -q 'test_mode_release seed 1: bench error: bench: rst_n released outside the test-mode window' \
	            $(RELEASE_CASE_DIR)/run.log; then \
	        echo "test-mode-release-case: the bench did not find the release outside its window"; exit 1; fi; \
	    echo "test-mode-release-case: the bench found the release at the edge outside its window"; exit 0; fi; \
	if ! grep -q 'test_mode_release seed 1: timing fault recovery at $(RELEASE_CASE_REGISTERS)\.' $(RELEASE_CASE_DIR)/run.log \
	        || ! grep -q 'test_mode_release seed 1: FAIL (.*timing faults' $(RELEASE_CASE_DIR)/run.log; then \
	    echo "test-mode-release-case: the release at the edge drew no recovery fault at $(RELEASE_CASE_REGISTERS)"; exit 1; fi; \
	echo "test-mode-release-case: the release at the edge drew recovery faults at $(RELEASE_CASE_REGISTERS)"

# Show that the ring-edge run fails on a ring_out register whose clear arc alone exceeds the interface's 3 ns
DELAY_CLEAR_CASE_DIR = build/delay_sim/clear_case
SLOW_CLEAR_NS = 3.5

delay-sim-clear-case: $(VIEW_SPEFS)
	rm -rf $(DELAY_CLEAR_CASE_DIR)
	mkdir -p $(DELAY_CLEAR_CASE_DIR)
	$(PYTHON) tests/cases/sdf_slow_clear.py --sdf $(VIEWS_DIR)/rank_match_slow.sdf --whole --delay-ns $(SLOW_CLEAR_NS) \
	    --out $(DELAY_CLEAR_CASE_DIR)/rank_match_slow.sdf
	DELAY_SIM_RUNS=ring_reset_edge DELAY_SIM_SEEDS=1 scripts/netlist_delay_sim.sh $(VIEWS_DIR)/rank_match.v \
	    $(DELAY_CLEAR_CASE_DIR)/rank_match_slow.sdf slow $(DELAY_CLEAR_CASE_DIR)/run > $(DELAY_CLEAR_CASE_DIR)/run.log 2>&1; \
	status=$$?; \
	cat $(DELAY_CLEAR_CASE_DIR)/run.log; \
	if [ $$status -ne 1 ]; then echo "delay-sim-clear-case: expected exit 1, got $$status"; exit 1; fi; \
	if ! grep -q 'bench error: ring_out still high 3.0 ns after ring_rst_n fell' $(DELAY_CLEAR_CASE_DIR)/run.log; then \
	    echo "delay-sim-clear-case: the slow clear of ring_out was not found"; exit 1; fi; \
	echo "delay-sim-clear-case: the slow clear of ring_out was found"

# Show which violations at flops without reset fail a run just after a reset falls
delay-reset-class-case:
	$(PYTHON) tests/cases/delay_reset_class.py --work build/delay_sim/reset_class_case
