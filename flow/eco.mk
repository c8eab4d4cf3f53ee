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
