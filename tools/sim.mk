# FOUR-STATE RESET CHECK
# Poppy runs hst_top from an unknown state, memories at X, and fails on an unknown control output.
XCHECK_RTL ?= rtl
XCHECK_TB ?= tb
XCHECK_OUT ?= build/xcheck
XCHECK_FILES = $(patsubst rtl/%,$(XCHECK_RTL)/%,$(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))"))
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_MACROS = $(XCHECK_RTL)/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	build/macros/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	build/macros/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	build/macros/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: xcheck xcheck-bad
xcheck: build/macros/manifest.json
	@mkdir -p $(XCHECK_OUT)
	poppy sim -nospecify --threads 2 --cache $(XCHECK_OUT) +define+FUNCTIONAL \
		$(XCHECK_FILES) $(XCHECK_MACROS) -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v \
		$(XCHECK_TB)/hst_xcheck_tb.sv --top hst_xcheck_tb --seed 1 > $(XCHECK_OUT)/xcheck.log 2>&1 || { tail -20 $(XCHECK_OUT)/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_OUT)/xcheck.log || { tail -20 $(XCHECK_OUT)/xcheck.log; exit 1; }
	@grep '^XCHECK' $(XCHECK_OUT)/xcheck.log

# The same check on a copy with a register's reset taken out must fail.
xcheck-bad: build/macros/manifest.json
	rm -rf build/xcheck-bad && mkdir -p build/xcheck-bad && cp -r rtl build/xcheck-bad/
	cd build/xcheck-bad && patch -p1 < $(CURDIR)/tests/cases/xcheck_unreset_queue.patch
	! $(MAKE) --no-print-directory xcheck XCHECK_RTL=build/xcheck-bad/rtl XCHECK_OUT=build/xcheck-bad/out
	@grep -m3 'XCHECK FAIL' build/xcheck-bad/out/xcheck.log

# TIMED CORE RESET WINDOWS
# The top bench's reset_core run must pass as it stands, and fail on a reset outside its window
# when every timed core reset is moved one cycle later or one cycle earlier. Each way, one reset
# must cross an edge at a lane's transfer and one an edge on the queue's side.
WINDOW_OUT ?= build/reset-window
WINDOW_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
WINDOW_MACROS = rtl/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	build/macros/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	build/macros/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	build/macros/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
WINDOW_BENCH = $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")
window_sim = poppy sim -nospecify --threads 2 --cache $(WINDOW_OUT)/cache +define+FUNCTIONAL \
	$(WINDOW_FILES) $(WINDOW_MACROS) -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v \
	$(WINDOW_BENCH) --top hst_tb --seed 1 +test=reset_core $(1) > $(WINDOW_OUT)/$(2).log 2>&1

.PHONY: reset-window-bad
reset-window-bad: build/macros/manifest.json
	@rm -rf $(WINDOW_OUT) && mkdir -p $(WINDOW_OUT)
	@$(call window_sim,,unshifted) || { tail -20 $(WINDOW_OUT)/unshifted.log; exit 1; }
	@grep -q '^BENCH PASS' $(WINDOW_OUT)/unshifted.log || { tail -20 $(WINDOW_OUT)/unshifted.log; exit 1; }
	@grep -E '^CHECKED .* timed core resets|^BENCH PASS' $(WINDOW_OUT)/unshifted.log
	@for shift in 1 -1; do \
		log=$(WINDOW_OUT)/shift_$$shift.log; \
		if $(call window_sim,+reset_shift=$$shift,shift_$$shift); then \
			echo "$@: the run with +reset_shift=$$shift passed" >&2; exit 1; fi; \
		grep -q '^BENCH FAIL' $$log || { tail -20 $$log; exit 1; }; \
		for side in "a lane's transfer" "the queue's side"; do \
			grep -q "does not land in its window.* edge at $$side" $$log || \
				{ echo "$@: with +reset_shift=$$shift no reset crossed an edge at $$side" >&2; tail -20 $$log; exit 1; }; \
		done; \
		grep -E 'does not land in its window|^BENCH FAIL' $$log; \
	done

