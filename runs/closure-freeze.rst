Closure at the freeze outline, by class
=======================================

Runs: the layouts of 2026-12-21 02:17 (lane) to 03:12 (top), and the release run from 2026-12-21 03:36 on commit cb4e018, which laid out both levels again from the same files with the same results and signed them off (the lane at 04:04, the top at 04:50). The report lines below are from the release run unless another run is named.

Every class was clean at sign-off on the first route at the new outline, so no ECO stage was needed, and none was run. The one target that needed work was the clock offset between the lanes and the top, which the tree stage now meets; its record gives the runs that led there.

Setup
-----

The placed lane missed by 0.019 ns on ``scan_en`` into the scan-enable pins of five capture flops, timed with ideal clocks before the scan-enable tree is timed against the built clock tree. Timing repair after the tree closed it.

=========================  ====================  ====================
Stage                      Lane                  Top
=========================  ====================  ====================
Placed, ideal clocks       -0.019 ns             +0.362 ns
Routed, flow's extraction  +0.635 ns             +0.285 ns
Sign-off, slow             +1.011 ns             +0.168 ns
=========================  ====================  ====================

::

    PASS  slack        36 of 36 items passed        (lane)
    PASS  slack        42 of 42 items passed        (top)
            note: timed by the project's Liberty views as given, not flat: hst_lane

The top's worst path, ``scan_in[3]`` into the ring segment's first scan flop, is a port budget counted from the top's mean clock arrival. Flat timing gives +0.139 ns on the same path.

Hold
----

Placed hold, with ideal clocks and before repair, was -0.355 ns at the lane and -0.657 ns at the top. The flow repairs hold at both corners after the tree with a 0.1 ns margin; sign-off then gives +0.049 ns at the lane (shift mode, fast) and +0.090 ns at the top (fast). Flat timing gives +0.063 ns, and +0.102 ns on the paths across the lane edges.

Slew, capacitance and fanout
----------------------------

::

    PASS  electrical   19 of 19 items passed        (lane and top)

Router DRC and antennas
-----------------------

Detailed routing ended with no violation at either level (``router_violations`` 0), and the router's antenna check found none (``Found 0 net violations``). Sign-off:

::

    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed, 2751 s      (top, the kit's extra rules included)
    PASS  lvs          12 of 12 items passed            (top, the lane inside)

The strict antenna check across the lanes' edges ran at the end of the release run; its result is in the release record.

IR drop
-------

=======  ================  ====================================
Level    Static drop       Fed over
=======  ================  ====================================
Lane     0.026% (0.31 mV)  19 VDD and 20 VSS pins on TopMetal1
Top      0.075% (0.89 mV)  28 TopMetal2 pin shapes a rail
=======  ================  ====================================

Both levels together drop 0.10% against the 3% a rail, each level under its 1.5% share (``make check-targets``). The feed over every strap is the sign-off's default; no bump or pad plan was given.

Congestion
----------

The lane's global route had 7 tiles over 100% summed over its regions and layers, the top none (placement record). Detailed routing cleared them.
