Top signed off
==============

Run: ``signoff run signoff/hst_top.toml --record`` at 2026-12-20 22:12 on the top routed at 2026-12-20 22:10 (flow of commit 1a9a8ba, lane views of 2026-12-20 22:01 at each corner's RC), with the lane's passing run of 2026-12-20 20:54. About 46 minutes, 29 of them DRC with the kit's extra rules.

Verdict: ``SIGNOFF PASS hst_top: 30 passed; not applicable: frozen, rebuilt, faults, record``.

=======================================  ==================================
Figure                                   Value
=======================================  ==================================
Setup slack, worst mode and corner       +0.832 ns (func, slow)
Hold slack, worst mode and corner        +0.049 ns (shift, fast)
Hold slack, func at fast                 +0.062 ns
Clock skew / port skew                   0.148 / 0.085 ns
Clock latency, core_clk at slow          3.051 ns
Power at the workload, four lanes in     97.46 mW
Static IR drop                           0.063% (0.76 mV)
Mutants, all / control                   90.0% / 85.0%
Coverage, lines / branches               99.6% / 98.9%
Router violations / DRC                  0 / 0
Utilisation with macros                  86.1%
Cells over all levels                    98,271
=======================================  ==================================

Excerpt::

    PASS  slack        42 of 42 items passed, 112 s
    PASS  crossings    9 of 9 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 987 s
    PASS  lvs          12 of 12 items passed, 1069 s
            note: black boxes, not checked inside: hst_lane (passed in .../build/signoff/hst_lane/report.json)
    PASS  drc          3 of 3 items passed, 2740 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hst_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Runs stopped on the way:

- 2026-12-20 21:39, on the top of 2026-12-20 19:52. Every check up to LVS passed, levels and LVS inside the lane included, now that the lane's own run passes. It was stopped in DRC after 10 minutes, since the lane's views were to be written at each corner's RC and the top laid out again on them.
- 2026-12-20 22:03, on the top laid out again on the new views. ``crossings`` failed: ``u_segment.status_ring[94] (ring_clk) to scan_out[2] (core_clk)``. Placement had moved a ring_clk flop to the end of chain 2, and functional mode times ``scan_out`` against core_clk. The stitcher now ends every chain on a core_clk flop (chain 2 ends on ``u_segment/status_hold[93]``), and a chain that can't stops the flow. The run was stopped and the top laid out again; the lane's chains needed no move and its routed DEF is unchanged.

Mutant survivors in the passing run (the bars are met; each stands as a listed weakness of the bench):

- all 7: ``hst_peak_finder.sv:289``, a kept amplitude bit stuck at 0 in lane 1's select mux.
- all 15: ``hst_clock_mux.sv:9``, the test clock input of the ring's clock mux inverted: it acts only in test mode, which the benches don't run.
- all 18: ``hst_clock_gate.sv:9``, a clock gate's scan enable inverted: scan mode again.
- control 94, 103, 110: the peak finder's rank compare stuck at 1, the tracker's ``above_second`` stuck at 0, and the centroid's ``index`` without its reset.

IR drop was computed with the top fed over its 28 TopMetal2 pin shapes a rail, that is, by the chip's grid over the block's straps. No bump or pad plan was given; with lane and top together the drop is 0.09% against 3% (``make check-targets``, 2026-12-20 23:00).
