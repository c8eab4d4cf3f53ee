# Power breakdown of the sign-off runs

POWER_DIR = build/power
POWER_CASE_DIR = $(POWER_DIR)/case
POWER_RUNS ?= $(addprefix build/signoff/,$(GRADE_CONFIGS))
POWER_GROUPS ?=
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py $(if $(POWER_GROUPS),--groups $(POWER_GROUPS))

.PHONY: power-breakdown power-breakdown-case

# Break down each grade's run of make signoff-run and signoff-run-166, in the order of the grades
power-breakdown:
	@mkdir -p $(POWER_DIR)
	set -- $(POWER_RUNS); \
	for grade in $(SPEED_GRADES); do \
	    if [ -z "$$1" ]; then echo "power-breakdown: no run folder for grade $$grade"; exit 1; fi; \
	    $(POWER_BREAKDOWN) --run $$1 --tsv $(POWER_DIR)/tables_$$grade > $(POWER_DIR)/breakdown_$$grade.txt.part; \
	    status=$$?; \
	    if [ $$status -ne 0 ]; then cat $(POWER_DIR)/breakdown_$$grade.txt.part; exit 1; fi; \
	    mv $(POWER_DIR)/breakdown_$$grade.txt.part $(POWER_DIR)/breakdown_$$grade.txt; \
	    echo "power-breakdown: wrote $(POWER_DIR)/breakdown_$$grade.txt from $$1"; \
	    shift; \
	done

# Show that the breakdown fails on an activity line cut short and on a run without its instance power
power-breakdown-case:
	@mkdir -p $(POWER_CASE_DIR)
	$(POWER_BREAKDOWN) --run tests/cases/power_run_damaged > $(POWER_CASE_DIR)/damaged.log; \
	status=$$?; cat $(POWER_CASE_DIR)/damaged.log; \
	if [ $$status -ne 1 ] || ! grep -qF "FAIL tests/cases/power_run_damaged/activity/activity.tcl:11: unparsed line" \
	        $(POWER_CASE_DIR)/damaged.log; then \
	    echo "power-breakdown-case: the damaged activity line was not found"; exit 1; fi; \
	echo "power-breakdown-case: the damaged activity line was found"
	$(POWER_BREAKDOWN) --run tests/cases/power_run_missing > $(POWER_CASE_DIR)/missing.log; \
	status=$$?; cat $(POWER_CASE_DIR)/missing.log; \
	if [ $$status -ne 1 ] || ! grep -qF "FAIL tests/cases/power_run_missing/power/instances.tsv: missing" \
	        $(POWER_CASE_DIR)/missing.log; then \
	    echo "power-breakdown-case: the missing instance power was not found"; exit 1; fi; \
	echo "power-breakdown-case: the missing instance power was found"

# Power with no column flowing and in reset, by unit, beside the workload's
# The sign-off's power check reads windows of an own bench's run on the final
# layout: mid-row at the full column rate, idle after the row has drained, and
# with the core reset asserted. Each grade's whole sign-off run gives the
# workload's figure and the layout's figures, so this runs after both.
STATE_DIR = build/power_states
STATES = stream idle reset
STATE_BENCH = tests/cases/power_states_tb.sv

$(STATE_DIR)/design_%.json: design.json constraints/grades.tcl scripts/grade_design.py $(STATE_BENCH)
	$(PYTHON) scripts/grade_design.py --grade $* --bench $(STATE_BENCH) --plusargs "+seed=1" --out $@

.PHONY: power-states power-states-case

power-states: gds $(foreach grade,$(SPEED_GRADES),$(STATE_DIR)/design_$(grade).json)
	@mkdir -p $(STATE_DIR)
	for config in $(GRADE_CONFIGS); do \
	    for state in $(STATES); do \
	        echo "power-states: $$config, $$state"; \
	        signoff run signoff/$${config}_states.toml -D state=$$state --only power -j 4 \
	            --out build/signoff/$${config}_state_$$state > $(STATE_DIR)/$${config}_$$state.log 2>&1; \
	        status=$$?; tail -n 4 $(STATE_DIR)/$${config}_$$state.log; \
	        [ $$status -eq 0 ] || exit 1; \
	        $(POWER_BREAKDOWN) --run build/signoff/$${config}_state_$$state --layout-run build/signoff/$$config \
	            --tsv $(STATE_DIR)/tables_$${config}_$$state > $(STATE_DIR)/breakdown_$${config}_$$state.txt || \
	            { tail -n 3 $(STATE_DIR)/breakdown_$${config}_$$state.txt; exit 1; }; \
	    done; \
	    $(POWER_BREAKDOWN) --run build/signoff/$$config --tsv $(STATE_DIR)/tables_$${config}_workload \
	        > $(STATE_DIR)/breakdown_$${config}_workload.txt || \
	        { tail -n 3 $(STATE_DIR)/breakdown_$${config}_workload.txt; exit 1; }; \
	done
	set -- $(GRADE_CONFIGS); \
	configs=""; \
	for grade in $(SPEED_GRADES); do configs="$$configs --config $$1:$$grade"; shift; done; \
	$(PYTHON) scripts/power_states.py --tables-dir $(STATE_DIR) $$configs > $(STATE_DIR)/states.txt; \
	status=$$?; cat $(STATE_DIR)/states.txt; exit $$status

# Show that the table fails where a state's power was read over the whole run
power-states-case:
	@mkdir -p $(STATE_DIR)/case
	$(PYTHON) tests/cases/power_states_unwindowed.py --out $(STATE_DIR)/case
	$(PYTHON) scripts/power_states.py --signoff-dir $(STATE_DIR)/case/signoff --tables-dir $(STATE_DIR)/case/tables \
	    --config rank_match:133 > $(STATE_DIR)/case/unwindowed.log; \
	status=$$?; cat $(STATE_DIR)/case/unwindowed.log; \
	if [ $$status -ne 1 ] || ! grep -qF "rank_match_state_idle/report.json: the power check read the whole run, not the idle window" \
	        $(STATE_DIR)/case/unwindowed.log; then \
	    echo "power-states-case: the unwindowed idle run was not found"; exit 1; fi; \
	echo "power-states-case: the unwindowed idle run was found"
