# SYNTHESIS
# Netlists at the slow corner: the lane with its SRAMs as macros, the top with the lanes as black boxes.
SYNTH_DIR ?= build/synth
RTL_DIR ?= rtl
RTL_SOURCES = $(wildcard $(RTL_DIR)/*.sv)
LANE_LIB ?=

.PHONY: synth synth-lane synth-top eqcheck eqcheck-lane eqcheck-top
synth: synth-lane synth-top
synth-lane: $(SYNTH_DIR)/hst_lane/synth.v
synth-top: $(SYNTH_DIR)/hst_top/synth.v

$(SYNTH_DIR)/%/synth.v: $(RTL_SOURCES) constraints/%.func.sdc tools/synth.tcl build/macros/manifest.json
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl $* $(RTL_DIR) $(@D) $(LANE_LIB) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E '^(Note: \[FLOW-04|cells|registers|area|worst slack)' $(@D)/synth.log
	python3 scripts/unit_cells.py $@ $* > $(@D)/units.txt
	python3 scripts/check_withdrawn.py $@ build/macros/lef

# EQUIVALENCE
eqcheck: eqcheck-lane eqcheck-top
eqcheck-lane: $(SYNTH_DIR)/hst_lane/synth.v
	tools/eqcheck.sh hst_lane $< $(RTL_DIR)
eqcheck-top: $(SYNTH_DIR)/hst_top/synth.v
	tools/eqcheck.sh hst_top $< $(RTL_DIR)

# Each tool's make include adds its own commands here.
.PHONY: tools-present
tools-present::
	@for tool in gatesyn eqcheck; do command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; done
