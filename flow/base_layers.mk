# BASE LAYERS
# Each level's components with their places, fill included, and a digest of every GDS layer, as
# recorded from a release build: release 2.0 from commit ba2dd65, whose lane releases 2.1 and 3.0
# keep, and release 3.0, the start of the next metal-only change.
BASE_LAYERS_RECORDS = $(PROJECT_DIR)/flow/base_layers
BASE_LAYERS_DIR ?= $(PROJECT_DIR)/build/baselayers
BASE_LAYERS_LEVELS = hst_lane hst_top
BASE_LAYERS_RELEASE ?= 2.0
base_layers = $(PYTHON_KLAYOUT) $(PROJECT_DIR)/scripts/base_layers.py
base_layers_record = $(BASE_LAYERS_RECORDS)/$(1).$(or $(2),$(BASE_LAYERS_RELEASE)).tsv

.PHONY: base-layers-record base-layers-record-3.0 base-layers-check base-layers-lane base-layers-bad masks-changed

# RECORD
# Written once, from a build of the release commit. Neither variable has a default, so that no
# other build can overwrite a record by accident:
#   make base-layers-record BASE_LAYERS_RELEASE=2.0 BASE_LAYERS_BUILD=DIR BASE_LAYERS_SOURCE="the release build of commit ..."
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

# Release 3.0's record, from this build after its make signoff: run it in the release build only,
# on a clean checkout of the release commit, and commit the two files that it writes.
BASE_LAYERS_3_0_SOURCE = the release build of commit $$(git rev-parse --short HEAD) (make signoff, top GDS of $$(date -u -r $(PNR_DIR)/hst_top/final.gds '+%Y-%m-%d %H:%M UTC'))
base-layers-record-3.0:
	@git diff --quiet HEAD -- . ':!flow/base_layers' || \
		{ echo "base-layers-record-3.0: the checkout differs from its commit; record from a clean release checkout" >&2; exit 1; }
	$(MAKE) --no-print-directory base-layers-record BASE_LAYERS_RELEASE=3.0 BASE_LAYERS_BUILD=$(dir $(PNR_DIR)) \
		BASE_LAYERS_SOURCE="$(BASE_LAYERS_3_0_SOURCE)"

# CHECK
# Without LEVEL both levels of PNR_DIR are checked; LEVEL=hst_top DEF=... GDS=... checks one
# layout. BASE_LAYERS_RELEASE=3.0 takes release 3.0's record. The start of a metal-only change is
# held to every layer (BASE_LAYERS_COMPARE = all), because its metal becomes the next release's,
# and the change's layout with BASE_LAYERS_COMPARE=base.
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

# The lane of release 3.0 was release 2.0's, every layer of it. Release 3.1 lays the lane out anew,
# so neither make signoff nor CI runs this target; it runs at commit d63e515.
base-layers-lane:
	$(MAKE) --no-print-directory base-layers-check LEVEL=hst_lane BASE_LAYERS_RELEASE=2.0 BASE_LAYERS_COMPARE=all

# CHANGED MASKS
# Each level's GDS layers against release 2.1's, which make frozen-start builds: the start's
# layout is recorded in the build folder and this build's GDS compared with that record.
MASKS_DIR ?= $(BASE_LAYERS_DIR)/masks
MASKS_SOURCE = release 2.1 as make frozen-start builds it from commit $(START_COMMIT)
# $(1): level, $(2): the start's DEF, $(3): the start's GDS
masks_changed = $(base_layers) record --level $(1) --def $(2) --gds $(3) --source "$(MASKS_SOURCE)" \
	--out $(MASKS_DIR)/$(1).2.1.tsv > $(MASKS_DIR)/$(1).log && \
	$(base_layers) masks --record $(MASKS_DIR)/$(1).2.1.tsv --gds $(PNR_DIR)/$(1)/final.gds \
	--out $(MASKS_DIR)/$(1).rst >> $(MASKS_DIR)/$(1).log && \
	sed -n 's/^\([0-9]* of [0-9]* GDS layers differ\) from the record/masks-changed: $(1): \1 from release 2.1/p' \
	$(MASKS_DIR)/$(1).rst | grep . || { tail -5 $(MASKS_DIR)/$(1).log; echo "masks-changed: FAIL $(1)" >&2; exit 1; }
