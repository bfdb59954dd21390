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
