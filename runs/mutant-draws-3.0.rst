Mutant draws of release 3.0, several seeds a level
==================================================

Release 2.1's sign-off draw met the mutant bars, but two further draws with other seeds fell under them, and their seeds were not kept. We ran the draw of each level with the default seed and with seeds 1, 2 and 3, and seed 4 at the top, read the survivors against the RTL and the benches' checks, and gave both benches new checks and new stimulus in their existing runs. No run was added, so the plusargs in design.json and designs/hst_lane.json are unchanged. The RTL and the draw were not changed. The lane meets the bars in all four draws. The top meets them with the default seed and seed 1 and misses the bar over all modules with seeds 2, 3 and 4, so the aim of three passing draws a level is met at the lane only.

Runs, on the RTL of commit 773cc2b (the forced-release flag in the RTL, which the earliest runs had as uncommitted sources of the same content), four cores each and at most two at once::

    signoff run signoff/hst_lane.toml --only bench,mutants -j 4 [--seed N] --out build/h-bench30/lane-sN
    signoff run signoff/hst_top.toml --only bench,mutants -j 4 [--seed N] --out build/h-bench30/top-sN

Runs with the new benches are in the folders ending ``-final`` (lane) and ``-new`` (top).

Results
-------

Bars: 26 of 30 over all modules and 14 of 20 in control logic. Times are UTC on 2026-12-22, from start to end of each run.

=====  =======  ========================  ==============  ========================  ==============
Level  Seed     Bench of 2.1              Run             Bench of 3.0              Run
=====  =======  ========================  ==============  ========================  ==============
lane   default  26/30, 19/20              05:05 to 05:07  26/30, 19/20              06:26 to 06:28
lane   1        26/30, 15/20              05:07 to 05:10  29/30, 16/20              06:28 to 06:31
lane   2        26/30, 17/20              05:10 to 05:13  29/30, 18/20              06:31 to 06:33
lane   3        22/30 (fails), 18/20      05:13 to 05:16  26/30, 18/20              06:33 to 06:36
top    default  29/30, 19/20              05:05 to 05:14  29/30, 19/20              06:00 to 06:09
top    1        24/30 (fails), 17/20      05:14 to 05:27  26/30, 17/20              06:00 to 06:12
top    2        22/30 (fails), 15/20      05:27 to 05:40  22/30 (fails), 17/20      06:09 to 06:23
top    3        not run                                   22/30 (fails), 15/20      06:12 to 06:26
top    4        not run                                   25/30 (fails), 17/20      06:28 to 06:39
=====  =======  ========================  ==============  ========================  ==============

The lane's six runs take 0.6 to 0.7 s of simulation in all. The top's twelve take 18.1 s, against 14.0 s before, because ``reset_core`` grew from 76,866 to 126,198 cycles. Both are under the 40 s allowed.

Excerpt of the top's seed 2 with the new bench::

    FAIL  mutants      1 of 2 items passed, 803 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent); see .../top-s2-new/mutants/mutants.csv
            note: survivor 4 (all): rtl/hst_threshold_product.sv:52: bit 0 of a constant inverted in '2'd2: rows[digit] = WIDTH'(threshold) << (2 * digit + 1);', ...
            note: survivor 5 (all): rtl/hst_dwell.sv:121: bit 8 of 'low_total[lane] = {1'b0, test_sum[lane][LOW_BITS-1:0]}' stuck at 0 ...
            note: survivor 27 (all): rtl/hst_peak_finder.sv:213: u_lane0.u_peaks.selected[5] stuck at 0

Survivors answered
------------------

Each was first run against the new bench on its draw's mutated sources, and each is caught in the draw repeated with the new bench.

=======================================================  ===========  ========================================================
Survivor                                                 Draw         Test that catches it
=======================================================  ===========  ========================================================
Ring clock mux in test mode (select stuck at 0, test     lane 1, 2,   ``reset_ring`` ends with a test-mode shift of the
clock stuck or inverted)                                 3            segment on ``core_clk``, 32 bits checked at ``ring_sdo``
Filter compression carry, bit 18 at position 15          lane 1       ``workload``: two heavy cells, the template times 9 and
                                                                      15 and spikes of 3,000 to 9,000 stamps
