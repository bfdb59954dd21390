Mutant draws of release 3.0, several seeds a level
==================================================

Release 2.1's sign-off draw met the mutant bars, but two further draws with other seeds fell under them, and their seeds were not kept. The draw of each level was run with the default seed and with seeds 1, 2 and 3, and seed 4 at the top, the survivors were read against the RTL and the benches' checks, and both benches were given new checks and new stimulus in their existing runs. No run was added, so the plusargs in design.json and designs/hst_lane.json are unchanged. The RTL and the draw were not changed. The lane meets the bars in all four draws. The top meets them with the default seed and seed 1 and misses the bar over all modules with seeds 2, 3 and 4, so the aim of three passing draws a level is met at the lane only.

Runs, on the RTL of commit 773cc2b (the forced-release flag in the RTL, which the earliest runs had as uncommitted sources of the same content), four cores each and at most two at once::

    signoff run signoff/hst_lane.toml --only bench,mutants -j 4 [--seed N] --out build/h-bench30/lane-sN
    signoff run signoff/hst_top.toml --only bench,mutants -j 4 [--seed N] --out build/h-bench30/top-sN

Runs with the new benches are in the folders ending ``-final`` (lane) and ``-new`` (top).

A second pass gave the top's bench tests for the survivors that were listed as reachable, and the top's five draws were run again with it, on commit 29fdea8, four cores and one run at a time::

    signoff run signoff/hst_top.toml --only bench,mutants -j 4 [--seed N] --out build/surv/top-sN

Four of the five survivors answered are caught in their draws. The top still meets the bars with the default seed and seed 1 (both runs printed ``PASS  mutants``) and still misses the bar over all modules with seeds 2, 3 and 4, now at 23, 24 and 25 of 30.

A third pass gave the top's bench a test for the contention counter's bit 10 and a ring reset inside the test-mode shift. The top's draws were run again on commit 047e894, four cores and one run at a time::

    signoff run signoff/hst_top.toml --only bench,mutants -j 4 [--seed N] --out build/surv2/top-sN

With the default seed the top still meets the bars (the run printed ``PASS  mutants``). Seeds 2, 3 and 4 still miss the bar over all modules at 23, 24 and 25 of 30. Seed 4's control figure rises to 19 of 20 because the contention counter's bit 10 is now caught, and seeds 2 and 3 keep the survivors of the second pass, number for number. Seed 1 was not run again.

A fourth pass gave ``reset_core`` cells for seed 3's survivors in the filter's 3x multiple and the peak finder's ``selected``. The top's draws were run again on commit 5446b95, four cores and one run at a time::

    signoff run signoff/hst_top.toml --only bench,mutants -j 4 [--seed N] --out build/surv3/top-sN

Seed 3 now meets the bars at 27 of 30 (the run printed ``PASS  mutants``), and the default seed still does. Seed 1, drawn again for the first time since the second pass, still meets them at 26 of 30, so the top now has three passing draws (the default seed, 1 and 3). Seed 2 rises to 24 of 30 and still misses the bar, and seed 4 was not drawn again.

Results
-------

Bars: 26 of 30 over all modules and 14 of 20 in control logic. Times are UTC on 2026-12-22, from start to end of each run.

=====  =======  =====================  ==============  =====================  ==============  =====================  ==============
Level  Seed     Bench of 2.1           Run             Bench of 3.0           Run             Survivor tests         Run
=====  =======  =====================  ==============  =====================  ==============  =====================  ==============
lane   default  26/30, 19/20           05:05 to 05:07  26/30, 19/20           06:26 to 06:28  not run
lane   1        26/30, 15/20           05:07 to 05:10  29/30, 16/20           06:28 to 06:31  not run
lane   2        26/30, 17/20           05:10 to 05:13  29/30, 18/20           06:31 to 06:33  not run
lane   3        22/30 (fails), 18/20   05:13 to 05:16  26/30, 18/20           06:33 to 06:36  not run
top    default  29/30, 19/20           05:05 to 05:14  29/30, 19/20           06:00 to 06:09  29/30, 19/20           15:06 to 15:14
top    1        24/30 (fails), 17/20   05:14 to 05:27  26/30, 17/20           06:00 to 06:12  26/30, 17/20           15:14 to 15:25
top    2        22/30 (fails), 15/20   05:27 to 05:40  22/30 (fails), 17/20   06:09 to 06:23  23/30 (fails), 17/20   14:34 to 14:45
top    3        not run                                22/30 (fails), 15/20   06:12 to 06:26  24/30 (fails), 15/20   14:45 to 14:56
top    4        not run                                25/30 (fails), 17/20   06:28 to 06:39  25/30 (fails), 18/20   14:56 to 15:06
=====  =======  =====================  ==============  =====================  ==============  =====================  ==============

