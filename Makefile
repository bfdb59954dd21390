.PHONY: all macros check-withdrawn layout views signoff
all: synth

macros: build/macros/manifest.json
build/macros/manifest.json: scripts/make_macros.py
	python3 scripts/make_macros.py

check-withdrawn: build/macros/manifest.json
	python3 scripts/check_withdrawn.py build/macros $(wildcard build/synth/*/synth.v)

include tools/synth.mk
include tools/sim.mk
include checks.mk
include eco.mk

ifeq ($(wildcard flow/flow.mk),)
layout views signoff:
	@echo "$@: the layout flow (flow/flow.mk) is not in this checkout" >&2; exit 1
endif
-include flow/flow.mk
-include flow/start.mk

# FULL SIGN-OFF
# Both levels of release 2.0 from the committed files to GDS and the start of the drop-in comparison
# built from release 1.1's commit; then release 2.1: the 2.0 layouts checked against the recorded base
# layers of release 2.0, the patched sources and their synthesis, and the metal-only ECO stage on the
# routed 2.0 top. The sign-off command runs at each level (the lane first, since the tops read its
# run), on the 2.0 top and on the ECO top, then the project's own checks on the 2.1 layout, the
# spare report of each level and the 2.1 hand-off views. It runs outside CI. Every step runs even
# after a failure, and the target fails if any step did. The record of figures is renewed by make
# signoff SIGNOFF_FLAGS=--record; a release run then compares with it.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = equivalence-final equivalence-final-hst_top_eco checks-eco xcheck-eco antenna-strict-eco \
	spare-report spare-report-eco masks-changed-eco handoff handoff-check
ifneq ($(wildcard flow/flow.mk),)
signoff:
	$(MAKE) --no-print-directory macros
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory frozen-start
	status=0; \
	$(MAKE) --no-print-directory base-layers-check || status=1; \
	$(MAKE) --no-print-directory eco-synth || status=1; \
	$(MAKE) --no-print-directory eco-layout || status=1; \
	signoff run signoff/hst_lane.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/hst_top.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/hst_top_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	for target in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -k $$target || status=1; \
	done; \
	exit $$status
endif

# FLOW GATE
# Constraints, macros, supplies, routing and slack of each level's last layout; what signoff/pending
# lists is reported and passes.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_CELL_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(wildcard build/macros/lef/*.lef)
FLOW_SLOW_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(wildcard build/macros/lib/*_slow_1p08V_125C.lib)
flow_def = $(firstword $(wildcard build/pnr/$(1)/final.def) build/pnr/$(1)/placed.def)
flow_gate = mkdir -p build/ci/flow-$(1) && FLOW_LEVEL=$(1) FLOW_OUT=build/ci/flow-$(1) FLOW_RC=$(FLOW_PLATFORM)/setRC.tcl \
	FLOW_LEFS="$(FLOW_CELL_LEFS) $(2)" FLOW_LIBS="$(FLOW_SLOW_LIBS) $(3)" FLOW_DEF=$(4) FLOW_SDC=$(5) \
	FLOW_ROUTED=$(if $(findstring final.def,$(4)),1,0) FLOW_SPEF=$(dir $(4))final.spef openroad -no_init -exit scripts/check_flow.tcl
FLOW_LANE_LEF = build/pnr/hst_lane/views/hst_lane.lef
FLOW_LANE_LIB = build/pnr/hst_lane/views/hst_lane_slow.lib

.PHONY: check-flow check-flow-eco check-flow-bad
check-flow:
	$(call flow_gate,hst_lane,,,$(call flow_def,hst_lane),constraints/hst_lane.func.sdc)
	$(call flow_gate,hst_top,$(FLOW_LANE_LEF),$(FLOW_LANE_LIB),$(call flow_def,hst_top),constraints/hst_top.func.sdc)

# The ECO top is held to the same gate.
check-flow-eco:
	@$(call eco_needs,$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.spef,make eco-layout writes it)
	$(call flow_gate,hst_top_eco,$(FLOW_LANE_LEF),$(FLOW_LANE_LIB),$(ECO_LAYOUT)/final.def,constraints/hst_top.func.sdc)

# A constraint on a port that the lane lacks must fail the gate.
check-flow-bad:
	! ( $(call flow_gate,bad,,,build/pnr/hst_lane/placed.def,tests/cases/flow_unmatched.sdc) ) > build/ci/flow-bad.log 2>&1
	@grep 'check_flow: FAIL' build/ci/flow-bad.log

# A routed lane whose SPEF lacks one net's section and names a net that the lane lacks must fail
# the gate on both nets, and so must the same lane without its SPEF.
FLOW_SPEF_BAD = build/ci/flow-spef-bad
FLOW_SPEF_NONE = build/ci/flow-spef-none
.PHONY: check-flow-spef-bad
check-flow-spef-bad:
	mkdir -p $(FLOW_SPEF_BAD) $(FLOW_SPEF_NONE)
	ln -sf $(abspath build/pnr/hst_lane/final.def) $(FLOW_SPEF_BAD)/final.def
	ln -sf $(abspath build/pnr/hst_lane/final.def) $(FLOW_SPEF_NONE)/final.def
	rm -f $(FLOW_SPEF_NONE)/final.spef
	python3 tests/cases/flow_spef_bad.py build/pnr/hst_lane/final.spef $(FLOW_SPEF_BAD)/final.spef > $(FLOW_SPEF_BAD).nets
	! ( $(call flow_gate,spef-bad,,,$(FLOW_SPEF_BAD)/final.def,constraints/hst_lane.func.sdc) ) > $(FLOW_SPEF_BAD).log 2>&1
	grep "check_flow: FAIL spef-bad_flow_parasitics: read_spef: 1 names not found, such as net $$(sed -n 2p $(FLOW_SPEF_BAD).nets)_absent$$" $(FLOW_SPEF_BAD).log
	grep "check_flow: FAIL spef-bad_flow_parasitics: 2 nets with a load lack parasitics" $(FLOW_SPEF_BAD).log > $(FLOW_SPEF_BAD).unannotated
	while read net; do grep -qF " $$net" $(FLOW_SPEF_BAD).unannotated || exit 1; done < $(FLOW_SPEF_BAD).nets
	! ( $(call flow_gate,spef-none,,,$(FLOW_SPEF_NONE)/final.def,constraints/hst_lane.func.sdc) ) > $(FLOW_SPEF_NONE).log 2>&1
	grep "check_flow: FAIL spef-none_flow_parasitics: routed layout without its SPEF" $(FLOW_SPEF_NONE).log
	@echo "check_flow: the lane with a bad SPEF and without one fails as it must"

# CONTINUOUS INTEGRATION
# The bench, coverage and faults at both levels and on the patched sources of release 2.1, with
# the lane's mutants and the top's on the patched sources, which hold release 2.0's top as well;
# then the flow at full size through detailed routing with the spare cells, the gates on its
# layout, the spare report, equivalence and the four-state reset check; the ECO stage of release
# 2.1 on the routed top with its base-layer check, its gate, its equivalence and its spare report;
# the early sign-off of each placed level, and each project check on its bad input.
.PHONY: ci ci-function ci-flow ci-early ci-bad check-withdrawn-bad
ci: ci-function ci-flow ci-early ci-bad

# Each project check fails once on its deliberate bad input.
ci-bad:
	$(MAKE) --no-print-directory check-withdrawn-bad
	$(MAKE) --no-print-directory xcheck-bad
	$(MAKE) --no-print-directory check-flow-bad
	$(MAKE) --no-print-directory check-flow-spef-bad
	$(MAKE) --no-print-directory pnr-check-case
	$(MAKE) --no-print-directory antenna-strict-bad
	$(MAKE) --no-print-directory spare-report-bad
	$(MAKE) --no-print-directory reset-window-bad
	$(MAKE) --no-print-directory base-layers-bad
	$(MAKE) --no-print-directory eco-layout-bad
	$(MAKE) --no-print-directory eco-paths-bad

check-withdrawn-bad:
	! python3 scripts/check_withdrawn.py tests/cases/withdrawn_macro.v
	! python3 scripts/check_withdrawn.py tests/cases/withdrawn_shape.lef

ci-function: macros
	signoff run signoff/hst_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-hst_lane
	signoff run signoff/hst_top.toml --only lock,design,bench,coverage,faults --out build/ci/signoff-hst_top
	$(MAKE) --no-print-directory eco-sources
	signoff run signoff/hst_top_eco.toml --only lock,design,bench,coverage,mutants,faults --out build/ci/signoff-hst_top_eco

ci-flow: macros
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory equivalence-final
	$(MAKE) --no-print-directory check-flow
	$(MAKE) --no-print-directory check-withdrawn
	$(MAKE) --no-print-directory spare-report SPARE_STAGE=placed
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory equivalence-eco
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory equivalence-final-hst_top_eco
	$(MAKE) --no-print-directory check-flow-eco
	$(MAKE) --no-print-directory spare-report-eco
	$(MAKE) --no-print-directory xcheck-eco

ci-early:
	signoff run signoff/hst_lane.toml --early build/pnr/hst_lane/placed.def --out build/ci/early-hst_lane
	signoff run signoff/hst_top.toml --early build/pnr/hst_top/placed.def --out build/ci/early-hst_top

# PICTURES FOR THE RECORDS
# The ECO top's pictures draw the spares used and the nets routed over the spare clusters.
PICTURE_LEFS = $(FLOW_CELL_LEFS)
.PHONY: run-pictures
run-pictures:
	QT_QPA_PLATFORM=offscreen PNR_DEF=build/pnr/hst_lane/final.def PNR_PICTURE=runs/hst_lane.png PNR_PICTURE_WIDTH=480 \
		PNR_LEFS="$(PICTURE_LEFS)" openroad -no_init -exit scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_DEF=build/pnr/hst_top/final.def PNR_PICTURE=runs/hst_top.png PNR_PICTURE_WIDTH=640 \
		PNR_PICTURE_STRIP=runs/hst_top_strip.png PNR_PICTURE_STRIP_WIDTH=1600 \
		PNR_LEFS="$(PICTURE_LEFS) build/pnr/hst_lane/views/hst_lane.lef" openroad -no_init -exit scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_DEF=build/pnr/hst_top_eco/final.def PNR_PICTURE=runs/hst_top_eco.png PNR_PICTURE_WIDTH=640 \
		PNR_PICTURE_STRIP=runs/hst_top_eco_strip.png PNR_PICTURE_STRIP_WIDTH=1600 \
		PNR_PICTURE_CHANGES=build/pnr/hst_top_eco/results/ihp-sg13g2/hst_top/base/eco_picture.txt \
		PNR_LEFS="$(PICTURE_LEFS) build/pnr/hst_lane/views/hst_lane.lef" openroad -no_init -exit scripts/picture.tcl