Centroid sum, bit 3 of the low part                      lane 1       ``sequence``: clusters at a threshold of 20 with sums
                                                                      of 745 and 909
Ring segment shifting on every cycle                     lane 1       every frame: ``ring_sdo`` holds frame bit 0 from the
                                                                      update to the next capture (both benches)
Tracker channel select, bit 9 of the count               lane 2       the heavy cells, whose bins climb through 512 in both
                                                                      buffers with markers on the way
Centroid ``first_step`` on the third digit               lane 2       clusters 2 2 1 and 1 0 5, fractions -12 and -13
Sweep step not cleared after the bank clear              lane 2       every sweep offers its first return within the
                                                                      minimum dwell of its release (623 cycles at W = 4)
``conf_total`` loaded between words                      lane 3       the confidence word holds between words
Centroid remainder, bit 6 after a digit of 3             lane 3       clusters 1 1 8, 4 6 1 and 1 3 6 2
Peak finder ``greater`` of a later candidate             lane 3       eight kept cells, among them spikes in neighbouring
                                                                      blocks
Peak finder order of two candidates of one block         top 1        ``reset_core``: peaks at bins 1004 and 1007, the lower
(lanes 0 and 2)                                                       bin the larger
Map entry loaded off its lookup stage                    top 2        ``reset_core``: region 77 written and read inside a
                                                                      dwell in region 0, then a cell that its entry would hold
Shot counter, bit 7                                      top 2        ``reset_core``: a dwell to its maximum of 130 shots
=======================================================  ===========  ========================================================

The first-return check gave at most 542 cycles in every lane run. The new top cells also hold single-bin cells at the SNR bound, with totals from 11 to 3,822 stamps whose radix-4 digits are all 2 and 3 (thresholds 32,767 and 32,768), and two trains of 24 spikes seven bins apart. They catch none of the drawn mutants and are kept as tests of the SNR compare and of the kept-peak insertion.

Survivors left
--------------

None of these was proved equivalent. Each was reasoned from the RTL, and where it says so, tried against added stimulus that did not catch it.

Unreachable or harmless by reasoning:

- Registers without their reset that reload in reset (lane ``capture_stamp``, ``capture_pick_low``, ``done``, ``current_valid``, ``out_valid``, ``held_word``, ``marker_word``, ``marker_swap``; top ``index``). Each loads a source that its own reset holds at 0 at the first edge in reset, and the synchronizers hold every reset for two edges. A core reset between two edges, with markers at the four edges before it, was added to ``reset_core`` for ``marker_word`` and does not catch it, because the drawn flop is the last stage, which takes the reset stage before it.
- Clock enables and test enables held on, at both levels. They only add edges to an idle channel whose loads are written again before use.
- Test mode only: the reset synchronizers' bypasses in the ring segments (lane 3, top 2). The benches shift in test mode but make no reset there.
- The reload reaching the core earlier: the ring side's copy of the core reset held released or released an edge early (lane default, top 1 and 4), ``ring_settle`` without its reset (top 2), ``config_toggle_seen`` held at 1 (top 2) and the configuration toggle's synchronizer inverted (top 3). The lanes cannot use a threshold before their 512-cycle clear, and the interface document gives the reload a bound, not a cycle. The top segment's status loaded from the held word on the cycles without a take (top 3) is only fresher than its bound.
- The clear drain one cycle shorter (lane 1): ``sweep_busy`` falls a cycle earlier after a core reset, and the stamps that ``clear_phase`` sends to the rows cleared last still count right. ``clearing`` held at 1 in the drain state, where it is already 1 (lane 2). ``clearing`` ended at the drain's first cycle (top 3) counts stamps of the clear's last cycles, which the model takes as a bound and the top's cases never send.
- Lane outputs that the top reads only with their valid (top 1 ``conf_total``, top 2 ``ret_none`` without reset). The lane bench checks both at the lane's ports.
- The queue's ``port_read`` held high (top 1). The macro then also reads on write cycles, and no capture takes those reads, because a push holds off the read start of its own cycle.
- Registers reloaded with the value they hold: the centroid's ``bin`` outside ``SELECT`` (top 1), its ``divisor`` outside ``SUM_HIGH`` (top 3) and its ``cycle`` cleared in ``SUM_LOW`` rather than ``SUM_HIGH`` (top 4). The peak finder's ``candidate_last`` not cleared at a sweep's start (top 4) takes a block flag that is already 0 by then.
- The top segment's ``config_core`` without its reset (top 4). The configuration from before a core reset then stands until the reload instead of the reset values. A decision in that window depends on when the reload lands, which the interface document bounds, and the model refuses such a case.
- Long counts: the threshold product's digit compare at digit 10 (top 2), which needs a total of 2^21 stamps in a lane; the SNR test's high part at bit 35 (top 1), which needs a product near 2^34; the shot counter's bit 12 (top 2), which needs 4,096 shots in one dwell; the contention counter's bit 10 (top 4), which needs 1,024 contended shots.

