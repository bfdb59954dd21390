Top laid out again: views at each corner's RC, chains ending on core_clk
========================================================================

Runs: ``make pnr-views-hst_lane pnr-route-hst_top PNR_THREADS=4`` at 2026-12-20 22:01 (commit c0d3107), then the top from placement again at 2026-12-20 22:10 (``make pnr-step LEVEL=hst_top STEP=clean_place`` and ``make pnr-route-hst_top``, commit 1a9a8ba). Each was tried first in a scratch copy of the build folder and repeated in the build folder. The repeat gave a byte-identical top DEF. Figures are from ``build/pnr/hst_top/final.rpt`` and the global-route log. The flow's extraction is at nominal RC.

=======================================  =========================  =========================  =========================
Figure                                   Top of 2026-12-20 19:52    Top of 2026-12-20 22:01    Top of 2026-12-20 22:10
=======================================  =========================  =========================  =========================
Setup WNS at slow (flow)                 +0.481 ns                  +0.730 ns                  +0.811 ns
Hold WNS at fast (flow)                  +0.086 ns                  +0.114 ns                  +0.066 ns
Mean register clock arrival, slow        2.736 ns                   2.869 ns                   n/a
Global-route overflow                    11 edges                   n/a                        14 edges
Antennas (router)                        0                          0                          0
=======================================  =========================  =========================  =========================

The lane's views are now extracted at each corner's capacitance, 1.12 times nominal at slow and 0.88 times at fast, as the sign-off's SPEFs are. The top's tree then balances to a later lane insertion, about 0.13 ns later at slow.

The stitcher now ends every chain on a core_clk flop. That was needed after the sign-off run of 2026-12-20 22:03 (runs/signoff-top-2.rst) failed crossings on chain 2, which ended on a ring_clk flop. The top's chain 2 now ends on ``u_segment/status_hold[93]``, moved from three places before the end. The lane was placed and routed again with the new stitcher in a scratch copy: none of its chains moved, and its routed DEF was byte-identical to the signed-off one.

The top's SDC later gained the reference-register file for flat timing (commit 42f908e). With no file named it reads as before. The top laid out again from its first stage with that SDC (2026-12-20 22:25, scratch copy) gave a byte-identical DEF.
