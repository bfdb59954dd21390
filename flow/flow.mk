# LAYOUT
ifndef PROJECT_DIR
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
PNR_DIR ?= $(PROJECT_DIR)/build/pnr
PNR_THREADS ?= 4
MACRO_DIR ?= $(PROJECT_DIR)/build/macros
PNR_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON ?= python3

include $(PROJECT_DIR)/tools/pnr.mk

pnr_results = $(PNR_DIR)/$(1)/results/ihp-sg13g2/$(1)/base
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk WORK_HOME=$(PNR_DIR)/$(1) \
	PROJECT_DIR=$(PROJECT_DIR) PNR_DIR=$(PNR_DIR) PNR_PLAN_DIR=$(PNR_DIR)/$(1)/plan MACRO_DIR=$(MACRO_DIR) \
	NUM_CORES=$(PNR_THREADS) $(PNR_TOOL_VARS) \
	-o $(call pnr_results,$(1))/1_2_yosys.v -o $(call pnr_results,$(1))/1_2_yosys.sdc

PNR_CELL_LEFS = $(PNR_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(wildcard $(MACRO_DIR)/lef/*.lef)
PNR_SLOW_LIBS = $(PNR_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(wildcard $(MACRO_DIR)/lib/*_slow_*.lib)
PNR_SYNTH_LANE ?= $(PROJECT_DIR)/build/synth/hst_lane/synth.v
PNR_SYNTH_TOP ?= $(PROJECT_DIR)/build/synth/hst_top/synth.v

.PHONY: layout views pnr-plan-hst_lane pnr-plan-hst_top pnr-place-hst_lane pnr-place-hst_top pnr-views-hst_lane \
	pnr-route-hst_lane pnr-route-hst_top pnr-route-check-hst_lane pnr-route-check-hst_top \
	pnr-picture-hst_lane pnr-picture-hst_top pnr-step pnr-check pnr-check-case

# The lane is routed and its views written before the top, which reads them.
layout:
	$(MAKE) --no-print-directory pnr-route-hst_lane
	$(MAKE) --no-print-directory pnr-views-hst_lane
	$(MAKE) --no-print-directory pnr-route-hst_top
views: pnr-views-hst_lane

# PLAN
# The lane's regions come from its netlist's area by unit; the top's TDC pins follow the lane's.
$(PNR_DIR)/hst_lane/plan/plan.mk: $(PNR_SYNTH_LANE) $(PROJECT_DIR)/flow/floorplan.py $(PROJECT_DIR)/flow/netlist.py
	$(PYTHON) $(PROJECT_DIR)/flow/floorplan.py hst_lane --netlist $(PNR_SYNTH_LANE) \
		--lef $(PNR_CELL_LEFS) --liberty $(PNR_SLOW_LIBS) --out $(dir $@)

$(PNR_DIR)/hst_top/plan/plan.mk: $(PNR_SYNTH_TOP) $(PNR_SYNTH_LANE) $(PROJECT_DIR)/flow/floorplan.py $(PROJECT_DIR)/flow/netlist.py
	$(PYTHON) $(PROJECT_DIR)/flow/floorplan.py hst_top --netlist $(PNR_SYNTH_TOP) --lane-netlist $(PNR_SYNTH_LANE) \
		--lef $(PNR_CELL_LEFS) --liberty $(PNR_SLOW_LIBS) --out $(dir $@)

pnr-plan-hst_lane: $(PNR_DIR)/hst_lane/plan/plan.mk
pnr-plan-hst_top: $(PNR_DIR)/hst_top/plan/plan.mk

# NETLIST AND CONSTRAINTS INTO THE FLOW
# A new netlist or SDC starts the level's flow again from its first stage.
$(call pnr_results,hst_lane)/1_2_yosys.v: $(PNR_SYNTH_LANE) $(PROJECT_DIR)/constraints/hst_lane.func.sdc
	mkdir -p $(dir $@)
	rm -f $(dir $@)1_synth.* $(dir $@)2_* $(dir $@)3_*
	cp $(PNR_SYNTH_LANE) $@
	cp $(PROJECT_DIR)/constraints/hst_lane.func.sdc $(dir $@)1_2_yosys.sdc

$(call pnr_results,hst_top)/1_2_yosys.v: $(PNR_SYNTH_TOP) $(PROJECT_DIR)/constraints/hst_top.func.sdc
	mkdir -p $(dir $@)
	rm -f $(dir $@)1_synth.* $(dir $@)2_* $(dir $@)3_*
	cp $(PNR_SYNTH_TOP) $@
	cp $(PROJECT_DIR)/constraints/hst_top.func.sdc $(dir $@)1_2_yosys.sdc

# PLACEMENT
# Floorplan, grid, global placement with the scan chains stitched, repair of slews and loads, and
# detailed placement; then the placed DEF, the timing and region report, the picture and the check.
define pnr_level_rules
pnr-place-$(1): $(PNR_DIR)/$(1)/plan/plan.mk $(call pnr_results,$(1))/1_2_yosys.v $(2)
	if [ $(PNR_DIR)/$(1)/plan/plan.stamp -nt $(call pnr_results,$(1))/2_1_floorplan.odb ] || \
		{ [ -n "$(2)" ] && [ "$(2)" -nt $(call pnr_results,$(1))/2_1_floorplan.odb ]; }; then \
		$$(call pnr_flow,$(1)) clean_floorplan clean_place; fi
	$$(call pnr_flow,$(1)) place
	$$(call pnr_flow,$(1)) 3_place.odb.def
	cp $(call pnr_results,$(1))/3_place.odb.def $(PNR_DIR)/$(1)/placed.def
	$$(call pnr_flow,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place \
		PNR_REPORT=$(PNR_DIR)/$(1)/placed.rpt
	$$(MAKE) --no-print-directory pnr-picture-$(1)
	$$(MAKE) --no-print-directory pnr-check LEVEL=$(1)

# Congestion by region at a global route of the placed design, before the tree: the pair
# channels, the strip and the band under the map.
pnr-route-check-$(1):
	$$(call pnr_flow,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/route_check.tcl RUN_LOG_NAME_STEM=route_check \
		PNR_REPORT=$(PNR_DIR)/$(1)/route_check.rpt
	$(PYTHON) $(PROJECT_DIR)/flow/congestion.py --segments $(PNR_DIR)/$(1)/route_check.segments \
		--plan $(PNR_DIR)/$(1)/plan/plan.json --tech-lef $(PNR_PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--fastroute $(PROJECT_DIR)/flow/hooks/fastroute.tcl --max-layer $(4) \
		--out $(PNR_DIR)/$(1)/route_check.json | tee $(PNR_DIR)/$(1)/route_check.rpt

# CLOCK TREE, ROUTE AND FINISH
# Tree and timing repair, global route with its repairs, detailed route, fill and the final report;
# then the routed DEF and the GDS that sign-off reads, the timing and tree report, the global-route
# usage by region and the picture. The GDS takes each cell's layout once: the kit's SRAMs share
# leaf cells, and a lane's GDS brings the kit's cells again.
pnr-route-$(1): pnr-place-$(1)
	$$(call pnr_flow,$(1)) finish
	cp $(call pnr_results,$(1))/6_final.def $(PNR_DIR)/$(1)/final.def
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/flow/merge_gds.py --def $(call pnr_results,$(1))/6_final.def \
		--tech $(PNR_DIR)/$(1)/objects/ihp-sg13g2/$(1)/base/klayout.lyt --top $(1) \
		--gds $(PNR_CELL_GDS) $(5) --allow-empty '$(PNR_GDS_EMPTY)' --out $(PNR_DIR)/$(1)/final.gds
	$$(call pnr_flow,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=report_route \
		PNR_REPORT=$(PNR_DIR)/$(1)/final.rpt
	$(PYTHON) $(PROJECT_DIR)/flow/congestion.py \
		--segments $(PNR_DIR)/$(1)/reports/ihp-sg13g2/$(1)/base/5_1_grt.segments \
		--plan $(PNR_DIR)/$(1)/plan/plan.json --tech-lef $(PNR_PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--fastroute $(PROJECT_DIR)/flow/hooks/fastroute.tcl --max-layer $(4) \
		--out $(PNR_DIR)/$(1)/congestion.json | tee $(PNR_DIR)/$(1)/congestion.rpt
	$$(MAKE) --no-print-directory pnr-picture-$(1) PNR_STAGE=final

PNR_STAGE ?= placed
pnr-picture-$(1):
	QT_QPA_PLATFORM=offscreen PNR_DEF=$(PNR_DIR)/$(1)/$$(PNR_STAGE).def PNR_PICTURE=$(PNR_DIR)/$(1)/$$(PNR_STAGE).png \
		$(if $(3),PNR_PICTURE_STRIP=$(PNR_DIR)/$(1)/$$(PNR_STAGE)_strip.png) \
		PNR_LEFS="$(PNR_PICTURE_LEFS) $(3)" \
		openroad -no_init -exit $(PROJECT_DIR)/scripts/picture.tcl
endef

PNR_PICTURE_LEFS = $(PNR_PLATFORM_DIR)/lef/sg13g2_tech.lef $(PNR_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(wildcard $(MACRO_DIR)/lef/*.lef)
PNR_CELL_GDS = $(PNR_PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(wildcard $(MACRO_DIR)/gds/*.gds)
# The SRAMs' LEFs name bit-cell kit cells that their GDS leaves empty.
PNR_GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
$(eval $(call pnr_level_rules,hst_lane,,,Metal5,))
$(eval $(call pnr_level_rules,hst_top,$(PNR_DIR)/hst_lane/views/hst_lane_fast.lib,$(PNR_DIR)/hst_lane/views/hst_lane.lef,TopMetal1,$(PNR_DIR)/hst_lane/views/hst_lane.gds))

# LANE VIEWS FOR THE TOP
# From the routed lane: the abstract once, each corner's Liberty in a session of its own, and the
# lane's GDS with its banks.
LANE_VIEWS_DIR = $(PNR_DIR)/hst_lane/views
pnr-views-hst_lane: $(LANE_VIEWS_DIR)/hst_lane_fast.lib

$(LANE_VIEWS_DIR)/hst_lane_fast.lib: $(call pnr_results,hst_lane)/6_final.odb $(PNR_DIR)/hst_lane/final.gds \
		$(PROJECT_DIR)/flow/lane_views.tcl $(PROJECT_DIR)/flow/view_session.tcl $(PROJECT_DIR)/flow/kit_vias.tcl $(PROJECT_DIR)/flow/corner_spef.tcl $(PROJECT_DIR)/constraints/hst_lane.func.sdc
	mkdir -p $(dir $@)
	$(call pnr_flow,hst_lane) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lane_views.tcl RUN_LOG_NAME_STEM=views_slow \
		CORNERS=slow PNR_VIEWS=$(dir $@) PNR_VIEW_LEF=1
	$(call pnr_flow,hst_lane) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lane_views.tcl RUN_LOG_NAME_STEM=views_typ \
		CORNERS=typ PNR_VIEWS=$(dir $@) PNR_VIEW_LEF=0
	$(call pnr_flow,hst_lane) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lane_views.tcl RUN_LOG_NAME_STEM=views_fast \
		CORNERS=fast PNR_VIEWS=$(dir $@) PNR_VIEW_LEF=0
	cp $(PNR_DIR)/hst_lane/final.gds $(dir $@)hst_lane.gds

# ONE STAGE
# Each stage keeps its database under build/pnr/LEVEL/results, so a run restarts from the stage
# that changed: make pnr-step LEVEL=hst_lane STEP=do-3_3_place_gp.
pnr-step:
	$(call pnr_flow,$(LEVEL)) $(STEP)

# FLOORPLAN AND SCAN CHECK OF A PLACED LEVEL
pnr-check:
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --plan $(PNR_DIR)/$(LEVEL)/plan/plan.json \
		--def $(PNR_DIR)/$(LEVEL)/placed.def --config $(PROJECT_DIR)/flow/$(LEVEL)/config.mk \
		--lef $(PNR_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(wildcard $(MACRO_DIR)/lef/*.lef) \
		$(if $(filter hst_top,$(LEVEL)),$(PNR_DIR)/hst_lane/views/hst_lane.lef)

# The floorplan check on a lane with a turned bank, a stray cell, a starting utilization over 62%,
# a TDC pin on the north edge, a supply pin on Metal5 and an unstitched chain must fail on each of these.
pnr-check-case:
	! $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --plan $(PROJECT_DIR)/tests/cases/floorplan/lane_plan.json \
		--def $(PROJECT_DIR)/tests/cases/floorplan/lane_bad.def --config $(PROJECT_DIR)/flow/hst_lane/config.mk \
		--lef $(PNR_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(wildcard $(MACRO_DIR)/lef/*.lef) > $(PNR_DIR)/check_case.log
	grep -q "FAIL macro A1 is MX" $(PNR_DIR)/check_case.log
	grep -q "FAIL 1 cells stand in keep-outs" $(PNR_DIR)/check_case.log
	grep -q "FAIL starting utilization 70.00% is over 62% by more than 0.5 points" $(PNR_DIR)/check_case.log
	grep -q "FAIL port tdc_valid .* not on the south edge" $(PNR_DIR)/check_case.log
	grep -q "FAIL supply pins on" $(PNR_DIR)/check_case.log
	grep -q "FAIL chain 0" $(PNR_DIR)/check_case.log
	@echo "check_floorplan: the bad lane fails as it must"

include $(PROJECT_DIR)/flow/handoff.mk
include $(PROJECT_DIR)/flow/base_layers.mk
include $(PROJECT_DIR)/flow/eco.mk
