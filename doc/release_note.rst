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

Counted in the netlists that sign-off wrote from the routed layouts (lane run of 2026-12-20 20:54, top run of 2026-12-20 19:55):

==========================================  ==========  ==========  =====================  ========
Shape                                       Per lane    Top level   Whole block            Size (um)
==========================================  ==========  ==========  =====================  ========
``RM_IHPSG13_2P_512x32_c2_bm_bist``         4           0           16                     685.5 x 219.8
``RM_IHPSG13_1P_512x64_c2_bm_bist``         0           1           1                      784.5 x 191.3
``RM_IHPSG13_1P_256x64_c2_bm_bist``         0           1           1                      784.5 x 118.8
``RM_IHPSG13_2P_1024x32_c2_bm_bist``        0           0           0                      withdrawn
==========================================  ==========  ==========  =====================  ========

The build assembles the SRAM views from the PDK without the withdrawn macro, and a check fails the build if its name or its shape appears in a netlist, DEF or LEF.

Measured latencies
------------------

From the top-level testbench, in the top's sign-off bench check of 2026-12-20 19:55 (all runs):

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

``make layout`` builds the lane's GDS, LEF abstract and Liberty views at slow, typical and fast (each corner written in a session of its own, from its own extraction with the capacitance of that corner's RC: 1.12, 1.0 and 0.88 times nominal), the top's GDS, and each level's routed DEF, netlist and SPEF under ``build/pnr/``. Both levels are signed off: the lane at 2026-12-20 20:54 and the top at 2026-12-20 22:12 (see the README).
