Top signed off again with the stronger bench
============================================

Run: ``signoff run signoff/hst_top.toml --record`` at 2026-12-21 00:17 on the top routed at 2026-12-20 22:10, with the bench of commit f4cf1e7 and the lane's passing run of 2026-12-20 23:51. About 46 minutes, 27 of them in DRC.

Verdict: ``SIGNOFF PASS hst_top: 30 passed; not applicable: frozen, rebuilt, faults, record``. Layout figures equal the run of 2026-12-20 22:12 (runs/signoff-top-2.rst): setup +0.832 ns, hold +0.049 ns, skew 0.148 ns, port skew 0.085 ns, power 97.46 mW, IR drop 0.063%, DRC 0 with the kit's extra rules, 98,271 cells over all levels. Coverage 99.6% of lines and 99.2% of branches.

Excerpt::

    PASS  mutants      2 of 2 items passed, 946 s
            note: survivor 18 (all): rtl/hst_clock_gate.sv:9: u_lane0.g_channel[0].u_bank0.scan_en inverted at pin SCE of u_lane3.g_channel[0].u_gate.u_cell
            note: survivor 110 (control): rtl/hst_centroid.sv:64: u_lane1.u_centroid.index is never reset
    PASS  drc          3 of 3 items passed, 2733 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS hst_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Mutants: 29 of 30 (all) and 19 of 20 (control), up from 27 and 17. Before this run the new bench was measured with ``signoff run ... --only bench,mutants`` into a scratch folder. The top run finished at 2026-12-20 23:42 with the same 29 and 19. The lane run finished at 2026-12-20 23:47 with 26 of 30 and 19 of 20, and by the design's own bench alone 73.3% and 90.0%. An earlier lane run, ended at 2026-12-20 23:33, ran while test cases were being regenerated and is not counted. The new checks caught all 7 (a kept amplitude bit, by ``limits``: lane 1's large peaks arrive in reverse order), all 15 (the ring's test clock input inverted, by ``ring``: a shift through the ring in test mode on core_clk), control 94 and 103 (the peak finder's rank compare and the tracker's second-peak condition, by ``reset_core``).

The two survivors, by reasoning and probes rather than proof: all 18 inverts a bank clock gate's test enable, which only adds clock edges to an idle channel whose registers are written again before use, in scan mode that the bench does not run; control 110 leaves the centroid's ``index`` without its reset, but the clock gate stays open during reset, so the register takes a reset value at the first edge and nothing outlives the reset.
