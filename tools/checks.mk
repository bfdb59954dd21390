# SCAN SHIFT SIMULATION
# Poppy shifts a random pattern through every chain of the lane alone, and of the top with its
# four lanes as their own netlist, in four states from an unknown start.
CHECK_CELL_MODELS = -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	-v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_LANE_MODELS = rtl/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v
CHECK_TOP_MODELS = $(CHECK_LANE_MODELS) build/macros/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	build/macros/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v build/macros/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(1): output folder holding chains.svh, $(2): netlists and models, $(3): defines
check_scan_sim = poppy sim -nospecify --threads 2 --cache $(1) +define+FUNCTIONAL $(3) +incdir+$(1) \
	$(2) $(CHECK_CELL_MODELS) tb/hst_scan_tb.sv --top hst_scan_tb --seed 1 > $(1)/scan.log 2>&1 \
	|| { grep -v warning $(1)/scan.log | tail -20; exit 1; }; \
	grep -q '^SCAN PASS' $(1)/scan.log || { tail -20 $(1)/scan.log; exit 1; }; \
	grep '^SCAN' $(1)/scan.log

.PHONY: scan-check scan-check-bad flat-timing flat-timing-bad clock-arrival clock-arrival-bad
scan-check: scan-chains build/macros/manifest.json
	$(call check_scan_sim,$(CHECK_DIR)/scan/hst_lane,$(CHECK_LANE_NETLIST) $(CHECK_LANE_MODELS),)
	$(call check_scan_sim,$(CHECK_DIR)/scan/hst_top,$(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) $(CHECK_TOP_MODELS),+define+SCAN_TOP)

# A lane whose scan flop has its enable tied low traces whole, so the simulation must catch it.
scan-check-bad: build/macros/manifest.json
	mkdir -p $(CHECK_DIR)/scan-bad
	python3 scripts/scan_chains.py --netlist tests/cases/scan/lane_enable_cut.v --top hst_lane \
		--json $(CHECK_DIR)/scan-bad/chains.json --include $(CHECK_DIR)/scan-bad/chains.svh
	! ( $(call check_scan_sim,$(CHECK_DIR)/scan-bad,tests/cases/scan/lane_enable_cut.v,) )
	grep -q '^SCAN FAIL chain 2 length 3' $(CHECK_DIR)/scan-bad/scan.log
	@grep -v warning $(CHECK_DIR)/scan-bad/scan.log | grep -m6 'SCAN'

# TIMING SESSIONS
# laypnr times each mode of a level, or of the top linked flat with its lanes, at both corners.
# $(1): level (hst_lane, hst_top or flat), $(2): mode, $(3): script, $(4): netlists, $(5): SPEF triples
check_timing = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNERS="$(CHECK_CORNERS)" \
	CHECK_LIBS_slow="$(CHECK_LIBS_slow) $(if $(filter hst_top,$(1)),$(CHECK_LANE_VIEWS)/hst_lane_slow.lib)" \
	CHECK_LIBS_fast="$(CHECK_LIBS_fast) $(if $(filter hst_top,$(1)),$(CHECK_LANE_VIEWS)/hst_lane_fast.lib)" \
	CHECK_NETLISTS="$(4)" CHECK_TOP=$(if $(filter hst_lane,$(1)),hst_lane,hst_top) CHECK_TREE=$(CHECK_TREE) \
	CHECK_SDC=constraints/$(if $(filter hst_lane,$(1)),hst_lane,hst_top).$(2).sdc CHECK_SPEFS="$(5)" \
	CHECK_REPORT=$(CHECK_TIMING_DIR)/$(1).$(2).rpt \
	laypnr -no_init -exit $(3) > $(CHECK_TIMING_DIR)/$(1).$(2).$(basename $(notdir $(3))).log 2>&1; \
	status=$$?; grep -h '^$(basename $(notdir $(3))):' $(CHECK_TIMING_DIR)/$(1).$(2).$(basename $(notdir $(3))).log; \
	[ $$status -eq 0 ] || { grep -h -m5 -i 'error' $(CHECK_TIMING_DIR)/$(1).$(2).$(basename $(notdir $(3))).log; exit 1; }

