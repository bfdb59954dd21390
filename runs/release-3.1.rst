Release run of 3.1
==================

Run: ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` on a clean clone of commit eb6edb5 with an empty build folder, 2026-12-23 09:02:46 to 10:47:17. CI ran on the same commit beside it (09:03 to 09:36) and passed. The make target ended with an error, from one project check: ``make clock-arrival`` failed on the lanes' clock offsets. Every other step passed, and the sign-off gave SIGNOFF PASS at both levels. The run wrote runs/signoff.csv anew, which is committed with this record, and the checkout was otherwise clean.

==========================  ===========  =====================================================================
Step                        Time         Result
==========================  ===========  =====================================================================
synthesis                   09:02        lane 20,795 cells (3,086 registers), top 16,726 (2,634)
lane layout                 09:02-09:05  router violations 0; lane starts at 61.02% with its scan flops
top layout                  09:05-09:08  router violations 0
release 2.1 start           09:08-09:14  built from 370ee3b
lane sign-off               09:14-09:30  ``SIGNOFF PASS hst_lane: 30 passed``
top sign-off                09:30-10:13  ``SIGNOFF PASS hst_top: 32 passed``
project checks              10:13-10:47  all pass but clock-arrival (below)
==========================  ===========  =====================================================================

Sign-off figures
----------------

=================================  ===================  ===================
Figure                             Lane                 Top
=================================  ===================  ===================
Setup slack, worst mode and corner +0.687 ns            +0.478 ns
Hold slack, worst mode and corner  +0.008 ns (shift,    +0.103 ns (shift,
                                   fast)                fast)
Functional hold at fast            +0.097 ns            +0.103 ns
Power at the workload (typical)    15.43 mW             79.39 mW, all levels
Static IR drop, worst rail         0.054%               0.077%
Cell area                          409,686 um2          339,605 um2
Wire length                        1,326,549 um         1,580,238 um
Mutants, all / control             27 of 30 / 18 of 20  29 of 30 / 19 of 20
Lines / branches covered           99.35% / 98.71%      99.64% / 98.93%
Bench on the RTL                   0.79 s               29.14 s
DRC markers, router violations     0, 0                 0, 0
``[frozen]`` against release 2.1   ports, pins, pin     ports, pins, pin
                                   order, outline: 0    order, outline: 0
                                   changes              changes
=================================  ===================  ===================

The lane's survivors are a bank controller's ``capture_stamp`` and the peak finder's ``done`` without their resets, a clock gate's test enable stuck at 1, the ring-side copy of the core reset held released in test mode, and ``u_ring.core_settle[1]`` stuck at 1. The last shortens the core's guard after a ring reset from four cycles to two; the toggle that the reset changes is absorbed while ``ring_live`` is still low, so in zero-delay simulation the guard's last two cycles only add margin for the synchronizers, and no test at the ports catches it. The top's survivors are a clock gate's test enable inverted and the centroid's ``index`` without its reset.

Project checks
--------------

- Equivalence of both routed netlists with the RTL, scan shift through 4 lane chains and 20 top chains (907 shifts), flat timing (func setup +0.521 ns at slow, hold +0.090 ns at fast; shift hold +0.008 ns at fast), the targets (0 of 24 rows failed), the four-state check, the point path depths, ``make ring-reset-order``, ``make partition-reset``, ``make lane-shots``, the strict antenna check (0 markers at both levels), the spare report (both levels pass), the trunk report, the masks, the hand-off and its read-back: pass.
- Clock arrival: the top's mean ``core_clk`` arrival at slow is 2.692 ns in functional mode (+0.045 ns from release 1.1's 2.647 ns, within the 0.1 ns bound) and 2.769 ns in shift mode. The lanes' offsets failed::

    clock_arrival: flat func slow u_lane0 offset -0.295 ns: 167 port registers, mean 2.336; 177 facing top registers, mean 2.630
    clock_arrival: FAIL flat u_lane0 offset -0.295 ns at slow, over 0.100 ns
    clock_arrival: FAIL flat u_lane1 offset -0.263 ns at slow, over 0.100 ns
    clock_arrival: FAIL flat u_lane2 offset -0.243 ns at slow, over 0.100 ns
    clock_arrival: FAIL flat u_lane3 offset -0.322 ns at slow, over 0.100 ns

  Release 3.0 gave -0.058 to +0.010 ns on the same trunk. The lane is laid out anew, and its port registers now lie at a lane-internal mean of 1.846 ns against the top's facing registers about 0.25 ns later, while the top's trunk, which the floorplan places, puts no clock step in front of the lanes' clock pins (the lane-step hook is off at the top since release 3.0). At fast the offsets are -0.091 to -0.128 ns, where no bound is set. The sign-off's port-skew and slack checks passed at both levels, and flat timing across the hierarchy passed, so no path fails by it. The fix, buffers in front of each lane's clock pin at the top or a trunk tap moved back, needs a new top layout and was not made in this run. The item stands in signoff/pending as ``clock_arrival_lane_offset``.
- Masks against release 2.1: 19 of the lane's 34 GDS layers and 21 of the top's 40 differ.

``signoff run signoff/hst_lane.toml --release`` on the same build (11:36 to 11:56) gave ``SIGNOFF PASS hst_lane: 31 passed``, its figures within the record. ``signoff run signoff/hst_top.toml --release`` (11:56 to 12:17) gave ``SIGNOFF PASS hst_top: 33 passed``. The sign-off's own release bars pass at both levels; release 3.1 is still not signed off, because the project's clock-arrival check fails (above).
