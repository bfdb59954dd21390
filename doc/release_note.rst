Release note
============

Newark-HST is built on the new SRAM release of IHP SG13G2. The release withdraws the 1024x32 two-port macro that the architecture assumed for each histogram buffer, and each buffer is rebanked onto two 512x32 two-port macros. The dwell loop and the same-bin latency are unchanged.

Macro mapping
-------------

====================================  =========  =========================================  =========
Withdrawn macro                       Per lane   Replacement                                Per lane
====================================  =========  =========================================  =========
``RM_IHPSG13_2P_1024x32_c2_bm_bist``  2          ``RM_IHPSG13_2P_512x32_c2_bm_bist``        4
====================================  =========  =========================================  =========

Each buffer's even words go to bank 0 and its odd words to bank 1 (bin b at half b[0], bank b[1], row b[10:2]), so a sweep reads one word from each bank every cycle. The region map and the point queue were not affected.

Macros in the final netlists
----------------------------

Counted by shape in the final netlists that the sign-off wrote from the routed layouts in the release run of 2026-12-21 03:36 (commit cb4e018). The top's netlist holds the four lanes as instances of ``hst_lane``, so the whole block is four times the lane plus the top level.

==========================================  ==========  ==========  =====================  ==============
Shape                                       Per lane    Top level   Whole block            Size (um)
==========================================  ==========  ==========  =====================  ==============
``RM_IHPSG13_2P_512x32_c2_bm_bist``         4           0           16                     685.5 x 219.8
``RM_IHPSG13_1P_512x64_c2_bm_bist``         0           1           1                      784.5 x 191.3
``RM_IHPSG13_1P_256x64_c2_bm_bist``         0           1           1                      784.5 x 118.8
``RM_IHPSG13_2P_1024x32_c2_bm_bist``        0           0           0                      withdrawn
All shapes                                  4           2           18
==========================================  ==========  ==========  =====================  ==============

The build assembles the SRAM views from the PDK without the withdrawn macro, and a check fails the build if its name or its shape appears in a netlist, DEF or LEF.

Measured latencies
------------------

From the top-level testbench in the top's sign-off of the release run of 2026-12-21 03:36 (commit cb4e018). Each figure was the same in every run of the bench.

==========================  ============  ==================
Figure                      Measured      Specification
==========================  ============  ==================
Dwell loop                  12 cycles     at most 14 cycles
Same-bin interval           1 cycle       1 cycle
Stamps a cycle, four lanes  4.0           4.0
==========================  ============  ==================

The dwell loop is counted from the edge that samples the last lane's shot-end marker to the edge that launches ``mir_cmd_valid``, over uncontended shots. The same-bin interval is the smallest spacing of two stamps to one bin that the bench saw both counted.

Hand-off views
--------------

Release 1.0 is commit c8d8820, whose code is that of commit cb4e018. The hand-off views are built from it with ``make handoff``. It writes each level's GDS, LEF abstract and routed netlist, its Liberty views and SPEFs at slow, typical and fast (each corner at its own RC: 1.12, 1.0 and 0.88 times the nominal capacitance) and its SDC for functional and shift mode into ``build/handoff``, with a manifest of every file's size and SHA-256 digest and the commit. ``make handoff-check`` reads every view back. In the release run of 2026-12-21 03:36 (commit cb4e018), ``make signoff`` gave SIGNOFF PASS at both levels and then ran both targets, and every session of the read-back passed.

Release 1.1
-----------

Release 1.1 closes every released cell on the point stream. A release in which every lane's sweep ends with ``ret_none`` gives one point, the empty point, with bit 61 (``empty``) high, range, intensity, lane and index zero, the az and el of the released cell, and ``pt_tlast`` high. A release with a return gives its points as in release 1.0, with bit 61 low. The empty point takes a queue slot like any point, and a core reset loses it with every other point in flight. The interface document gives the behaviour and what differs from release 1.0.

The change was taken as a functional ECO on the routed top of release 1.0. The lanes, the outline, the pins, the placement of every 1.0 cell and the clock tree are unchanged, and the ECO top's sign-off checks this against the 1.0 top. The record of the ECO lists every cell added, removed and reconnected (runs/eco-empty-point.rst).