tools-present::
	@command -v poppy > /dev/null || { echo "poppy is not installed" >&2; exit 1; }

# POINT PATH DEPTHS
# Every run of the top bench in design.json, with the depth monitor bound into the point path and
# the queue. Each must pass and print its depths against tests/cases/point_depths.hex. The points
# run must then fail when each depth is expected one cycle longer, with an error naming its constant.
DEPTHS_OUT ?= build/point-depths
DEPTHS_RUNS = $(shell python3 -c "import json;print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
depths_sim = poppy sim -nospecify --threads 2 --cache $(3)/cache +define+FUNCTIONAL \
	$(WINDOW_FILES) $(WINDOW_MACROS) -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v \
	$(WINDOW_BENCH) tb/hst_point_depths.sv --top hst_tb --seed 1 $(1) > $(3)/$(2).log 2>&1

.PHONY: point-depths point-depths-bad
point-depths: build/macros/manifest.json
	@rm -rf $(DEPTHS_OUT) && mkdir -p $(DEPTHS_OUT)
	@status=0; n=0; for run in $(DEPTHS_RUNS); do \
		n=$$((n + 1)); args=$$(echo $$run | tr ',' ' '); name=$$(printf '%02d' $$n)_$$(echo $$run | sed -e 's/^+test=//' -e 's/,.*//'); \
		$(call depths_sim,$$args,$$name,$(DEPTHS_OUT)); \
		if grep -q '^BENCH PASS' $(DEPTHS_OUT)/$$name.log && grep -q '^DEPTHS expected' $(DEPTHS_OUT)/$$name.log; then \
			echo "$$name: $$args"; else echo "$$name: $$args FAILED" >&2; status=1; fi; \
		grep -E '^DEPTH|BENCH ERROR.*depth|^BENCH FAIL' $(DEPTHS_OUT)/$$name.log; \
	done; exit $$status

point-depths-bad: build/macros/manifest.json
	@rm -rf $(DEPTHS_OUT)-bad && mkdir -p $(DEPTHS_OUT)-bad
	@for wrong in push_to_port=6:PUSH_TO_PORT flush_depth=5:FLUSH_DEPTH empty_depth=6:EMPTY_DEPTH; do \
		arg=$${wrong%%:*}; name=$${wrong##*:}; log=$(DEPTHS_OUT)-bad/$${arg%%=*}.log; \
		if $(call depths_sim,+test=points +$$arg,$${arg%%=*},$(DEPTHS_OUT)-bad); then \
			echo "$@: the run with +$$arg passed" >&2; exit 1; fi; \
		grep -q '^BENCH FAIL' $$log || { tail -20 $$log; exit 1; }; \
		grep -q "point path depth: .* $$name = " $$log || \
			{ echo "$@: with +$$arg no depth error names $$name" >&2; tail -20 $$log; exit 1; }; \
		grep -m1 "point path depth: .* $$name = " $$log; grep '^BENCH FAIL' $$log; \
	done

# RELEASE 3.0'S RTL
# The failing cases of the checks below run on release 3.0's rtl/, exported from its commit. A
# clone without the commit fails here, and a shallow clone must be deepened first.
RELEASE_30_COMMIT ?= d63e515
RELEASE_30_DIR = build/release-3.0

.PHONY: release-3.0-rtl
release-3.0-rtl:
	@git rev-parse --verify --quiet "$(RELEASE_30_COMMIT)^{commit}" > /dev/null || { \
		echo "$@: commit $(RELEASE_30_COMMIT) is not in this clone's history" >&2; exit 1; }
	@rm -rf $(RELEASE_30_DIR) && mkdir -p $(RELEASE_30_DIR)
	@git archive $(RELEASE_30_COMMIT) rtl | tar -x -C $(RELEASE_30_DIR)

# RING RESET AGAINST THE CORE'S LOAD
# The ring segment bench asserts ring resets of 175 ns and 20 ns at every 0.5 ns from 100 ns before
# to 80 ns after an update edge, and checks each segment's ring side against the core's guard and
# the core's configuration afterwards. It must fail on release 3.0's segment, whose ring side clears
# as the reset arrives, and on a copy whose core loads without its guard, which takes the ring's
# reset values.
ORDER_OUT ?= build/ring-reset-order
ORDER_FILES = rtl/hst_pkg.sv rtl/hst_clock_gate.sv rtl/hst_clock_mux.sv rtl/hst_reset_sync.sv rtl/hst_sync.sv
order_sim = poppy sim -nospecify --threads 2 --cache $(3)/cache-$(2) +define+FUNCTIONAL \
	$(ORDER_FILES) $(1) -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v \
	tb/hst_ring_segment_tb.sv --top hst_ring_segment_tb --seed 1 > $(3)/$(2).log 2>&1

.PHONY: ring-reset-order ring-reset-order-bad
ring-reset-order:
	@rm -rf $(ORDER_OUT) && mkdir -p $(ORDER_OUT)
	@$(call order_sim,rtl/hst_ring_segment.sv,segment,$(ORDER_OUT)) || { tail -20 $(ORDER_OUT)/segment.log; exit 1; }
	@grep -q '^BENCH PASS' $(ORDER_OUT)/segment.log || { tail -20 $(ORDER_OUT)/segment.log; exit 1; }
	@grep -E '^CHECKED|^BENCH PASS' $(ORDER_OUT)/segment.log

ring-reset-order-bad: release-3.0-rtl
	@rm -rf $(ORDER_OUT)-bad && mkdir -p $(ORDER_OUT)-bad/unguarded
	@if $(call order_sim,$(RELEASE_30_DIR)/rtl/hst_ring_segment.sv,release-3.0,$(ORDER_OUT)-bad); then \
		echo "$@: release 3.0's segment passed" >&2; exit 1; fi
	@grep -q '^BENCH FAIL' $(ORDER_OUT)-bad/release-3.0.log || { tail -20 $(ORDER_OUT)-bad/release-3.0.log; exit 1; }
	@grep -q 'changed at .* by the ring reset while core_ready was high' $(ORDER_OUT)-bad/release-3.0.log || \
		{ tail -20 $(ORDER_OUT)-bad/release-3.0.log; exit 1; }
	@grep -m2 'by the ring reset while core_ready was high' $(ORDER_OUT)-bad/release-3.0.log
	@cp rtl/hst_ring_segment.sv $(ORDER_OUT)-bad/unguarded/
	@patch -s -p1 -d $(ORDER_OUT)-bad/unguarded < tests/cases/ring_segment_unguarded.patch
	@if $(call order_sim,$(ORDER_OUT)-bad/unguarded/hst_ring_segment.sv,unguarded,$(ORDER_OUT)-bad); then \
		echo "$@: the segment without its guard passed" >&2; exit 1; fi
	@grep -q '^BENCH FAIL' $(ORDER_OUT)-bad/unguarded.log || { tail -20 $(ORDER_OUT)-bad/unguarded.log; exit 1; }
	@grep -q 'is neither the old .* nor the new' $(ORDER_OUT)-bad/unguarded.log || { tail -20 $(ORDER_OUT)-bad/unguarded.log; exit 1; }
	@grep -m2 'is neither the old .* nor the new' $(ORDER_OUT)-bad/unguarded.log

# PARTITIONS LEAVING RESET ON DIFFERENT EDGES
# The top with lane 1's synchronized core reset an edge late and with lane 2's an edge early, a
# marker on the edge where the lanes differ, and the shots after it checked at the top's ports. Both
# runs must pass, and the late one must fail on release 3.0's RTL with shots closed at the timeout.
PARTITION_OUT ?= build/partition-reset
PARTITION_RUNS = +skew=late,+lane=1 +skew=early,+lane=2
partition_sim = poppy sim -nospecify --threads 2 --cache $(3)/cache +define+FUNCTIONAL \
	$(patsubst rtl/%,$(4)/%,$(WINDOW_FILES)) $(WINDOW_MACROS) -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v \
	tb/hst_partition_reset_tb.sv --top hst_partition_reset_tb --seed 1 $(1) > $(3)/$(2).log 2>&1

.PHONY: partition-reset partition-reset-bad
partition-reset: build/macros/manifest.json
	@rm -rf $(PARTITION_OUT) && mkdir -p $(PARTITION_OUT)
	@status=0; for run in $(PARTITION_RUNS); do \
		args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | sed -e 's/+skew=//' -e 's/,+lane=/_lane/'); \
		if $(call partition_sim,$$args,$$name,$(PARTITION_OUT),rtl) && grep -q '^BENCH PASS' $(PARTITION_OUT)/$$name.log; then \
			echo "$$name: $$args"; else echo "$$name: $$args FAILED" >&2; tail -20 $(PARTITION_OUT)/$$name.log; status=1; fi; \
		grep -E '^CHECKED|^BENCH' $(PARTITION_OUT)/$$name.log; \
	done; exit $$status

partition-reset-bad: build/macros/manifest.json release-3.0-rtl
	@rm -rf $(PARTITION_OUT)-bad && mkdir -p $(PARTITION_OUT)-bad
	@if $(call partition_sim,+skew=late +lane=1,late_lane1,$(PARTITION_OUT)-bad,$(RELEASE_30_DIR)/rtl); then \
		echo "$@: release 3.0's RTL passed" >&2; exit 1; fi
	@grep -q '^BENCH FAIL' $(PARTITION_OUT)-bad/late_lane1.log || { tail -20 $(PARTITION_OUT)-bad/late_lane1.log; exit 1; }
	@grep -q 'at the timeout, not at E12 with all four words' $(PARTITION_OUT)-bad/late_lane1.log || \
		{ tail -20 $(PARTITION_OUT)-bad/late_lane1.log; exit 1; }
	@grep -m3 -E 'at the timeout, not at E12|lane_timeout is' $(PARTITION_OUT)-bad/late_lane1.log

# SHOT NUMBERS IN THE LANE
# The lane bench's shots run in Poppy. On release 3.0's lane each of its cases must fail but
# reset_early, in which the controller takes the early lane's word and that lane's own count
# stays right.
SHOTS_OUT ?= build/lane-shots
SHOTS_CASES = reset_late other_early extra_marker missing_hold late_hold hold_edge_marker missing_release \
	release_edge_marker outstanding_release
LANE_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('designs/hst_lane.json'))['files']))")
shots_sim = poppy sim -nospecify --threads 2 --cache $(3)/cache +define+FUNCTIONAL \
	$(patsubst rtl/%,$(4)/%,$(LANE_FILES)) $(4)/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	-v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v \
	tb/hst_lane_tb.sv --top hst_lane_tb --seed 1 +test=shots $(1) +period_ns=7.692 > $(3)/$(2).log 2>&1