masks-changed:
	mkdir -p $(MASKS_DIR)
	$(call masks_changed,hst_lane,$(START_LANE_DEF),$(START_LANE)/final.gds)
	$(call masks_changed,hst_top,$(START_TOP_DEF),$(START_TOP)/final.gds)

# BAD STARTS
# They run on this build's top, against a record of it written in the build folder. The top with
# one spare cell moved by one site, in its DEF and its GDS, must fail on that cell alone and on the
# layers of its layout. One Activ shape moved inside a kit cell must fail on Activ alone, with no
# cell moved. A Metal2 wire moved and a via added must pass the base and show as metal masks only.
# A layer outside the kit's table and a missing GDS must stop the check. The top, laid out again
# since release 2.0, must fail against the 2.0 record.
BASE_LAYERS_BAD = $(BASE_LAYERS_DIR)/bad
BASE_LAYERS_BAD_RECORD = $(BASE_LAYERS_BAD)/hst_top.tsv
BASE_LAYERS_BAD_CELL = spare_00_buf_4_0
BASE_LAYERS_BAD_DEF = $(PNR_DIR)/hst_top/final.def
BASE_LAYERS_BAD_GDS = $(PNR_DIR)/hst_top/final.gds
base_layers_bad_check = $(base_layers) check --record $(BASE_LAYERS_BAD_RECORD) --compare all
base-layers-bad:
	mkdir -p $(BASE_LAYERS_BAD)
	$(base_layers) record --level hst_top --def $(BASE_LAYERS_BAD_DEF) --gds $(BASE_LAYERS_BAD_GDS) \
		--source "this build, for the bad starts" --out $(BASE_LAYERS_BAD_RECORD)
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/tests/cases/base_layers/make_starts.py cell --def $(BASE_LAYERS_BAD_DEF) \
		--gds $(BASE_LAYERS_BAD_GDS) --top hst_top --cell $(BASE_LAYERS_BAD_CELL) \
		--out-def $(BASE_LAYERS_BAD)/moved_cell.def --out-gds $(BASE_LAYERS_BAD)/moved_cell.gds
	$(base_layers_bad_check) --def $(BASE_LAYERS_BAD)/moved_cell.def --gds $(BASE_LAYERS_BAD)/moved_cell.gds \
		> $(BASE_LAYERS_BAD)/moved_cell.log; test $$? -eq 1
	grep -q "^FAIL cell $(BASE_LAYERS_BAD_CELL) moved: [0-9]* [0-9]* [NSEFW]* -> [0-9]* [0-9]* [NSEFW]*$$" $(BASE_LAYERS_BAD)/moved_cell.log
	test $$(grep -c "^FAIL \(cell\|fill\) " $(BASE_LAYERS_BAD)/moved_cell.log) -eq 1
	grep -q "^FAIL layer Activ.drawing 1/0 changed: hst_top instances differ ([0-9]*)$$" $(BASE_LAYERS_BAD)/moved_cell.log
	grep -q "^base_layers: FAIL hst_top: cell differences 1, fill differences 0," $(BASE_LAYERS_BAD)/moved_cell.log
	@grep FAIL $(BASE_LAYERS_BAD)/moved_cell.log
	$(base_layers) masks --record $(BASE_LAYERS_BAD_RECORD) --gds $(BASE_LAYERS_BAD)/moved_cell.gds \
		--out $(BASE_LAYERS_BAD)/moved_cell.masks.rst > /dev/null
	grep -q "^Activ.drawing *1/0 *base *changed$$" $(BASE_LAYERS_BAD)/moved_cell.masks.rst
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/tests/cases/base_layers/make_starts.py shape --gds $(BASE_LAYERS_BAD_GDS) \
		--cell sg13g2_xnor2_1 --layer 1/0 --out-gds $(BASE_LAYERS_BAD)/moved_shape.gds
	$(base_layers_bad_check) --def $(BASE_LAYERS_BAD_DEF) --gds $(BASE_LAYERS_BAD)/moved_shape.gds \
		> $(BASE_LAYERS_BAD)/moved_shape.log; test $$? -eq 1
	grep -q "^FAIL layer Activ.drawing 1/0 changed: sg13g2_xnor2_1 shapes differ ([0-9]*)$$" $(BASE_LAYERS_BAD)/moved_shape.log
	test $$(grep -c "^FAIL" $(BASE_LAYERS_BAD)/moved_shape.log) -eq 1
	@grep FAIL $(BASE_LAYERS_BAD)/moved_shape.log
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/tests/cases/base_layers/make_starts.py metal --gds $(BASE_LAYERS_BAD_GDS) \
		--top hst_top --out-gds $(BASE_LAYERS_BAD)/metal_change.gds
	$(base_layers) check --record $(BASE_LAYERS_BAD_RECORD) --compare base --def $(BASE_LAYERS_BAD_DEF) \
		--gds $(BASE_LAYERS_BAD)/metal_change.gds > $(BASE_LAYERS_BAD)/metal_change.log
	grep -q "^base_layers: PASS hst_top$$" $(BASE_LAYERS_BAD)/metal_change.log
	$(base_layers) masks --record $(BASE_LAYERS_BAD_RECORD) --gds $(BASE_LAYERS_BAD)/metal_change.gds \
		--out $(BASE_LAYERS_BAD)/metal_change.masks.rst > /dev/null
	grep -q "^Metal2.drawing *10/0 *metal *changed$$" $(BASE_LAYERS_BAD)/metal_change.masks.rst
	grep -q "^[1-9][0-9]* of [0-9]* GDS layers differ from the record: Metal2.drawing 10/0" $(BASE_LAYERS_BAD)/metal_change.masks.rst
	! grep -q "^Base layers among them" $(BASE_LAYERS_BAD)/metal_change.masks.rst
	@tail -1 $(BASE_LAYERS_BAD)/metal_change.masks.rst
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/tests/cases/base_layers/make_starts.py stray --top hst_top \
		--out-gds $(BASE_LAYERS_BAD)/stray_layer.gds
	$(base_layers_bad_check) --def $(BASE_LAYERS_BAD_DEF) --gds $(BASE_LAYERS_BAD)/stray_layer.gds \
		> $(BASE_LAYERS_BAD)/stray_layer.log; test $$? -eq 2
	grep -q "^FAIL GDS .* has layers that the kit's layer table does not name: 255/99$$" $(BASE_LAYERS_BAD)/stray_layer.log
	$(base_layers_bad_check) --def $(BASE_LAYERS_BAD_DEF) --gds $(BASE_LAYERS_BAD)/missing.gds \
		> $(BASE_LAYERS_BAD)/missing.log; test $$? -eq 2
	grep -q "^FAIL GDS .*missing.gds is missing$$" $(BASE_LAYERS_BAD)/missing.log
	@grep -h FAIL $(BASE_LAYERS_BAD)/stray_layer.log $(BASE_LAYERS_BAD)/missing.log
	$(base_layers) check --record $(call base_layers_record,hst_top,2.0) --compare base --def $(BASE_LAYERS_BAD_DEF) \
		--gds $(BASE_LAYERS_BAD_GDS) > $(BASE_LAYERS_BAD)/release_2.0.log; test $$? -eq 1
	grep -q "^base_layers: FAIL hst_top: cell differences [1-9]" $(BASE_LAYERS_BAD)/release_2.0.log
	@tail -1 $(BASE_LAYERS_BAD)/release_2.0.log
	@echo "base_layers: the moved cell, the moved shape, the stray layer, the missing GDS and the top against release 2.0 fail as they must, the metal change passes the base"
