Trial synthesis and the sweep width
===================================

Run: ``make synth`` at commit 24c0b02 (RTL after the long-path fixes), slow corner, 8 threads, with a scratch copy of the package at ``SWEEP_BINS = 2`` for the comparison. Figures from ``build/synth/<level>/units.txt``.

Cells were counted by level and by unit at the first full synthesis, to set ``SWEEP_BINS`` nearest the customer's estimate of about 130,000 cells over four lanes and the top.

=====================  ==========  ==========  ===========
Level                  W = 4       W = 2       Estimate
=====================  ==========  ==========  ===========
Lane                   21,684      14,838      27,000
Top, own logic         16,245      16,227      22,000
Four lanes and top     102,981     75,579      130,000
=====================  ==========  ==========  ===========

Lane by unit at W = 4 (cells / um2): filter 11,347 / 146,424, peak finder 4,159 / 64,749, centroid 2,700 / 39,546, each bank channel 607 / 17,250, tracker 896, ring segment 297, return port 206, sweep control 113, input stage 79. Filter and peak finder, the units that scale with W, are 72% of the lane. Top by unit: dwell controller 9,476 (four threshold products), point path 2,867, ring segment 1,503, region map 1,254, point queue 774, four hops of 67.

Decision: ``SWEEP_BINS = 4``, the top of the accepted range, since it comes nearest 130,000. The design is still about 21% under the estimate at 102,981 cells. It was not padded. The estimate assumed a heavier filter, and the design's filter shares its products through coefficient differences, so the W-scaled logic is smaller. The top's dwell controller is smaller than planned for the same reason. Utilization of the lane at the start is therefore below 62% (58.3% at the first placement), and the outline stays at the planned 4,160 x 1,664 um.

Worst synthesis slack with ideal clocks: lane +0.350 ns (SRAM read capture, the macro's own 6.56 ns), top +0.423 ns (dwell controller shot count against the minimum).