The lane's six runs take 0.6 to 0.7 s of simulation in all. The top's twelve take 18.1 s, against 14.0 s before, because ``reset_core`` grew from 76,866 to 126,198 cycles. Both are under the 40 s allowed.

With the survivor tests the top's twelve runs took 13.2 s together in the seed 2 run (the sum of the walltimes in its bench logs, ``limits`` the longest at 4.6 s), inside the bench's 20 s. The machine was less loaded than at the 18.1 s figure, so the two are not a like-for-like comparison. The longer runs are now ``limits`` at 493,481 cycles, ``reset_core`` at 126,199 (unchanged, since its new stamps replace idle cycles) and ``restart`` at 55,938.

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

Survivors answered in the second pass
-------------------------------------

Excerpt of the top's seed 3 with the survivor tests::

    FAIL  mutants      1 of 2 items passed, 664 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 3 set aside); see .../surv/top-s3/mutants/mutants.csv
            note: survivor 91 (control): rtl/hst_sweep_ctrl.sv:73: bit 0 of a constant inverted in 'CLEAR_DRAIN_WAIT: begin', in the logic of u_lane0.u_sweep.clearing

Each test was first run on a hand-made copy of the RTL with its survivor's change, on the new cases and on the old ones. The copies of the first four survivors below pass the old cases and fail the new ones. The draws then give the verdicts below. Every expected output still comes from the model.

=======================================================  ===========  ====================================================================  ============
Survivor                                                 Draw         Test                                                                  Draw result
=======================================================  ===========  ====================================================================  ============
SNR test's low part, bit 8 of its row sum                top 2        ``limits``: every lane passes by exactly 1, once with 1 stamp in      caught
                                                                      each of 7 bins at an SNR threshold of 4,681 and once with 7 in one
                                                                      bin of 125 at 1,835, with all four lanes needed
Lane 3's release shot through the hop, bit 1 stuck at 1  top 3        ``restart``: the late lane (each lane in turn) at deciding shots 0    caught
                                                                      and 1 as well as 2 and 3
Lane 0's ring reset synchronizer bypassed in             top 3        ``reset_ring``: a capture and an update on the two ring edges after   caught
functional mode                                                       each reset release, before the ring acts, ahead of the frame in the
                                                                      first ring cycle
Shot age, bit 6 stuck at 0                               top 4        ``same_bin``: lane 2's marker missing in a held shot, closed by the   caught
                                                                      timeout of 64
Lane 0's ``clearing`` ended at step 3 of the clear       top 3        ``reset_core``: a stamp a cycle in every lane to a row the clear has  survives
                                                                      passed, 100 to 390 cycles into the clear
=======================================================  ===========  ====================================================================  ============

The ring test needed a new flag in the ring op (bit 51 of its first word), which the bench reads as a ``ring_en`` pulse on the first two ring edges that sample ``ring_rst_n`` high. The interface document says that the ring acts from the third such edge, so every segment must ignore it, and the model needs no change. With the bypass, lane 0 takes the pulse as a capture and an update, and its core loads the segment's reset threshold of 4,096 until the frame's own update, so that its returns between 500 and 4,096 are lost.

