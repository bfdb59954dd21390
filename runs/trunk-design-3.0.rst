Core-clock trunk of the top (release 3.0)
=========================================

Runs: five trial layouts of the top on 2026-12-22 from 05:10 to 05:57, each routed by ``make pnr-route-hst_top`` on the working build with the lane of release 2.1 unchanged, then ``signoff run signoff/hst_top.toml --only clocks,slack`` for the sign-off's extraction, the project's clock arrival check on that extraction (with the lane's sign-off run of release 2.1's lane) and, from the second design on, the trunk report. The release run repeats the last design on a clean checkout (runs/release-3.0.rst), and the table at the end compares it with release 2.1.

Release 2.1's top took its core-clock tree from the tree builder, with a trunk drive of four and buffer steps in front of each lane's clock pin. It was replaced by a trunk that the floorplan script places from the lanes' clock pins, and leaf trees below it that the tree builder makes, one for each quarter of the strip.

The trunk
---------

``flow/floorplan.py`` reads the lane's ``core_clk`` pin (49.92 um from its west side on the north edge) and the lanes' places, and puts the taps over the four pins at x = 70.08, 1,080.96, 2,091.84 and 3,102.72 um. The taps' centre is at 1,586.40 um and the quarter points at 575.52 and 2,597.28 um. Every trunk stage is a single ``sg13g2_inv_16``:

================================  ============================  ===========================  ==================================
Cell                              Place (x um, row y um)        Input net                    Output net
================================  ============================  ===========================  ==================================
``clock_trunk_repeater``          788.64, 1,379.70              ``core_clk`` (the port)      ``clock_trunk_centre``
``clock_trunk_split_west/east``   1,576.80 / 1,586.88           ``clock_trunk_centre``       ``clock_trunk_arm_west/east``
``clock_trunk_middle_west/east``  1,076.16 / 2,087.04           ``clock_trunk_arm_*``        ``clock_trunk_quarter_west/east``
``clock_trunk_quarter_0`` to 3    565.92, 576.00, 2,587.68,     ``clock_trunk_quarter_*``    ``clock_tap_0`` to ``clock_tap_3``
                                  2,597.76
================================  ============================  ===========================  ==================================

Every tap sees four inverters and the same wire: about 800 um from the port to the repeater and from the repeater to the split, then 505 um to each arm's middle, 505 um to the quarter point and 505 um to the tap. The cells are placed, fixed and don't-touch with the floorplan, before global placement, and ``scripts/check_floorplan.py`` holds each of them at its planned place and nets. The trunk's nets carry the non-default rule ``clock_trunk`` (double width and double spacing on Metal4 and Metal5) and are held to Metal5 with a bound of 1 mm, which also routes them before the signal nets.

Behind each tap, in the row below the drivers:

- the lane's clock pin, on the tap net itself;
- the leaf delay stage, two ``dlygate4sd3_1`` and a ``buf_16``, which drives the leaf net of the tap's quarter (split halfway between the taps); the tree stage moves every core-clock register of the quarter onto it and the tree builder builds its tree;
- in quarters 2 and 3, which hold the queue's and the map's clock pins, one ``dlygate4sd3_1`` that drives the SRAMs' own clock net.

The ring clock's mux takes the core clock in test mode from a ``buf_8`` beside the tap of its quarter (tap 3 in these layouts), fed from the leaf stage one cell before the leaf net; the shadow registers' clock gate hangs on the ring tree's root (the mux output); and shift-mode hold is repaired once against the shift constraints, and its cells (154 in the release layout) are kept from the later repairs.

Designs tried
-------------

Figures at slow from the clock arrival check on the sign-off's extraction, unless the row says otherwise. "Lanes" are the offsets of each lane's port registers from the top registers that face them.

====  =========================================  ==============  ================================  ==================  =====================================
Run   Design                                     Top mean (ns)   Lanes (ns)                        Setup / hold (ns)   Cause of the next change
====  =========================================  ==============  ================================  ==================  =====================================
A     lane delay ``dlygate4sd2_1`` + ``buf_4``,  3.296           lane pins at 1.19                 -0.012 / -1.006     the SRAM pins' insertion delay in
      leaf stage of three ``dlygate4sd3_1``,                                                                        the leaf trees, a lane delay the
      SRAM pins in the leaf trees, Metal4 and                                                                       taps have no room for
      Metal5
