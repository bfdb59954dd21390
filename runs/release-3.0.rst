Release 3.0: the release run
============================

Run: ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` on a clean checkout of commit d63e515 with an empty build folder, started at 2026-12-22 19:40 and ended at 21:32, with no error from make. It renewed the record of figures, runs/signoff.csv, which came out byte for byte as committed, and the checkout stayed clean. Then, on the same build and checkout, ``signoff run --release`` at the lane and at the top, each into a folder of its own. CI (``.ci/run`` on a clean clone of d63e515 with an empty HOME) ran from 20:23 to 20:53 and passed, and again on commit 640e26f, which adds these records (21:37 to 22:03), and passed.

The run built release 3.0 at both levels from main, built release 2.1's lane and ECO top from commit 370ee3b as the drop-in start, signed off the lane and the top, and ran the project's checks on the 3.0 layout.

Earlier runs of the same layout
-------------------------------

Five earlier runs of ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` on clean checkouts laid out the same design: on commit 8b9e281 (2026-12-22 07:02 to 08:39), on commit 490dd2a (14:02 to 14:55), on commit 2d49f6a (15:34 to 16:41) and twice on commit 1535bec. The first run on 1535bec (from 16:27) was cut off when the machine was shut down, after both sign-offs had printed SIGNOFF OPEN (17:22), so its checks and its ``--release`` runs did not end. The second (17:37 to 19:37) ended without error, with the same verdicts, and ``signoff run signoff/hst_lane.toml --release`` on its build (19:02 to 19:11) printed ``SIGNOFF FAIL hst_lane (not signed off): 30 passed; failed: frozen``. Each run gave the same verdicts and figures, and the later ones DEFs byte for byte equal to this run's. Their benches were older: 490dd2a lacks the point path depth monitor and the survivor tests, 2d49f6a the third pass's tests, and 1535bec the fourth pass's cells in ``reset_core`` (runs/mutant-draws-3.0.rst), which is all that d63e515 changes in the design's files. After the run on 490dd2a:

- ``make base-layers-check BASE_LAYERS_RELEASE=3.0`` held both levels to the base layers recorded from the run on 8b9e281 (committed as flow/base_layers/hst_lane.3.0.tsv and hst_top.3.0.tsv): every cell, place, fill shape and all 34 and 40 GDS layers equal, so the layout repeats from a clean checkout.
- The lane's ``[frozen]`` item was tried once more with release 2.1's routed layout database as the start instead of its DEF. The sign-off's OpenROAD cannot read the router's database: ``Error: incompatible database schema revision 0.139 > 0.129`` (14:16).
- ``signoff run signoff/hst_lane.toml --release`` (15:23 to 15:32) gave ``SIGNOFF FAIL hst_lane (not signed off): 30 passed; failed: frozen``, since a release run applies no pending row.
- ``make clock-rise`` found no tree nets on the 3.0 top, whose trunk is not the tree builder's. It now traces the clock network from the port, and gave 2.594 ns estimated against 2.611 ns extracted.

Steps
-----

==================================  ===========  ===========  ===================================================
Step                                Start        End          Result
==================================  ===========  ===========  ===================================================
Macros and synthesis                19:40        19:41        21,680 cells in the lane, 16,294 at the top
Lane layout and views               19:41        19:44        DEF byte for byte the earlier runs'
Top layout                          19:44        19:46        DEF byte for byte the earlier runs'
Drop-in start from 370ee3b          19:46        19:52        2.1's lane and ECO top routed again
Lane sign-off, ``--record``         19:52        20:06        SIGNOFF OPEN, 29 passed, open: frozen
Top sign-off, ``--record``          20:06        20:48        SIGNOFF OPEN, 31 passed, open: levels
Project checks, spare and trunk     20:48        21:32        every step passes
reports, masks, hand-off and
read-back
Lane sign-off, ``--release``        20:48        20:56        SIGNOFF FAIL, 30 passed, failed: frozen
Top sign-off, ``--release``         20:56        21:16        SIGNOFF FAIL, 32 passed, failed: levels
==================================  ===========  ===========  ===================================================

