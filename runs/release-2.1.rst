Release 2.1: the release run
============================

Run: ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` on a clean checkout of commit 370ee3b with an empty build folder, started at 2026-12-22 00:56:55 and ended at 03:05:09 with exit 0 (every step passed). It renewed the record of figures, runs/signoff.csv, byte for byte as committed, so the checkout stayed clean and commit 370ee3b is the release commit. Then, on the same build and checkout, ``signoff run --release`` at the lane, the 2.0 top and the ECO top, each into a folder of its own. CI (``.ci/run`` on a clean clone with an empty HOME) passed on commit 370ee3b from 00:57 to 01:21, and on commit 3272b85, which adds these records, the pictures and their make target, from 03:44 to 04:06.

A first release run, on commit 1abd445 from 00:42, was stopped at 00:46 while it built the drop-in start, once the trial's clock arrival check on the working build had failed (2.749 ns against 2.747, runs/eco-forced-flag.rst, "The clock trunk"); commit 370ee3b holds the fix. Nothing of that run was kept.

The run rebuilt release 2.0 at both levels from main, checked both against the base layers recorded from the release build of 2.0, built release 1.1's start for the drop-in check, made the patched sources and their synthesis, ran the ECO stage on the routed 2.0 top, and signed off the lane, the 2.0 top and the ECO top. The project's checks then ran on the 2.1 layout: the lane as released and the ECO top.

Steps
-----

==================================  ===========  ===========  ===================================================
Step                                Start        End          Result
==================================  ===========  ===========  ===================================================
Macros, synthesis, layout of 2.0    00:56        01:00        both levels routed, DEFs as in release 2.0
Drop-in start from b5dc873          01:00        01:04        routed 1.1 lane, floorplanned 1.1 top
Base layers of the 2.0 rebuild      01:04        01:04        PASS at both levels, every layer
Patched sources and synthesis       01:04        01:05        16,294 cells, 2,551 registers
ECO stage                           01:05        01:06        start PASS, 28 spares, 77 nets, router clean
Lane sign-off, ``--record``         01:06        01:22        SIGNOFF PASS, 30 passed
2.0 top sign-off, ``--record``      01:22        01:59        SIGNOFF PASS, 32 passed
ECO top sign-off, ``--record``      01:59        02:35        SIGNOFF PASS, 32 passed
Project checks, spare reports,      02:35        03:05        every step passes
masks, hand-off and read-back
Lane sign-off, ``--release``        03:06        03:13        SIGNOFF PASS, 31 passed
2.0 top sign-off, ``--release``     03:13        03:27        SIGNOFF PASS, 33 passed
ECO top sign-off, ``--release``     03:27        03:43        SIGNOFF PASS, 33 passed
==================================  ===========  ===========  ===================================================

Lines from the run::

    base_layers: hst_lane against flow/base_layers/hst_lane.2.0.tsv (all): cells 26874 of 26874 equal, fill 21401 of 21401 equal, GDS layers 34 of 34 equal, hierarchy equal
    base_layers: hst_top against flow/base_layers/hst_top.2.0.tsv (all): cells 20429 of 20429 equal, fill 53416 of 53416 equal, GDS layers 40 of 40 equal, hierarchy equal
    eco: router violations 0
    eco: final: worst setup 0.923 ns, worst hold 0.143 ns over 1485 endpoints
    SIGNOFF PASS hst_lane: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hst_top: 32 passed; not applicable: rebuilt, record
    PASS  frozen       8 of 8 items passed, 202 s
    PASS  goals        9 of 9 items passed, 0 s
            cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 77 (at most 77)
    PASS  faults       7 of 7 items passed, 105 s
    SIGNOFF PASS hst_top_eco: 32 passed; not applicable: rebuilt, record
    Verdict: EQUIVALENT (exit 0)    (ECO top against the patched RTL, 02:36)
    SCAN PASS 20 chains, 906 shifts
    flat_timing: func PASS ... flat_timing: shift PASS
    clock_arrival: hst_top func  mean core_clk arrival 2.742 ns at slow, +0.095 ns from 2.647
    check_targets: PASS, 0 of 24 rows failed
    XCHECK PASS 700 cycles after reset
    antenna-strict: 31 rules read, 0 markers, 0 listed within 220.0, 0 failing   (lane 02:37 to 02:45, ECO top 02:45 to 03:01)
    spare_report: hst_top: 0 spares used, 308 free          (2.0 top; the lane: every spare free)
    spare_report: hst_top: 28 spares used, 280 free         (ECO top)
    base_layers: PASS hst_top                               (ECO top, front-end layers)
    9 of 40 GDS layers differ from the record: Metal1.drawing 8/0, Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0
    handoff manifest: release 2.1, 22 of 22 files match, run of 2026-12-22 03:03 UTC, commit 370ee3b8772d clean

The ECO stage's DEF is byte for byte the one of the working build's stage (00:49) that the records of the ECO describe, and the DEFs of both 2.0 levels are byte for byte those of release 2.0's release run. The hand-off views of the lane are release 2.0's file for file, but for the GDS, whose bytes carry the time it was written and whose content passed the base-layer check; the top's LEF abstract is 2.0's file too. The hand-off SDC files of the ECO top name ``u_hop3/conf_total[12]`` (core_clk), ``u_segment/shift_bits[65]`` (ring_clk) and ``u_segment/status_timer[1]`` (shift) as reference registers, registers near the mean arrival as in 2.0, which named ``u_segment/status_hold[93]``, ``u_segment/shadow[31]`` and ``u_dwell/word_carry[69]``. The ECO top's ``record`` check was not applicable because ``--record`` wrote its figures; they came out as committed.

Figures
-------

=======================================  ===================  ===================  ===================
Figure (sign-off, release run)           Lane                 Top, release 2.0     ECO top, release 2.1
=======================================  ===================  ===================  ===================
Setup slack, worst                       +0.629 ns            +0.210 ns            +0.209 ns
Hold slack, worst (fast)                 +0.034 ns            +0.056 ns            +0.056 ns
Power at the workload, typical           26.55 mW             123.57 mW            123.56 mW
Static IR drop, VDD / VSS                0.029% / 0.029%      0.067% / 0.063%      0.067% / 0.063%
Cell area, as placed                     417,635 um2          325,846 um2          325,846 um2
Wire length                              1,306,859 um         1,531,108 um         1,539,656 um
Registers in the reference               n/a                  2,540                2,551
Mutants, all / control                   27 of 30, 19 of 20   29 of 30, 18 of 20   29 of 30, 19 of 20
Coverage, lines / branches               n/a                  99.63% / 99.19%      99.63% / 99.20%
=======================================  ===================  ===================  ===================

Flat timing of the ECO top with the four lanes: functional setup +0.186 ns at slow, hold +0.055 ns at fast; shift hold +0.034 ns at fast. Clock arrival: the top's mean ``core_clk`` arrival at slow is 2.742 ns (2.0: 2.742 ns), within 0.1 ns of 2.647 ns, and the lanes' offsets are -0.027, -0.020, +0.090 and +0.093 ns. Each top chain holds 646 flops and each lane chain 778, as in 2.0, with the 11 used spares in their 2.0 places.

Bench figures of the ECO top's sign-off, each the same in every run: dwell loop 12 cycles, same-bin interval 1 cycle, 4.0 stamps a cycle, 15,211 cycles in the workload run.

Not done or not checked
-----------------------

- The 2.0 top's own project checks (scan, flat timing, clock arrival, targets, strict antenna, hand-off) did not run again, since they ran in release 2.0's release run on the same layout byte for byte; its sign-off did run.
- Everything listed under the weaknesses in the README, and in runs/eco-forced-flag.rst, holds for this run.