==========================================  ====================  ====================
Figure (release run of 1.1, 2026-12-21)     Top, release 1.0      ECO top, release 1.1
==========================================  ====================  ====================
Cells added, removed, moved                 n/a                   24, 2, 0 (goals 24, 2, 0)
Nets rerouted                               n/a                   70 (goal at most 80)
Setup slack, functional at slow             +0.168 ns             +0.167 ns
Hold slack, worst (fast)                    +0.090 ns             +0.091 ns
Power at the workload, typical              120.27 mW             120.32 mW
Static IR drop, VDD                         0.0745%               0.0744%
==========================================  ====================  ====================

The top's worst setup in both releases, +0.168 ns and +0.167 ns at slow, runs from ``scan_in[3]`` to the ring segment's first scan flop in functional mode, where ``scan_en`` is low and the flop never takes that input. It is a crossing from ``core_clk`` to ``ring_clk`` under the one-period max delay, and the port's input delay counts from the reference register's clock edge, 2.78 ns after the clock pin at slow with the late derate, while the max delay ignores clock latency at the capture end. In release 1.0's top, the worst path that ends on ``core_clk`` in functional mode is ``scan_in[16]`` into lane 3's ``scan_in[0]`` at +0.574 ns, and the worst between two registers is ``u_point_path/ret_ready[2]`` to ``u_point_path/capture_frac[1]`` at +0.809 ns (the top's sign-off at commit e2ac188 from 2026-12-21 06:55, which gave the release run's figures again).

Macros in the final netlists of release 1.1, counted by shape in the netlists that the sign-off wrote from the routed layouts in the release run of 1.1 (2026-12-21 11:04, commit 20ef913):

==========================================  ==========  ==========  =====================  ==============
Shape                                       Per lane    Top level   Whole block            Size (um)
==========================================  ==========  ==========  =====================  ==============
``RM_IHPSG13_2P_512x32_c2_bm_bist``         4           0           16                     685.5 x 219.8
``RM_IHPSG13_1P_512x64_c2_bm_bist``         0           1           1                      784.5 x 191.3
``RM_IHPSG13_1P_256x64_c2_bm_bist``         0           1           1                      784.5 x 118.8
``RM_IHPSG13_2P_1024x32_c2_bm_bist``        0           0           0                      withdrawn
All shapes                                  4           2           18
==========================================  ==========  ==========  =====================  ==============

The ECO top's netlist holds the four lanes as instances of ``hst_lane``, as in release 1.0, and the change added no macro.

Measured from the patched top testbench in the ECO top's sign-off of the same run, each the same in every run of the bench:

==========================  ============  ==================
Figure                      Measured      Specification
==========================  ============  ==================
Dwell loop                  12 cycles     at most 14 cycles
Same-bin interval           1 cycle       1 cycle
Stamps a cycle, four lanes  4.0           4.0
==========================  ============  ==================

``make handoff`` now builds the views of release 1.1, the lane's as before and the ECO top's, with a manifest that names the release and the commit. ``make handoff-1.0`` builds release 1.0's views into a folder of their own. In the release run of 1.1, ``make handoff handoff-check`` ran at 13:28 and every session of the read-back passed; the manifest names release 1.1 and commit b5dc873. Against the views of release 1.0 from the same build (``make handoff-1.0`` at 13:31), the lane's eleven views and the top's LEF abstract are the same file for file. The top's GDS, netlist, Liberty views and SPEFs are new, and its SDC files name other reference registers for the port budgets (``u_point_path/capture_frac[5]`` and ``u_dwell/word_sum[116]`` in place of ``capture_frac[7]`` and ``word_sum[103]``), since the new flops move the top's mean clock arrival.

Release 2.0
-----------

Release 2.0 is a new base layer with the function of release 1.1. The empty point is now in the RTL, and both levels were laid out again from it with clusters of spare cells, so that the next change can be made in the metal layers alone. The outline, the pins, their layers and order, the port budgets, the clocks and modes, the dwell loop and the lanes' logic are unchanged, and the sign-off of each level checks the outline and pins against release 1.1's layout. Release 2.0 is commit ba2dd65. Its release run, ``make signoff`` on a clean checkout of that commit (2026-12-21 20:10 to 21:36), signed off both levels and passed every project check, and ``signoff run --release`` then passed at both levels (runs/release-2.0.rst).

