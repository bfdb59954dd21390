Spare cells: insertion, placement and the trial of the logic checks
===================================================================

Runs: the layout flow in the working build on 2026-12-21, the lane placed at 14:58, 15:00 and 15:01 and both levels laid out from 15:02 to 15:08 (``make layout PNR_THREADS=8``), then the trial of the sign-off's logic checks on that layout with ``--only`` (lane 15:06 to 15:07, top 15:08 to 15:10) and the spare report on it (15:14).

Release 2.0 lays both levels out again with clusters of spare cells (specification, "Spare cells"). The floorplan script places the clusters on a staggered grid and writes them into the plan, and a hook at the end of the floorplan inserts them after the rows are cut and before the power grid, fixed.

Insertion
---------

The first two placements of the lane stopped in global placement's hook:

::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_00_inv_2_0

The first time it was taken for the tie-sharing step, whose wire limit of 30 um the first cluster's low tie exceeded (about 40 um from the first flop's D to the inverters). The clusters were re-laid so that each tie sits among the pins it holds, with the inverters on the last tie of the row above. The second run failed in the same way, and the cause was the scan-enable hook, which removes every buffer and inverter whose output drives nothing, the spares included. That cleanup now skips cells under a don't-touch. The third run placed the lane, and the floorplan check passed.

The tree builder and the scan stitch reconnect the flops' clock, scan enable and scan input, and the database refuses any change to a pin of a don't-touch instance. The spare flops therefore take their don't-touch in the tree hook, once the tree has joined them, and the gates and ties take theirs when they are inserted.

Placement and route
-------------------

==================================  ==============  ==============  ==============  ==============
Figure                              Lane 1.1        Lane 2.0        Top 1.1         Top 2.0
==================================  ==============  ==============  ==============  ==============
Spare clusters                      0               15              0               22
Utilization placed, with spares     67.1%           67.95%          30.8%           31.60%
Utilization placed, without spares  67.1%           67.17%          30.8%           30.92%
Setup at placement (flow, slow)     -0.019 ns       -0.004 ns       +0.364 ns       +0.265 ns
Setup after routing (flow, slow)    +0.635 ns       +0.654 ns       +0.285 ns       +0.834 ns
Hold after routing (flow, fast)     +0.029 ns       +0.065 ns       +0.078 ns       +0.096 ns
Flops in each scan chain            770 or 771      778             633 or 634      646
==================================  ==============  ==============  ==============  ==============

The 1.1 figures are those of the release build of 1.1 (the lane and the 1.0 top that the ECO started from). The flow's slacks are its own, with its setup margin of 0.2 ns and the functional SDC with ``scan_en`` free; the sign-off's figures are in the release record. The placed lane stands at 67.95% of its free area against the floorplan check's 68.2%, 0.78 points above the same lane without spares, as the plan gave. Global route ended with an overflow of 34 tracks in the lane (7 of the strip's 1,649 Metal2 tiles over capacity, against 1 in 1.1) and 18 at the top, and detailed routing ended clean at both levels.

The spare report on that layout found every cluster complete with its 14 logic cells and five ties at its planned corner, the tie nets at fanouts of 2, 7 and 8, and the masters as planned: 30 scan flops, 30 each of ``inv_2``, ``nand2_2`` and ``nor2_2``, 15 of each single cell, 60 ``tielo`` and 15 ``tiehi`` a lane, and the same for 22 clusters at the top. The farthest standard cell from a cluster is 384 um (Manhattan, routed lane). At the top it is a TDC port buffer 1,596 um south of the strip, since that band takes no cluster by design; in the strip it is 268 um.

Trial of the logic checks (review row S3)
-----------------------------------------

Neither the RTL nor the synthesized netlist has the spare flops, so before closure the sign-off's equivalence, structure and scan-related checks were run on this layout with ``signoff run signoff/LEVEL.toml --only equiv,rtl,structure,crossings,gatesim``. Both passed:

