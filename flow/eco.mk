# METAL-ONLY ECO ON THE ROUTED TOP
# The procedures of flow/eco_procs.tcl, the endpoint report of flow/eco_report.tcl and the endpoint
# check of flow/eco_paths.py serve the next metal-only change. A stage starts from the top's final
# database in the same build and writes its own folder, build/pnr/hst_top_eco, with the files
# that the top's folder holds. The top's settings are read as they are; only the work folder
# differs. Release 2.1's stage is built from its commit.
ECO_PNR ?= $(PNR_DIR)/hst_top_eco
ECO_RESULTS = $(ECO_PNR)/results/ihp-sg13g2/hst_top/base
ECO_START = $(call pnr_results,hst_top)/6_final.odb
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/hst_top/config.mk WORK_HOME=$(ECO_PNR) \
	PROJECT_DIR=$(PROJECT_DIR) PNR_DIR=$(PNR_DIR) PNR_PLAN_DIR=$(PNR_DIR)/hst_top/plan MACRO_DIR=$(MACRO_DIR) \
	NUM_CORES=$(PNR_THREADS) $(PNR_TOOL_VARS)

# One script of a stage on the start: make eco-step ECO_SCRIPT=flow/NAME.tcl
.PHONY: eco-step
eco-step:
	$(eco_flow) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=$(basename $(notdir $(ECO_SCRIPT))) \
		ECO_START=$(ECO_START) ECO_OUT=$(ECO_RESULTS)

# A result whose only change misses hold by 20 ps must fail the endpoint check.
.PHONY: eco-paths-bad
eco-paths-bad:
	mkdir -p $(PNR_DIR)
	! $(PYTHON) $(PROJECT_DIR)/flow/eco_paths.py --check $(PROJECT_DIR)/tests/cases/eco/slack_before.txt \
		$(PROJECT_DIR)/tests/cases/eco/slack_after.txt > $(PNR_DIR)/eco_paths_bad.log 2>&1
	grep -q "eco_paths: FAIL the change misses hold -0.020 ns" $(PNR_DIR)/eco_paths_bad.log
	@echo "eco_paths: the hold miss fails as it must"
