# FROZEN START
# Release 3.1 keeps the ports, pins, pin order and outline of release 2.1's lane and ECO top, which
# sign-off compares it with. No layout is committed, so both are built again from the release's
# tree: release 2.0 at both levels, then the metal-only ECO stage on its routed top.
START_COMMIT ?= 370ee3b
START_THREADS ?= 4
START_DIR = build/start-2.1
START_SRC = $(START_DIR)/src
START_ROOT = $(abspath $(START_SRC))
START_LOGS = $(START_DIR)/logs
START_STAMP = $(START_DIR)/commit
START_LANE_DEF = $(START_DIR)/hst_lane.def
START_TOP_DEF = $(START_DIR)/hst_top.def
START_LANE = $(START_SRC)/build/pnr/hst_lane
START_TOP = $(START_SRC)/build/pnr/hst_top_eco
START_LANE_VIEWS = $(START_LANE)/views
START_HANDOFF = $(START_SRC)/build/handoff
# The lane's hand-off files, written at the release's commit as its make handoff writes them
START_HANDOFF_LANE = hst_lane.gds hst_lane.lef hst_lane.v hst_lane.func.sdc hst_lane.shift.sdc \
	$(foreach corner,slow typ fast,hst_lane_$(corner).lib hst_lane_$(corner).spef)

.PHONY: frozen-start start-commit
frozen-start: $(START_LANE_DEF) $(START_TOP_DEF)

# RELEASE COMMIT
# The stamp is rewritten only when the commit changes, because the exported files all carry the
# commit's date. A clone without the commit fails here: a shallow clone must be deepened first, and
# the start is never skipped.
$(START_STAMP): start-commit
	@command -v git > /dev/null || { echo "frozen-start: git is not installed" >&2; exit 1; }
	@git rev-parse --git-dir > /dev/null 2>&1 || { echo "frozen-start: $(CURDIR) is not a git checkout" >&2; exit 1; }
	@commit=$$(git rev-parse --verify --quiet "$(START_COMMIT)^{commit}") || { \
		echo "frozen-start: commit $(START_COMMIT) is not in this clone's history" >&2; \
		[ "$$(git rev-parse --is-shallow-repository)" = false ] || \
			echo "frozen-start: this is a shallow clone; run git fetch --unshallow" >&2; \
		exit 1; }; \
	mkdir -p $(@D); \
	[ "$$(cat $@ 2>/dev/null)" = "$$commit" ] || echo "$$commit" > $@

# RELEASE BUILD
# The release runs in a make of its own, so that none of this make's flags, variables or paths reach
# it. Its make is called by name rather than as $(MAKE), so that a dry run here does not start it.
START_CLEARED = MAKEFLAGS MFLAGS GNUMAKEFLAGS MAKELEVEL PROJECT_DIR PNR_DIR MACRO_DIR SYNTH_DIR RTL_DIR \
	PNR_SYNTH_LANE PNR_SYNTH_TOP LANE_LIB DESIGN_CONFIG WORK_HOME FLOW_VARIANT
START_MAKE = env $(addprefix -u ,$(START_CLEARED)) make --no-print-directory -C $(START_ROOT) \
	PROJECT_DIR=$(START_ROOT) PNR_THREADS=$(START_THREADS)

# $(1): stage, $(2): goals of the release's make, $(3): files that the stage must leave
start_stage = echo "frozen-start: $(1)"; started=$$(date +%s); \
	$(START_MAKE) $(2) > $(START_LOGS)/$(1).log 2>&1 || { \
		tail -20 $(START_LOGS)/$(1).log >&2; \
		echo "frozen-start: stage $(1) of $(START_COMMIT) failed; log in $(START_LOGS)/$(1).log" >&2; exit 1; }; \
	for file in $(3); do \
		[ -s $(START_SRC)/$$file ] || { echo "frozen-start: stage $(1) of $(START_COMMIT) left no $$file" >&2; exit 1; }; \
	done; \
	echo "frozen-start: $(1) took $$(( $$(date +%s) - started )) s"

$(START_LANE_DEF) $(START_TOP_DEF) &: $(START_STAMP)
	rm -rf $(START_SRC) $(START_LOGS) $(START_LANE_DEF) $(START_TOP_DEF)
	mkdir -p $(START_SRC) $(START_LOGS)
	git archive -o $(START_DIR)/src.tar $$(cat $(START_STAMP))
	tar -xf $(START_DIR)/src.tar -C $(START_SRC)
	rm $(START_DIR)/src.tar

	@$(call start_stage,macros,macros,build/macros/manifest.json)
	@$(call start_stage,synthesis,synth,build/synth/hst_lane/synth.v build/synth/hst_top/synth.v)

	@$(call start_stage,lane_layout,pnr-route-hst_lane,build/pnr/hst_lane/final.def build/pnr/hst_lane/final.gds)
	@$(call start_stage,lane_views,pnr-views-hst_lane,build/pnr/hst_lane/views/hst_lane.lef build/pnr/hst_lane/views/hst_lane_fast.lib)
	@$(call start_stage,top_layout,pnr-route-hst_top,build/pnr/hst_top/final.def build/pnr/hst_top/final.gds)

	@$(call start_stage,eco_layout,eco-layout,build/pnr/hst_top_eco/final.def build/pnr/hst_top_eco/final.gds)

	cp $(START_LANE)/final.def $(START_LANE_DEF)
	cp $(START_TOP)/final.def $(START_TOP_DEF)

