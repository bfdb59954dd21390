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

ifeq ($(wildcard flow/flow.mk),)
layout views signoff:
	@echo "$@: the layout flow (flow/flow.mk) is not in this checkout" >&2; exit 1
endif
-include flow/flow.mk
-include flow/start.mk

# FULL SIGN-OFF
# Both levels of release 3.2 from the committed files to GDS, and the start of the drop-in
# comparison, release 2.1 built from its commit. The sign-off command runs at each level (the lane
# first, since the top reads its run), then the project's own checks on the 3.2 layout and the 3.2
# hand-off views. It runs outside CI. Every step runs even after a failure, and the target fails
# if any step did. The record of figures is renewed by make signoff SIGNOFF_FLAGS=--record; a
# release run then compares with it.
SIGNOFF_FLAGS ?=
# The checks' make is named through a variable, so that make -n signoff prints the sign-off runs
# and the checks rather than running them: a recipe line that names $(MAKE) itself runs even then.
signoff_check = $(MAKE) --no-print-directory -k
SIGNOFF_CHECKS = equivalence-final checks clock-rise xcheck point-depths ring-reset-order partition-reset lane-shots \
	antenna-strict spare-report trunk-report masks-changed handoff handoff-check spare-report-covered-bad trunk-report-bad
ifneq ($(wildcard flow/flow.mk),)
signoff:
	$(MAKE) --no-print-directory macros
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory frozen-start
	status=0; \
	signoff run signoff/hst_lane.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/hst_top.toml $(SIGNOFF_FLAGS) || status=1; \
	for target in $(SIGNOFF_CHECKS); do \
	  $(signoff_check) $$target || status=1; \
	done; \
	exit $$status
endif

