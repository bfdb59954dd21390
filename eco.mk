# RELEASE 1.1: THE EMPTY-POINT ECO
# rtl/, tb/ and model/ stay at release 1.0. The change stands as patches in eco/empty_point/, applied
# here to a copy in the build folder; the patched model then writes the patched bench's cases, and
# design.json is rewritten to name the copy. The copy is made again whenever a patch or a source
# changes.
ECO_NAME = empty_point
ECO_DIR = build/eco/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_INPUTS = $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv model/*.py) $(ECO_PATCHES) design.json scripts/eco_design.py

.PHONY: eco-sources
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
# The patched RTL through the release's synthesis script: the ECO's reference netlist.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_RTL = $(ECO_SRC)/rtl
eco_patched = SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_DIR=$(ECO_RTL)

.PHONY: eco-synth equivalence-eco equivalence-final-hst_top_eco
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth-top $(eco_patched)

# Stops with the missing files and where they come from. $(1): files, $(2): their source
eco_needs = status=0; for file in $(1); do \
	[ -e "$$file" ] || { echo "$@: $$file is missing; $(2)" >&2; status=1; }; done; [ $$status -eq 0 ]

# EQUIVALENCE
# The patched netlist, and the routed netlist of the ECO layout, each against the patched RTL.
ECO_LAYOUT = build/pnr/hst_top_eco
equivalence-eco: eco-synth
	$(MAKE) --no-print-directory equivalence-top $(eco_patched) EQUIVALENCE_DIR=$(ECO_DIR)/equivalence

equivalence-final-hst_top_eco: eco-sources
	@$(call eco_needs,$(ECO_SYNTH_DIR)/hst_top/synth.v,make eco-synth writes it)
	@$(call eco_needs,$(ECO_LAYOUT)/final.def,make eco-layout writes it)
	$(MAKE) --no-print-directory equivalence-final-hst_top $(eco_patched) \
		EQUIVALENCE_FINAL_DIR=$(ECO_DIR)/equivalence_final EQUIVALENCE_LAYOUT=$(ECO_LAYOUT)

# PROJECT CHECKS ON THE ECO LAYOUT
# The release's checks on the ECO top and its own sign-off run, with the lanes as released: scan
# shift, flat timing, clock arrival and the targets, each also on its own as NAME-eco.
ECO_RUN = $(CHECK_SIGNOFF_DIR)/hst_top_eco
ECO_CHECK_DIR ?= $(ECO_DIR)/checks
ECO_CHECKS = CHECK_DIR=$(ECO_CHECK_DIR) CHECK_TOP_RUN=hst_top_eco CHECK_STAGE=final CHECK_TOP_DEF=$(ECO_LAYOUT)/final.def
ECO_RUN_FILES = $(ECO_RUN)/layout/final.v $(ECO_RUN)/report.json $(ECO_RUN)/parasitics/*slow*.spef \
	$(ECO_RUN)/parasitics/*fast*.spef
LANE_RUN = $(CHECK_SIGNOFF_DIR)/hst_lane
LANE_RUN_FILES = $(LANE_RUN)/layout/final.v $(LANE_RUN)/report.json $(LANE_RUN)/parasitics/*slow*.spef \
	$(LANE_RUN)/parasitics/*fast*.spef

.PHONY: checks-eco scan-check-eco flat-timing-eco clock-arrival-eco check-targets-eco xcheck-eco antenna-strict-eco
checks-eco scan-check-eco flat-timing-eco clock-arrival-eco check-targets-eco: %-eco:
	@$(call eco_needs,$(ECO_LAYOUT)/final.def,make eco-layout writes it)
	@$(call eco_needs,$(ECO_RUN_FILES),signoff run signoff/hst_top_eco.toml writes it)
	@$(call eco_needs,$(LANE_RUN_FILES),signoff run signoff/hst_lane.toml writes it)
	$(MAKE) --no-print-directory $* $(ECO_CHECKS)

# The four-state testbench runs from the patched copy, where the patches leave it as released.
xcheck-eco: eco-sources
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO_RTL) XCHECK_TB=$(ECO_SRC)/tb XCHECK_OUT=$(ECO_DIR)/xcheck

# The ECO top's GDS holds the lanes, so one run covers both sides of each lane edge.
antenna-strict-eco: CHECK_DIR = $(ECO_CHECK_DIR)
antenna-strict-eco:
	@$(call eco_needs,$(ECO_LAYOUT)/final.gds,make eco-layout writes it)
	$(call antenna_strict,hst_top_eco,hst_top)
