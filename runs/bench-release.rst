The lane's own bench meets the release bars
===========================================

Run: ``signoff run signoff/hst_lane.toml --only design,bench,coverage,mutants --out build/hb-lane-mut``, the run of 2026-12-21 02:31, with the lane-level bench as the lane's own bench and no extra bench. The command refuses ``--release`` together with ``--only`` (``SIGNOFF ERROR: a release runs every check: drop --only``), so the release bars were read from this run. With no extra bench configured, its mutant figures are the ones that bind at a release.

Cause. The lane was tested where it stands, by the top's bench with ``dut.u_lane0`` as its instance, and the lane-level bench was an extra bench, which does not count at a release. By the top's bench alone the lane caught 22 of 30 mutants over all modules (73.3%, bar 85%) and 18 of 20 in control (90.0%), in the lane run of 2026-12-20 23:51 (runs/signoff-lane-4.rst). The lane-level bench alone, with its two runs of then, caught 22 of 30 and 15 of 20 (a scratch configuration in the run of 2026-12-21 02:16). It missed what the top's workload and limits runs had caught in the centroid, the peak finder and the bank's merge.

Fix. ``hst_lane_tb`` became the bench of designs/hst_lane.json and the extra bench was dropped, together with the top's SRAM models that only the top's bench needed. The bench's run was split into named tests, and three were added:

- ``workload``: a stamp every cycle, a marker every 150 cycles, a release every seven shots and one cell of 40 shots, with returns taken on half of the cycles. It caught all 1, 16 and 21 and control 104, 106 and 112. The long cell's two-bin targets put a peak's right neighbour more than 4,096 above its left one, which all 1 needed.
- ``reset_core``: a core reset with the lane idle, one in mid-traffic with a held return and a frame across it, and stamps, markers and a release at the edges around the reset's end. A second run takes ``ring_clk`` at 100 ns, so that the core's first reload request after the reset reaches a ring side that is still settling and is dropped. That run caught all 13, whose acknowledge synchronizer stuck at 0 never lets the request go again.
- ``reset_ring``: a ring reset with the lane idle, one cutting a frame during a sweep with stamps every cycle, and a frame captured at the first ring edge after a reset. It caught control 100, among others.

The former ``+seed`` runs are now ``+test=sequence``, with one addition: a frame that writes the same threshold shifts through the segment during a sweep. All 2 (the update decoded on every cycle after ``ring_en``) then loads partly shifted thresholds into the peak finder. ``reset_ring`` catches it too, with the frame that its reset cuts. Each mutant named here was also run by hand on the mutated RTL of this run against each test, and all 13 fails only in the run at 100 ns.

Excerpt::

    PASS  bench        10 of 10 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  mutants      2 of 2 items passed, 119 s
            note: survivor 6 (all): rtl/hst_bank_ctrl.sv:166: g_channel[1].u_channel.capture_stamp is never reset
            note: survivor 11 (all): rtl/hst_clock_gate.sv:9: g_channel[0].u_bank0.scan_en stuck at 1 at pin SCE of g_channel[0].u_gate.u_cell
            note: survivor 14 (all): rtl/hst_reset_sync.sv:20: u_ring.u_core_reset_ring_sync.stages[1] stuck at 1 in 'test_mode ? rst_n : stages[1]', in the logic of u_ring.u_core_reset_ring_sync.rst_n_sync
            note: survivor 90 (control): rtl/hst_peak_finder.sv:269: u_peaks.done is never reset

=============================================  ===============  ===============  ========  ==========  ======================
Bench that counts at a release                 All (bar 85%)    Control (70%)    Lines     Branches    Run
=============================================  ===============  ===============  ========  ==========  ======================
Top's bench, lane where it stands              22/30, 73.3%     18/20, 90.0%     99.3%     98.7%       2026-12-20 23:51
Lane-level bench, its two former runs          22/30, 73.3%     15/20, 75.0%     n/a       n/a         2026-12-21 02:16
Lane-level bench, six runs                     27/30, 90.0%     19/20, 95.0%     99.3%     98.2%       2026-12-21 02:31
=============================================  ===============  ===============  ========  ==========  ======================

The six runs take 0.34 s of simulation in all. The top's bench is unchanged. Its run ``signoff run signoff/hst_top.toml --only design,bench,coverage,mutants --out build/hb-top-mut`` of 2026-12-21 02:35 still gives 29 of 30 and 19 of 20, with the survivors of runs/signoff-top-3.rst (all 18 and control 110), and 99.6% of lines and 99.2% of branches.

Survivors, by reasoning and by every run from random register values passing with them. None was proved:

- all 6, ``capture_stamp`` without its reset. The channel's clock gate is open while the synchronized core reset is low, and that reset stays low for at least two edges after ``core_rst_n`` rises. ``capture_stamp`` therefore takes ``sampled_stamp``, held at 0 by its own reset, before the reset ends, and its only reader, ``count_valid``, is itself held in reset at that edge.
- all 11, the test enable of channel 0's clock gate stuck at 1. Channel 0 is then clocked while buffer 1 counts and no sweep runs. Its pipeline has drained before ``sweep_busy`` fell, its requests are zero, so the extra edges load zeros into the write history and the sweep data, and the SRAM ports stay disabled. Everything it changes is written again before its next use. Scan mode, where the enable is high anyway, is not run by the bench.
- all 14, the ring side's copy of the core reset held released. A core reset then no longer clears the ring side's settle time, so the ring side takes the core's first reload request as soon as it arrives. The reload comes earlier, inside the 8 ring cycles and 80 core cycles that the interface allows, and loads the same threshold. The lane sends no status, and the request flag is cleared by the same reset, so the toggle change that the reset itself makes answers nothing.
- control 90, ``done`` of the peak finder without its reset. The sweep clock gate is open in reset, so ``done`` takes ``candidate_last``, which is held at 0 by its reset, at the first edge, and nothing outlives the reset.

Not run here: gatesim and the whole sign-off, since the layout is being built again in the same folders. The six runs were run by hand with the simulator on the synthesized netlist of 2026-12-20 18:58, flattened as the sign-off flattens it, from three random starts and from all ones: all 24 passed. The final netlist was not simulated. The lane's power will now come from this bench's ``workload`` run rather than from the top's workload at ``u_lane0``, so its figure will move at the next whole run.
