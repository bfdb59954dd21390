# RELEASE 2.1: METAL-ONLY ECO ON THE ROUTED TOP OF RELEASE 2.0
# The stage starts from the 2.0 top's final database in the same build and writes its own folder,
# build/pnr/hst_top_eco, with the files that the 2.0 top's folder holds. The top's settings are
# read as they are; only the work folder differs.
ECO_PNR ?= $(PNR_DIR)/hst_top_eco
ECO_RESULTS = $(ECO_PNR)/results/ihp-sg13g2/hst_top/base
# The KLayout technology of the 2.0 top names its technology LEF relative to the DEF's folder, so
# the ECO's folder gets a copy of both.
ECO_OBJECTS = $(ECO_PNR)/objects/ihp-sg13g2/hst_top/base
ECO_START = $(call pnr_results,hst_top)/6_final.odb
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/hst_top/config.mk WORK_HOME=$(ECO_PNR) \
	PROJECT_DIR=$(PROJECT_DIR) PNR_DIR=$(PNR_DIR) PNR_PLAN_DIR=$(PNR_DIR)/hst_top/plan MACRO_DIR=$(MACRO_DIR) \
	NUM_CORES=$(PNR_THREADS) $(PNR_TOOL_VARS)

.PHONY: eco-step
eco-step:
	$(eco_flow) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=$(basename $(notdir $(ECO_SCRIPT))) \
		ECO_START=$(ECO_START) ECO_OUT=$(ECO_RESULTS)

# THE STAGE
# The edit on the spares, the hold cells taken from them and the route of the changed nets run in
# one session, which writes the database, DEF, netlist and parasitics only once the route is clean
# and complete and the change meets timing with the flow's constraints. The endpoints that the
# change reaches are then timed on the start and on the result in each mode, and the result is
# taken back if any misses. The GDS, the timing report and the picture are made as for the 2.0
# top, and the spares used and pins reconnected are kept beside them.
# The start's DEF and GDS, from the same run as its database, are first held to the base layers
# recorded from the release build of 2.0.
ECO_BASE_DEF ?= $(PNR_DIR)/hst_top/final.def
ECO_BASE_GDS ?= $(PNR_DIR)/hst_top/final.gds

.PHONY: eco-layout eco-layout-bad
eco-layout: $(ECO_PNR)/final.def