B     lanes on the taps, leaf stage of two       2.640           -0.066, -0.044, +0.001, +0.007    +0.491 / -0.972     taps 58 ps apart, staircase routes;
      ``dlygate4sd3_1`` and a ``buf_8``, an                                                                         the ring mux at the bottom of a
      SRAM stage of one ``dlygate4sd3_1``                                                                           leaf tree
C     trunk on Metal5 alone; the ring mux's      n/a             n/a                               +0.101 / -0.014     the mux's wire slowed leaf 3 by
      test input on the leaf stage, the shadow                                                                      0.18 ns; shift hold unrepaired
      gate on the ring tree's root
D     a ``buf_8`` for the mux's test input,      2.633           -0.058, -0.049, -0.023, -0.066    +0.274 / +0.079     lanes 0.05 ns early against the
      shift hold repaired, cells and nets                                                                           registers facing them
      named apart
E     leaf stage ends on a ``buf_16``            2.610           -0.058, -0.017, +0.010, -0.058    +0.320 / +0.085     (the release design)
====  =========================================  ==============  ================================  ==================  =====================================

A (layout of 05:10, extraction at 05:20). The taps came at 0.70 ns in the tree stage's estimate, and the lane delay put the lanes' pins at 1.19 ns. The leaf trees of quarters 2 and 3 were seven levels deep::

    [INFO CTS-0901]  Latency 304.5 - 913.2 ps, skew 608.6 ps, largest slew at a register 53.4 ps, wire 11280 um
    [INFO CTS-0901]  Latency 373.3 - 997.8 ps, skew 624.5 ps, largest slew at a register 83.0 ps, wire 15767 um

The tree builder balances the SRAMs' clock pins against the registers with the SRAMs' own clock insertion, and since it cannot clock a pin before its leaf net, it held the quarters' registers back instead. The SRAM pins got a shorter delay stage of their own. Shift hold failed by 1.006 ns, because the ring mux's test input sat at a leaf of quarter 3's tree with the ring and shadow trees behind it.

B (05:26, 05:34). With the SRAMs off the leaf trees the quarters' registers came within 0.06 ns of each other in the estimate, and the mean met its aim. The router led the trunk through staircases of Metal4 and Metal5 up to y = 1,520 um (``clock_trunk_quarter_east`` 793 um, 279 um of it on Metal4), and the lane pins came at 0.749, 0.763, 0.817 and 0.829 ns. Shift hold still failed by 0.972 ns.

C (05:39, 05:43). Held to Metal5, the trunk's nets ran 515 to 890 um with at most 83 um of Metal4 at their pins. The mux's test input on the leaf stage's second net loaded that ``dlygate4sd3_1`` with the mux's wire and made leaf 3 0.18 ns late in the estimate (2.340 against 2.164 ns); shift hold failed by 0.014 ns at 12 endpoints at the fast corner.

The trunk report of B and C showed that the parasitics lost their nodes on three nets (``clock_trunk_line``, ``clock_trunk_arm_west`` and ``_east``), whose names the drivers' instances shared (``pin clock_trunk_line:15 not found``). Their tap figures are not used here. From D on, cells and nets are named apart.

D (05:45, 05:50). Setup and hold met at every corner in both modes. The taps came at 0.762 to 0.775 ns at their drivers (12.8 ps apart), and the lanes' port registers 0.023 to 0.066 ns before the registers facing them.

E (05:54, 05:58). A ``buf_16`` in place of the ``buf_8`` at the end of each leaf stage drives the leaf trees' first level sooner, and moved the top's registers 23 ps earlier. The taps came at 0.730 to 0.741 ns at their drivers (10.8 ps apart) and the lanes' pins at 0.723, 0.746, 0.763 and 0.741 ns; the trunk's nets are 515 to 894 um long.

Against the plan
----------------

