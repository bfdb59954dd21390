# BASE LAYERS OF RELEASE 2.0
# Each level's components with their places, fill included, and a digest of every GDS layer, as
# recorded from the release build of commit ba2dd65. The ECO stage checks its start against them,
# and the list of changed masks is taken against them.
BASE_LAYERS_RECORDS = $(PROJECT_DIR)/flow/base_layers
BASE_LAYERS_DIR ?= $(PROJECT_DIR)/build/baselayers
BASE_LAYERS_LEVELS = hst_lane hst_top
base_layers = $(PYTHON_KLAYOUT) $(PROJECT_DIR)/scripts/base_layers.py
base_layers_record = $(BASE_LAYERS_RECORDS)/$(1).2.0.tsv

.PHONY: base-layers-record base-layers-check base-layers-bad masks-changed

# RECORD
# Written once, from a build of the release commit. Neither variable has a default, so that no
# other build can overwrite the record by accident:
#   make base-layers-record BASE_LAYERS_BUILD=DIR BASE_LAYERS_SOURCE="the release build of commit ..."
BASE_LAYERS_BUILD ?=
BASE_LAYERS_SOURCE ?=
base-layers-record:
	@test -n "$(BASE_LAYERS_BUILD)" -a -n "$(BASE_LAYERS_SOURCE)" || \
		{ echo "base-layers-record: give BASE_LAYERS_BUILD (a build of the release commit) and BASE_LAYERS_SOURCE" >&2; exit 1; }
	for level in $(BASE_LAYERS_LEVELS); do \
		$(base_layers) record --level $$level --def $(BASE_LAYERS_BUILD)/pnr/$$level/final.def \
			--gds $(BASE_LAYERS_BUILD)/pnr/$$level/final.gds --source "$(BASE_LAYERS_SOURCE)" \
			--out $(call base_layers_record,$$level) || exit 1; \
	done

# CHECK
# Without LEVEL both levels of PNR_DIR are checked; LEVEL=hst_top DEF=... GDS=... checks one
# layout. The start of the ECO stage is held to every layer (BASE_LAYERS_COMPARE = all), because
# its metal becomes the metal of release 2.1. The ECO layout itself is checked with
# BASE_LAYERS_COMPARE=base.
BASE_LAYERS_COMPARE ?= all
# $(1): level, $(2): DEF, $(3): GDS
base_layers_check = $(base_layers) check --record $(call base_layers_record,$(1)) --def $(2) --gds $(3) \
	--compare $(BASE_LAYERS_COMPARE) > $(BASE_LAYERS_DIR)/$(1).check.log 2>&1; \
	status=$$?; cat $(BASE_LAYERS_DIR)/$(1).check.log; exit $$status
base-layers-check:
	mkdir -p $(BASE_LAYERS_DIR)
ifneq ($(LEVEL),)
	$(call base_layers_check,$(LEVEL),$(or $(DEF),$(PNR_DIR)/$(LEVEL)/final.def),$(or $(GDS),$(PNR_DIR)/$(LEVEL)/final.gds))
else
	$(call base_layers_check,hst_lane,$(PNR_DIR)/hst_lane/final.def,$(PNR_DIR)/hst_lane/final.gds)
	$(call base_layers_check,hst_top,$(PNR_DIR)/hst_top/final.def,$(PNR_DIR)/hst_top/final.gds)
endif

# CHANGED MASKS
# make masks-changed GDS=... writes the table of the top's GDS layers against release 2.0.
MASKS_LEVEL = $(or $(LEVEL),hst_top)
MASKS_OUT ?= $(BASE_LAYERS_DIR)/masks/$(MASKS_LEVEL).rst
masks-changed:
	@test -n "$(GDS)" || { echo "masks-changed: give GDS, the layout to compare with release 2.0" >&2; exit 1; }
	$(base_layers) masks --record $(call base_layers_record,$(MASKS_LEVEL)) --gds $(GDS) --out $(MASKS_OUT)