The ``clearing`` test does not catch its survivor, and it stays in as a test of the rule that stamps during the clear are dropped. A stamp that passes the input during the clear meets a zero write in its channel every cycle, and the channel then drops the stamp (``request_stamp`` is ``stamp_valid & ~operation_valid``), so neither the bank nor the tracker sees it. On the hand-made copy the run fails only on the channel's assertion that no stamp meets an operation, and the draw simulates Yosys's output of the RTL, which has no assertions. A stamp can count only in the four drain cycles after the clear, which the interface document gives as a bound (512 cycles, then counting from the fall of ``sweep_busy``, which the top's ports do not show), and the model refuses stamps there. It was moved to the group below.

Survivors answered in the third pass
------------------------------------

Excerpt of the top's seed 4 with the third pass's tests::

    FAIL  mutants      1 of 2 items passed, 589 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside); see .../surv2/top-s4/mutants/mutants.csv
            note: survivor 91 (control): rtl/hst_reset_sync.sv:20: u_segment.u_core_reset_ring_sync.rst_n_sync stuck at 1

and its line for the contention counter in ``mutants.csv``::

    95,control,caught,test=points,"rtl/hst_dwell.sv:360: u_dwell.contention[10] stuck at 0 in 'contention <= contention + 1'b1;', ..."

=======================================================  ===========  ====================================================================  ============
Survivor                                                 Draw         Test                                                                  Draw result
=======================================================  ===========  ====================================================================  ============
Contention count, bit 10 of the held value stuck at 0    top 4        ``points``: after its earlier captures and clear, 24 cells with       caught
                                                                      ``pt_tready`` low fill the queue and 1,040 shots without stamps
                                                                      meet it full, so the count reaches 1,060. The frame after the
                                                                      drain captures it, and the next frame clears it
Ring reset synchronizer bypassed in test mode            top 2,       ``reset_ring``: a ring reset of four cycles at cycle 100 of a         not drawn
                                                         first pass   test-mode shift, the shift started again on the first edge after
                                                                      it, 64 bits checked at ``ring_sdo``
=======================================================  ===========  ====================================================================  ============

The contention survivor lies in seed 4's control draw, so catching it moves that draw's control figure (18 to 19 of 20) and not the figure over all modules that seed 4 misses. The drawn change holds bit 10 at 0 whenever the count does not step, so a count past 1,024 loses that bit on the next cycle without a contended shot. The model gives 1,060 at the capture, 1,040 from the long hold and 20 from filling cells that met the full queue, and the case generator now fails if that capture does not show bit 10 set. The ``points`` run grew from 75,891 to 197,933 cycles.

It was tried first on a copy of the RTL outside the repository with ``contention[10]`` cleared on every cycle without a step. All eleven old cases pass on it in the simulator, and the new ``points`` fails on both frames that capture the count::

    BENCH ERROR at core edge 191800: ring frame 2827 captured {... contention 36 ...}, expected {... contention 1060 ...}
    BENCH FAIL: 2 errors in run points

The ring reset test needed a field in the test shift op (bits 7:0, the op cycle of the reset). While the op runs, the bench drives ``ring_rst_n`` itself, holds it low for four cycles with ``ring_en`` low, and gives the release and ``ring_en`` together, so the first edge after the release captures. The model takes the field only to give the op its length, and no expected output changes. The ``ring`` run's test shift is unchanged.

The test sees the top segment's bypass only. After the release the chain shifts in step, so a segment that starts two edges late costs the checked bits nothing unless it is the first one, whose capture edge then takes an input bit. On copies of the RTL with the ring reset synchronizer's ``test_mode`` tied low, the old cases pass, and the new ``reset_ring`` gives::

    all five segments   BENCH ERROR at core edge 22485: test mode: after shift 209 ring_sdo is 0, expected bit 1 shifted in, 1
    top segment only    the same error
    lane segments only  BENCH PASS

A lane segment's late start changes only the frame captured after the reset, which the bench does not check in test mode. The two other synchronizers of each segment (the ring reset into the core side and the core reset into the ring side) were not tried against this test.

The twelve runs took 11.5 s of simulation together in a bench-only run at 15:45 (the sum of the walltimes in its logs, ``limits`` 2.9 s and ``points`` 2.8 s), inside the bench's 20 s.

=====  =======  =====================  ==============
Level  Seed     Third pass             Run
=====  =======  =====================  ==============
top    default  29/30, 19/20           15:55 to 16:04
top    2        23/30 (fails), 17/20   16:04 to 16:15
top    3        24/30 (fails), 15/20   16:15 to 16:26
top    4        25/30 (fails), 19/20   15:45 to 15:55
=====  =======  =====================  ==============