- The plan's budget of 0.06 to 0.09 ns for an ``inv_16`` stage with about 0.5 mm of double-width Metal5 did not hold. At slow the stages took 0.10 to 0.19 ns with the sign-off's extraction, the first one behind the port's ``buf_4`` driver and its 890 um of wire, and the taps came at 0.73 to 0.74 ns rather than 0.42 to 0.54 ns. Both the router's timing and OpenROAD's, on the same SPEF, give that once the parasitics are read whole.
- The plan's 1.970 ns is the mean clock arrival over all of the lane's registers (1.968 ns in the lane's own clock arrival check). The lane's port registers, which face the top, sit 1.81 to 1.84 ns below the lane's pin in flat timing. With the taps at 0.73 ns the lanes' port registers already come within 0.07 ns of the top registers that face them, so the lanes' pins sit on the taps with no delay of their own, at 0.723 to 0.763 ns, inside the plan's 0.777 ns.

Before and after
----------------

Release 2.1's figures come from its release run (runs/release-2.1.rst, the ECO top), and its estimate from ``make clock-rise`` on the same 2.0 layout (runs/release-2.0.rst). Release 3.0's come from its release run (runs/release-3.0.rst): the top's sign-off, the clock arrival check, the trunk report and ``make clock-rise`` on that build. All timing is at slow in functional mode unless the row says otherwise.

=====================================================  =============================  =============================
Figure                                                 Release 2.1                    Release 3.0
=====================================================  =============================  =============================
Top's mean ``core_clk`` arrival (aim 2.647 ns)         2.742 ns                       2.610 ns
Top's mean arrival in shift mode                       2.748 ns                       2.676 ns
Lanes' port registers against the facing registers     -0.027, -0.020, +0.090,        -0.058, -0.017, +0.010,
(lanes 0 to 3)                                         +0.093 ns                      -0.058 ns
Lanes' clock pins                                      not read                       0.723, 0.746, 0.763, 0.741 ns
Tree's estimate of the mean against the extraction     2.475 against 2.743 ns         2.594 against 2.611 ns
                                                       (+0.268 ns, 2.0 layout)        (+0.017 ns)
Longest trunk net, routed                              2.02 mm                        0.894 mm (``clock_trunk_centre``)
Trunk nets, routed                                     tree builder's                 10 nets, 515 to 894 um
Taps at their drivers                                  n/a                            0.730 to 0.741 ns (10.8 ps)
Worst setup slack, top                                 +0.209 ns                      +0.320 ns
Worst hold slack, top (fast)                           +0.056 ns                      +0.071 ns
Flat timing, setup / hold (fast)                       +0.186 / +0.034 ns             +0.347 / +0.034 ns
Power at the workload, typical, top level alone        17.36 mW                       17.02 mW
Power at the workload, whole block                     123.56 mW                      77.50 mW
=====================================================  =============================  =============================

The top's own power is the sign-off's total less four times the lane's. The whole block's figure is not comparable between the releases: the sign-off counts each lane with the power of the lane bench's own workload run, and that run's stimulus changed in 3.0 (new cells for the mutant draws, runs/mutant-draws-3.0.rst), from 26.55 to 15.12 mW for the same lane layout. The flat hold figure is the shift mode's at fast in both releases, the worst of all modes.

Against the aims, the mean arrival lies 37 ps under 2.647 ns (aim 0.05 ns) and the estimate 17 ps under the extraction (aim 0.1 ns), against 268 ps in release 2.1, where one trunk net ran 2.02 mm. ``make clock-rise`` puts 10 and 7 ps of the rise on the two arms, which carry 1,393 and 908 registers. Lanes 0 and 3 and the taps miss their aims (below). The trunk report's figures at slow (release run)::

    trunk_report: core_clk                           port                     1       889.8 Metal4 93.2 Metal5 796.5              8    92.30     0.240
    trunk_report: clock_trunk_centre                 sg13g2_inv_16            2       893.9 Metal4 91.1 Metal5 802.8             17   112.22     0.204
    trunk_report: clock_tap_2                        sg13g2_inv_16            3       623.3 Metal2 0.4 Metal3 4.3 Metal4 108.4 Metal5 510.2   38    98.17     0.139
    trunk_report: tap spread 10.8 ps at the tap drivers, 41.8 ps at their latest loads (max - min)
    trunk_report: spacing 483 trunk shapes against 39734 shapes of other nets near them (563 of them cell pins): 0 pairs of trunk wire and signal wire too close

What is open
------------

- Aims missed by a few picoseconds in E: lanes 0 and 3 at -0.058 ns against the aim of 0.05 ns, and the taps 10.8 ps apart at their drivers against 10 ps (41.8 ps at their latest loads, since the lane pin and the delay cells sit up to 40 um along each tap net).
- The port's own net is 890 um long, of which 93 um is Metal4 at the pin; a repeater nearer the port would shorten it, and would need a sixth stage to keep the clock in phase.