# BAD STARTS
# The top with one standard cell moved by one site, in its DEF and its GDS, must fail on that
# cell alone and on the layers of its layout. One Activ shape moved inside a kit cell must fail on
# Activ alone, with no cell moved. A Metal2 wire moved and a via added must pass the base and show
# as those masks alone. A layer outside the kit's table and a missing GDS must stop the check.
BASE_LAYERS_BAD = $(BASE_LAYERS_DIR)/bad
BASE_LAYERS_BAD_CELL = u_dwell/_08850_
base_layers_bad_check = $(base_layers) check --record $(call base_layers_record,hst_top) --compare all
base-layers-bad:
	mkdir -p $(BASE_LAYERS_BAD)
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/tests/cases/base_layers/make_starts.py cell --def $(PNR_DIR)/hst_top/final.def \
		--gds $(PNR_DIR)/hst_top/final.gds --top hst_top --cell $(BASE_LAYERS_BAD_CELL) \
		--out-def $(BASE_LAYERS_BAD)/moved_cell.def --out-gds $(BASE_LAYERS_BAD)/moved_cell.gds
	$(base_layers_bad_check) --def $(BASE_LAYERS_BAD)/moved_cell.def --gds $(BASE_LAYERS_BAD)/moved_cell.gds \
		> $(BASE_LAYERS_BAD)/moved_cell.log; test $$? -eq 1
	grep -q "^FAIL cell $(BASE_LAYERS_BAD_CELL) moved: 2730240 1538460 N -> 2730720 1538460 N$$" $(BASE_LAYERS_BAD)/moved_cell.log
	test $$(grep -c "^FAIL \(cell\|fill\) " $(BASE_LAYERS_BAD)/moved_cell.log) -eq 1
	grep -q "^FAIL layer Activ.drawing 1/0 changed: hst_top instances differ (73845)$$" $(BASE_LAYERS_BAD)/moved_cell.log
	grep -q "^base_layers: FAIL hst_top: cell differences 1, fill differences 0," $(BASE_LAYERS_BAD)/moved_cell.log
	@grep FAIL $(BASE_LAYERS_BAD)/moved_cell.log
	$(base_layers) masks --record $(call base_layers_record,hst_top) --gds $(BASE_LAYERS_BAD)/moved_cell.gds \
		--out $(BASE_LAYERS_BAD)/moved_cell.masks.rst > /dev/null
	grep -q "^Activ.drawing *1/0 *base *changed$$" $(BASE_LAYERS_BAD)/moved_cell.masks.rst
	grep -q "^Metal2.drawing *10/0 *metal *unchanged$$" $(BASE_LAYERS_BAD)/moved_cell.masks.rst
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/tests/cases/base_layers/make_starts.py shape --gds $(PNR_DIR)/hst_top/final.gds \
		--cell sg13g2_xnor2_1 --layer 1/0 --out-gds $(BASE_LAYERS_BAD)/moved_shape.gds
	$(base_layers_bad_check) --def $(PNR_DIR)/hst_top/final.def --gds $(BASE_LAYERS_BAD)/moved_shape.gds \
		> $(BASE_LAYERS_BAD)/moved_shape.log; test $$? -eq 1
	grep -q "^FAIL layer Activ.drawing 1/0 changed: sg13g2_xnor2_1 shapes differ (5)$$" $(BASE_LAYERS_BAD)/moved_shape.log
	test $$(grep -c "^FAIL" $(BASE_LAYERS_BAD)/moved_shape.log) -eq 1
	@grep FAIL $(BASE_LAYERS_BAD)/moved_shape.log
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/tests/cases/base_layers/make_starts.py metal --gds $(PNR_DIR)/hst_top/final.gds \
		--top hst_top --out-gds $(BASE_LAYERS_BAD)/metal_change.gds
	$(base_layers) check --record $(call base_layers_record,hst_top) --compare base --def $(PNR_DIR)/hst_top/final.def \
		--gds $(BASE_LAYERS_BAD)/metal_change.gds > $(BASE_LAYERS_BAD)/metal_change.log
	grep -q "^base_layers: PASS hst_top$$" $(BASE_LAYERS_BAD)/metal_change.log
	$(base_layers) masks --record $(call base_layers_record,hst_top) --gds $(BASE_LAYERS_BAD)/metal_change.gds \
		--out $(BASE_LAYERS_BAD)/metal_change.masks.rst > /dev/null
	grep -q "^4 of 40 GDS layers differ from the record: Metal2.drawing 10/0, TopMetal1.drawing 126/0, TopVia2.drawing 133/0, TopMetal2.drawing 134/0$$" \
		$(BASE_LAYERS_BAD)/metal_change.masks.rst
	@tail -1 $(BASE_LAYERS_BAD)/metal_change.masks.rst
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/tests/cases/base_layers/make_starts.py stray --top hst_top \
		--out-gds $(BASE_LAYERS_BAD)/stray_layer.gds
	$(base_layers_bad_check) --def $(PNR_DIR)/hst_top/final.def --gds $(BASE_LAYERS_BAD)/stray_layer.gds \
		> $(BASE_LAYERS_BAD)/stray_layer.log; test $$? -eq 2
	grep -q "^FAIL GDS .* has layers that the kit's layer table does not name: 255/99$$" $(BASE_LAYERS_BAD)/stray_layer.log
	$(base_layers_bad_check) --def $(PNR_DIR)/hst_top/final.def --gds $(BASE_LAYERS_BAD)/missing.gds \
		> $(BASE_LAYERS_BAD)/missing.log; test $$? -eq 2
	grep -q "^FAIL GDS .*missing.gds is missing$$" $(BASE_LAYERS_BAD)/missing.log
	@grep -h FAIL $(BASE_LAYERS_BAD)/stray_layer.log $(BASE_LAYERS_BAD)/missing.log
	@echo "base_layers: the moved cell, the moved shape, the stray layer and the missing GDS fail as they must, the metal change passes the base"