Lines from the run::

    SIGNOFF OPEN hst_lane (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    OPEN  frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF OPEN hst_top (not signed off): 31 passed; open: levels; not applicable: rebuilt, record
    PASS  frozen       4 of 4 items passed, 236 s                      (top, against 2.1's ECO top)
    SIGNOFF FAIL hst_lane (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults     (--release)
    SIGNOFF FAIL hst_top (not signed off): 32 passed; failed: levels; not applicable: rebuilt                      (--release)
    Verdict: EQUIVALENT (exit 0)                                        (each routed netlist against the RTL, 20:47 and 20:48)
    SCAN PASS 20 chains, 906 shifts
    flat_timing: func  slow setup wns   0.347 tns     0.000 failing     0 of  35900 endpoints
    flat_timing: func  fast hold  wns   0.081 tns     0.000 failing     0 of  35171 endpoints
    flat_timing: shift fast hold  wns   0.034 tns     0.000 failing     0 of  29852 endpoints
    clock_arrival: hst_top func  mean core_clk arrival 2.610 ns at slow, -0.037 ns from 2.647
    clock_arrival: hst_top func  mean core_clk arrival 2.610 ns beside 2.742 in release 2.1, -0.132 ns
    clock_rise: mean arrival 2.594 ns estimated, 2.611 ns extracted, rise +0.017 ns (sum of the stages +0.017 ns)
    check_targets: PASS, 0 of 24 rows failed
    XCHECK PASS 700 cycles after reset
    antenna-strict: 31 rules read, 0 markers, 0 listed within 220.0, 0 failing   (lane and top)
    DEPTHS expected from tests/cases/point_depths.hex: push to port 5, transfer to push 4, empty point 5   (all twelve runs passed)
    spare_report: hst_lane: 0 free spares with an input pin that no Via1 can reach, judged, must be 0 (0 pins of 405 input pins, ...)
    spare_report: hst_lane: 18 free spares with input pins under other nets' wires on Metal1 or Metal2 (18 pins covered of 405 input pins, for information)
    spare_report: hst_top: 0 free spares with an input pin that no Via1 can reach, judged, must be 0 (0 pins of 594 input pins, ...)
    spare_report: hst_top: 17 free spares with input pins under other nets' wires on Metal1 or Metal2 (17 pins covered of 594 input pins, for information)
    trunk_report: 10 trunk nets traced from core_clk to 4 lane pins
    trunk_report: clock_trunk_centre                 sg13g2_inv_16            2       893.9 Metal4 91.1 Metal5 802.8             17   112.22     0.204
    trunk_report: arrival tap clock_tap_0 0.738 ns at its driver, 0.759 ns at its latest load
    trunk_report: arrival tap clock_tap_1 0.730 ns at its driver, 0.783 ns at its latest load
    trunk_report: arrival tap clock_tap_2 0.738 ns at its driver, 0.801 ns at its latest load
    trunk_report: arrival tap clock_tap_3 0.741 ns at its driver, 0.778 ns at its latest load
    trunk_report: PASS
    trunk_report: FAIL trunk net clknet_2_0_0_core_clk has 2.020 mm of routed wire, over 1.000 mm   (2.1's top, as it must)
    base_layers: hst_lane against flow/base_layers/hst_lane.2.0.tsv (all): cells 26874 of 26874 equal, fill 21401 of 21401 equal, GDS layers 34 of 34 equal, hierarchy equal
    masks-changed: hst_lane: 0 of 34 GDS layers differ from release 2.1
    masks-changed: hst_top: 21 of 40 GDS layers differ from release 2.1: ...
    handoff manifest: release 3.0, 22 of 22 files match, run of 2026-12-22 21:28 UTC, commit d63e515a4bbf clean
    views_same: PASS lane layout: 2 of 2 files equal to build/start-2.1/src/build/pnr/hst_lane
    views_same: PASS lane views: 11 of 11 files equal to build/start-2.1/src/build/pnr/hst_lane/views
    views_same: PASS lane hand-off: 11 of 11 files equal to build/start-2.1/src/build/handoff

Figures
-------

=======================================  ===================  ===================  ===================
Figure (sign-off, release run)           Lane                 Top                  Top of release 2.1
=======================================  ===================  ===================  ===================
Setup slack, worst                       +0.629 ns            +0.320 ns            +0.209 ns
Hold slack, worst (fast)                 +0.034 ns            +0.071 ns            +0.056 ns
Power at the workload, typical           15.12 mW             77.50 mW             123.56 mW
Static IR drop, VDD / VSS                0.022% / 0.025%      0.068% / 0.074%      0.067% / 0.063%
Cell area, as placed                     417,635 um2          328,746 um2          325,846 um2
Wire length                              1,306,859 um         1,538,505 um         1,539,656 um
Registers in the reference               3,082                2,551                2,551
Mutants, all / control                   27 of 30, 19 of 20   29 of 30, 19 of 20   29 of 30, 19 of 20
Coverage, lines / branches               99.34% / 98.68%      99.63% / 99.20%      99.63% / 99.20%
=======================================  ===================  ===================  ===================

The lane's power differs from release 2.1's 26.55 mW on the same layout because the lane bench's workload run changed (runs/trunk-design-3.0.rst, "Before and after"). Flat timing of the top with the four lanes: functional setup +0.347 ns at slow, hold +0.081 ns at fast; shift hold +0.034 ns at fast. Clock arrival: the top's mean ``core_clk`` arrival at slow is 2.610 ns (2.1: 2.742 ns), within 0.1 ns of 2.647 ns, and the lanes' offsets are -0.058, -0.017, +0.010 and -0.058 ns. The tree's estimate of that mean is 2.594 ns.

Bench figures of the top's sign-off, each the same in every run: dwell loop 12 cycles, same-bin interval 1 cycle, 4.0 stamps a cycle, 15,211 cycles in the workload run.

Not done or not checked
-----------------------

- The lane's ``[frozen]`` item (signoff/pending, "tool:"), and with it the lane's verdict, the top's ``levels`` check and ``signoff run --release`` at both levels. ``make lane-views-same`` and ``make base-layers-lane`` stand in for the lane.
- Everything listed under the weaknesses in the README holds for this run.