Reachable, with no test yet:

- Top 2, the SNR test's low part, bit 8 of its row sum. It shows only where a lane passes by exactly 1 (peak1 x 2^15 = SNR x total + 1), for example 7 stamps in 7 bins against an SNR threshold of 4,681.
- Top 3, lane 3's release shot through the hop with bit 1 stuck at 1. It shows at a release decided at shot 0 or 1 while lane 3's marker of that shot is still to come.
- Top 3, lane 0's ``clearing`` ended by a wrong state compare early in the clear. It shows with stamps in the middle of the clear to rows already cleared, which the top's cases do not send.
- Top 4, the shot age's bit 6 stuck at 0. It needs a shot that a timeout of 64 cycles or more closes, and its survival shows that no case has one.
- Top 3, lane 0's ring reset synchronizer bypassed in functional mode. The ring then acts from the first edge after its reset, not the third, which a frame captured at that edge would show.
- Filter and peak finder bits inside the lanes that the top's cases do not reach at a peak: the filter's compression carry (lane 3 at position 13, top 1 lane 3 at position 10), its 3x multiple (top 3, lanes 1 and 2), and the peak finder's ``select`` and ``selected`` (lane 3, top 2 lane 0, top 3 lane 2). The heavy, kept and spike-train cells were tried against them and did not catch them.

The top's bench is the only bench of its draw, and 15 of its 16 survivors over all modules in seeds 2 and 3 lie in the lanes, the ring segments and the dwell's SNR arithmetic. The five of seed 4 are all in the groups above that no test can reach, so that draw cannot meet the bar with any bench. The lane bench would see several of the lane-internal ones at the lane's ports, but its runs do not count in the top's draw.

Point path depths
-----------------

The timed core resets of ``reset_core`` are placed from the first point of a probe release and three depths of the point path: push to port 5 cycles, a transfer to the push of the point held before it 4, and lane 3's final transfer to the empty point's push 5. They are constants of the case generator (``PUSH_TO_PORT``, ``FLUSH_DEPTH`` and ``EMPTY_DEPTH``), read on the RTL of release 1.1, which place the window edges in the program words. The bench was not made to measure them. No top port shows a push or a lane's transfer, and every event that the ports show follows one of them through a further depth of the same pipeline, so the ports give sums of depths and differences between transfers, never one depth alone. The probe's latency from command to point, which the bench already measures, is such a sum. We traced the three depths on the current RTL instead: a transfer loads the capture stage, three more stages resolve the point, a held point is pushed at the fourth edge after its flushing transfer, an empty point is loaded at the fourth and pushed at the fifth, and the queue's port register, macro, capture and head register take five edges to the port. They are still 5, 4 and 5. ``make reset-window-bad`` (with ``WINDOW_OUT=build/h-bench30/reset-window``) was run at 06:41 on the new ``reset_core`` case: the four-state run passes with 8 of 8 timed resets inside their windows, and each shift fails with one reset across a lane-side edge and one across a queue-side edge.

Not run
-------

Coverage, gatesim and the rest of the sign-off were not run on the new benches, and the model's unit tests were not run (pytest is not installed). The lane bench's new stimulus was not run on the netlists.
