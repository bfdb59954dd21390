# RELEASE 1.1: ECO ON THE ROUTED TOP OF RELEASE 1.0
# The stage starts from the 1.0 top's final database in the same build and writes its own folder,
# build/pnr/hst_top_eco, with the files that the 1.0 top's folder holds. The top's settings are
# read as they are; only the work folder differs.
ECO_PNR = $(PNR_DIR)/hst_top_eco
ECO_RESULTS = $(ECO_PNR)/results/ihp-sg13g2/hst_top/base
# The KLayout technology of the 1.0 top names its technology LEF relative to the DEF's folder, so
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
# The edit, placement, repair and incremental route run in one session, which writes the database,
# DEF, netlist and parasitics only once the route is clean and complete and the change meets
# timing. The GDS, the timing report and the picture are then made as for the 1.0 top, and the
# list of cells added, removed and reconnected is kept beside them.
.PHONY: eco-layout
eco-layout: $(ECO_PNR)/final.def

$(ECO_PNR)/final.def: $(ECO_START) $(PROJECT_DIR)/flow/eco_empty_point.tcl $(PROJECT_DIR)/flow/eco_procs.tcl \
		$(PROJECT_DIR)/flow/eco_report.tcl $(PROJECT_DIR)/flow/eco_session.tcl $(PROJECT_DIR)/flow/eco_paths.py \
		$(PROJECT_DIR)/flow/hst_top/config.mk $(PROJECT_DIR)/flow/common.mk $(PROJECT_DIR)/constraints/hst_top.func.sdc
	rm -rf $(ECO_RESULTS) $(ECO_PNR)/final.*
	mkdir -p $(ECO_RESULTS)
	$(eco_flow) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_empty_point.tcl RUN_LOG_NAME_STEM=eco_empty_point \
		ECO_START=$(ECO_START) ECO_OUT=$(ECO_RESULTS) > $(ECO_PNR)/eco.log 2>&1 || \
		{ grep 'eco: FAIL\|Error' $(ECO_PNR)/eco.log; exit 1; }
	grep '^eco: \(routed\|final\|design\|router\|[0-9]* endpoints\)' $(ECO_PNR)/eco.log
	cp $(ECO_RESULTS)/eco_changes.txt $(ECO_PNR)/eco_changes.txt
	mkdir -p $(ECO_OBJECTS)
	cp $(PNR_DIR)/hst_top/objects/ihp-sg13g2/hst_top/base/klayout.lyt \
		$(PNR_DIR)/hst_top/objects/ihp-sg13g2/hst_top/base/klayout_tech.lef $(ECO_OBJECTS)/
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/flow/merge_gds.py --def $(ECO_RESULTS)/6_final.def \
		--tech $(ECO_OBJECTS)/klayout.lyt --top hst_top \
		--gds $(PNR_CELL_GDS) $(PNR_DIR)/hst_lane/views/hst_lane.gds --allow-empty '$(PNR_GDS_EMPTY)' \
		--out $(ECO_PNR)/final.gds
	$(eco_flow) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=report_route \
		PNR_REPORT=$(ECO_PNR)/final.rpt
	for side in before after; do \
		database=$(ECO_START); [ $$side = after ] && database=$(ECO_RESULTS)/6_final.odb; \
		$(eco_flow) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=eco_report_$$side \
			ECO_REPORT_DB=$$database ECO_ENDPOINTS=$(ECO_RESULTS)/eco_endpoints.txt \
			ECO_REPORT_OUT=$(ECO_PNR)/eco_slack_$$side.txt > /dev/null || exit 1; \
	done
	$(PYTHON) $(PROJECT_DIR)/flow/eco_paths.py $(ECO_PNR)/eco_slack_before.txt $(ECO_PNR)/eco_slack_after.txt \
		| tee $(ECO_PNR)/eco_paths.rpt
	$(PYTHON) $(PROJECT_DIR)/flow/congestion.py \
		--segments $(ECO_PNR)/reports/ihp-sg13g2/hst_top/base/eco_grt.segments \
		--plan $(PNR_DIR)/hst_top/plan/plan.json --tech-lef $(PNR_PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--fastroute $(PROJECT_DIR)/flow/hooks/fastroute.tcl --max-layer TopMetal1 \
		--out $(ECO_PNR)/congestion.json | tee $(ECO_PNR)/congestion.rpt
	QT_QPA_PLATFORM=offscreen PNR_DEF=$(ECO_RESULTS)/6_final.def PNR_PICTURE=$(ECO_PNR)/final.png \
		PNR_LEFS="$(PNR_PICTURE_LEFS) $(PNR_DIR)/hst_lane/views/hst_lane.lef" \
		openroad -no_init -exit $(PROJECT_DIR)/scripts/picture.tcl
	cp $(ECO_RESULTS)/6_final.def $@
