First placement of both levels
==============================

Run: ``make layout PNR_THREADS=4`` on the netlists synthesized at 2026-12-20 17:21 (the RTL between commits c22b74f and 24c0b02), placement only. Figures from ``build/pnr/<level>/placed.rpt``, the global-route check and ``scripts/check_floorplan.py``.

Both levels were placed at full size on the planned floorplan: outline 4,160 x 1,664 um (2.5:1, 6.92 mm2), lanes 999.84 x 1,338.12 um at a pitch of 1,039.68 um with 39.84 um channels, lanes' pins on the top's routing tracks.

=======================  ===========  ===========
Figure                   Lane         Top
=======================  ===========  ===========
Worst setup, slow        -0.059 ns    +0.246 ns
Setup TNS                -0.059 ns    0
Hold, fast (no tree)     -0.455 ns    -0.632 ns
Global-route overflow    11 tracks    9 tracks
Scan chains              770-771 x 4  633-634 x 4
Floorplan check          pass         pass
=======================  ===========  ===========

Lane utilization by region, planned from the netlist's area by unit and then placed: south band 13.1 to 51.1%, channel A 43.0 to 63.3%, channel B 43.1 to 63.4%, east strip 64.4 to 64.1%, north band 64.5 to 62.9%; the lane started at 58.3% and placed at 63.1%. The east strip held its figure, which answers review finding R9.

Congestion at global route (review finding R11): in the 120 um pair channels Metal2 averaged 36% with one or two tiles over 100%, Metal3 39 to 46%. The 20 um pin-side keep-out was kept. Under the map Metal3 averaged 50% with no tile over 100%.

Faults found on the way, and their fixes:

- The macro placer laid soft blockages over both pair channels, the channel logic was pushed out and slack fell to -0.55 ns. The placer's halo is now zero; the plan's own keep-outs do the job.
- Logic spilled into the top's plain channels (231 overflow tracks, Metal2 at 152% between lanes 2 and 3). Hard keep-outs on the channels brought it to 7.
- The filter spilled into the lane's south band (467 overflow tracks). Placement density is now derived from the plan (fullest region plus 0.04), which brought it to 11.
- The placer's ``scan_en`` tree ended in a 0.28 pF stage (-0.92 ns). A tree rebuilt by location, 788 buffers in four levels, replaced it.
- One tie cell per flop reset pin took about four points of utilization. Sharing tie-high cells removed 1,483 a lane.

Worst placed path of the lane: ``u_filter/g_sample[1].times1[14]`` to ``carried[8][24]``, an x1 flop driving 0.195 pF into a 21-gate carry chain. Sizing in timing repair, after the clock tree, is the fix. The SRAM read captures are at +0.21 ns, all of it the macro's own read time.