Survivors answered in the fourth pass
-------------------------------------

Seed 3's draw on commit 1535bec, before the new cells, repeated the third pass's figure and survivors::

    FAIL  mutants      1 of 2 items passed, 796 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 3 set aside); see .../surv3/top-s3/mutants/mutants.csv
            note: survivor 0 (all): rtl/hst_matched_filter.sv:242: u_lane2.u_filter.g_sample[1].x[9] stuck at 0 in '(BITS - SPLIT)'(x[COUNT_BITS-1:SPLIT]) + shifted[BITS-1:SPLIT]', in the logic of u_lane2.u_filter.g_sample[1].g_kind[1].times (Yosys's $add, pin B, bit 0 of 7)
            note: survivor 27 (all): rtl/hst_matched_filter.sv:241: u_lane1.u_filter.g_sample[0].g_kind[1].times[10] stuck at 0 (Yosys's $dff, pin Q, bit 10 of 18)
            note: survivor 30 (all): rtl/hst_peak_finder.sv:213: u_lane2.u_peaks.selected[4] stuck at 0

With the new cells, on commit 5446b95, the same draw gives::

    PASS  mutants      2 of 2 items passed, 757 s
    0,all,caught,"test=reset_core,verilator+rand+reset+2,verilator+seed+2","rtl/hst_matched_filter.sv:242: u_lane2.u_filter.g_sample[1].x[9] stuck at 0 ..."
    27,all,caught,"test=reset_core,verilator+rand+reset+2,verilator+seed+2","rtl/hst_matched_filter.sv:241: u_lane1.u_filter.g_sample[0].g_kind[1].times[10] stuck at 0 ..."
    30,all,caught,"test=reset_core,verilator+rand+reset+2,verilator+seed+2",rtl/hst_peak_finder.sv:213: u_lane2.u_peaks.selected[4] stuck at 0

The folder of the first run was emptied by the second, so only its printed lines are kept.

The 3x multiple
~~~~~~~~~~~~~~~

Sample s of block i is the count of bin m = 4i + s. Its 3x multiple is a term of taps 2, 8, 9, 10 and 12 (24 is 3x shifted by 3, 46 holds 3x shifted by 1, 35 holds 3x, 26 holds 3x shifted by 3, and 12 is 3x shifted by 2). It therefore enters y[m+3], y[m-3], y[m-4], y[m-5] and y[m-7] with weights 8, 2, 1, 8 and 4, and never y[m] or y[m-1] and y[m+1], whose taps 4 to 6 use x and 9x. The multiple is added in two parts split at bit 10:

- Survivor 0 drops x[9] where it enters the high part as bit 10 of 2x. In lane 2 a count at sample position 1 with bit 9 set (512 to 1,023 modulo 1,024) then loses 1,024 of its 3x.
- Survivor 27 holds bit 10 of the registered multiple at 0, which is x[10] xor x[9]. In lane 1 a count at sample position 0 whose bits 10 and 9 differ loses 1,024.

Either way y[m+3] and y[m-5] fall by 8,192, y[m-7] by 4,096, y[m-3] by 2,048 and y[m-4] by 1,024. A lone spike's peak, its neighbours and so its fraction never see the change, whatever its count. The change shows only where a count of at least 512 stands three to seven bins from a kept peak or its neighbours, at the drawn sample position. The model, given survivor 0's change in lane 2, gives the same points as without it in all eleven old runs. Which condition each old cell misses was not worked out. The heavy cells of the earlier passes (the template times 9 and 15 and spikes of 3,000 to 9,000 stamps) are in the lane bench's ``workload`` run, which the top's draw does not run.

The new cells put a peak at P with a count five bins above it, so the count's 3x enters y[P] at tap 10 and y[P+1] at tap 9:

- 800 stamps at P and 600 (bit 9 set, bits 10 and 9 different) at m = P + 5, for m = 404, 605 and 806 (sample positions 0, 1 and 2). The model gives y[P] = 73,200 over y[P+1] = 72,200 and y[P-1] = 65,200. With either change in its lane, y[P] falls to 65,008 and y[P+1] to 71,176, so P is no longer a peak.
- 1,300 stamps at P and 1,100 (bit 10 set, bit 9 clear) at m = 1,007, 1,208 and 1,409 (positions 3, 0 and 1). These catch survivor 27 at 1,208 and not survivor 0, whose bit 9 is clear.

Each lane's three P peaks are its three returns. The two cells take 4,200 and 7,200 cycles of stamps.

The peak finder's ``selected``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report gives a flat bit of ``selected [RETURNS][ENTRIES]``. A small module with the same ``[3][5]`` array was read through Yosys's read_slang: its flat bit 4 is element [2][0] and bit 10 is [0][4], so the first index runs from the top. Bit 4 is slot 2's select of entry 0 (kept slot 0), and the second pass's seed 2 bit 5 is slot 1's select of candidate 1 (entry 4).

``selected[2][0]`` is set when kept slot 0 moves to slot 2 at one edge, which needs both candidates of one block above it. On the next cycle ``over_kept`` uses it to see that a candidate of the next block passes that slot. Stuck at 0, slot 2 keeps the old peak and the candidate is lost. The test therefore needs two peaks in one block, both above every peak before them, and a third in the next block that passes the earlier peak.

The template passes a period of 3 bins with a gain of 1 and a period of 2 bins not at all, against 494 at DC, so peaks two or three bins apart are rare. A random search over 3 to 8 spikes of up to 14 stamps within 20 bins found no buffer that shows the change. A train of spikes three bins apart does: the taps sum to 164, 165 and 165 over its three phases, so its interior is nearly flat, and heights a few stamps apart then order the peaks. The earlier trains were seven bins apart and the kept-peak cells used single spikes, so no block held two peaks with a third in the next block.

The train was found with a block-by-block model of the insertion, written outside the repository and checked against the reference model's peak list on 300 random buffers. It has spikes of 9, 8, 8, 8, 11, 10, 11, 11, 8 and 10 stamps at bins 1,000 to 1,027 (94 stamps a lane). Its peaks are 1,359 at bin 1,003 (block 250), 1,730 at 1,013 and 1,728 at 1,015 (block 253) and 1,732 at 1,018 (block 254). The same model gives a different kept list with slot 1's select of candidate 1 stuck at 0, the seed 2 survivor of the second pass.

Hand-made copies
~~~~~~~~~~~~~~~~

Each change was made by hand in a copy of the RTL outside the repository, in the drawn lane only, and run in the simulator of the point path depth check: the eleven old cases from commit 1535bec (``+cases``) and the new ``reset_core``.

=======================================================  =========  =================  =====================================
Copy                                                     Lane       Old cases          New ``reset_core``
=======================================================  =========  =================  =====================================
3x, x[9] dropped from the high part at sample 1          2          11 runs pass       ``BENCH FAIL: 2 errors``
3x, bit 10 of the multiple stuck at 0 at sample 0        1          11 runs pass       ``BENCH FAIL: 5 errors``
``selected[2][0]`` stuck at 0                            2          11 runs pass       ``BENCH FAIL: 80 errors``
``selected[1][4]`` stuck at 0 (seed 2)                   0          3 runs pass        ``BENCH FAIL: 87 errors``
=======================================================  =========  =================  =====================================

The last copy was run on the old ``reset_core``, ``release`` and ``limits`` only. For example::

    BENCH ERROR at core edge 86075: point 234 of release 59: got 4c10100467ecea84 last 0 (forced, range 60036 intensity 72187 az 2 el 2 lane 2 index 1), expected 4c10100467ecafab last 0 (forced, range 44971 intensity 72187 az 2 el 2 lane 2 index 1)
    BENCH ERROR at core edge 80919: point 222 of release 58: got 4c10100014e525a6 last 0 (forced, range 75174 intensity 1337 az 2 el 2 lane 2 index 1), expected 4c1010001ab12893 last 0 (forced, range 75923 intensity 1708 az 2 el 2 lane 2 i...

The draw's own bench, run with ``+signoff_mutant=0``, ``27`` and ``30`` on the new ``reset_core`` before the draw was repeated, failed with the same counts of 2, 5 and 80 errors.

Bench time
~~~~~~~~~~

``reset_core`` grew from 126,199 to 140,543 cycles, 14,344 cycles in each of its two runs, or 2.3% of the twelve runs' 1.24 million cycles. The other runs' cases are unchanged. The machine was loaded by another run during this pass (load average 14 at 19:05), and the twelve runs no longer fit the 20 s there:

- 23.8 s in seed 3's draw (18:33) and 25.1 s in the coverage run (18:48), four runs at a time, ``limits`` 6.6 to 6.8 s and ``points`` 4.3 to 5.1 s.
- 25.3 s with the old cases and 25.5 s with the new ones, one run at a time, with the bench binary of the coverage run, the old and new sets side by side (19:04).

The added cells cost 0.2 s of the sum in that like-for-like run, less than the spread between repeats of the same run (``limits`` took 5.8 and 7.7 s). The third pass measured 11.5 s on a quieter machine. The new bench was not measured on a quiet machine, so whether it keeps the 20 s there is not shown.

Results of the fourth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =====================  ==============
Level  Seed     Fourth pass            Run
=====  =======  =====================  ==============
top    3        27/30, 15/20           18:33 to 18:46
top    default  29/30, 19/20           18:49 to 18:59
top    1        26/30, 17/20           19:05 to 19:17
top    2        24/30 (fails), 17/20   19:24 to 19:36
=====  =======  =====================  ==============

Seed 3's draw before the new cells ran from 17:41 to 17:55 and gave 24/30 (fails), 15/20. With the new cells seed 3 keeps three survivors over all modules: a lane channel's clock gate with its scan enable inverted, the configuration toggle's synchronizer inverted in lane 3, and the centroid's ``divisor`` loaded outside ``SUM_HIGH``, all in groups listed below as unreachable or harmless. The default seed keeps the same two survivors as in the third pass. Seed 1 keeps the second pass's figure; its four survivors over all modules are the SNR test's high part at bit 35, the tracker's ``held_word`` condition held at 1 in front of ``conf_total``, the ring side's copy of the core reset in lane 3 held released, and the filter's compression carry in lane 3 at position 10, all in groups listed below. Seed 2 now catches the peak finder's ``selected[5]`` in lane 0 with ``reset_core``::

    27,all,caught,"test=reset_core,verilator+rand+reset+2,verilator+seed+2",rtl/hst_peak_finder.sv:213: u_lane0.u_peaks.selected[5] stuck at 0

Its six survivors over all modules are the other six of the second pass (``config_toggle_seen`` held at 1, the threshold product's digit compare, two clock enables, the ring side's copy of the core reset held low in test mode, and ``ret_none`` without reset), all listed below, so that draw cannot meet the bar with these groups left.

``signoff run signoff/hst_top.toml --only design,bench,coverage -j 4 --out build/surv3/cov`` (18:47 to 18:49) printed ``PASS  design 14 of 14``, ``PASS  bench 16 of 16`` and ``PASS  coverage 3 of 3``. ``make point-depths DEPTHS_OUT=build/surv3/point-depths`` (19:02 to 19:03) passed all twelve runs, with the depths 5, 4 and 5, and ``reset_core`` now gives 46 pushes to port, 252 transfers to push, 15 empty points and 33 final returns.

Survivors left
--------------

None of these was proved equivalent. Each was reasoned from the RTL, and where it says so, tried against added stimulus that did not catch it.

Unreachable or harmless by reasoning:

- Registers without their reset that reload in reset (lane ``capture_stamp``, ``capture_pick_low``, ``done``, ``current_valid``, ``out_valid``, ``held_word``, ``marker_word``, ``marker_swap``; top ``index``). Each loads a source that its own reset holds at 0 at the first edge in reset, and the synchronizers hold every reset for two edges. A core reset between two edges, with markers at the four edges before it, was added to ``reset_core`` for ``marker_word`` and does not catch it, because the drawn flop is the last stage, which takes the reset stage before it.
- Clock enables and test enables held on, at both levels. They only add edges to an idle channel whose loads are written again before use.
- Test mode only: the reset synchronizers' bypasses in the ring segments (lane 3, top 2). The lane bench shifts in test mode but makes no reset there. The top bench's ring reset in the test-mode shift shows only the top segment's bypass (third pass, above).
- The reload reaching the core earlier: the ring side's copy of the core reset held released or released an edge early (lane default, top 1 and 4), ``ring_settle`` without its reset (top 2), ``config_toggle_seen`` held at 1 (top 2) and the configuration toggle's synchronizer inverted (top 3). The lanes cannot use a threshold before their 512-cycle clear, and the interface document gives the reload a bound, not a cycle. The top segment's status loaded from the held word on the cycles without a take (top 3) is only fresher than its bound.
- The clear drain one cycle shorter (lane 1): ``sweep_busy`` falls a cycle earlier after a core reset, and the stamps that ``clear_phase`` sends to the rows cleared last still count right. ``clearing`` held at 1 in the drain state, where it is already 1 (lane 2). ``clearing`` ended at the drain's first cycle (top 3, lane 3) counts stamps of the clear's last cycles, which the model takes as a bound and the top's cases never send. ``clearing`` ended at step 3 of the clear (top 3, lane 0) is the same at the ports, as the second pass found (above).
- Lane outputs that the top reads only with their valid (top 1 ``conf_total``, top 2 ``ret_none`` without reset). The lane bench checks both at the lane's ports.
- The queue's ``port_read`` held high (top 1). The macro then also reads on write cycles, and no capture takes those reads, because a push holds off the read start of its own cycle.
- Registers reloaded with the value they hold: the centroid's ``bin`` outside ``SELECT`` (top 1), its ``divisor`` outside ``SUM_HIGH`` (top 3) and its ``cycle`` cleared in ``SUM_LOW`` rather than ``SUM_HIGH`` (top 4). The peak finder's ``candidate_last`` not cleared at a sweep's start (top 4) takes a block flag that is already 0 by then.
- The top segment's ``config_core`` without its reset (top 4). The configuration from before a core reset then stands until the reload instead of the reset values. A decision in that window depends on when the reload lands, which the interface document bounds, and the model refuses such a case.
- Long counts that the interface allows but the bench's 20 s cannot hold. The bench simulates about 100,000 core cycles a second, and the twelve runs already take 13 to 18 s. The threshold product's digit compare at digit 10 (top 2) needs a lane total of 2^20 stamps or more, which is over a million cycles at a stamp a cycle. The SNR test's high part at bit 35 (top 1) needs a product near 2^34, so a lane total of about 2^18 at the largest threshold, and a second fill like the ``limits`` run's large one, about 260,000 cycles. The shot counter's bit 12 (top 2) needs 4,096 shots in one dwell, and at the shortest shot the interface allows (64 cycles plus a timeout of at least 1) that is about 266,000 cycles. Each is reachable in a longer run, outside this budget.

Reachable, with no test yet:

- Test mode only: the lane segments' reset synchronizer bypasses. The third pass's ring reset in the test-mode shift shows the top segment's. A check of the frame captured after that reset, against the segments' reset values, would show the lanes'. The ring side's copy of the core reset held low in test mode (top 2 in the second pass, lane 0) survives the new test as well (seed 2, third pass), and what would show it was not worked out.
- Filter and peak finder bits inside the lanes that the top's cases do not reach at a peak: the filter's compression carry (lane 3 at position 13, top 1 lane 3 at position 10), and the peak finder's ``select`` and ``selected`` (lane 3, top 2 lane 0). Until the fourth pass this group also held the 3x multiple (top 3, lanes 1 and 2) and ``selected`` (top 3, lane 2), which its cells catch (above). The fourth pass's train also catches top 2's ``selected`` in its draw. The text below is the third pass's account. The heavy, kept and spike-train cells were tried against them and did not catch them. For ``selected`` (``[RETURNS][ENTRIES]``, five entries a slot) the report gives a flat bit, and it is not known which slot and entry it is. A cell with spikes of 10 at bin 200, 16 at bin 1000 and 14 at bin 1006 was tried in ``reset_core`` on two hand-made copies after the draws. With slot 1's select of entry 0 stuck at 0 the old cases already fail, so that is not the drawn bit. With slot 1's select of candidate 1 stuck at 0 the old and new cases both pass. That bit shows only when slot 1 takes the second candidate of a block and a larger peak follows in the next block, at most five bins later, and two single spikes cannot make that under this template. The cell was not kept.

The top's bench is the only bench of its draw. With the survivor tests, seed 2 keeps seven survivors over all modules and seed 3 six. Five of seed 2's lie in groups above that no test can reach within the budget or at the ports (the digit compare, two clock enables, ``config_toggle_seen`` and ``ret_none`` without reset), one shows in test mode only, and one is the peak finder's ``selected``. Seed 3's are the filter's 3x multiple twice, ``selected``, a clock enable, the configuration toggle's synchronizer and the centroid's ``divisor``. The five of seed 4 (the peak finder's ``candidate_last``, the centroid's ``cycle``, ``config_core`` without its reset, a clock enable and the ring-side copy of the core reset) are all in groups that no test can reach, so that draw cannot meet the bar with any bench. The lane bench would see several of the lane-internal ones at the lane's ports, but its runs do not count in the top's draw.

In the third pass seeds 2 and 3 keep exactly the survivors of the second pass. Seed 4 keeps the same five over all modules and one in control logic, the top segment's ring-side copy of the core reset held released (``u_segment.u_core_reset_ring_sync.rst_n_sync`` stuck at 1), which lies in the group of the reload reaching the core earlier. The default seed keeps one over all modules, a lane channel's clock gate with its scan enable inverted, and one in control logic, the centroid's ``index`` without its reset.

Point path depths
-----------------

The timed core resets of ``reset_core`` are placed from the first point of a probe release and three depths of the point path: push to port, a transfer to the push of the point held before it, and lane 3's final transfer to the empty point's push. They are constants of the case generator (``PUSH_TO_PORT``, ``FLUSH_DEPTH`` and ``EMPTY_DEPTH``), which now also writes them to ``tests/cases/point_depths.hex`` whenever it writes cases. The depths are no longer taken as given: a monitor measures them against that file on every event of every run of the top bench.

No top port shows a push or a lane's transfer, so the monitor (``tb/hst_point_depths.sv``) is bound into the point path and the queue. It watches the lanes' transfers (``ret_valid`` with ``ret_ready``), the push, and the port's ``pt_tvalid`` and ``pt_tready``. Every push is paired with the transfer that accounts for it and every point at the port with its push, word and ``pt_tlast`` compared, and a depth that differs from the file fails the run. The monitor measures:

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

In the second pass the lane's bench and draws were not run, because nothing that the lane's bench reads changed. The hand-made survivor copies were built with Verilator from the sources of the same commit, outside the sign-off, and each was changed by hand to match the draw's description, so a copy can differ from the drawn mutant in detail. The ``clearing`` copy was tried with the flag ended at step 3 of the clear, where the RTL's assertion fails on the old cases as well, and at step 200, where the old cases pass, the new ``reset_core`` fails on that assertion, and it passes once the assertions are taken out. Coverage, gatesim and the top's faults were not run with the survivor tests in these passes; the release run runs them.

In the third pass the lane's bench and draws were not run, as nothing that the lane's bench reads changed. The hand-made copies were run in the simulator of the point path depth check, not in the sign-off's Verilator build. ``make point-depths`` passed all twelve runs on commit 81c0fcd (15:39 to 15:40) and again on commit 047e894 (16:03), with the new cases, between the draws, and ``make reset-window-bad`` printed its ``BENCH FAIL`` lines and exited 0 at 15:40 and 16:03. Seed 1 was not run again. Coverage, gatesim and the rest of the sign-off were not run on the third pass's bench.

In the fourth pass the lane's bench and draws were not run, as nothing that the lane's bench reads changed. Seed 4 was not drawn again. Gatesim, the top's faults and the rest of the sign-off were not run on the new bench, and the model's unit tests were not run. The hand-made copies start from four states in the simulator, not from the Verilator starts that design.json gives ``reset_core``, and were changed by hand to match the draw's description, so a copy can differ from the drawn mutant in detail. The block-by-block model of the insertion and the model with the 3x change were scratch scripts and are not kept.
