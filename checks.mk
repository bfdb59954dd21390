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
# that the SDCs choose come from the level's layout database (tools/checks.mk). Release 2.0 uses
# no spare at either level. SPARE_STAGE=placed reads the placed layouts, whose spare flops take
# their mark only with the clock tree.
.PHONY: spare-report spare-report-eco spare-report-bad spare-report-used-bad
SPARE_STAGE ?= final
SPARE_DIR ?= $(CHECK_DIR)/spares
SPARE_MODES = func shift
SPARE_THREADS ?= 4
SPARE_LEFS_hst_lane = $(CHECK_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_MACRO_LEFS)
SPARE_LEFS_hst_top = $(SPARE_LEFS_hst_lane) $(CHECK_LANE_VIEWS)/hst_lane.lef
# SPARE_UNUSED_hst_lane, _hst_top and _hst_top_eco name spares that must stay unused besides the
# reference registers.

# $(1): layout folder, $(2): level
spare_odb = $(1)/results/ihp-sg13g2/$(2)/base/$(if $(filter placed,$(SPARE_STAGE)),3_place,6_final).odb
# $(1): report, $(2): mode
spare_list = $(SPARE_DIR)/$(1).$(SPARE_STAGE).$(2).dont_touch
# $(1): layout folder, $(2): level, $(3): report, $(4): more options
spare_report = python3 scripts/spare_report.py --def $(1)/$(SPARE_STAGE).def --lef $(SPARE_LEFS_$(2)) \
	--plan $(CHECK_PNR_DIR)/$(2)/plan/plan.json --level $(2) --stage $(SPARE_STAGE) \
	--dont-touch $(foreach mode,$(SPARE_MODES),$(call spare_list,$(3),$(mode))) \
	$(if $(SPARE_UNUSED_$(3)),--unused $(SPARE_UNUSED_$(3))) --out $(SPARE_DIR)/$(3).$(SPARE_STAGE).json $(4)

spare-report:
	mkdir -p $(SPARE_DIR)
	$(call spare_dont_touch,$(CHECK_PNR_DIR)/hst_lane,hst_lane,hst_lane)
	$(call spare_report,$(CHECK_PNR_DIR)/hst_lane,hst_lane,hst_lane,--no-used)
	$(call spare_dont_touch,$(CHECK_PNR_DIR)/hst_top,hst_top,hst_top)
	$(call spare_report,$(CHECK_PNR_DIR)/hst_top,hst_top,hst_top,--no-used)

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
		--plan tests/cases/spares/plan.json --level hst_lane --no-used --no-dont-touch \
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
	--lef $(CHECK_PLATFORM_DIR)/lef/sg13g2_stdcell.lef --plan tests/cases/spares/plan.json --level hst_lane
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
