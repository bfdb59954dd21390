First clock tree and routing of both levels
===========================================

Run: ``make layout PNR_THREADS=8`` at about 2026-12-20 18:40 with the flow of commit 4b2d4b6 (netlists of 24c0b02), to GDS and the lane's views at both levels, about five minutes. Figures from ``build/pnr/<level>/final.rpt`` and ``congestion.rpt``, and from the sign-off runs named.

=================================================  ==================  ==================
Figure                                             Lane                Top
=================================================  ==================  ==================
Setup WNS at slow, sign-off slack check            +0.972 ns           +0.147 ns
Hold at fast, func / shift                         +0.065 / +0.064 ns  +0.084 / +0.040 ns
Global-route overflow                              12 edges            11 edges
Router DRC                                         0                   0
Antennas                                           0                   0
Utilization, cells and macros over the core        75.8%               86.0%
Clock latency                                      1.886 ns            2.964 ns
Clock skew / port skew                             0.205 / 0.062 ns    0.185 / 0.056 ns
Clock slew                                         62 ps               55 ps
SRAM clock pins against the registers' mean, slow  -1.06 to -1.01 ns   -1.19 ns
=================================================  ==================  ==================

The lane's tree put the SRAM clock pins on the clock gates' outputs, about 1 ns ahead of the registers at slow, which is what the DOUT capture and the SRAM input holds need. The top's tree balances each lane's pin arrival plus the tree delay that its view gives, and the lanes' registers land within about 60 ps of the top's mean at slow.

Congestion by region (review finding R11): each pair channel has one 14 um tile at 109.5% of the adjusted Metal2 capacity, with free tracks; the band under the map peaks at 97.6%. The 20 um pin-side keep-out stays.

Faults read from the sign-off reports, and fixes:

- Timing repair removed the port buffers of the lane's ``scan_out[1]`` and ``scan_out[2]`` and the top's ``scan_in[1]``, which failed electrical. A hook now puts back any missing port buffer after the tree and keeps them from later repair.
- The top's setup fell to +0.003 ns after a new top netlist, while the flow read +0.337. The worst path, ``u_point_path/turn[1]`` to ``capture_bin[10]``, had an ``a22oi_1`` with 1.8 ns of slew on 140 fF. The flow extracts with its one RC model, and sign-off times slow at maximum RC, about 11% more. A setup margin of 0.2 ns in repair brought the top to +0.147 ns.
- The stock GDS merge drew the SRAMs' shared leaf cells twice, and at the top every standard cell and lane SRAM twice. The merge now takes each cell once.
- The scan-enable tree named a buffer and a net alike, which stopped sign-off's netlist reader (runs/signoff-lane-1.rst). They are now named apart.

Not run here: decap insertion (fill cells only) and the stricter antenna deck on the lane. The lane's views are extracted with the one RC model of the rules file, so the top reads nominal RC for the lanes.
