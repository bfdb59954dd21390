Release run of 3.2
==================

Run: ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` on a clean clone of commit c4286be with an empty build folder, 2026-12-23 15:42:24 to 17:37:19. The make target ended without an error: every step passed, the sign-off gave SIGNOFF PASS at both levels, and every project check passed. CI ran on the same commit beside it (15:42 to 16:18) and passed. The run wrote runs/signoff.csv anew, which is committed with this record, and the checkout was otherwise clean. The pictures runs/hst_top.png and runs/hst_top_strip.png were drawn from this build with ``make run-pictures`` after the run (17:47); the lane's picture came out unchanged.

==========================  ===========  =====================================================================
Step                        Time         Result
==========================  ===========  =====================================================================
synthesis                   15:42        lane 20,795 cells (3,086 registers), top 16,726 (2,634), as in 3.1
lane layout and views       15:42-15:46  router violations 0; lane starts at 61.02% with its scan flops
top layout                  15:46-15:49  router violations 0
release 2.1 start           15:49-15:57  built from 370ee3b
sign-off, lane then top     15:57-16:56  ``SIGNOFF PASS hst_lane: 30 passed``, ``SIGNOFF PASS hst_top: 32 passed``
project checks              16:56-17:37  all pass
==========================  ===========  =====================================================================

Sign-off figures
----------------

The lane's figures are those of release 3.1's release run to the last digit: the lane's RTL, flow and layout did not change.

=================================  ===================  ===================
Figure                             Lane                 Top
=================================  ===================  ===================
Setup slack, worst mode and corner +0.687 ns            +0.784 ns
Hold slack, worst mode and corner  +0.008 ns (shift,    +0.101 ns (func,
                                   fast)                fast)
Functional hold at fast            +0.097 ns            +0.101 ns
Shift hold at fast                 +0.008 ns            +0.105 ns
Power at the workload (typical)    15.43 mW             79.47 mW, all levels
Static IR drop, worst rail         0.054%               0.078%
Cell area                          409,686 um2          339,696 um2
Wire length                        1,326,549 um         1,576,737 um
Mutants, all / control             27 of 30 / 18 of 20  29 of 30 / 19 of 20
Lines / branches covered           99.35% / 98.71%      99.64% / 98.93%
Bench on the RTL                   0.96 s               23.70 s
DRC markers, router violations     0, 0                 0, 0
``[frozen]`` against release 2.1   ports, pins, pin     ports, pins, pin
                                   order, outline: 0    order, outline: 0
                                   changes              changes
=================================  ===================  ===================

The top's worst setup path is ``scan_in[17]`` to ``u_lane3/scan_in[1]`` in functional mode at slow; its worst hold path is ``u_point_queue/port_data[1]`` to the queue SRAM's ``A_DIN[1]`` at fast. The mutant survivors are those of release 3.1 (runs/release-3.1.rst): at the top a clock gate's test enable inverted and the centroid's ``index`` without its reset.

Project checks
--------------

- Clock arrival passes at both levels and flat, in both modes. The lanes' port registers against the top registers that face them, lane minus top::

    clock_arrival: flat func slow u_lane0 offset -0.018 ns: 167 port registers, mean 2.503; 177 facing top registers, mean 2.522
    clock_arrival: flat func slow u_lane1 offset +0.001 ns: 167 port registers, mean 2.520; 177 facing top registers, mean 2.520
    clock_arrival: flat func slow u_lane2 offset +0.049 ns: 167 port registers, mean 2.596; 177 facing top registers, mean 2.546
    clock_arrival: flat func slow u_lane3 offset -0.033 ns: 167 port registers, mean 2.568; 177 facing top registers, mean 2.601
    clock_arrival: flat func PASS, every clock pin reached, lanes within 0.1 ns at slow
    clock_arrival: hst_top func  mean core_clk arrival 2.598 ns at slow, -0.049 ns from 2.647

  At fast the offsets are -0.006, +0.001, +0.039 and +0.003 ns, where no bound is set. The top's mean arrival in shift mode is 2.688 ns, reported.
- Flat timing: functional setup +0.687 ns at slow (lane boundary: into the lanes +0.859, out of them +0.830), hold +0.091 ns at fast (into +0.102, out of +0.364); shift hold +0.008 ns at fast, inside a lane.
- The trunk report passes. Trunk nets 505 to 890 um, the stage nets 3 to 17 um. The taps come 70.9 ps apart at their drivers (0.705 to 0.776 ns) and 80.9 ps at their latest loads, against an aim of 10 ps (36.8 ps in 3.1): the east arm is 551 um against the west's 510, and ``clock_tap_2`` runs 635 um with 118 um on Metal4, against 516 to 527 um for the other taps. The lanes' clock pins come at 0.988 to 1.085 ns (96.4 ps apart). Six close pairs at tapers, the grid, fill or cell pins are noted and not judged.
- The tree's estimate of the top's mean arrival is 2.531 ns against 2.599 ns extracted (``make clock-rise``).
- Equivalence of both routed netlists with the RTL, scan shift through 4 lane chains and 20 top chains (907 shifts), the targets (0 of 24 rows failed), the four-state check, the point path depths, ``make ring-reset-order``, ``make partition-reset``, ``make lane-shots``, the strict antenna check (0 markers at both levels), the spare report (both levels pass; 22 free spares of the lane and 24 of the top have an input pin partly under another net's Metal1 or Metal2 wire, for information), the masks, the hand-off and its read-back, and the bad cases of the spare and trunk reports: pass.
- Masks against release 2.1: 19 of the lane's 34 GDS layers and 21 of the top's 40 differ, the same layers as in 3.1.

``signoff run signoff/hst_lane.toml --release`` on the same build (17:37 to 17:46) gave ``SIGNOFF PASS hst_lane: 31 passed``.
``signoff run signoff/hst_top.toml --release`` (17:46 to 18:09) gave ``SIGNOFF PASS hst_top: 33 passed``. The sign-off's release bars pass at both levels, and every project check passed, so release 3.2 is signed off.

Hand-off manifest
-----------------

The hand-off manifest that the run wrote (``build/handoff/manifest.json``, 17:33) names release 3.0, as did 3.1's: the default release of ``make handoff`` had not been raised since 3.0. It also reads ``"dirty": true``, since the run's ``--record`` had written runs/signoff.csv anew before the hand-off. The default now names 3.2 (commit 4e2b793). On the same build, with the checkout moved to commit 3ec2efa (the records of this run; the layout and its inputs unchanged, the routed DEF and GDS files untouched), ``make handoff handoff-check`` (18:19 to 18:22) wrote the views again and read them back: ``handoff manifest: release 3.2, 22 of 22 files match, run of 2026-12-23 18:19 UTC, commit 3ec2efae5deb clean``, and every read-back session passed.

CI passed on ec1c87d, the commit with these records and the hand-off manifest fix (2026-12-23 18:25 to 19:00); the commits after it change only README.rst and runs/.

Commit f0f1971 corrects one sentence of the interface document ("Release and settling shot": a release carries the new shot number 0 to the lanes, as the lane ports table and "Shot numbers" say). It changes no RTL, test, constraint or layout, so release 3.2 and the figures above stand. CI passed on f0f1971 on a clean clone with an empty HOME (2026-12-23 21:17 to 21:37).
