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
