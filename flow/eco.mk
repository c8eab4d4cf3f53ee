# Release 2.5: clock gates shut in reset, as an ECO on release 2.4's layout

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PNR = $(ECO_DIR)/pnr
ECO_PATCHES = eco/rtl.patch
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
	$(ECO_SIM_SOURCE) $(ECO_GATE_CHECK) RESET_X_OVERRIDE=tests/cases/reset_x_bad/output_stage.sv \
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
