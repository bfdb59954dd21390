Clock offset between the lanes and the top
==========================================

Flat timing on the layouts of 2026-12-20 showed the lanes' registers clocked about 0.45 ns before the top's at slow. The check now measures it where it matters: for each lane, the mean clock arrival of its port registers (the core-clock registers that its data ports reach or that drive them, 167 a lane) against that of the top's registers on the other end of those paths (175 to 179). ``make clock-arrival`` fails when a lane is more than 0.1 ns off at slow.

Runs: ``make layout PNR_THREADS=8`` on the lane of 2026-12-21 02:20 and the top laid out again after each change below, then ``signoff run signoff/hst_top.toml --only parasitics,clocks,slack,electrical`` for the top's sign-off parasitics, and ``scripts/clock_arrival.tcl`` flat with the lane's whole run of 2026-12-21 02:28. Offsets are lane minus top, in ns; a negative offset is an early lane.

Cause
-----

The lane's timing view gives the core clock's tree path, which the top's tree builder balances the top's registers against. The writer puts the latest register's arrival there (1.934 ns at slow), while the port registers arrive on average 0.13 to 0.20 ns sooner. The flow's extraction also took every via at a few milliohms, which the platform's RC script leaves in the database, where the kit's technology LEF and the sign-off give 2.2 to 22 ohm a cut. And the tree builder balanced a lane's pin against the top's registers only to within about 0.2 ns, then moved by about 0.12 ns from its own estimate to the routed extraction.

Changes and figures
-------------------

=====================================================  ===========  ====================================  ===========
Change                                                 Top layout   Offset at slow, lanes 0 to 3          Top setup
=====================================================  ===========  ====================================  ===========
Before (tree path to the latest register)              2026-12-20   -0.458, -0.447, -0.499, -0.468        +0.832
                                                       22:10
Tree path at the port registers' mean, flow's RC       02:31        +0.085, +0.084, +0.162, +0.205        +0.939
Same with the kit's cut resistance, slow capacitance   02:42        -0.160, -0.113, -0.117, -0.120        +0.350
Same at the rules' capacitance                         02:52        -0.181, -0.178, -0.207, -0.099        +0.112
Buffers at early lanes' clock pins, aim 0              03:01        -0.191, -0.035, -0.064, -0.117        +0.168
Same, aim 0.12 ns                                      03:12        -0.002, +0.083, -0.036, +0.034        +0.168
=====================================================  ===========  ====================================  ===========

Times are of 2026-12-21 unless given. Top setup is the sign-off's worst setup at slow for the same layout; in the runs of 02:52 and 03:12 it is the functional-mode path from ``scan_in[3]`` to the ring segment's first scan flop, whose budget counts from the top's mean clock arrival, so it follows the depth of the top's tree. The first row is from the whole runs of 2026-12-20 23:51 and 2026-12-21 00:17.

Two of the changes stand in the flow:

- The lane's views set both clock-tree paths of ``core_clk`` to the port registers' mean arrival, measured at the rules' capacitance, which the top's tree is built with. The timing arcs keep every register's own arrival. Every extraction of the flow now takes the kit's cut resistance.
- After the tree is built, the top's hook compares each lane's pin arrival plus that mean with the facing registers' mean, on the placement estimate, and puts ``sg13g2_buf_2`` cells in front of the clock pin of a lane that is early, one at a time, until it lies within half a buffer (0.06 ns) of an aim of 0.12 ns. The aim is the drift seen in the run of 03:01 between the hook's estimate and sign-off's extraction: 0.096 to 0.147 ns, with the lanes coming earlier. The run of 03:12 put one buffer before lanes 0, 2 and 3 and two before lane 1.

A lane that the tree reaches too late cannot be mended this way, since a buffer only delays it. None was late after the tree in these runs, and the hook reports one if it happens.

At the fast corner the offsets of the run of 03:12 are +0.044, +0.071, +0.048 and +0.100 ns; the check sets no bound there. The lanes' later clock takes hold margin from the paths out of the top into the lanes: flat hold at fast across the lane edge went from +0.292 to +0.102 ns, and setup into the lanes at slow from +0.947 to +0.529 ns.

The figures of the release run stand in the flat timing record.