- ``rtl/``, ``tb/`` and ``model/`` hold release 1.1's change, and the lane's RTL is unchanged. The bench's core resets around the empty point's push are placed in windows that follow the point path's depth, and a reset outside its window fails the run.
- Each lane holds 15 spare clusters and the top 22, none in the TDC band or the channels. The lane's logic still starts at 62.00% of its free area, and the spares add 0.78 points.
- The trunk of each level's clock tree takes a minimum drive after the tree is built, which holds the top's mean clock arrival near release 1.1's with the spare flops among the sinks.
- The flow gate now annotates every net of the routed level from its SPEF and fails on any that it can't.

Spare cells by master in the final layouts of the release run, from the spare report:

==========================  ==========  ==========  ===========
Master                      Per lane    Top level   Whole block
==========================  ==========  ==========  ===========
``sg13g2_sdfrbpq_1``        30          44          164
``sg13g2_inv_2``            30          44          164
``sg13g2_nand2_2``          30          44          164
``sg13g2_nor2_2``           30          44          164
``sg13g2_a21oi_2``          15          22          82
``sg13g2_o21ai_1``          15          22          82
``sg13g2_dlygate4sd3_1``    15          22          82
``sg13g2_mux2_2``           15          22          82
``sg13g2_xor2_1``           15          22          82
``sg13g2_buf_4``            15          22          82
``sg13g2_tielo``            60          88          328
``sg13g2_tiehi``            15          22          82
All                         285         418         1,558
==========================  ==========  ==========  ===========

Macros in the final netlists of the release run, counted by shape in the netlists that the sign-off wrote from the routed layouts:

==========================================  ==========  ==========  =====================  ==============
Shape                                       Per lane    Top level   Whole block            Size (um)
==========================================  ==========  ==========  =====================  ==============
``RM_IHPSG13_2P_512x32_c2_bm_bist``         4           0           16                     685.5 x 219.8
``RM_IHPSG13_1P_512x64_c2_bm_bist``         0           1           1                      784.5 x 191.3
``RM_IHPSG13_1P_256x64_c2_bm_bist``         0           1           1                      784.5 x 118.8
``RM_IHPSG13_2P_1024x32_c2_bm_bist``        0           0           0                      withdrawn
All shapes                                  4           2           18
==========================================  ==========  ==========  =====================  ==============

Measured from the top testbench in the top's sign-off of the same run, each the same in every run of the bench:

==========================  ============  ==================
Figure                      Measured      Specification
==========================  ============  ==================
Dwell loop                  12 cycles     at most 14 cycles
Same-bin interval           1 cycle       1 cycle
Stamps a cycle, four lanes  4.0           4.0
==========================  ============  ==================


Release 2.1
-----------

Release 2.1 marks the points of a release whose deciding shot had fewer than ``lanes_needed`` confident lanes. Bit 62 of the point word (``forced``) is 1 on every point of such a release, the empty point included, and 0 on every other release and always while ``lanes_needed`` is 0; bit 63 stays zero (interface document, "Points"). The host can then weight points released on the shot limit rather than on confidence. The lanes, ports, port budgets, clocks, modes, the dwell loop and the queue depth are those of release 2.0.

Release 2.1 is commit 370ee3b. Its release run, ``make signoff`` on a clean checkout of that commit (2026-12-22 00:56 to 03:05), signed off the lane, the 2.0 top and the ECO top and passed every project check on the 2.1 layout, and ``signoff run --release`` then passed at all three (runs/release-2.1.rst). The figures below come from that run.

The change is a metal-only ECO on the spare cells of the routed 2.0 top (runs/eco-forced-flag.rst). The dwell controller registers the forced decision beside the release and carries it beside ``release_valid``; every point path stage and every queue stage holds its own flag bit with that stage's enable, and the SRAM's bit 62, written from a tie in 2.0, stores it. The 12 registers are 11 spare flops and the 2.0 port register of stored bit 62, whose input was tied. No cell is added, removed, moved or resized, the fill and the clock tree are unchanged, and 77 nets are routed. The ECO top's sign-off holds this against the 2.0 top, and the stage first checks its start against the base layers recorded from the release build of 2.0.

Masks that change, from the comparison of the ECO top's GDS with the recorded 2.0 base layers:

==========================  ======================================================
Layers                      Release 2.1
==========================  ======================================================
Front end, through Cont     unchanged (release 2.0's)
Metal1, Via1                changed (landings at the spares' pins)
Metal2, Via2, Metal3, Via3  changed
Metal4                      changed
Via4, Metal5                changed, shapes removed only
TopVia1, TopMetal1          unchanged
TopVia2, TopMetal2          unchanged
==========================  ======================================================

Spares of the top, used and free by master:

==========================  ==========  ==========  ==========
Master                      Placed      Used        Free
==========================  ==========  ==========  ==========
``sg13g2_sdfrbpq_1``        44          11          33
``sg13g2_mux2_2``           22          6           16
``sg13g2_inv_2``            44          3           41
``sg13g2_nand2_2``          44          3           41
``sg13g2_o21ai_1``          22          3           19
``sg13g2_nor2_2``           44          1           43
``sg13g2_buf_4``            22          1           21
``sg13g2_a21oi_2``          22          0           22
``sg13g2_dlygate4sd3_1``    22          0           22
``sg13g2_xor2_1``           22          0           22
All logic spares            308         28          280
==========================  ==========  ==========  ==========

The lanes' 210 logic spares each are all free.

Macros in the final netlists, counted by shape in the netlists that the sign-off wrote from the lane and the ECO top (the ECO top holds the four lanes as instances of ``hst_lane``):

==========================================  ==========  ==========  =====================  ==============
Shape                                       Per lane    Top level   Whole block            Size (um)
==========================================  ==========  ==========  =====================  ==============
``RM_IHPSG13_2P_512x32_c2_bm_bist``         4           0           16                     685.5 x 219.8
``RM_IHPSG13_1P_512x64_c2_bm_bist``         0           1           1                      784.5 x 191.3
``RM_IHPSG13_1P_256x64_c2_bm_bist``         0           1           1                      784.5 x 118.8
``RM_IHPSG13_2P_1024x32_c2_bm_bist``        0           0           0                      withdrawn
All shapes                                  4           2           18
==========================================  ==========  ==========  =====================  ==============

Measured from the patched top testbench in the ECO top's sign-off, each the same in every run of the bench:

==========================  ============  ==================
Figure                      Measured      Specification
==========================  ============  ==================
Dwell loop                  12 cycles     at most 14 cycles
Same-bin interval           1 cycle       1 cycle
Stamps a cycle, four lanes  4.0           4.0
==========================  ============  ==================

Release 3.2
-----------

Release 3.2 is release 3.1's RTL and lane with the top laid out again. Each lane's clock pin now hangs below a stage of two fixed ``sg13g2_buf_2`` beside its tap of the core-clock trunk (design review V1; specification, "Core clock at the top"), so that the lanes' port registers are clocked within 0.1 ns of the top registers that face them. Ports, pins, pin order, outline, port budgets, clocks, modes, the dwell loop, the same-bin interval, the throughput, the queue depth and every limit are those of release 2.1, and the behaviour at the ports is release 3.1's.

Release 3.2 is commit c4286be. Its release run (2026-12-23 15:42 to 17:37, runs/release-3.2.rst) gave SIGNOFF PASS at both levels, and every project check passed.

- The lanes' port registers lie -0.018, +0.001, +0.049 and -0.033 ns from the top registers that face them at slow (release 3.1: -0.295, -0.263, -0.243 and -0.322 ns).
- The top's mean ``core_clk`` arrival at slow is 2.598 ns in functional mode (3.1: 2.692 ns; release 1.1 published 2.647 ns). The taps no longer drive the wire down to the lanes' pins, so the top's own registers come earlier too. A chip that balanced its tree against 3.1's figure should take 3.2's.
- Top setup slack +0.784 ns at slow, hold +0.101 ns at fast.
- Masks that change against release 2.1 are the same layers as in 3.1: 19 of the lane's 34 GDS layers and 21 of the top's 40. The lane's routed DEF is byte for byte that of 3.1's release build (their checksums were compared); the two lane GDS files differ as files and were not compared by layer.

Release 3.1
-----------

Release 3.1 mends faults of release 3.0 at its ports, in its resets and in CI's flow gate, which the design review lists as U1 to U8, and the interface document describes (its section "Releases 3.0 and 2.1" gives how the older releases differ). Both levels are laid out anew inside release 2.1's outline and pins. Ports, pins, pin order, outline, port budgets, clocks, modes, the dwell loop, the same-bin interval, the throughput, the queue depth and every limit are those of release 2.1.

Release 3.1 is commit eb6edb5. Its release run (2026-12-23 09:02 to 10:47, runs/release-3.1.rst) gave SIGNOFF PASS at both levels, and every project check passed but the lanes' clock offsets, which release 3.2 mends; 3.1 was not signed off.

- The lane's release port ``release_shot`` carries the controller's expected shot number at all times, and each lane brings its count into step at every decision.
- Masks that change against release 2.1, from ``make masks-changed``: 19 of the lane's 34 GDS layers and 21 of the top's 40, the front end included at both levels.
- Every spare of both levels is free, with its don't-touch, at its place of release 2.0.
- Dwell loop 12 cycles, same-bin interval 1 cycle and 4.0 stamps a cycle over four lanes, in the top's sign-off of the release run.

Release 3.0
-----------

Release 3.0 is the top's next base layer. The forced-release flag of release 2.1 is now in the RTL, so every port behaves exactly as in 2.1 and every spare cell of the top is free again, and the top's core clock runs on a trunk that the floorplan places from the lanes' clock pins (specification, "Core clock at the top"). The lane is release 2.1's. Ports, pins, pin order, outline, port budgets, clocks, modes, the dwell loop, the queue depth and every limit are those of release 2.1, and the top's sign-off checks ports, pins, pin order and outline against 2.1's ECO top built again from its commit.

Release 3.0 is commit d63e515. Its release run, ``make signoff`` on a clean checkout of that commit (2026-12-22 19:40 to 21:32), is recorded in runs/release-3.0.rst, and the figures below come from it. The lane's sign-off stays open on its ``[frozen]`` item, which the sign-off refuses for a start that is byte for byte the final layout (README, "Open items and weaknesses"), so neither level is signed off as a release.

- Every point path stage and every queue stage holds its own flag bit, as the ECO of 2.1 built them from spares. The next release latches 7 cycles after lane 3's last transfer, and the point before it is pushed 5 cycles after that transfer, so no stage reads a later release's flag.
- The top's mean ``core_clk`` arrival at slow is 2.610 ns (2.1: 2.742 ns), the lanes' port registers lie -0.058, -0.017, +0.010 and -0.058 ns from the top registers that face them, and no trunk net is longer than 0.9 mm (runs/trunk-design-3.0.rst).
- Every spare of both levels is free, with its don't-touch, at its place of release 2.0.

Masks that change, from the comparison of each level's GDS with release 2.1 built from its commit (``make masks-changed``):

==================================================  ======================  ==========================
Layers                                              Top                     Lane
==================================================  ======================  ==========================
Activ, GatPoly, Cont, pSD, NWell                    changed                 unchanged
Metal1 to Metal5, Via1 to Via4                      changed                 unchanged
TopVia1, TopMetal1                                  changed                 unchanged
TopVia2, TopMetal2                                  unchanged               unchanged
Pin and text layers                                 Metal1's and TEXT       unchanged
                                                    changed, the others
                                                    unchanged
Recognition and boundary layers                     ``Recog.diode`` and     unchanged
                                                    ``prBoundary`` changed
==================================================  ======================  ==========================

21 of the top's 40 GDS layers differ and none of the lane's 34. TopVia2 and TopMetal2 hold the top's supply straps and pins, which the new layout keeps as they were.

Macros in the final netlists, counted by shape in the hand-off netlists of the release run (the top holds the four lanes as instances of ``hst_lane``):

==========================================  ==========  ==========  =====================  ==============
Shape                                       Per lane    Top level   Whole block            Size (um)
==========================================  ==========  ==========  =====================  ==============
``RM_IHPSG13_2P_512x32_c2_bm_bist``         4           0           16                     685.5 x 219.8
``RM_IHPSG13_1P_512x64_c2_bm_bist``         0           1           1                      784.5 x 191.3
``RM_IHPSG13_1P_256x64_c2_bm_bist``         0           1           1                      784.5 x 118.8
``RM_IHPSG13_2P_1024x32_c2_bm_bist``        0           0           0                      withdrawn
All shapes                                  4           2           18
==========================================  ==========  ==========  =====================  ==============

Measured from the top testbench in the top's sign-off of the release run, each the same in every run of the bench:

==========================  ============  ==================
Figure                      Measured      Specification
==========================  ============  ==================
Dwell loop                  12 cycles     at most 14 cycles
Same-bin interval           1 cycle       1 cycle
Stamps a cycle, four lanes  4.0           4.0
==========================  ============  ==================