# LANE VIEWS AGAINST RELEASE 2.1
# Release 3.0's lane was release 2.1's, so its routed DEF and GDS, each of its views and each lane
# file of the hand-off had to equal the start's byte for byte, a GDS differing only in its time
# stamps. Release 3.1 lays the lane out anew, so neither make signoff nor CI runs these targets;
# they run at commit d63e515, whose frozen start also builds the lane's hand-off.
.PHONY: lane-views-same lane-views-same-bad
views_same = python3 scripts/views_same.py
HANDOFF_LANE_FILES = $(notdir $(call handoff_level_files,hst_lane))
lane-views-same:
	status=0; \
	$(views_same) --label "lane layout" --start $(START_LANE) --build $(PNR_DIR)/hst_lane --names final.def final.gds || status=1; \
	$(views_same) --label "lane views" --start $(START_LANE_VIEWS) --build $(LANE_VIEWS_DIR) || status=1; \
	$(views_same) --label "lane hand-off" --start $(START_HANDOFF) --build $(HANDOFF_DIR) --names $(HANDOFF_LANE_FILES) || status=1; \
	exit $$status

# Against the build's own lane views: a copy whose GDS has new time stamps must pass, and a copy
# with one GDS point moved, one Liberty unit changed and the typical SPEF missing must fail on
# those three files alone.
LANE_VIEWS_BAD = $(PNR_DIR)/lane-views-bad
lane_views_copy = rm -rf $(1) && mkdir -p $(1) && ln -s $(abspath $(wildcard $(LANE_VIEWS_DIR)/*)) $(1)/ && rm $(1)/hst_lane.gds
lane-views-same-bad:
	$(call lane_views_copy,$(LANE_VIEWS_BAD)/stamps)
	python3 tests/cases/lane_views/make_views.py stamps --gds $(LANE_VIEWS_DIR)/hst_lane.gds --out $(LANE_VIEWS_BAD)/stamps/hst_lane.gds
	! cmp -s $(LANE_VIEWS_DIR)/hst_lane.gds $(LANE_VIEWS_BAD)/stamps/hst_lane.gds
	$(views_same) --start $(LANE_VIEWS_DIR) --build $(LANE_VIEWS_BAD)/stamps > $(LANE_VIEWS_BAD)/stamps.log
	grep -q "^views_same: hst_lane.gds equal but for the time stamps$$" $(LANE_VIEWS_BAD)/stamps.log
	$(call lane_views_copy,$(LANE_VIEWS_BAD)/changed)
	python3 tests/cases/lane_views/make_views.py point --gds $(LANE_VIEWS_DIR)/hst_lane.gds --out $(LANE_VIEWS_BAD)/changed/hst_lane.gds
	rm $(LANE_VIEWS_BAD)/changed/hst_lane_slow.lib $(LANE_VIEWS_BAD)/changed/hst_lane_typ.spef
	sed '0,/time_unit : "1ns"/s//time_unit : "1ps"/' $(LANE_VIEWS_DIR)/hst_lane_slow.lib > $(LANE_VIEWS_BAD)/changed/hst_lane_slow.lib
	! cmp -s $(LANE_VIEWS_DIR)/hst_lane_slow.lib $(LANE_VIEWS_BAD)/changed/hst_lane_slow.lib
	$(views_same) --start $(LANE_VIEWS_DIR) --build $(LANE_VIEWS_BAD)/changed > $(LANE_VIEWS_BAD)/changed.log; test $$? -eq 1
	grep -q "^views_same: FAIL hst_lane.gds differs$$" $(LANE_VIEWS_BAD)/changed.log
	grep -q "^views_same: FAIL hst_lane_slow.lib differs$$" $(LANE_VIEWS_BAD)/changed.log
	grep -q "^views_same: FAIL hst_lane_typ.spef is in .* and not in " $(LANE_VIEWS_BAD)/changed.log
	test $$(grep -c "^views_same: FAIL hst_lane" $(LANE_VIEWS_BAD)/changed.log) -eq 3
	@grep FAIL $(LANE_VIEWS_BAD)/changed.log
	@echo "views_same: the new time stamps pass, the moved point, the changed unit and the missing SPEF fail as they must"