.PHONY: lane-shots lane-shots-bad
lane-shots:
	@rm -rf $(SHOTS_OUT) && mkdir -p $(SHOTS_OUT)
	@$(call shots_sim,,shots,$(SHOTS_OUT),rtl) || { tail -20 $(SHOTS_OUT)/shots.log; exit 1; }
	@grep -q '^BENCH PASS' $(SHOTS_OUT)/shots.log || { tail -20 $(SHOTS_OUT)/shots.log; exit 1; }
	@grep -E '^CASE|^CHECKED shot|^BENCH PASS' $(SHOTS_OUT)/shots.log

lane-shots-bad: release-3.0-rtl
	@rm -rf $(SHOTS_OUT)-bad && mkdir -p $(SHOTS_OUT)-bad
	@for case in $(SHOTS_CASES); do \
		log=$(SHOTS_OUT)-bad/$$case.log; \
		if $(call shots_sim,+case=$$case,$$case,$(SHOTS_OUT)-bad,$(RELEASE_30_DIR)/rtl); then \
			echo "$@: case $$case passed on release 3.0's lane" >&2; exit 1; fi; \
		grep -q '^BENCH FAIL' $$log || { tail -20 $$log; exit 1; }; \
		echo "$$case: $$(grep -m1 'BENCH ERROR' $$log)"; \
	done
