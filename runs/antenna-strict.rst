Antenna check across the lanes' edges
=====================================

Run: ``python3 scripts/antenna_strict.py`` (the commands of ``make antenna-strict``) at 2026-12-20 21:43 on the lane's GDS of 2026-12-20 19:49, and at 2026-12-20 22:12 on the top's GDS of 2026-12-20 22:10, which holds the four lanes; four threads each. Commit fde1536.

A lane's abstract carries no antenna figures, so neither level sees the metal that the other adds to a gate across the lane's edge. The flow puts a diode beside each level input and, in the top, beside each lane input and each gate that a lane drives. The kit's deck takes a gate as protected once any diffusion joins its net, even through a metal drawn later, so it can't show whether those diodes do their work. The check edits a copy of the kit's deck at run time so that a diffusion counts for a layer only where the net, joined up to that layer, reaches it, and fails on any marker but a cumulative metal ratio of 220 or less (the kit's limit is 200).

=========  ========  =======  ========  ========
Level      Rules     Markers  Time      Memory
=========  ========  =======  ========  ========
hst_lane   31        0        7.8 min   1.5 GB
hst_top    31        0        21.5 min  2.3 GB
=========  ========  =======  ========  ========

Its cases (``make antenna-strict-bad``, 2026-12-20 21:47): a gate on 80 um2 of Metal1 with no diode, and the same gate whose diode joins only on Metal2, each fail on ``Ant.b_Metal1`` at a ratio of 307.4; the kit's deck passes the second. The diode joined on Metal1 passes.
