# RELEASE 2.1: THE FORCED-RELEASE FLAG
# rtl/, tb/ and model/ stay at release 2.0. The change stands as patches in eco/forced_flag/, which
# are applied here to a copy in the build folder. The patched model then writes the patched bench's
# cases into the copy, and design.json is rewritten to name the copy. The copy is made again
# whenever a patch or a source changes.
ECO_NAME = forced_flag
ECO_DIR ?= build/eco/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_INPUTS = $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv model/*.py) $(ECO_PATCHES) design.json scripts/eco_design.py

.PHONY: eco-sources eco-synth equivalence-eco xcheck-eco
eco-sources: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "eco-sources: $$patch"; \
		patch --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; \
	done
	python3 $(ECO_SRC)/model/gen_cases.py
	python3 scripts/eco_design.py design.json $(ECO_SRC) --out $@

# PATCHED SYNTHESIS
# The patched RTL through the release's synthesis script, which gives the ECO's reference netlist.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_RTL = $(ECO_SRC)/rtl
eco_patched = SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_DIR=$(ECO_RTL)

eco-synth: eco-sources
	$(MAKE) --no-print-directory synth-top $(eco_patched)

# EQUIVALENCE
equivalence-eco: eco-synth
	$(MAKE) --no-print-directory equivalence-top $(eco_patched) EQUIVALENCE_DIR=$(ECO_DIR)/equivalence

# FOUR-STATE RESET CHECK
# The four-state testbench runs from the patched copy.
xcheck-eco: eco-sources
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO_RTL) XCHECK_TB=$(ECO_SRC)/tb XCHECK_OUT=$(ECO_DIR)/xcheck
