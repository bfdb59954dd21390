Lane signed off again with the stronger bench
=============================================

Run: ``signoff run signoff/hst_lane.toml --record`` at 2026-12-20 23:51 on the lane routed at 2026-12-20 19:49, with the bench of commit f4cf1e7. About 25 minutes, 17 of them DRC.

Verdict: ``SIGNOFF PASS hst_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record``. Every figure equals the run of 2026-12-20 20:54 (runs/signoff-lane-3.rst): setup +0.972 ns, hold +0.064 ns, skew 0.205 ns, port skew 0.062 ns, power 20.09 mW, IR drop 0.022%, DRC 0, coverage 99.3% of lines and 98.7% of branches.

Excerpt::

    PASS  mutants      2 of 2 items passed, 391 s
            note: all: 73.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1013 s
    SIGNOFF PASS hst_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Mutants: 26 of 30 (all) and 19 of 20 (control), with the lane-level extra bench. By the design's own bench alone, which is the top's bench with the lane tested where it stands, 22 of 30 and 18 of 20; control 99 (the tracker's ``held_word`` condition) is now caught by ``reset_core``. The bar of 85% over all modules is met only with the extra bench, so the lane would miss it at a release.

Why the own bench misses the rest (from the bench work, by reasoning and probes; not proved):

- all 3 (a release accepted while the sweep is busy), 7 (``released_total`` without its reset), 8 (the clear after a reset ending early) and 25 (``bin1`` without its reset): the lane-level bench catches each at the lane's ports. In the top the controller never sends a release to a busy lane, ``released_total`` is written at every swap before a return uses it, the top leaves the confidence words' bin fields unread, and the specification fixes the clear only as 512 cycles, so no exact first counted stamp can be checked; all four lanes carry each mutant alike.
- all 6 and control 90 (registers without their reset): the clock gates stay open during reset, so each such register takes a reset value at the first edge and nothing outlives the reset.
- all 13 and 14 (the ring's status-acknowledge synchronizer and the core reset's synchronizer in the ring): they change only what follows if the first status send after a core reset is dropped, which no legal reset sequence leaves visible.
- all 11 (a bank clock gate's test enable stuck at 1): it adds clock edges to an idle channel whose registers are written again before use; scan mode is not run by the benches.

Two ways to meet the bar at a release: make the lane-level bench the lane's own bench, or have the specification fix the cycle at which counting resumes after the clear, which a top-level run could then check.
