Layout of release 3.2
=====================

Release 3.1's release run (runs/release-3.1.rst) failed one project check, ``make clock-arrival``. In flat timing at slow, each lane's port registers were clocked 0.243 to 0.322 ns ahead of the top registers that face them, against a bound of 0.1 ns. Release 3.2 keeps 3.1's RTL, lane and lane views, and lays the top out again with a stage of two ``sg13g2_buf_2`` in front of each lane's clock pin (design review V1).

Cause
-----

The top's trunk put each lane's clock pin on its tap. Release 3.0's lane, which was release 2.1's, put its port registers 1.81 to 1.84 ns below the pin at slow, and the taps came at about 0.74 ns, so the lanes met the top's facing registers. Release 3.1's lane was laid out anew, and its slow view gives its port registers' mean arrival as 1.476 ns below the pin (``lane views: slow core_clk 189 port registers, mean 1.476 ns`` in the views session of the 3.1 release build). The top's facing registers kept their arrival, so the lanes came early by the difference.

The tree's own estimate after the tree stage of 3.1's release build showed the same (``lane clock: u_lane0 pin 0.749 ns, port registers 2.225 ns, 180 facing registers 2.557 ns, offset -0.332 ns``; lanes 1 to 3 -0.323, -0.311 and -0.390 ns).

Stage
-----

A stage in front of the lane's pin was sized from the kit's slow Liberty in a timing session outside the repository, each cell driving 30 fF from a 0.08 ns input transition (the lane's clock pin is 22 fF): rising delay 0.346 ns for ``dlygate4sd1_1``, 0.427 for ``dlygate4sd2_1``, 0.188 for one ``buf_2`` and 0.283 for two. The offsets at sign-off averaged -0.281 ns, and two ``buf_2`` fit them best; ``dlygate4sd1_1`` would have put lane 2 at about +0.10 ns.

The floorplan already held a list of lane stage cells (empty since release 3.0). With two ``buf_2`` in it, the stage stands in the tap row beside each tap's leaf and SRAM stages, placed and fixed before global placement like the rest of the trunk, and its two nets join the trunk's nets (rule ``clock_trunk``, Metal5).

Trial
-----

The top was laid out from a copy of 3.1's release build (lane, views and synthesis unchanged), 2026-12-23 15:16 to 15:18, 8 threads, router violations 0. After the tree:

::

    lane clock: u_lane0 pin 0.953 ns, port registers 2.429 ns, 180 facing registers 2.466 ns, offset -0.038 ns
    lane clock: u_lane3 pin 0.956 ns, port registers 2.432 ns, 179 facing registers 2.528 ns, offset -0.097 ns
    trunk: tap 1 0.695 ns, leaf net 2.121 ns, lane pin 0.952 ns, 908 registers 2.482 ns

The taps came 0.05 ns earlier than in 3.1 (0.749 ns), since they no longer drive the wire down to the lane's pin, so the top's own registers came earlier too.

The sign-off's slack, electrical and clocks groups on that layout (``signoff run signoff/hst_top.toml --only slack,electrical,clocks`` into a folder of its own, 15:33 to 15:35) passed: setup +0.784 ns, hold +0.101 ns. ``make clock-arrival`` and ``make flat-timing`` on that run's parasitics, with the release build's lane, passed:

::

    clock_arrival: flat func slow u_lane0 offset -0.018 ns: 167 port registers, mean 2.503; 177 facing top registers, mean 2.522
    clock_arrival: flat func slow u_lane1 offset +0.001 ns: 167 port registers, mean 2.520; 177 facing top registers, mean 2.520
    clock_arrival: flat func slow u_lane2 offset +0.049 ns: 167 port registers, mean 2.596; 177 facing top registers, mean 2.546
    clock_arrival: flat func slow u_lane3 offset -0.033 ns: 167 port registers, mean 2.568; 177 facing top registers, mean 2.601
    clock_arrival: hst_top func  mean core_clk arrival 2.598 ns at slow, -0.049 ns from 2.647

The change was committed as c4286be, and its release run followed (runs/release-3.2.rst).