CHECK_TIMING_DIR ?= $(CHECK_DIR)/timing
flat-timing-bad clock-arrival-bad: CHECK_TIMING_DIR = $(CHECK_DIR)/timing-bad

# FLAT TIMING
# Both modes are timed, and the second still runs when the first fails. The top's port budgets
# count from the reference registers that a session of the top with the lanes as views finds, so
# that the lanes' registers don't move them (scripts/port_reference.tcl); the clocks that each
# mode's SDC names must all be found.
CHECK_REFERENCE_CLOCKS_func = core_clk ring_clk
CHECK_REFERENCE_CLOCKS_shift = core_clk
flat-timing: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	mkdir -p $(CHECK_TIMING_DIR)
	@echo "flat-timing: $(CHECK_STAGE) netlists $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)"
	status=0; \
	for mode in func shift; do \
		references=$(CHECK_TIMING_DIR)/hst_top.$$mode.references; rm -f $$references; \
		( $(call check_timing,hst_top,$$mode,scripts/port_reference.tcl,$(CHECK_TOP_NETLIST),$(CHECK_SPEFS_hst_top)) ) \
			&& sed -n 's/^hst_sdc: reference \([^ ]*\) \(.*\)$$/\1 {\2}/p' \
				$(CHECK_TIMING_DIR)/hst_top.$$mode.port_reference.log > $$references \
			|| { status=1; continue; }; \
		for clock in $(CHECK_REFERENCE_CLOCKS_func); do \
			if [ $$mode = func ] || [ $$clock = core_clk ]; then \
				grep -q "^$$clock " $$references || { echo "flat_timing: FAIL $$mode no reference register for $$clock"; status=1; continue 2; }; \
			fi; \
		done; \
		cat $$references; \
		( HST_SDC_REFERENCES=$$references \
		  $(call check_timing,flat,$$mode,scripts/flat_timing.tcl,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_SPEFS_flat)) ) \
			|| status=1; \
	done; exit $$status

# A lane SPEF that covers one net leaves the lanes' other drivers without parasitics.
flat-timing-bad: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	mkdir -p $(CHECK_TIMING_DIR)
	! ( $(call check_timing,flat,func,scripts/flat_timing.tcl,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST),\
		slow u_lane0 tests/cases/timing/lane_one_net.spef fast u_lane0 tests/cases/timing/lane_one_net.spef) )
	grep -q 'FAIL func [0-9]* drivers without parasitics' $(CHECK_TIMING_DIR)/flat.func.flat_timing.log

# CLOCK ARRIVAL
# Register and SRAM clock pins of each level alone, and of the flat top, in both modes.
clock-arrival: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	mkdir -p $(CHECK_TIMING_DIR)
	@echo "clock-arrival: $(CHECK_STAGE) netlists $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)"
	status=0; \
	for mode in func shift; do \
		( $(call check_timing,hst_lane,$$mode,scripts/clock_arrival.tcl,$(CHECK_LANE_NETLIST),$(CHECK_SPEFS_hst_lane)) ) || status=1; \
		( $(call check_timing,hst_top,$$mode,scripts/clock_arrival.tcl,$(CHECK_TOP_NETLIST),$(CHECK_SPEFS_hst_top)) ) || status=1; \
		( $(call check_timing,flat,$$mode,scripts/clock_arrival.tcl,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_SPEFS_flat)) ) \
			|| status=1; \
	done; exit $$status

# A lane with a scan flop clocked from a tie cell must fail: its clock pin is reached by no clock.
clock-arrival-bad:
	mkdir -p $(CHECK_TIMING_DIR)
	! ( $(call check_timing,hst_lane,func,scripts/clock_arrival.tcl,tests/cases/timing/lane_unclocked.v,) )
	grep -q 'FAIL hst_lane func flop1_1/CLK is reached by no clock' $(CHECK_TIMING_DIR)/hst_lane.func.clock_arrival.log

