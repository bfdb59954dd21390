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