::

    hst_lane  PASS structure 6 of 6, crossings 7 of 7, equiv 6 of 6, rtl 6 of 6, gatesim 12 of 12
    hst_top   PASS equiv 6 of 6, crossings 9 of 9, rtl 6 of 6, structure 6 of 6, gatesim 24 of 24

- The equivalence checks compare the registers of the reference: 3,084 next states in the lane against the synthesized netlist and 3,033 against the RTL, 2,540 at the top. The final lane holds 3,112 scan flops (4 x 778) and the top 2,584 (4 x 646), so the 30 and 44 spare flops stand outside every compared cone. With ``scan_en`` = 0, the check's only mode, a spare flop's output reaches nothing but the next flop's scan input, so it is set aside rather than paired, and no check reports it.
- The structure check reports no unlisted constant output, unread input or undriven net. The open outputs of the spare gates are not flagged, and no chain ends on a spare flop.
- The crossings check finds no new crossing. The spare flops are on ``core_clk``.
- The gate-level runs of both benches pass on the final netlists from random starts and from all ones.

Scan shift through the spare flops is not covered by these checks, since the equivalence holds ``scan_en`` at 0. The project's scan shift check in the release run covers it.

The spare flops are sinks of each level's tree, and the first release run of 2.0 showed that the clusters lengthen the lane's tree by about 0.1 ns, which the top's registers follow. The record of the release runs (runs/release-2.0.rst) gives the figures, what was tried, and the drive of the clock trunk that brought the top's mean arrival back.

Release 2.1: spares used, and the marks from the database
---------------------------------------------------------

Runs: the spare report on release 2.0's final layouts in the working build (2026-12-21 23:23) and on the ECO top of release 2.1 (2026-12-22 00:57), ``make spare-report`` and ``make spare-report-eco``.

The report now counts each spare as used or free. A gate is used when an input has left its tie or its output has a load; a flop when its D has left its tie or its Q reaches more than the next scan input. The don't-touch marks, which the DEF does not carry, come from a session on the level's layout database for each mode, which also lists the reference registers that the mode's SDC chooses on that layout. A free spare and every tie must keep the mark, a used spare must not, and no other cell may carry one but the port buffers. On the ECO top every other mark must equal the 2.0 top's, each spare must keep its 2.0 place and master, and each used flop its clock, scan enable and scan input nets.

- Release 2.0 passes at both levels with every spare free and marked: 210 logic spares and 75 ties in the lane, 308 and 110 at the top. Besides the spares, the lane marks 195 port buffers and the top 183.
- The reference registers that the SDCs choose are spares in three places: ``spare_07_sdfrbpq_1_0`` (top, functional), ``spare_04_sdfrbpq_1_0`` (top, shift) and ``spare_13_sdfrbpq_1_1`` (lane, functional). Each must stay unused, and the report holds them.
- The ECO top uses 28 spares in 9 clusters and leaves 280 free. The marks are lifted on exactly those 28 (573 marked cells against 601 in 2.0), and every other mark is 2.0's. Six ties are left with no load; they stay in place.

=========================  ====  ====  ====
Master (ECO top)           Plan  Used  Free
=========================  ====  ====  ====
``sg13g2_sdfrbpq_1``       44    11    33
``sg13g2_mux2_2``          22    6     16
``sg13g2_inv_2``           44    3     41
``sg13g2_nand2_2``         44    3     41
``sg13g2_o21ai_1``         22    3     19
``sg13g2_nor2_2``          44    1     43
``sg13g2_buf_4``           22    1     21
``sg13g2_a21oi_2``         22    0     22
``sg13g2_dlygate4sd3_1``   22    0     22
``sg13g2_xor2_1``          22    0     22
All logic spares           308   28    280
=========================  ====  ====  ====

``make spare-report-used-bad`` shows the report passing a small used cluster with its right marks and failing on a used spare that keeps its mark, a free spare without one, a marked logic cell, a used reference register, a spare named to stay unused, a moved spare and a port buffer's mark that the base layout lacks. At the placed stage the spare flops carry no mark yet (they take it in the clock tree hook), and the report checks the gates' and ties' marks there.
