# HAND-OFF VIEWS
# GDS, abstract, Liberty at each corner, routed netlist, SPEF at each corner's RC and the SDC of each
# mode, for the lane and for the top, in one folder with a manifest that names the release. Releases
# 3.1, 3.0, 2.1, 2.0, 1.1 and 1.0 are built from their own commits; the manifests of 3.1's and 3.0's
# own runs name release 3.0.
HANDOFF_RELEASE ?= 3.2
HANDOFF_TOP_LAYOUT = hst_top
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_LEVELS = hst_lane hst_top

handoff_level_files = $(HANDOFF_DIR)/$(1).gds $(HANDOFF_DIR)/$(1).lef $(HANDOFF_DIR)/$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1).$(mode).sdc)
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,$(level)))

# Each level's layout folder, its results and the flow run in that folder.
handoff_layout = $(if $(filter hst_top,$(1)),$(HANDOFF_TOP_LAYOUT),$(1))
handoff_results = $(PNR_DIR)/$(call handoff_layout,$(1))/results/ihp-sg13g2/$(1)/base
handoff_flow = $(call pnr_flow,$(1)) WORK_HOME=$(PNR_DIR)/$(call handoff_layout,$(1))

# LAYOUT RESULTS
# The views are taken from the layouts as they stand, and a missing result runs the layout first.
# After a change, run it ahead of make handoff, as make signoff does. The check is made in the
# recipe, since the flow's own rules already name these files as prerequisites.
HANDOFF_LAYOUT = $(call handoff_results,hst_lane)/6_final.odb $(PNR_DIR)/hst_lane/final.gds \
	$(LANE_VIEWS_DIR)/hst_lane.lef $(LANE_VIEWS_DIR)/hst_lane_slow.lib $(LANE_VIEWS_DIR)/hst_lane_typ.lib \
	$(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS_DIR)/hst_lane_$(corner).spef) \
	$(call handoff_results,hst_top)/6_final.odb $(PNR_DIR)/$(HANDOFF_TOP_LAYOUT)/final.gds

.PHONY: handoff handoff-views handoff-check handoff-check-bad

# Every view is written again, so that the manifest's run and commit are those of every file.
handoff:
	for file in $(HANDOFF_LAYOUT); do \
		[ -f $$file ] || { $(MAKE) --no-print-directory layout && break; } || exit 1; \
	done
	mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_FILES) $(HANDOFF_DIR)/manifest.json
	$(MAKE) --no-print-directory handoff-views
	$(PYTHON) $(PROJECT_DIR)/flow/handoff_manifest.py --dir $(HANDOFF_DIR) --repo $(PROJECT_DIR) \
		--release $(HANDOFF_RELEASE) --layout $(PNR_DIR) --top-layout $(HANDOFF_TOP_LAYOUT) \
		--out $(HANDOFF_DIR)/manifest.json $(notdir $(HANDOFF_FILES))

handoff-views: $(HANDOFF_FILES)

# LAYOUTS
define handoff_gds_rule
$(HANDOFF_DIR)/$(1).gds: $(PNR_DIR)/$(call handoff_layout,$(1))/final.gds
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_gds_rule,$(level))))

# LANE VIEWS
# The abstract, the Liberty and the SPEFs that the top was built on, each corner's written in a
# session of its own.
HANDOFF_LANE_VIEWS = $(HANDOFF_DIR)/hst_lane.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hst_lane_$(corner).lib $(HANDOFF_DIR)/hst_lane_$(corner).spef)
$(HANDOFF_LANE_VIEWS) &: $(LANE_VIEWS_DIR)/hst_lane.lef $(LANE_VIEWS_DIR)/hst_lane_slow.lib
	cp $(addprefix $(LANE_VIEWS_DIR)/,$(notdir $(HANDOFF_LANE_VIEWS))) $(HANDOFF_DIR)/

# TOP VIEWS
# From the routed top with the lanes' views of the same corner, one session a corner; the abstract
# comes with the slow one.
HANDOFF_TOP_VIEWS = $(HANDOFF_DIR)/hst_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hst_top_$(corner).lib $(HANDOFF_DIR)/hst_top_$(corner).spef)
$(HANDOFF_TOP_VIEWS) &: $(call handoff_results,hst_top)/6_final.odb $(LANE_VIEWS_DIR)/hst_lane.lef \
		$(PROJECT_DIR)/flow/top_views.tcl $(PROJECT_DIR)/flow/view_session.tcl $(PROJECT_DIR)/flow/kit_vias.tcl $(PROJECT_DIR)/flow/corner_spef.tcl $(PROJECT_DIR)/constraints/hst_top.func.sdc
	mkdir -p $(HANDOFF_DIR)/logs
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_flow,hst_top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/top_views.tcl \
		RUN_LOG_NAME_STEM=hst_top_views_$(corner) LOG_DIR=$(HANDOFF_DIR)/logs CORNERS=$(corner) \
		PNR_VIEWS=$(HANDOFF_DIR) PNR_VIEW_LEF=$(if $(filter slow,$(corner)),1,0) &&) true

# NETLISTS
define handoff_netlist_rule
$(HANDOFF_DIR)/$(1).v: $(call handoff_results,$(1))/6_final.odb $(PROJECT_DIR)/flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	$$(call handoff_flow,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_netlist.tcl RUN_LOG_NAME_STEM=$(1)_netlist \
		LOG_DIR=$(HANDOFF_DIR)/logs CORNERS=slow PNR_VIEWS=$(HANDOFF_DIR)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist_rule,$(level))))

