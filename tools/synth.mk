# SYNTHESIS
# Netlists at the slow corner: the lane with its SRAMs as macros, the top with the lanes as black boxes.
SYNTH_DIR ?= build/synth
RTL_DIR ?= rtl
RTL_SOURCES = $(wildcard $(RTL_DIR)/*.sv)
LANE_LIB ?=

.PHONY: synth synth-lane synth-top equivalence equivalence-lane equivalence-top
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
EQUIVALENCE_DIR ?= build/eqcheck
equivalence: equivalence-lane equivalence-top
equivalence-lane: $(SYNTH_DIR)/hst_lane/synth.v
	tools/eqcheck.sh --work $(EQUIVALENCE_DIR)/hst_lane hst_lane $< $(RTL_DIR)
equivalence-top: $(SYNTH_DIR)/hst_top/synth.v
	tools/eqcheck.sh --work $(EQUIVALENCE_DIR)/hst_top hst_top $< $(RTL_DIR)

# The routed netlists, written from each level's final DEF, against the RTL in functional mode. A
# layout kept in a folder other than the level's own (an ECO) is named by EQUIVALENCE_LAYOUT.
EQUIVALENCE_FINAL_DIR ?= build/eqcheck_final
EQUIVALENCE_LAYOUT ?=
.PHONY: equivalence-final equivalence-final-hst_lane equivalence-final-hst_top equivalence-final-bad
equivalence-final: equivalence-final-hst_lane equivalence-final-hst_top
equivalence-final-hst_lane equivalence-final-hst_top: equivalence-final-%:
	SYNTH_DIR=$(SYNTH_DIR) RTL_DIR=$(RTL_DIR) EQCHECK_FINAL_OUT=$(EQUIVALENCE_FINAL_DIR)/$* \
		$(if $(EQUIVALENCE_LAYOUT),EQCHECK_FINAL_LAYOUT=$(EQUIVALENCE_LAYOUT)) tools/eqcheck_final.sh $*

# A copy of the routed lane netlist with its first NAND made a NOR must fail with a difference.
equivalence-final-bad: equivalence-final-hst_lane
	mkdir -p $(EQUIVALENCE_FINAL_DIR)/bad
	sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(EQUIVALENCE_FINAL_DIR)/hst_lane/final.v > $(EQUIVALENCE_FINAL_DIR)/bad/final.v
	@diff $(EQUIVALENCE_FINAL_DIR)/hst_lane/final.v $(EQUIVALENCE_FINAL_DIR)/bad/final.v | grep '^>'
	status=0; SYNTH_DIR=$(SYNTH_DIR) RTL_DIR=$(RTL_DIR) EQCHECK_FINAL_OUT=$(EQUIVALENCE_FINAL_DIR)/bad \
		tools/eqcheck_final.sh hst_lane $(EQUIVALENCE_FINAL_DIR)/bad/final.v > $(EQUIVALENCE_FINAL_DIR)/bad/run.log 2>&1 || status=$$?; \
		grep -E 'Verdict|diagnosis' $(EQUIVALENCE_FINAL_DIR)/bad/work/eqcheck.log; \
		test $$status -eq 1 || { echo "equivalence-final-bad: exit $$status, where a difference (1) was due" >&2; exit 1; }
	@echo "equivalence-final-bad: the changed gate is found"

# Each tool's make include adds its own commands here.
.PHONY: tools-present
tools-present::
	@for tool in gatesyn eqcheck; do command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; done