# FLOW GATE
# Constraints, macros, supplies, routing, the router's DRC report and slack at the slow and fast
# corners of each level's last layout; what signoff/pending lists is reported and passes.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_CELL_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(wildcard build/macros/lef/*.lef)
FLOW_SLOW_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(wildcard build/macros/lib/*_slow_1p08V_125C.lib)
FLOW_FAST_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(wildcard build/macros/lib/*_fast_1p32V_m55C.lib)
flow_def = $(firstword $(wildcard build/pnr/$(1)/final.def) build/pnr/$(1)/placed.def)
flow_drc = build/pnr/$(1)/reports/ihp-sg13g2/$(1)/base/5_route_drc.rpt
flow_gate = mkdir -p build/ci/flow-$(1) && FLOW_LEVEL=$(1) FLOW_OUT=build/ci/flow-$(1) FLOW_RC=$(FLOW_PLATFORM)/setRC.tcl \
	FLOW_LEFS="$(FLOW_CELL_LEFS) $(2)" FLOW_LIBS_slow="$(FLOW_SLOW_LIBS) $(3)" FLOW_LIBS_fast="$(FLOW_FAST_LIBS) $(4)" \
	FLOW_DEF=$(5) FLOW_SDC=$(6) FLOW_DRC_REPORT=$(7) FLOW_ROUTED=$(if $(findstring final.def,$(5)),1,0) \
	FLOW_SPEF=$(dir $(5))final.spef openroad -no_init -exit scripts/check_flow.tcl
FLOW_LANE_LEF = build/pnr/hst_lane/views/hst_lane.lef
FLOW_LANE_SLOW_LIB = build/pnr/hst_lane/views/hst_lane_slow.lib
FLOW_LANE_FAST_LIB = build/pnr/hst_lane/views/hst_lane_fast.lib

.PHONY: check-flow check-flow-bad
check-flow:
	$(call flow_gate,hst_lane,,,,$(call flow_def,hst_lane),constraints/hst_lane.func.sdc,$(call flow_drc,hst_lane))
	$(call flow_gate,hst_top,$(FLOW_LANE_LEF),$(FLOW_LANE_SLOW_LIB),$(FLOW_LANE_FAST_LIB),$(call flow_def,hst_top),constraints/hst_top.func.sdc,$(call flow_drc,hst_top))

# A constraint on a port that the lane lacks must fail the gate.
check-flow-bad:
	! ( $(call flow_gate,bad,,,,build/pnr/hst_lane/placed.def,tests/cases/flow_unmatched.sdc,) ) > build/ci/flow-bad.log 2>&1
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
	! ( $(call flow_gate,spef-bad,,,,$(FLOW_SPEF_BAD)/final.def,constraints/hst_lane.func.sdc,$(call flow_drc,hst_lane)) ) \
		> $(FLOW_SPEF_BAD).log 2>&1
	grep "check_flow: FAIL spef-bad_flow_parasitics: read_spef: 1 names not found, such as net $$(sed -n 2p $(FLOW_SPEF_BAD).nets)_absent$$" $(FLOW_SPEF_BAD).log
	grep "check_flow: FAIL spef-bad_flow_parasitics: 2 nets with a load lack parasitics" $(FLOW_SPEF_BAD).log > $(FLOW_SPEF_BAD).unannotated
	while read net; do grep -qF " $$net" $(FLOW_SPEF_BAD).unannotated || exit 1; done < $(FLOW_SPEF_BAD).nets
	! ( $(call flow_gate,spef-none,,,,$(FLOW_SPEF_NONE)/final.def,constraints/hst_lane.func.sdc,$(call flow_drc,hst_lane)) ) \
		> $(FLOW_SPEF_NONE).log 2>&1
	grep "check_flow: FAIL spef-none_flow_parasitics: routed layout without its SPEF" $(FLOW_SPEF_NONE).log
	@echo "check_flow: the lane with a bad SPEF and without one fails as it must"

# The routed lane with its router report given one marker, cut short inside that marker, or missing
# must fail the gate on the report.
FLOW_DRC_BAD = build/ci/flow-drc-bad
.PHONY: check-flow-drc-bad
check-flow-drc-bad:
	rm -f $(FLOW_DRC_BAD)/none.rpt
	python3 tests/cases/flow_drc_bad.py $(call flow_drc,hst_lane) $(FLOW_DRC_BAD) > $(FLOW_DRC_BAD).count
	! ( $(call flow_gate,drc-marker,,,,build/pnr/hst_lane/final.def,constraints/hst_lane.func.sdc,$(FLOW_DRC_BAD)/marker.rpt) ) \
		> $(FLOW_DRC_BAD)/marker.log 2>&1
	grep "check_flow: FAIL drc-marker_flow_drc: $$(cat $(FLOW_DRC_BAD).count) router DRC markers in $(FLOW_DRC_BAD)/marker.rpt$$" \
		$(FLOW_DRC_BAD)/marker.log
	! ( $(call flow_gate,drc-cut,,,,build/pnr/hst_lane/final.def,constraints/hst_lane.func.sdc,$(FLOW_DRC_BAD)/cut.rpt) ) \
		> $(FLOW_DRC_BAD)/cut.log 2>&1
	grep "check_flow: FAIL drc-cut_flow_drc: $(FLOW_DRC_BAD)/cut.rpt: 1 lines not read" $(FLOW_DRC_BAD)/cut.log
	! ( $(call flow_gate,drc-none,,,,build/pnr/hst_lane/final.def,constraints/hst_lane.func.sdc,$(FLOW_DRC_BAD)/none.rpt) ) \
		> $(FLOW_DRC_BAD)/none.log 2>&1
	grep "check_flow: FAIL drc-none_flow_drc: router DRC report $(FLOW_DRC_BAD)/none.rpt is missing" $(FLOW_DRC_BAD)/none.log
	@echo "check_flow: the lane with a router DRC marker, a report cut short and no report fails as it must"

# The routed lane under a hold uncertainty of 0.5 ns must fail hold at the fast corner.
FLOW_HOLD_BAD = build/ci/flow-hold-bad
.PHONY: check-flow-hold-bad
check-flow-hold-bad:
	! ( $(call flow_gate,hold-bad,,,,build/pnr/hst_lane/final.def,tests/cases/flow_hold_fast.sdc,$(call flow_drc,hst_lane)) ) \
		> $(FLOW_HOLD_BAD).log 2>&1
	grep "check_flow: FAIL hold-bad_flow_hold_fast: worst hold slack at fast -" $(FLOW_HOLD_BAD).log
	grep "check_flow: hold-bad slow worst" $(FLOW_HOLD_BAD).log
	@echo "check_flow: the lane under a large hold uncertainty fails hold at fast as it must"

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants at both levels, the top's faults and its point path depths; the
# flow at full size through detailed routing with the spare cells, its floorplan check and the gates on its layout,
# the spare report, the trunk report on the flow's own extraction, equivalence and the four-state
# reset check; the early sign-off of each placed level, and each project check on its bad input.
# The drop-in start of release 2.1, and the bad cases that read its layouts, are left to make
# signoff.
.PHONY: ci ci-function ci-flow ci-early ci-bad check-withdrawn-bad
ci: ci-function ci-flow ci-early ci-bad

# Each project check fails once on its deliberate bad input.
ci-bad:
	$(MAKE) --no-print-directory check-withdrawn-bad
	$(MAKE) --no-print-directory xcheck-bad
	$(MAKE) --no-print-directory check-flow-bad
	$(MAKE) --no-print-directory check-flow-spef-bad
	$(MAKE) --no-print-directory check-flow-drc-bad
	$(MAKE) --no-print-directory check-flow-hold-bad
	$(MAKE) --no-print-directory pnr-check-case
	$(MAKE) --no-print-directory antenna-strict-bad
	$(MAKE) --no-print-directory spare-report-bad
	$(MAKE) --no-print-directory reset-window-bad
	$(MAKE) --no-print-directory point-depths-bad
	$(MAKE) --no-print-directory ring-reset-order-bad
	$(MAKE) --no-print-directory partition-reset-bad
	$(MAKE) --no-print-directory lane-shots-bad
	$(MAKE) --no-print-directory base-layers-bad
	$(MAKE) --no-print-directory spare-report-place-bad
	$(MAKE) --no-print-directory trunk-spacing-bad

check-withdrawn-bad:
	! python3 scripts/check_withdrawn.py tests/cases/withdrawn_macro.v
	! python3 scripts/check_withdrawn.py tests/cases/withdrawn_shape.lef

ci-function: macros
	signoff run signoff/hst_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-hst_lane
	signoff run signoff/hst_top.toml --only lock,design,bench,coverage,mutants,faults --out build/ci/signoff-hst_top
	$(MAKE) --no-print-directory point-depths
	$(MAKE) --no-print-directory ring-reset-order
	$(MAKE) --no-print-directory partition-reset
	$(MAKE) --no-print-directory lane-shots

ci-flow: macros
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory equivalence-final
	$(MAKE) --no-print-directory check-flow
	$(MAKE) --no-print-directory check-withdrawn
	$(MAKE) --no-print-directory spare-report
	$(MAKE) --no-print-directory trunk-report TRUNK_SPEF=build/pnr/hst_top/final.spef
	$(MAKE) --no-print-directory xcheck

ci-early:
	signoff run signoff/hst_lane.toml --early build/pnr/hst_lane/placed.def --out build/ci/early-hst_lane
	signoff run signoff/hst_top.toml --early build/pnr/hst_top/placed.def --out build/ci/early-hst_top

# PICTURES FOR THE RECORDS
# The top's pictures draw the clock trunk's cells and nets, and the leaf, SRAM and ring nets behind
# the taps, over the spare clusters.
PICTURE_LEFS = $(FLOW_CELL_LEFS)
PICTURE_TRUNK = build/pnr/hst_top/trunk_picture.txt
.PHONY: run-pictures
run-pictures:
	python3 -c 'import json, sys; trunk = json.load(open(sys.argv[1]))["trunk"]; \
		cells = [c["name"] for c in trunk["cells"]]; \
		nets = sorted({n for c in trunk["cells"] for n in (c["input"], c["output"])}); \
		print("\n".join(["inst " + c for c in cells] + ["net " + n for n in nets]))' \
		build/pnr/hst_top/plan/plan.json > $(PICTURE_TRUNK)
	QT_QPA_PLATFORM=offscreen PNR_DEF=build/pnr/hst_lane/final.def PNR_PICTURE=runs/hst_lane.png PNR_PICTURE_WIDTH=480 \
		PNR_LEFS="$(PICTURE_LEFS)" openroad -no_init -exit scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_DEF=build/pnr/hst_top/final.def PNR_PICTURE=runs/hst_top.png PNR_PICTURE_WIDTH=640 \
		PNR_PICTURE_STRIP=runs/hst_top_strip.png PNR_PICTURE_STRIP_WIDTH=1600 PNR_PICTURE_CHANGES=$(PICTURE_TRUNK) \
		PNR_LEFS="$(PICTURE_LEFS) build/pnr/hst_lane/views/hst_lane.lef" openroad -no_init -exit scripts/picture.tcl
