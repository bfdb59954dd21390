Whole sign-off of the top
=========================

Runs: ``signoff run signoff/hst_top.toml`` with every check but DRC at 2026-12-20 19:35 on the top routed at 2026-12-20 19:03, then the whole run with ``--record`` at 2026-12-20 19:55 on the top routed at 2026-12-20 19:52 (commit 1003c32), stopped in DRC at 2026-12-20 20:53.

The first run passed 25 checks and failed equiv, rtl, structure and levels. Three outputs, ``pt_tdata[63:61]``, showed a loop and two drivers in the netlist written from the layout. The port-buffer hook had moved each port to a new net and left the tie-driven net with the port's name, so the netlist writer joined them. The hook now moves the driver instead and keeps the port on its own net. It also clears and restores ``dont_touch`` on a driver that an earlier step held, which stopped the first retry (ODB-0370). The three bits are zero by the interface, and are listed as allowed constant outputs.

The whole run on the new layout, as far as it has gone:

=======================================  ================
Figure                                   Value
=======================================  ================
Setup slack, worst mode and corner       +0.147 ns (func, slow)
Hold slack, worst mode and corner        +0.040 ns (shift, fast)
Clock skew / port skew                   0.185 / 0.056 ns
Power at the workload, four lanes in     97.6 mW
Static IR drop                           0.075% (0.91 mV)
Mutants                                  27 of 30 (all), 17 of 20 (control)
Cells over all levels                    98,271
=======================================  ================

Checks passed: lock, size, design, structure, placement, antenna, grid, bench, parasitics, electrical, crossings, slack, corners, equiv, constrained, macros, clocks, exceptions, sdc, coverage, rtl, gatesim, routing, power, ir, mutants. LVS passed 12 of 13 items; the thirteenth is the lane, which counts as clean only once the lane's own run passes::

    ERROR lvs          12 of 13 items passed, 1011 s
            error inside/hst_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The levels check fails for the same reason. DRC had run for 45 minutes (four KLayout decks, about 30 GB) without an end when the run was stopped, to give the machine to the lane's whole run on its current layout. The top's DRC is not known.

IR drop was computed with each level fed over all its top straps. That shows little, and with no bump or pad plan given it is the only figure available; lane and top together are 0.097% against 3%.
