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

The timed core resets of ``reset_core`` are placed from the first point of a probe release and three depths of the point path: push to port, a transfer to the push of the point held before it, and lane 3's final transfer to the empty point's push. They are constants of the case generator (``PUSH_TO_PORT``, ``FLUSH_DEPTH`` and ``EMPTY_DEPTH``), which now also writes them to ``tests/cases/point_depths.hex`` whenever it writes cases. The depths are no longer taken as given: a monitor measures them against that file on every event of every run of the top bench.

No top port shows a push or a lane's transfer, so the monitor (``tb/hst_point_depths.sv``) is bound into the point path and the queue. It watches the lanes' transfers (``ret_valid`` with ``ret_ready``), the push, and the port's ``pt_tvalid`` and ``pt_tready``. Every push is paired with the transfer that accounts for it and every point at the port with its push, word and ``pt_tlast`` compared, and a depth that differs from the file fails the run. We measure:

- push to port, on pushes that find the queue and the output stage empty with no push in the next cycle, which would hold off the macro read. Every other push must reach the port no earlier.
- transfer to push, from a transfer with a return, or lane 3's final transfer, to the push of the point held before it.
- the empty point, from lane 3's final transfer of a release without returns to its push.
- lane 3's final transfer to the push of the return it carries, which takes the empty point's path and is held to ``EMPTY_DEPTH``.

At the end of a run the bench prints each depth with its event count. A kind with no event is named, and each run has a list of the kinds it must have, so a run without one of them fails. Pushes into an empty queue are missing only in ``dwell`` and ``restart``, where every point is pushed beside another. Empty points come only in ``points``, ``reset_core``, ``release`` and ``same_bin``, and ``reset_ring`` gives lane 3 no return.

The sign-off's bench may not reach inside the design. With the binds in ``tb/hst_tb.sv`` its design check failed (``fail bench/inside: 2 places where the bench reaches inside the design: tb/hst_tb.sv:106 bind hst_point_path, tb/hst_tb.sv:109 bind hst_point_queue``), and its gate-level runs use flattened netlists with no point path or queue module to bind to. The binds therefore stand in the monitor's own file, which only ``make point-depths`` compiles, and that target runs all twelve runs of design.json in the simulator, in CI and in ``make signoff``. The sign-off's bench compiles the shared package alone, and each of its runs on the RTL printed ``NOT MEASURED point path depths: the depth monitor is not bound in this build``. Its gate-level runs compile the same bench files and should print the same line, but were not run.

Runs on commit ff53257, 2026-12-22 (UTC)::

    signoff run signoff/hst_top.toml --only bench -j 2 --out build/depth/bench     14:32:56 to 14:33:29
    signoff run signoff/hst_top.toml --only design -j 2 --out build/depth/design   14:33
    make point-depths                                                             14:33:57 to 14:34:23

The sign-off gave ``PASS bench 16 of 16 items passed`` and ``PASS design 14 of 14 items passed``. ``make point-depths`` passed all twelve runs. Each cell gives the depth in cycles and its event count, and the last column the pushes behind queued points:

===================  ============  ================  ===========  ============  ====================
Run                  Push to port  Transfer to push  Empty point  Final return  Behind a point
===================  ============  ================  ===========  ============  ====================
workload             5 (7)         4 (77)            none         5 (7)         6 to 13 (77)
same_bin             5 (1)         4 (16)            5 (1)        5 (5)         6 to 15 (21)
dwell                none          4 (83)            none         5 (12)        11 to 21 (95)
points               5 (13)        4 (555)           5 (8)        5 (52)        5 to 25,789 (602)
ring                 5 (8)         4 (88)            none         5 (8)         6 to 10 (88)
reset_core, seed 1   5 (43)        4 (219)           5 (15)       5 (30)        5 to 21 (219)
reset_core, seed 2   5 (43)        4 (219)           5 (15)       5 (30)        5 to 21 (219)
reset_ring           5 (20)        4 (40)            none         none          5 (20)
release              5 (14)        4 (71)            5 (5)        5 (9)         5 to 21 (71)
lowlight             5 (3)         4 (36)            none         5 (4)         6 to 11 (37)
limits               5 (8)         4 (194)           none         5 (32)        5 to 21 (218)
restart              none          4 (109)           none         5 (13)        7 to 21 (122)
===================  ============  ================  ===========  ============  ====================

The depths are 5, 4 and 5, as the generator has them. In ``reset_core`` the timed resets lose 3 transfers and 2 pushes in flight, which are not measured. ``make reset-window-bad`` (with ``WINDOW_OUT=build/depth/reset-window``) was run again at 14:35 with the package in the bench and gives the same result as before.

Seen failing:

- ``make point-depths-bad`` (14:34): ``points`` with each depth expected one cycle longer on the command line fails each time, for example ``BENCH ERROR at core edge 6083: point path depth: the held point took 4 cycles from edge 6079, the cases were written with FLUSH_DEPTH = 5`` and ``BENCH FAIL: 555 errors in run points``. With ``+empty_depth=6`` the empty point shows ``the empty point took 5 cycles from edge 9619``.
- A scratch copy of the RTL outside the repository with one more read stage in the queue (a third ``read_stage`` bit and a second data register before ``captured_data``), run with ``make point-depths DEPTHS_OUT=build/depth/longer-queue WINDOW_FILES=...`` at 14:36: ten runs fail, for example ``BENCH ERROR at core edge 4257: point path depth: a point pushed into an empty queue took 6 cycles from edge 4251, the cases were written with PUSH_TO_PORT = 5``. The bench's own checks pass in all twelve, ``reset_core`` with ``CHECKED 8 of 8 timed core resets inside their windows``, so before the monitor that change would have gone unseen.
- ``dwell`` with a scratch copy of the package that lists push to port as needed: ``BENCH ERROR: point path depth: no push to port event in run dwell, which must have some``.
- A cases folder without ``point_depths.hex``: ``BENCH FAIL: /tmp/hdepth-nodepths/point_depths.hex is missing or damaged``.

Limits of the check:

- The simulator runs from a four-state start. The Verilator starts that design.json gives ``reset_core`` and ``restart`` (random and all ones) do not apply to these runs.
- The monitor is not part of the sign-off's bench, gate-level runs, coverage or mutant draws. No gate-level run was made here. That the netlists have no point path module to bind to rests on the flattened netlist in the lane's gate-level build of the release run and on a small test in which Verilator drops a bind to a module with no instance.
- ``dwell`` and ``restart`` measure no push into an empty queue, and they pass on the longer queue. Pushes behind other points are held only to a lower bound.
- Which push a transfer accounts for follows the point path's rule as the RTL has it: a return is held until the next return or lane 3's final transfer. A change of that rule shows as an error of the wrong point or of a push with no transfer, not as a depth.

Not run
-------

Coverage, gatesim and the rest of the sign-off were not run on the new benches, and the model's unit tests were not run (pytest is not installed). The lane bench's new stimulus was not run on the netlists. The mutant draws do not include the point path depth monitor and were not run again after it.
