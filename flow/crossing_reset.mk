# Control crossings under skewed reset clears

CROSSING_RESET_PERIODS := $(foreach grade,$(SPEED_GRADES),$(shell $(PYTHON) scripts/grade_design.py --grade $(grade) --print-period))
CROSSING_RESET_RUNS = PERIODS="$(CROSSING_RESET_PERIODS)" SEEDS="1 2"
CROSSING_RESET_CASE_LOG = build/crossing_reset_case.log

.PHONY: eco-crossing-reset crossing-reset-case

# Run the bench on the patched copy
eco-crossing-reset: $(ECO_SRC)/design.json
	$(ECO_SIM_SOURCE) $(CROSSING_RESET_RUNS) RUN_NAME=eco_crossing_reset scripts/crossing_reset.sh

# Show that the bench fails on release 2.4's RTL in every run, and list the failing cases
crossing-reset-case:
	@mkdir -p build
	$(CROSSING_RESET_RUNS) RUN_NAME=crossing_reset_case scripts/crossing_reset.sh > $(CROSSING_RESET_CASE_LOG) 2>&1; \
	status=$$?; \
	grep -E '^crossing_reset_case: |^crossing_reset: .* by phase|^ +[0-9]+\. case ' $(CROSSING_RESET_CASE_LOG); \
	runs=$$(grep -c '^crossing_reset_case: clk .*: \(pass\|FAIL\) in ' $(CROSSING_RESET_CASE_LOG)); \
	failed=$$(grep -c '^crossing_reset_case: clk .*: FAIL in ' $(CROSSING_RESET_CASE_LOG)); \
	verdicts=$$(grep -c '^CROSSING RESET FAIL$$' $(CROSSING_RESET_CASE_LOG)); \
	if [ $$status -ne 1 ] || [ $$runs -eq 0 ] || [ $$failed -ne $$runs ] || [ $$verdicts -ne $$runs ]; then \
	    echo "crossing-reset-case: expected CROSSING RESET FAIL and exit 1 in every run, got exit $$status and $$failed of $$runs failing"; \
	    exit 1; \
	fi; \
	echo "crossing-reset-case: release 2.4's RTL failed the bench in $$failed of $$runs runs"
