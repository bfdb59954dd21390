# FROZEN START
# The new layout keeps the outline and pins of release 1.1, whose routed lane and floorplanned top
# sign-off compares it with. No layout is committed, so both are built again from the release's tree.
START_COMMIT ?= b5dc873
START_THREADS ?= 4
START_DIR = build/start-1.1
START_SRC = $(START_DIR)/src
START_ROOT = $(abspath $(START_SRC))
START_LOGS = $(START_DIR)/logs
START_STAMP = $(START_DIR)/commit
START_LANE_DEF = $(START_DIR)/hst_lane.def
START_TOP_DEF = $(START_DIR)/hst_top.def
START_TOP_RESULTS = build/pnr/hst_top/results/ihp-sg13g2/hst_top/base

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

	@$(call start_stage,lane_layout,pnr-route-hst_lane,build/pnr/hst_lane/final.def)
	@$(call start_stage,lane_views,pnr-views-hst_lane,build/pnr/hst_lane/views/hst_lane.lef build/pnr/hst_lane/views/hst_lane_fast.lib)

	@$(call start_stage,top_plan,pnr-plan-hst_top $(START_ROOT)/$(START_TOP_RESULTS)/1_2_yosys.v,$(START_TOP_RESULTS)/1_2_yosys.v)
	@$(call start_stage,top_floorplan,pnr-step LEVEL=hst_top STEP=floorplan,$(START_TOP_RESULTS)/2_floorplan.odb)
	@$(call start_stage,top_floorplan_def,pnr-step LEVEL=hst_top STEP=2_floorplan.odb.def,$(START_TOP_RESULTS)/2_floorplan.odb.def)

	cp $(START_SRC)/build/pnr/hst_lane/final.def $(START_LANE_DEF)
	cp $(START_SRC)/$(START_TOP_RESULTS)/2_floorplan.odb.def $(START_TOP_DEF)
