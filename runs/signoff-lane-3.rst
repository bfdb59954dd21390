Lane signed off
===============

Run: ``signoff run signoff/hst_lane.toml --record`` at 2026-12-20 20:54 on the lane routed at 2026-12-20 19:49 (commit 1003c32's flow, port buffers kept on their ports' nets), with the configuration of commit 5922ab4 (crossings listed, the lane-level bench as an extra bench). About 27 minutes, half of it DRC.

Verdict: ``SIGNOFF PASS hst_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record``.

=======================================  ================
Figure                                   Value
=======================================  ================
Setup slack, worst mode and corner       +0.972 ns
Hold slack, worst mode and corner        +0.064 ns
Clock skew / port skew                   0.205 / 0.062 ns
Power at the workload (typical)          20.09 mW
Static IR drop                           0.022% (0.26 mV)
Mutants, all / control                   86.7% / 95.0%
Router violations / DRC                  0 / 0
Utilisation with macros                  75.8%
Logic cells                              20,801
=======================================  ================

Excerpt::

    PASS  crossings    7 of 7 items passed, 123 s
    PASS  mutants      2 of 2 items passed, 658 s
    PASS  lvs          10 of 10 items passed, 758 s
    PASS  drc          3 of 3 items passed, 1497 s
    SIGNOFF PASS hst_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

What changed since the second run: the crossings were listed with their schemes, the lane-level bench joined as an extra bench (mutants 22 to 26 of 30 over all modules), and the layout was routed again with the port-buffer fix. The IR figure is with the lane fed over all its TopMetal1 supply pins, which is how the top feeds it.

Mutant survivors (the bars are met with the lane-level extra bench; by the design's own bench alone the run reports 73.3% over all modules and 85.0% of control, and the first is under the bar that binds at a release):

- all 6: ``hst_bank_ctrl.sv:166``, channel 1's ``capture_stamp`` without its reset.
- all 11: ``hst_clock_gate.sv:9``, a bank clock gate's scan enable stuck at 1.
- all 13: ``hst_sync.sv:11``, the first stage of the ring's status-acknowledge synchronizer stuck at 0.
- all 14: ``hst_reset_sync.sv:20``, the second stage of the core reset's synchronizer in the ring stuck at 1 in its test-mode bypass.
- control 90: ``hst_peak_finder.sv:269``, the peak finder's ``done`` without its reset.

