# PROJECT CHECKS
# Scan shift, flat timing, clock arrival and the targets that sign-off does not measure. They take
# the final netlists and parasitics of a whole sign-off run of both levels where both exist, and
# otherwise the placed DEFs, timed with ideal clocks and without wires.
CHECK_DIR ?= build/checks
CHECK_PNR_DIR ?= build/pnr
CHECK_SIGNOFF_DIR ?= build/signoff
CHECK_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_LANE_DEF ?= $(CHECK_PNR_DIR)/hst_lane/placed.def
CHECK_TOP_DEF ?= $(CHECK_PNR_DIR)/hst_top/placed.def
CHECK_TOP_PLAN ?= $(CHECK_PNR_DIR)/hst_top/plan/plan.json
CHECK_LANE_VIEWS ?= $(CHECK_PNR_DIR)/hst_lane/views
CHECK_MACRO_LEFS = $(wildcard build/macros/lef/*.lef)

# The top's sign-off run.
CHECK_TOP_RUN ?= hst_top
check_final = $(CHECK_SIGNOFF_DIR)/$(1)/layout/final.v
CHECK_STAGE ?= $(if $(and $(wildcard $(call check_final,hst_lane)),$(wildcard $(call check_final,$(CHECK_TOP_RUN)))),final,placed)
ifeq ($(CHECK_STAGE),final)
CHECK_LANE_NETLIST = $(call check_final,hst_lane)
CHECK_TOP_NETLIST = $(call check_final,$(CHECK_TOP_RUN))
CHECK_TREE = 1
else
CHECK_LANE_NETLIST = $(CHECK_DIR)/placed/hst_lane.v
CHECK_TOP_NETLIST = $(CHECK_DIR)/placed/hst_top.v
CHECK_TREE = 0
endif

# The lanes' port registers and the top's registers that face them are clocked within this much of
# each other at the slow corner in flat timing.
export CHECK_OFFSET_NS = 0.1
# The top's mean core-clock arrival over its own registers at slow, as published with release 1.1,
# and how far a layout may move it.
export CHECK_MEAN_ARRIVAL_NS = 2.647
export CHECK_MEAN_BOUND_NS = 0.1
# The previous release's figure, printed beside the new one
export CHECK_MEAN_BEFORE_RELEASE = 2.1
export CHECK_MEAN_BEFORE_NS = 2.742

# LIBRARIES BY CORNER
CHECK_CORNERS = slow fast
CHECK_LIBS_slow = $(CHECK_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(wildcard build/macros/lib/*_slow_1p08V_125C.lib)
CHECK_LIBS_fast = $(CHECK_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(wildcard build/macros/lib/*_fast_1p32V_m55C.lib)

# PARASITICS
# A sign-off run writes one SPEF a corner. A file that is not there fails the timing session.
check_spef = $(firstword $(wildcard $(CHECK_SIGNOFF_DIR)/$(1)/parasitics/$(2).spef) \
	$(wildcard $(CHECK_SIGNOFF_DIR)/$(1)/parasitics/*$(2)*.spef) $(CHECK_SIGNOFF_DIR)/$(1)/parasitics/$(2).spef)
ifeq ($(CHECK_STAGE),final)
CHECK_SPEFS_hst_lane = $(foreach corner,$(CHECK_CORNERS),$(corner) - $(call check_spef,hst_lane,$(corner)))
CHECK_SPEFS_hst_top = $(foreach corner,$(CHECK_CORNERS),$(corner) - $(call check_spef,$(CHECK_TOP_RUN),$(corner)))
CHECK_SPEFS_flat = $(CHECK_SPEFS_hst_top) $(foreach corner,$(CHECK_CORNERS),$(foreach lane,0 1 2 3,\
	$(corner) u_lane$(lane) $(call check_spef,hst_lane,$(corner))))
endif

# NETLISTS OF THE PLACED LEVELS
$(CHECK_DIR)/placed/hst_lane.v: $(CHECK_LANE_DEF) scripts/def_netlist.tcl
	mkdir -p $(dir $@)
	CHECK_LEFS="$(CHECK_PLATFORM_DIR)/lef/sg13g2_tech.lef $(CHECK_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_MACRO_LEFS)" \
		CHECK_DEF=$< CHECK_NETLIST=$@ openroad -no_init -exit scripts/def_netlist.tcl > $(CHECK_DIR)/placed/hst_lane.log 2>&1

$(CHECK_DIR)/placed/hst_top.v: $(CHECK_TOP_DEF) $(CHECK_LANE_VIEWS)/hst_lane.lef scripts/def_netlist.tcl
	mkdir -p $(dir $@)
	CHECK_LEFS="$(CHECK_PLATFORM_DIR)/lef/sg13g2_tech.lef $(CHECK_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_MACRO_LEFS) \
		$(CHECK_LANE_VIEWS)/hst_lane.lef" CHECK_DEF=$< CHECK_NETLIST=$@ openroad -no_init -exit scripts/def_netlist.tcl \
		> $(CHECK_DIR)/placed/hst_top.log 2>&1

# SCAN CHAINS
# Each level's chains are traced in its netlist. At the top each lane counts with its own chain's
# length, and the trace holds lane N's chain k to the top's scan_in and scan_out[4 + 4N + k].
.PHONY: checks scan-chains check-targets check-targets-bad
scan-chains: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	mkdir -p $(CHECK_DIR)/scan/hst_lane $(CHECK_DIR)/scan/hst_top
	@echo "scan-chains: $(CHECK_STAGE) netlists $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)"
	python3 scripts/scan_chains.py --netlist $(CHECK_LANE_NETLIST) --top hst_lane \
		--json $(CHECK_DIR)/scan/hst_lane/chains.json --include $(CHECK_DIR)/scan/hst_lane/chains.svh
	python3 scripts/scan_chains.py --netlist $(CHECK_TOP_NETLIST) --top hst_top \
		--lane-chains $(CHECK_DIR)/scan/hst_lane/chains.json \
		--json $(CHECK_DIR)/scan/hst_top/chains.json --include $(CHECK_DIR)/scan/hst_top/chains.svh

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
CHECK_TARGET_LEFS = $(CHECK_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_MACRO_LEFS) $(CHECK_LANE_VIEWS)/hst_lane.lef
check-targets:
	python3 scripts/check_targets.py --top-def $(CHECK_TOP_DEF) --lane-def $(CHECK_LANE_DEF) \
		--top-plan $(CHECK_TOP_PLAN) --lane-plan $(CHECK_PNR_DIR)/hst_lane/plan/plan.json \
		--lef $(CHECK_TARGET_LEFS) \
		--top-report $(CHECK_SIGNOFF_DIR)/$(CHECK_TOP_RUN)/report.json --lane-report $(CHECK_SIGNOFF_DIR)/hst_lane/report.json

# A top 3:1 and 6.75 mm2 with 60 um channels, a lane over its IR share and a top report without
# the figure must fail on the ratio, both channels, the lane's drop and the top's missing figure.
check-targets-bad:
	mkdir -p $(CHECK_DIR)
	! python3 scripts/check_targets.py --top-def tests/cases/targets/top_bad.def \
		--lane-def tests/cases/floorplan/lane_bad.def --top-plan tests/cases/targets/top_plan.json \
		--lane-plan tests/cases/floorplan/lane_plan.json --lef $(CHECK_TARGET_LEFS) \
		--top-report tests/cases/targets/hst_top.report.json \
		--lane-report tests/cases/targets/hst_lane.report.json > $(CHECK_DIR)/targets_bad.log
	grep -q "outline ratio .* FAIL" $(CHECK_DIR)/targets_bad.log
	test $$(grep -c "channel u_lane.* FAIL" $(CHECK_DIR)/targets_bad.log) -eq 2
	grep -q "IR drop hst_lane VDD .* FAIL" $(CHECK_DIR)/targets_bad.log
	grep -q "IR drop hst_top .*missing.* FAIL" $(CHECK_DIR)/targets_bad.log
	@grep FAIL $(CHECK_DIR)/targets_bad.log
	@echo "check_targets: the bad outline and reports fail as they must"

# SPARE CELLS
# Each level's spare clusters are counted by master against its plan, used and free, and held to
# their ties, clock, scan enable, chain, place and don't-touch. The marks and the reference registers
# that the SDCs choose come from the level's layout database (tools/checks.mk). Release 3.0 uses
# no spare at either level. Every spare must keep the place and orientation that it has in the
# recorded base layers of release 2.0 (release 2.1's lane is 2.0's), and every input pin of a free
# spare that a metal change may rewire must take a Via1 inside the pin whose Metal2 pad and cut keep
# their spacing to other nets. Output pins are tried the same way and listed for information, as are
# the input pins that other nets' wires overlap.
# SPARE_STAGE=placed reads the placed layouts, whose spare flops take their mark only with the
# clock tree and which have no wires to cover a pin.
.PHONY: spare-report spare-report-eco spare-report-bad spare-report-used-bad spare-report-covered-bad \
	spare-report-place-bad
SPARE_STAGE ?= final
SPARE_DIR ?= $(CHECK_DIR)/spares
SPARE_MODES = func shift
SPARE_THREADS ?= 4
SPARE_TECH_LEF = $(CHECK_PLATFORM_DIR)/lef/sg13g2_tech.lef
SPARE_LEFS_hst_lane = $(CHECK_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_MACRO_LEFS)
SPARE_LEFS_hst_top = $(SPARE_LEFS_hst_lane) $(CHECK_LANE_VIEWS)/hst_lane.lef
# SPARE_UNUSED_hst_lane, _hst_top and _hst_top_eco name spares that must stay unused besides the
# reference registers.

# Reference places: the recorded base layers of release 2.0 (flow/base_layers/), whose lane is also
# release 2.1's, and the start's routed 2.0 top (make frozen-start) for the bad cases
SPARE_START_DIR ?= build/start-2.1
SPARE_START_TOP_DEF ?= $(SPARE_START_DIR)/src/build/pnr/hst_top/final.def
SPARE_REFERENCE_hst_lane ?= flow/base_layers/hst_lane.2.0.tsv
SPARE_REFERENCE_hst_top ?= flow/base_layers/hst_top.2.0.tsv

# $(1): layout folder, $(2): level
spare_odb = $(1)/results/ihp-sg13g2/$(2)/base/$(if $(filter placed,$(SPARE_STAGE)),3_place,6_final).odb
# $(1): report, $(2): mode
spare_list = $(SPARE_DIR)/$(1).$(SPARE_STAGE).$(2).dont_touch
# $(1): layout folder, $(2): level, $(3): report, $(4): more options
spare_report = python3 scripts/spare_report.py --def $(1)/$(SPARE_STAGE).def --lef $(SPARE_LEFS_$(2)) \
	--tech-lef $(SPARE_TECH_LEF) --plan $(CHECK_PNR_DIR)/$(2)/plan/plan.json --level $(2) --stage $(SPARE_STAGE) \
	--dont-touch $(foreach mode,$(SPARE_MODES),$(call spare_list,$(3),$(mode))) \
	$(if $(SPARE_UNUSED_$(3)),--unused $(SPARE_UNUSED_$(3))) --out $(SPARE_DIR)/$(3).$(SPARE_STAGE).json $(4)

# The top is reported even when the lane fails.
spare-report:
	mkdir -p $(SPARE_DIR)
	$(call spare_dont_touch,$(CHECK_PNR_DIR)/hst_lane,hst_lane,hst_lane)
	$(call spare_dont_touch,$(CHECK_PNR_DIR)/hst_top,hst_top,hst_top)
	status=0; \
	$(call spare_report,$(CHECK_PNR_DIR)/hst_lane,hst_lane,hst_lane,--no-used --reference-record $(SPARE_REFERENCE_hst_lane)) \
		|| status=1; \
	$(call spare_report,$(CHECK_PNR_DIR)/hst_top,hst_top,hst_top,--no-used --reference-record $(SPARE_REFERENCE_hst_top)) \
		|| status=1; \
	exit $$status

# The metal-only ECO top is judged against the routed 2.0 top that it started from: the same spares
# in the same places, each flop on its clock, scan enable and scan input nets, and the 2.0 marks on
# every cell but the spares that it uses. The 2.0 top's reference registers stay unused too.
SPARE_ECO_DIR ?= $(CHECK_PNR_DIR)/hst_top_eco
spare-report-eco: SPARE_STAGE = final
spare-report-eco:
	mkdir -p $(SPARE_DIR)
	$(call spare_dont_touch,$(CHECK_PNR_DIR)/hst_top,hst_top,hst_top)
	$(call spare_dont_touch,$(SPARE_ECO_DIR),hst_top,hst_top_eco)
	$(call spare_report,$(SPARE_ECO_DIR),hst_top,hst_top_eco,--base-def $(CHECK_PNR_DIR)/hst_top/final.def \
		--base-dont-touch $(foreach mode,$(SPARE_MODES),$(call spare_list,hst_top,$(mode))))

# A cluster without its xor2, with one spare only PLACED and a tie net of fanout 9 must fail on
# each of the three and on nothing else.
spare-report-bad: spare-report-used-bad
	mkdir -p $(SPARE_DIR)
	! python3 scripts/spare_report.py --def tests/cases/spares/lane_bad.def --lef $(CHECK_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--plan tests/cases/spares/plan.json --level hst_lane --no-used --no-dont-touch --no-routing \
		--out $(SPARE_DIR)/bad.json > $(SPARE_DIR)/bad.log
	grep -q "FAIL cluster 00 is incomplete: 0 of 1 sg13g2_xor2_1$$" $(SPARE_DIR)/bad.log
	grep -q "FAIL spare spare_00_nor2_2_1 is PLACED, not FIXED$$" $(SPARE_DIR)/bad.log
	grep -q "FAIL tie net spare_00_low_0 of spare_00_tielo_0 feeds 9 pins, over 8$$" $(SPARE_DIR)/bad.log
	test $$(grep -c "spare_report: FAIL" $(SPARE_DIR)/bad.log) -eq 3
	@grep FAIL $(SPARE_DIR)/bad.log
	@echo "spare_report: the bad cluster fails as it must"

# A cluster that uses a nand2, an inverter and a flop passes with the right marks. With the used
# nand2 still marked, the free xor2 unmarked, an inverter of the logic marked, the used flop as the
# SDC's reference register and the used inverter named to stay unused, it must fail on each of the
# five. Against a base layout with the buffer elsewhere and one port buffer unmarked, it must fail
# on the move and the mark.
SPARE_CASE = python3 scripts/spare_report.py --def tests/cases/spares/lane_used.def \
	--lef $(CHECK_PLATFORM_DIR)/lef/sg13g2_stdcell.lef --plan tests/cases/spares/plan.json --level hst_lane --no-routing
spare-report-used-bad:
	mkdir -p $(SPARE_DIR)
	$(SPARE_CASE) --dont-touch tests/cases/spares/lane_used.dont_touch --unused spare_00_sdfrbpq_1_1 \
		--out $(SPARE_DIR)/used.json > $(SPARE_DIR)/used.log
	grep -q "^spare_report: hst_lane: 3 spares used, 11 free$$" $(SPARE_DIR)/used.log
	! $(SPARE_CASE) --dont-touch tests/cases/spares/lane_used_bad.dont_touch --unused spare_00_inv_2_0 \
		--out $(SPARE_DIR)/used_bad.json > $(SPARE_DIR)/used_bad.log
	grep -q "FAIL used spare spare_00_nand2_2_0 keeps its don't-touch$$" $(SPARE_DIR)/used_bad.log
	grep -q "FAIL free spare spare_00_xor2_1_0 has no don't-touch$$" $(SPARE_DIR)/used_bad.log
	grep -q "FAIL instance u_core/next_inv (sg13g2_inv_1) has a don't-touch and is neither a spare nor a port buffer$$" \
		$(SPARE_DIR)/used_bad.log
	grep -q "FAIL spare spare_00_sdfrbpq_1_0 must stay unused (the SDC's func reference register of core_clk), but D is off its tie" \
		$(SPARE_DIR)/used_bad.log
	grep -q "FAIL spare spare_00_inv_2_0 must stay unused (named on the command line), but A is off its tie" \
		$(SPARE_DIR)/used_bad.log
	test $$(grep -c "spare_report: FAIL" $(SPARE_DIR)/used_bad.log) -eq 5
	sed 's/spare_00_buf_4_0 sg13g2_buf_4 + SOURCE USER + FIXED ( 84480 /spare_00_buf_4_0 sg13g2_buf_4 + SOURCE USER + FIXED ( 84960 /' \
		tests/cases/spares/lane_used.def > $(SPARE_DIR)/used_base.def
	grep -v '^instance port_buffer_1 ' tests/cases/spares/lane_used.dont_touch > $(SPARE_DIR)/used_base.dont_touch
	! $(SPARE_CASE) --dont-touch tests/cases/spares/lane_used.dont_touch --base-def $(SPARE_DIR)/used_base.def \
		--base-dont-touch $(SPARE_DIR)/used_base.dont_touch --out $(SPARE_DIR)/used_eco.json > $(SPARE_DIR)/used_eco.log
	grep -q "FAIL spare spare_00_buf_4_0 has moved: (84.480, 30.240) N, (84.960, 30.240) N in the base layout$$" \
		$(SPARE_DIR)/used_eco.log
	grep -q "FAIL instance port_buffer_1 has a don't-touch that it lacks in the base layout$$" $(SPARE_DIR)/used_eco.log
	test $$(grep -c "spare_report: FAIL" $(SPARE_DIR)/used_eco.log) -eq 2
	@grep -h FAIL $(SPARE_DIR)/used_bad.log $(SPARE_DIR)/used_eco.log
	@echo "spare_report: the used cluster passes with its marks and fails as it must without them"

# Release 2.0's own routed top leaves every spare input pin reachable, so this target writes a copy of
# it with one Metal2 wire of scan_enable_net_0_44 added over input A1 of spare_13_mux2_2_0. The wire
# runs on the Metal2 track nearest the centre of the pin's tallest Metal1 rectangle and spans the
# pin's full height, both taken from the cell LEF and the spare's place and orientation in the DEF.
# The copy must fail on that pin, blocked by that net, and on nothing else. The outputs that no Via1
# can reach stay listed for information. Its plan and views are taken from the same build as the DEF.
SPARE_COVERED_DEF ?= $(SPARE_START_TOP_DEF)
SPARE_COVER_SPARE = spare_13_mux2_2_0
SPARE_COVER_PIN = A1
SPARE_COVER_NET = scan_enable_net_0_44
spare_build = $(patsubst %/pnr/hst_top/final.def,%,$(1))
# $(1): DEF of a 2.0 top, $(2): the build that it comes from, $(3): JSON, $(4): more options
spare_top_case = python3 scripts/spare_report.py --def $(1) --tech-lef $(SPARE_TECH_LEF) \
	--lef $(CHECK_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(wildcard $(2)/macros/lef/*.lef) \
	$(2)/pnr/hst_lane/views/hst_lane.lef --plan $(2)/pnr/hst_top/plan/plan.json \
	--level hst_top --no-used --no-dont-touch --out $(3) $(4)
spare-report-covered-bad:
	mkdir -p $(SPARE_DIR)
	awk -v spare=$(SPARE_COVER_SPARE) -v pin=$(SPARE_COVER_PIN) -v net=$(SPARE_COVER_NET) ' \
		FNR == NR { \
			if ($$1 == "MACRO") macro = $$2; \
			if ($$1 == "SIZE") { width[macro] = $$2; height[macro] = $$4 } \
			if ($$1 == "PIN") inside = $$2; \
			if ($$1 == "END" && $$2 == inside) inside = ""; \
			if ($$1 == "LAYER") layer = $$2; \
			if ($$1 == "RECT" && inside == pin && layer == "Metal1") rects[macro, ++count[macro]] = $$2 " " $$3 " " $$4 " " $$5; \
			next \
		} \
		$$1 == "UNITS" && $$2 == "DISTANCE" { units = $$4 } \
		$$1 == "TRACKS" && $$2 == "X" && $$9 == "Metal2" { origin = $$3; step = $$7 } \
		$$1 == "NETS" { nets = 1 } \
		$$1 == "END" && $$2 == "NETS" { nets = 0 } \
		!nets && $$1 == "-" && $$2 == spare && wire == "" { \
			for (i = 3; i < NF; i++) if ($$i == "(") break; \
			x = $$(i + 1); y = $$(i + 2); orient = $$(i + 4); master = $$3; \
			cell_w = width[master] * units; cell_h = height[master] * units; tallest = -1; \
			for (k = 1; k <= count[master]; k++) { \
				split(rects[master, k], r, " "); \
				x1 = int(r[1] * units + 0.5); y1 = int(r[2] * units + 0.5); x2 = int(r[3] * units + 0.5); y2 = int(r[4] * units + 0.5); \
				if (orient == "S" || orient == "FN") { t = x1; x1 = cell_w - x2; x2 = cell_w - t } \
				if (orient == "S" || orient == "FS") { t = y1; y1 = cell_h - y2; y2 = cell_h - t } \
				if (orient != "N" && orient != "S" && orient != "FN" && orient != "FS") exit 2; \
				if (y2 - y1 > tallest) { tallest = y2 - y1; centre = x + (x1 + x2) / 2 } \
				if (k == 1 || y + y1 < low) low = y + y1; \
				if (k == 1 || y + y2 > high) high = y + y2 \
			} \
			if (tallest < 0 || step == "") exit 2; \
			track = origin + step * int((centre - origin) / step + 0.5); \
			wire = "Metal2 ( " track " " low " ) ( * " high " )" \
		} \
		nets && $$1 == "-" { current = $$2 } \
		nets && current == net && wire != "" && !added && sub(/\+ ROUTED /, "+ ROUTED " wire "\n      NEW ") { \
			added = 1; print "spare_report: added " wire " to " net " over " spare " " pin > "/dev/stderr" \
		} \
		{ print } \
		END { if (!added) exit 2 }' \
		$(CHECK_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SPARE_COVERED_DEF) > $(SPARE_DIR)/covered.def
	test $$(diff $(SPARE_COVERED_DEF) $(SPARE_DIR)/covered.def | grep -c '^>') -eq 2
	! $(call spare_top_case,$(SPARE_DIR)/covered.def,$(call spare_build,$(SPARE_COVERED_DEF)),$(SPARE_DIR)/covered.json,) \
		> $(SPARE_DIR)/covered.log
	grep -q "^spare_report: hst_top: 1 free spares with an input pin that no Via1 can reach, judged" $(SPARE_DIR)/covered.log
	grep -q "FAIL spare $(SPARE_COVER_SPARE) pin $(SPARE_COVER_PIN) has no Via1 landing: blocked by .*$(SPARE_COVER_NET) (Metal2, over the pin)" \
		$(SPARE_DIR)/covered.log
	test $$(grep -c "spare_report: FAIL" $(SPARE_DIR)/covered.log) -eq 1
	@grep "no Via1 can reach\|for information\|unreachable " $(SPARE_DIR)/covered.log
	@echo "spare_report: the copy of release 2.0's top with a wire over $(SPARE_COVER_SPARE) $(SPARE_COVER_PIN) fails as it must"

# A copy of the routed top with one spare a site to the east and another mirrored must fail on
# both against the recorded places of release 2.0, and on the moved one against the other clusters.
SPARE_PLACE_DEF ?= $(CHECK_PNR_DIR)/hst_top/final.def
spare-report-place-bad:
	mkdir -p $(SPARE_DIR)
	awk '$$1 == "-" && $$2 == "spare_05_inv_2_0" { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += 480; break } } \
		$$1 == "-" && $$2 == "spare_06_nand2_2_1" { for (i = 3; i < NF; i++) if ($$i == ")") { \
			$$(i + 1) = ($$(i + 1) ~ /^F/) ? substr($$(i + 1), 2) : "F" $$(i + 1); break } } { print }' \
		$(SPARE_PLACE_DEF) > $(SPARE_DIR)/place_moved.def
	test $$(diff $(SPARE_PLACE_DEF) $(SPARE_DIR)/place_moved.def | grep -c '^>') -eq 2
	! $(call spare_top_case,$(SPARE_DIR)/place_moved.def,$(call spare_build,$(SPARE_PLACE_DEF)),$(SPARE_DIR)/place_moved.json,\
		--no-routing --reference-record $(SPARE_REFERENCE_hst_top)) > $(SPARE_DIR)/place_moved.log
	grep -q "FAIL spare spare_05_inv_2_0 is not at its reference place: " $(SPARE_DIR)/place_moved.log
	grep -q "FAIL spare spare_06_nand2_2_1 is not at its reference place: " $(SPARE_DIR)/place_moved.log
	grep -q "FAIL spare spare_05_inv_2_0 has moved: " $(SPARE_DIR)/place_moved.log
	test $$(grep -c "spare_report: FAIL" $(SPARE_DIR)/place_moved.log) -eq 3
	@grep FAIL $(SPARE_DIR)/place_moved.log
	@echo "spare_report: the moved and the mirrored spare fail as they must"

# CLOCK TRUNK
# The top's core_clk trunk is every net from the clock port to a lane's clock pin, traced through
# buffers and inverters in the DEF. Each is given with its routed length by layer (vias counted
# apart), its total capacitance in the slow extraction, its slew at slow at each load and its
# driver. The session times the functional SDC at slow with propagated clocks and that extraction,
# and gives core_clk's arrival at each lane pin and at each clock_tap_<n> net. No shape of another
# net on Metal4 or Metal5 may come closer to a trunk net than its non-default rule's spacing.
.PHONY: trunk-report trunk-report-bad trunk-spacing-bad
TRUNK_DIR ?= $(CHECK_DIR)/trunk
TRUNK_DEF ?= $(CHECK_PNR_DIR)/hst_top/final.def
TRUNK_SPEF ?= $(CHECK_SIGNOFF_DIR)/hst_top/parasitics/slow_1p08V_125C.spef
TRUNK_LANE_LIB ?= $(CHECK_PNR_DIR)/hst_lane/views/hst_lane_slow.lib
TRUNK_LANE_LEF ?= $(CHECK_PNR_DIR)/hst_lane/views/hst_lane.lef
TRUNK_MACRO_DIR ?= build/macros
TRUNK_LIMIT_UM = 1000          # longest trunk net, routed wire
TRUNK_THREADS ?= 4
TRUNK_LEFS = $(CHECK_PLATFORM_DIR)/lef/sg13g2_tech.lef $(CHECK_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(wildcard $(TRUNK_MACRO_DIR)/lef/*.lef) $(TRUNK_LANE_LEF)
TRUNK_LIBS = $(CHECK_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(wildcard $(TRUNK_MACRO_DIR)/lib/*_slow_1p08V_125C.lib) $(TRUNK_LANE_LIB)

# A failed session leaves no results, which the report fails on.
trunk_report = mkdir -p $(TRUNK_DIR) && rm -f $(TRUNK_DIR)/timing.txt && \
	python3 scripts/trunk_report.py trace --def $(TRUNK_DEF) --lef $(TRUNK_LEFS) --spef $(TRUNK_SPEF) \
		--limit $(TRUNK_LIMIT_UM) --out $(TRUNK_DIR)/trace.json --pins $(TRUNK_DIR)/pins.txt && \
	{ TRUNK_LEFS="$(TRUNK_LEFS)" TRUNK_LIBS="$(TRUNK_LIBS)" TRUNK_DEF=$(TRUNK_DEF) TRUNK_SPEF=$(TRUNK_SPEF) \
		TRUNK_SDC=constraints/hst_top.func.sdc TRUNK_PINS=$(TRUNK_DIR)/pins.txt TRUNK_TIMING=$(TRUNK_DIR)/timing.txt \
		openroad -no_init -threads $(TRUNK_THREADS) -exit scripts/trunk_report.tcl > $(TRUNK_DIR)/timing.log 2>&1 \
		|| { grep -h -m5 -i 'error' $(TRUNK_DIR)/timing.log; rm -f $(TRUNK_DIR)/timing.txt; }; } && \
	{ python3 scripts/trunk_report.py report --trace $(TRUNK_DIR)/trace.json --timing $(TRUNK_DIR)/timing.txt \
		--json $(TRUNK_DIR)/trunk.json > $(TRUNK_DIR)/trunk.rpt; status=$$?; cat $(TRUNK_DIR)/trunk.rpt; exit $$status; }

trunk-report:
	$(trunk_report)

# Release 2.1's ECO top keeps the tree builder's trunk, whose net across the strip has about 2.02 mm
# of wire, so it must fail on that net's length and on nothing else. Its own flow's extraction lies
# beside its DEF in the start's build.
TRUNK_START_BUILD ?= build/start-2.1/src/build
trunk-report-bad: TRUNK_DIR = $(CHECK_DIR)/trunk-bad
trunk-report-bad: TRUNK_DEF = $(TRUNK_START_BUILD)/pnr/hst_top_eco/final.def
trunk-report-bad: TRUNK_SPEF = $(dir $(TRUNK_DEF))final.spef
trunk-report-bad: TRUNK_LANE_LIB = $(TRUNK_START_BUILD)/pnr/hst_lane/views/hst_lane_slow.lib
trunk-report-bad: TRUNK_LANE_LEF = $(TRUNK_START_BUILD)/pnr/hst_lane/views/hst_lane.lef
trunk-report-bad: TRUNK_MACRO_DIR = $(TRUNK_START_BUILD)/macros
trunk-report-bad:
	! ( $(trunk_report) ) > /dev/null
	grep -q "^trunk_report: FAIL trunk net .* has [1-9][.0-9]* mm of routed wire, over 1.000 mm$$" $(TRUNK_DIR)/trunk.rpt
	test $$(grep -c "^trunk_report: FAIL " $(TRUNK_DIR)/trunk.rpt) -eq \
		$$(grep -c "^trunk_report: FAIL trunk net .* mm of routed wire, over" $(TRUNK_DIR)/trunk.rpt)
	@grep "FAIL" $(TRUNK_DIR)/trunk.rpt
	@echo "trunk_report: the tree builder's trunk of release 2.1 fails on its long net as it must"

# The bad case copies a routed top and adds one Metal5 segment to a signal net beside the middle of
# a trunk net's Metal5 segment. Its centre line is 0.6 um from the trunk's, which leaves 0.3 um
# between edges with the rule's 0.4 um trunk width and the layer's 0.2 um default width.
TRUNK_SPACING_DIR ?= $(CHECK_DIR)/trunk-spacing-bad
TRUNK_SPACING_DEF ?= $(CHECK_PNR_DIR)/hst_top/final.def
trunk-spacing-bad:
	mkdir -p $(TRUNK_SPACING_DIR)
	awk -v pair=$(TRUNK_SPACING_DIR)/pair.txt ' \
		FNR == NR { \
			if ($$1 == "-") { name = $$2; rule = 0 } \
			if ($$0 ~ /NONDEFAULTRULE clock_trunk *$$/) rule = 1; \
			if (rule && !found && $$1 == "NEW" && $$2 == "Metal5" && $$3 == "(" && $$7 == "(" && $$9 == "*" \
			    && $$8 - $$4 >= 20000) { found = 1; trunk = name; x = int(($$4 + $$8) / 2) - 1000; y = $$5 + 600 } \
			next } \
		{ print } \
		$$1 == "-" { name = $$2; header = 1; signal = 0 } \
		header && /\+ USE SIGNAL/ && !/NONDEFAULTRULE/ && name !~ /[][\\]/ { signal = 1 } \
		$$1 == "+" && $$2 == "ROUTED" { header = 0; \
			if (found && signal && !done && $$NF != ";") { \
				print "      NEW Metal5 ( " x " " y " ) ( " (x + 2000) " * )"; done = 1; print trunk, name > pair } } \
		END { if (!done) exit 1 }' $(TRUNK_SPACING_DEF) $(TRUNK_SPACING_DEF) > $(TRUNK_SPACING_DIR)/crowded.def
	! python3 scripts/trunk_report.py spacing --def $(TRUNK_SPACING_DIR)/crowded.def --lef $(TRUNK_LEFS) \
		--json $(TRUNK_SPACING_DIR)/spacing.json > $(TRUNK_SPACING_DIR)/spacing.rpt
	read trunk signal < $(TRUNK_SPACING_DIR)/pair.txt && \
		grep -q "^trunk_report: FAIL spacing $$trunk Metal5 $$signal 0.300 um " $(TRUNK_SPACING_DIR)/spacing.rpt && \
		grep -q "^trunk_report: FAIL trunk net $$trunk has .* on Metal5 closer than" $(TRUNK_SPACING_DIR)/spacing.rpt
	@grep "FAIL" $(TRUNK_SPACING_DIR)/spacing.rpt
	@echo "trunk_report: the signal wire added beside the trunk fails on spacing as it must"

# STRICT ANTENNA CHECK
# The kit's antenna deck counts a diffusion that only a higher metal joins, so wires across a lane's
# edge can pass it unprotected. scripts/antenna_strict.py judges each layer with what is joined up
# to it. The top's GDS holds the lanes, so its run covers both sides of each edge. Over half an hour
# at the top: not part of checks or CI.
.PHONY: antenna-strict antenna-strict-bad
ANTENNA_THREADS ?= 4
CHECK_PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
# $(1): layout folder, $(2): its top cell
antenna_strict = python3 scripts/antenna_strict.py --gds $(CHECK_PNR_DIR)/$(1)/final.gds --top $(2) \
	--out $(CHECK_DIR)/antenna/$(1) --threads $(ANTENNA_THREADS)
antenna-strict:
	$(call antenna_strict,hst_lane,hst_lane)
	$(call antenna_strict,hst_top,hst_top)

# A gate on 80 um2 of Metal1 without a diode, and one whose diode joins only on Metal2 (which the
# kit's deck passes), must fail on Metal1; the same diode joined on Metal1 must pass.
antenna-strict-bad:
	mkdir -p $(CHECK_DIR)/antenna-cases
	$(CHECK_PYTHON_KLAYOUT) tests/cases/antenna/make_cases.py $(CHECK_DIR)/antenna-cases/cases.gds
	! python3 scripts/antenna_strict.py --gds $(CHECK_DIR)/antenna-cases/cases.gds --top ant_bare \
		--out $(CHECK_DIR)/antenna-cases/ant_bare --threads 2 > $(CHECK_DIR)/antenna-cases/ant_bare.log
	grep -q "fail: Ant.b_Metal1 .* ratio 307.4 over 220" $(CHECK_DIR)/antenna-cases/ant_bare.log
	! python3 scripts/antenna_strict.py --gds $(CHECK_DIR)/antenna-cases/cases.gds --top ant_late \
		--out $(CHECK_DIR)/antenna-cases/ant_late --threads 2 > $(CHECK_DIR)/antenna-cases/ant_late.log
	grep -q "fail: Ant.b_Metal1 .* ratio 307.4 over 220" $(CHECK_DIR)/antenna-cases/ant_late.log
	python3 scripts/antenna_strict.py --gds $(CHECK_DIR)/antenna-cases/cases.gds --top ant_early \
		--out $(CHECK_DIR)/antenna-cases/ant_early --threads 2 > $(CHECK_DIR)/antenna-cases/ant_early.log
	@echo "antenna_strict: the bare gate and the late diode fail, the early diode passes"

include tools/checks.mk

checks: scan-check flat-timing clock-arrival check-targets
