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

# FULL SIGN-OFF
# Both levels of release 1.0 from the committed files to GDS, the sign-off command at each level (the
# lane first, since the top reads its run), then the ECO of release 1.1 on the routed top and its own
# sign-off, the project's own scripts on both tops, and the hand-off views of release 1.1. It runs
# outside CI. Every step runs even after a failure, and the target fails if any step did. The record
# of figures is renewed by make signoff SIGNOFF_FLAGS=--record; a release run then compares with it.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = equivalence-final checks xcheck antenna-strict \
	equivalence-final-hst_top_eco checks-eco xcheck-eco antenna-strict-eco handoff handoff-check
ifneq ($(wildcard flow/flow.mk),)
signoff:
	$(MAKE) --no-print-directory macros
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory layout
	status=0; \
	signoff run signoff/hst_lane.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/hst_top.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-synth || status=1; \
	$(MAKE) --no-print-directory eco-layout || status=1; \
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

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants at both levels and on the ECO's patched sources, then the flow at full size as far
# as it goes, the gates on its layout, equivalence and the four-state reset check, the same for the ECO stage on the
# routed top, the early sign-off of each placed level, and each project check on its bad input.
.PHONY: ci ci-function ci-flow ci-early ci-bad check-withdrawn-bad
ci: ci-function ci-flow ci-early ci-bad

# Each project check fails once on its deliberate bad input.
ci-bad:
	$(MAKE) --no-print-directory check-withdrawn-bad
	$(MAKE) --no-print-directory xcheck-bad
	$(MAKE) --no-print-directory check-flow-bad
	$(MAKE) --no-print-directory pnr-check-case
	$(MAKE) --no-print-directory antenna-strict-bad

check-withdrawn-bad:
	! python3 scripts/check_withdrawn.py tests/cases/withdrawn_macro.v
	! python3 scripts/check_withdrawn.py tests/cases/withdrawn_shape.lef

ci-function: macros
	signoff run signoff/hst_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-hst_lane
	signoff run signoff/hst_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-hst_top
	$(MAKE) --no-print-directory eco-sources
	signoff run signoff/hst_top_eco.toml --only lock,design,bench,coverage,mutants,faults --out build/ci/signoff-hst_top_eco

ci-flow: macros
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory equivalence-final
	$(MAKE) --no-print-directory check-flow
	$(MAKE) --no-print-directory check-withdrawn
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory equivalence-eco
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory equivalence-final-hst_top_eco
	$(MAKE) --no-print-directory check-flow-eco
	$(MAKE) --no-print-directory xcheck-eco

ci-early:
	signoff run signoff/hst_lane.toml --early build/pnr/hst_lane/placed.def --out build/ci/early-hst_lane
	signoff run signoff/hst_top.toml --early build/pnr/hst_top/placed.def --out build/ci/early-hst_top

# PICTURES FOR THE RECORDS
PICTURE_LEFS = $(FLOW_CELL_LEFS)
.PHONY: run-pictures
run-pictures:
	QT_QPA_PLATFORM=offscreen PNR_DEF=build/pnr/hst_lane/final.def PNR_PICTURE=runs/hst_lane.png PNR_PICTURE_WIDTH=480 \
		PNR_LEFS="$(PICTURE_LEFS)" openroad -no_init -exit scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_DEF=build/pnr/hst_top/final.def PNR_PICTURE=runs/hst_top.png PNR_PICTURE_WIDTH=640 \
		PNR_LEFS="$(PICTURE_LEFS) build/pnr/hst_lane/views/hst_lane.lef" openroad -no_init -exit scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_DEF=build/pnr/hst_top_eco/final.def PNR_PICTURE=runs/hst_top_eco.png PNR_PICTURE_WIDTH=640 \
		PNR_LEFS="$(PICTURE_LEFS) build/pnr/hst_lane/views/hst_lane.lef" openroad -no_init -exit scripts/picture.tcl