# CONSTRAINTS
# Each mode's SDC as written from a session of the routed level at the slow corner.
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1).$(2).sdc: $(call handoff_results,$(1))/6_final.odb $(PROJECT_DIR)/constraints/$(1).$(2).sdc \
		$(PROJECT_DIR)/flow/handoff_sdc.tcl $(HANDOFF_DIR)/$(1)_slow.spef
	mkdir -p $(HANDOFF_DIR)/logs
	$$(call handoff_flow,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=$(1)_sdc_$(2) \
		LOG_DIR=$(HANDOFF_DIR)/logs CORNERS=slow PNR_VIEWS=$(HANDOFF_DIR) PNR_SPEF=$(HANDOFF_DIR)/$(1)_slow.spef \
		PNR_MODE=$(2)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# READ-BACK
# Each view is read once into a timing session: the lane's netlist with its SDC and SPEFs; the top's
# netlist with the lane's abstract and Liberty, its SDC and SPEFs; the top's abstract and Liberty
# under a wrapper; and each level's shift SDC. Each GDS is read against its abstracts and netlist.
# Every session runs, and the target fails if any did.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_OUT = $(HANDOFF_CHECK_DIR)/logs/check
# A session that runs past this many seconds fails.
HANDOFF_CHECK_TIMEOUT ?= 900
HANDOFF_CHECK_LEFS = $(PNR_PLATFORM_DIR)/lef/sg13g2_tech.lef $(PNR_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(wildcard $(MACRO_DIR)/lef/*.lef)
handoff_check_libs = $(PNR_PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(wildcard $(MACRO_DIR)/lib/*_$(2).lib)
handoff_check = HANDOFF_DIR=$(HANDOFF_CHECK_DIR) CHECK_OUT=$(HANDOFF_CHECK_OUT) CHECK_DESIGN=$(1) CHECK_BLOCK=$(2) \
	CHECK_MODE=$(3) CHECK_CORNERS="$(4)" CHECK_SUPPLY_LAYER=$(5) CHECK_LEFS="$(HANDOFF_CHECK_LEFS)" \
	CHECK_LIBS_slow="$(call handoff_check_libs,slow_1p08V_125C,slow_1p08V_125C)" \
	CHECK_LIBS_typ="$(call handoff_check_libs,typ_1p20V_25C,typ_1p20V_25C)" \
	CHECK_LIBS_fast="$(call handoff_check_libs,fast_1p32V_m40C,fast_1p32V_m55C)" \
	timeout $(HANDOFF_CHECK_TIMEOUT) openroad -no_init -exit $(PROJECT_DIR)/scripts/check_handoff.tcl
handoff_check_gds = $(PYTHON_KLAYOUT) $(PROJECT_DIR)/scripts/check_handoff_gds.py --gds $(HANDOFF_CHECK_DIR)/$(1).gds \
	--top $(1) --lef $(HANDOFF_CHECK_DIR)/$(1).lef $(2) --netlist $(HANDOFF_CHECK_DIR)/$(1).v --allow-empty '$(PNR_GDS_EMPTY)'

handoff-check:
	mkdir -p $(HANDOFF_CHECK_OUT)
	status=0; \
	$(call handoff_check,hst_lane,,func,slow typ fast,) || status=1; \
	$(call handoff_check,hst_top,hst_lane,func,slow typ fast,TopMetal1) || status=1; \
	$(call handoff_check,wrapper,hst_top,func,slow typ fast,TopMetal2) || status=1; \
	$(call handoff_check,hst_lane,,shift,slow,) || status=1; \
	$(call handoff_check,hst_top,hst_lane,shift,slow,TopMetal1) || status=1; \
	$(call handoff_check_gds,hst_lane) || status=1; \
	$(call handoff_check_gds,hst_top,$(HANDOFF_CHECK_DIR)/hst_lane.lef) || status=1; \
	$(PYTHON) $(PROJECT_DIR)/flow/handoff_manifest.py --check --dir $(HANDOFF_CHECK_DIR) \
		--release $(HANDOFF_RELEASE) --out $(HANDOFF_CHECK_DIR)/manifest.json || status=1; \
	exit $$status

# The read-back on a copy of the views with the lane's abstract cut short, the top's fast Liberty
# taken away and a manifest of another release must fail on all three.
HANDOFF_BAD_DIR ?= $(HANDOFF_DIR)-bad
handoff-check-bad:
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)/logs
	ln -s $(filter-out %/hst_lane.lef %/hst_top_fast.lib,$(HANDOFF_FILES)) $(HANDOFF_BAD_DIR)/
	cp $(PROJECT_DIR)/tests/cases/handoff/hst_lane_truncated.lef $(HANDOFF_BAD_DIR)/hst_lane.lef
	sed 's/"release": "[^"]*"/"release": "0.0"/' $(HANDOFF_DIR)/manifest.json > $(HANDOFF_BAD_DIR)/manifest.json
	! $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_BAD_DIR) > $(HANDOFF_BAD_DIR)/logs/check.log 2>&1
	grep "FAIL .*hst_lane.lef does not end with END hst_lane" $(HANDOFF_BAD_DIR)/logs/check.log
	grep "FAIL .*hst_top_fast.lib is missing" $(HANDOFF_BAD_DIR)/logs/check.log
	grep "FAIL the views are of release 0.0, not $(HANDOFF_RELEASE)" $(HANDOFF_BAD_DIR)/logs/check.log
	@echo "handoff check: the cut abstract, the missing Liberty and the other release fail as they must"
