Layout of release 3.1
=====================

Release 3.1 changes the lane's input stage and ring segment and the top's region map, ring segment and dwell controller, so both levels are laid out anew inside release 2.1's outline and pins. The runs below took the changed RTL from synthesis to the sign-off's partial checks on 2026-12-23, in the working build and in a second clone of the same commits, each with 8 threads.

Synthesis
---------

The lane's netlist came out 885 cells smaller than release 3.0's, most of it in units whose RTL did not change. The lane was synthesized four more times (07:34 to 07:36) to find why:

================================================  =========  ==============  =========================
RTL                                               Cells      Area (um2)      Estimated slack (ns)
================================================  =========  ==============  =========================
release 3.0                                       21,684     926,447.9       +0.10
release 3.0 with 3.1's top-only files             21,684     926,447.9       +0.10
3.1, twice                                        20,799     920,549.6       +0.02
3.1 with 3.0's ring segment                       20,760     919,456.2       +0.06
3.1 with 3.0's lane input stage                   20,870     920,742.5       +0.05
================================================  =========  ==============  =========================

Synthesis is repeatable for one RTL, but a change in either lane file moves the filter (-623 cells) and the peak finder (-161) more than the change itself (+15 and +28). So the lane starts at 61.02% of its free area with its scan flops, against the 62.00% that the outline was sized for at RTL freeze. The outline is a drop-in item and stays, so the floorplan check now fails only a lane that starts over 62% by more than half a point.

First layouts
-------------

- 07:40 to 07:46: the lane's first placement stopped at the floorplan check (start 61.02%, not 62% within 0.5 points). With the check's bound widened in the working copy only, both levels routed with no router violation. The sign-off's timing groups passed at both levels (lane setup +0.205 ns, hold +0.0004 ns; top +0.828 and +0.076 ns), but the lane's ``[frozen]`` check failed: ``pins: 167 changes``, the confidence and return pins shifted east by 2.88 to 7.68 um. The floorplan spread those pin groups over the north band, whose east end follows the netlist's area by unit and moved from 799.68 to 807.36 um. The groups are now spread over the band as it ended at RTL freeze, and all 197 pins came out as release 2.1's.
- 08:04 to 08:10, with the pins held: the lane's ``[frozen]`` items passed, as did its DRC (1,041 s) and LVS. Two checks failed:

  - lane electrical: ``g_channel[1].u_channel/capture_word1[10]$_DFF_P_/Q 344.2 fF (at most 300)``, and ``[7]`` at 312.1 fF, at slow. Sign-off takes 1.12 times the flow's capacitance at slow, and the flow's last repair sees the global routes, which run shorter than the detailed ones.
  - top slack, shift mode: ``-0.080385 ns ... scan_in[3] to u_segment/shadow[26]$_SDFF_PP0_/SCD`` at slow, -0.017 ns at fast. The shift-mode hold repair after the tree had placed ``shift_hold_2`` on that path, and the functional repair at global routing then rebuffered it with ``inv_8`` and ``inv_16`` stages (``rebuffer4751`` to ``rebuffer4759``) around the kept buffer. The shadow's clock in shift mode comes through the ring clock's mux and the shadow's gate at 3.72 ns, the latest in the top.

  Fixes: capacitance is repaired with a margin of 25%, and the shift-mode hold repair runs again after the repairs of global routing, on the global routes.
- 08:16 to 08:21 (second clone): the new hold repair at global routing read -1.968 ns at 218 endpoints and added 1,691 cells, and functional hold read -1.495 ns after it. The constraints had been read without the flag that marks the tree as built, which the tree's own session sets, so their port budgets took ideal latencies. The run was stopped at this stage.
- 08:28 to 08:32, with the flag set: shift hold on the global routes was +0.044 ns before the repair (margin 0.1 ns), which added 208 cells, and functional hold stood at +0.112 ns after it. The sign-off's slack, electrical and clock groups passed at both levels: lane setup +0.894 ns and hold +0.052 ns, top setup +0.465 ns and hold +0.100 ns.
- 08:53 to 08:57: the spare report failed on the lane, ``spare spare_14_sdfrbpq_1_0 is not at its reference place: (587.040, 1258.740) N, (581.280, 1258.740) N``, and the same for cluster 14's other cells: the clusters are laid over the region boxes, and the north band's end had moved. They are now laid over the boxes as the band ended at RTL freeze, and the next layout passed the flow gate, the spare report at both levels, the trunk report, the four-state check and the equivalence of both routed netlists (09:02).

The flow gate's figures on that last layout:

=====  =============  ============  =============  ============  ===========
Level  Setup, slow    Hold, slow    Setup, fast    Hold, fast    DRC markers
=====  =============  ============  =============  ============  ===========
lane   +0.648 ns      +0.197 ns     +2.583 ns      +0.099 ns     0
top    +0.502 ns      +0.318 ns     +1.676 ns      +0.092 ns     0
=====  =============  ============  =============  ============  ===========

Not checked in these runs: the top's DRC (the run on the 08:10 layout was stopped after 40 minutes, when that layout was replaced), power, IR drop and the project's timing checks, all of which the release run covers.