# The placed top, timed as if its tree were built, clocks its registers straight from the port, so
# its mean arrival must fail the bound.
.PHONY: clock-mean-bad
clock-mean-bad: CHECK_TIMING_DIR = $(CHECK_DIR)/timing-mean-bad
clock-mean-bad: CHECK_TREE = 1
clock-mean-bad: $(CHECK_DIR)/placed/hst_top.v
	mkdir -p $(CHECK_TIMING_DIR)
	! ( $(call check_timing,hst_top,func,scripts/clock_arrival.tcl,$(CHECK_DIR)/placed/hst_top.v,) )
	grep 'FAIL hst_top func mean arrival' $(CHECK_TIMING_DIR)/hst_top.func.clock_arrival.log

# CLOCK RISE (a report)
# laypnr times the routed top's clock tree from its layout database with the placement estimate and
# with the sign-off's slow extraction; scripts/clock_rise.py splits the rise of the mean arrival into
# the tree's stages. Any layout with its SPEF can be given, release 1.1's ECO top among them.
CLOCK_RISE_DIR ?= $(CHECK_DIR)/clock-rise
CLOCK_RISE_ODB ?= $(CHECK_PNR_DIR)/hst_top/results/ihp-sg13g2/hst_top/base/6_final.odb
CLOCK_RISE_SPEF ?= $(call check_spef,hst_top,slow)
.PHONY: clock-rise
clock-rise:
	mkdir -p $(CLOCK_RISE_DIR)
	for parasitics in estimate extracted; do \
		RISE_PARASITICS=$$parasitics RISE_ODB=$(CLOCK_RISE_ODB) RISE_SPEF=$(CLOCK_RISE_SPEF) RISE_CLOCK=core_clk \
		RISE_SDC=constraints/hst_top.func.sdc RISE_LIBS="$(CHECK_LIBS_slow) $(CHECK_LANE_VIEWS)/hst_lane_slow.lib" \
		RISE_RC=$(CHECK_PLATFORM_DIR)/setRC.tcl RISE_OUT=$(CLOCK_RISE_DIR)/edges \
		laypnr -no_init -exit scripts/clock_rise.tcl > $(CLOCK_RISE_DIR)/clock_rise.$$parasitics.log 2>&1 \
		|| { grep -h -m5 -i 'error' $(CLOCK_RISE_DIR)/clock_rise.$$parasitics.log; exit 1; }; \
		grep -h '^clock_rise:' $(CLOCK_RISE_DIR)/clock_rise.$$parasitics.log; \
	done
	python3 scripts/clock_rise.py --prefix $(CLOCK_RISE_DIR)/edges | tee $(CLOCK_RISE_DIR)/clock_rise.rpt

# SPARE DON'T-TOUCH
# laypnr reads a level's layout database once for each mode and lists its don't-touch marks, which
# the DEF lacks, with the reference registers that the mode's SDC chooses on that layout.
# $(1): layout folder, $(2): level, $(3): report
spare_dont_touch = for mode in $(SPARE_MODES); do \
	list=$(call spare_list,$(3),$$mode); rm -f $$list; \
	SPARE_ODB=$(call spare_odb,$(1),$(2)) SPARE_LIST=$$list SPARE_MODE=$$mode SPARE_SDC=constraints/$(2).$$mode.sdc \
	SPARE_TREE=$(if $(filter final,$(SPARE_STAGE)),1,0) SPARE_CORNERS="$(CHECK_CORNERS)" \
	$(foreach corner,$(CHECK_CORNERS),SPARE_LIBS_$(corner)="$(CHECK_LIBS_$(corner)) \
		$(if $(filter hst_top,$(2)),$(CHECK_LANE_VIEWS)/hst_lane_$(corner).lib)") \
	laypnr -no_init -threads $(SPARE_THREADS) -exit scripts/dont_touch.tcl > $$list.log 2>&1 \
	|| { grep -h -m5 -i 'error' $$list.log; echo "spare_dont_touch: FAIL $(3) $$mode"; exit 1; }; \
	grep -h '^dont_touch:' $$list.log; \
	done
