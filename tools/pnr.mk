# PLACE AND ROUTE
# laypnr runs the flow scripts, whose commands are OpenROAD's.
LAYPNR ?= $(shell command -v laypnr)
PNR_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) PNR_TIE_TCL=$(PROJECT_DIR)/tools/pnr_ties.tcl PNR_TREE_TCL=$(PROJECT_DIR)/tools/pnr_tree.tcl \
	PNR_TRUNK_TCL=$(PROJECT_DIR)/tools/pnr_trunk.tcl