$(ECO_PNR)/final.def: $(ECO_START) $(ECO_BASE_DEF) $(ECO_BASE_GDS) $(wildcard $(PROJECT_DIR)/flow/base_layers/*.tsv) $(PROJECT_DIR)/flow/eco_forced_flag.tcl $(PROJECT_DIR)/flow/eco_procs.tcl \
		$(PROJECT_DIR)/flow/eco_report.tcl $(PROJECT_DIR)/flow/eco_paths.py \
		$(PROJECT_DIR)/flow/hst_top/config.mk $(PROJECT_DIR)/flow/common.mk $(PROJECT_DIR)/constraints/hst_top.func.sdc
	rm -rf $(ECO_RESULTS) $(ECO_PNR)/final.*
	mkdir -p $(ECO_RESULTS)
	$(MAKE) --no-print-directory base-layers-check LEVEL=hst_top DEF=$(ECO_BASE_DEF) GDS=$(ECO_BASE_GDS) \
		BASE_LAYERS_DIR=$(ECO_PNR)/start || { echo "eco-layout: FAIL the start is not the recorded release 2.0" >&2; exit 1; }
	$(eco_flow) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_forced_flag.tcl RUN_LOG_NAME_STEM=eco_forced_flag \
		ECO_START=$(ECO_START) ECO_OUT=$(ECO_RESULTS) > $(ECO_PNR)/eco.log 2>&1 || \
		{ grep 'eco: FAIL\|Error' $(ECO_PNR)/eco.log; exit 1; }
	grep '^eco: \(routed\|final\|design\|router\|spare\|hold\|[0-9]* endpoints\)' $(ECO_PNR)/eco.log
	cp $(ECO_RESULTS)/eco_changes.txt $(ECO_RESULTS)/eco_spares.txt $(ECO_PNR)/
	mkdir -p $(ECO_OBJECTS)
	cp $(PNR_DIR)/hst_top/objects/ihp-sg13g2/hst_top/base/klayout.lyt \
		$(PNR_DIR)/hst_top/objects/ihp-sg13g2/hst_top/base/klayout_tech.lef $(ECO_OBJECTS)/
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/flow/merge_gds.py --def $(ECO_RESULTS)/6_final.def \
		--tech $(ECO_OBJECTS)/klayout.lyt --top hst_top \
		--gds $(PNR_CELL_GDS) $(PNR_DIR)/hst_lane/views/hst_lane.gds --allow-empty '$(PNR_GDS_EMPTY)' \
		--out $(ECO_PNR)/final.gds
	$(eco_flow) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=report_route \
		PNR_REPORT=$(ECO_PNR)/final.rpt
	for mode in func shift; do \
		for side in before after; do \
			database=$(ECO_START); [ $$side = after ] && database=$(ECO_RESULTS)/6_final.odb; \
			$(eco_flow) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=eco_report_$${mode}_$$side \
				HST_SDC_FILE=$(PROJECT_DIR)/constraints/hst_top.$$mode.sdc ECO_REPORT_DB=$$database \
				ECO_ENDPOINTS=$(ECO_RESULTS)/eco_endpoints.txt ECO_REPORT_OUT=$(ECO_PNR)/eco_slack_$${mode}_$$side.txt \
				> /dev/null || exit 1; \
		done; \
		$(PYTHON) $(PROJECT_DIR)/flow/eco_paths.py --check $(ECO_PNR)/eco_slack_$${mode}_before.txt \
			$(ECO_PNR)/eco_slack_$${mode}_after.txt > $(ECO_PNR)/eco_paths.$$mode.rpt; \
		status=$$?; cat $(ECO_PNR)/eco_paths.$$mode.rpt; \
		[ $$status -eq 0 ] || { rm -f $(ECO_RESULTS)/6_final.*; exit 1; }; \
	done
	$(PYTHON) $(PROJECT_DIR)/flow/congestion.py \
		--segments $(ECO_PNR)/reports/ihp-sg13g2/hst_top/base/eco_grt.segments \
		--plan $(PNR_DIR)/hst_top/plan/plan.json --tech-lef $(PNR_PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--fastroute $(PROJECT_DIR)/flow/hooks/fastroute.tcl --max-layer TopMetal1 \
		--out $(ECO_PNR)/congestion.json | tee $(ECO_PNR)/congestion.rpt
	QT_QPA_PLATFORM=offscreen PNR_DEF=$(ECO_RESULTS)/6_final.def PNR_PICTURE=$(ECO_PNR)/final.png \
		PNR_PICTURE_STRIP=$(ECO_PNR)/final_strip.png PNR_PICTURE_CHANGES=$(ECO_RESULTS)/eco_picture.txt \
		PNR_LEFS="$(PNR_PICTURE_LEFS) $(PNR_DIR)/hst_lane/views/hst_lane.lef" \
		openroad -no_init -exit $(PROJECT_DIR)/scripts/picture.tcl
	cp $(ECO_RESULTS)/6_final.def $@

# Stops with the missing files and where they come from. $(1): files, $(2): their source
eco_needs = status=0; for file in $(1); do \
	[ -e "$$file" ] || { echo "$@: $$file is missing; $(2)" >&2; status=1; }; done; [ $$status -eq 0 ]

# EQUIVALENCE OF THE ECO LAYOUT
# The routed netlist of the ECO top against the patched RTL.
ECO_LAYOUT = build/pnr/hst_top_eco
.PHONY: equivalence-final-hst_top_eco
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

.PHONY: checks-eco scan-check-eco flat-timing-eco clock-arrival-eco check-targets-eco antenna-strict-eco
checks-eco scan-check-eco flat-timing-eco clock-arrival-eco check-targets-eco: %-eco:
	@$(call eco_needs,$(ECO_LAYOUT)/final.def,make eco-layout writes it)
	@$(call eco_needs,$(ECO_RUN_FILES),signoff run signoff/hst_top_eco.toml writes it)
	@$(call eco_needs,$(LANE_RUN_FILES),signoff run signoff/hst_lane.toml writes it)
	$(MAKE) --no-print-directory $* $(ECO_CHECKS)

# The lane as released, and the ECO top, whose GDS holds the lanes, so that its run covers both
# sides of each lane edge.
antenna-strict-eco: CHECK_DIR = $(ECO_CHECK_DIR)
antenna-strict-eco:
	@$(call eco_needs,$(ECO_LAYOUT)/final.gds,make eco-layout writes it)
	$(call antenna_strict,hst_lane,hst_lane)
	$(call antenna_strict,hst_top_eco,hst_top)

# The stage on a start with one cell moved by a site must stop at its first step and write nothing.
ECO_BAD_PNR = $(PNR_DIR)/hst_top_eco_bad
eco-layout-bad: base-layers-bad
	rm -rf $(ECO_BAD_PNR)
	mkdir -p $(ECO_BAD_PNR)
	! $(MAKE) --no-print-directory eco-layout ECO_PNR=$(ECO_BAD_PNR) ECO_BASE_DEF=$(BASE_LAYERS_BAD)/moved_cell.def \
		ECO_BASE_GDS=$(BASE_LAYERS_BAD)/moved_cell.gds > $(ECO_BAD_PNR)/eco-layout.log 2>&1
	grep -q "^FAIL cell $(BASE_LAYERS_BAD_CELL) moved" $(ECO_BAD_PNR)/eco-layout.log
	grep -q "eco-layout: FAIL the start is not the recorded release 2.0" $(ECO_BAD_PNR)/eco-layout.log
	test ! -e $(ECO_BAD_PNR)/results/ihp-sg13g2/hst_top/base/6_final.odb
	@grep FAIL $(ECO_BAD_PNR)/eco-layout.log
	@echo "eco-layout: the start with a moved cell stops the stage as it must"

# MASKS OF RELEASE 2.1
# The ECO layout keeps release 2.0's cells, places, fill and front-end layers; its GDS layers are
# listed against the record, changed or not.
.PHONY: masks-changed-eco
masks-changed-eco:
	@$(call eco_needs,$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds,make eco-layout writes it)
	$(MAKE) --no-print-directory base-layers-check LEVEL=hst_top DEF=$(ECO_LAYOUT)/final.def GDS=$(ECO_LAYOUT)/final.gds \
		BASE_LAYERS_COMPARE=base BASE_LAYERS_DIR=$(ECO_DIR)/base-layers
	$(MAKE) --no-print-directory masks-changed GDS=$(ECO_LAYOUT)/final.gds MASKS_OUT=$(ECO_DIR)/masks/hst_top.rst
	cat $(ECO_DIR)/masks/hst_top.rst

# A result whose only change misses hold by 20 ps must fail the endpoint check.
.PHONY: eco-paths-bad
eco-paths-bad:
	mkdir -p $(PNR_DIR)
	! $(PYTHON) $(PROJECT_DIR)/flow/eco_paths.py --check $(PROJECT_DIR)/tests/cases/eco/slack_before.txt \
		$(PROJECT_DIR)/tests/cases/eco/slack_after.txt > $(PNR_DIR)/eco_paths_bad.log 2>&1
	grep -q "eco_paths: FAIL the change misses hold -0.020 ns" $(PNR_DIR)/eco_paths_bad.log
	@echo "eco_paths: the hold miss fails as it must"
