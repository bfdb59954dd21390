Flat timing across the levels
=============================

Run: ``make checks`` inside the release run (``make signoff SIGNOFF_FLAGS=--record`` from 2026-12-21 03:36 on a clean checkout of commit cb4e018), on the final netlists and parasitics of the lane's sign-off of 2026-12-21 04:04 and the top's of 2026-12-21 04:50. Each lane instance read the lane's SPEF with ``-path``. The top's port budgets count from the reference registers that a session of the top with the lanes as views chose: ``u_dwell/word_peak1[57]`` (core_clk) and ``u_segment/shift_bits[102]`` (ring_clk) in func, ``u_dwell/word_carry[132]`` in shift.

=============  ==========  ==========  ================================  ===========
Mode, corner   Setup WNS   Hold WNS    Into / out of the lanes (worst)   Result
=============  ==========  ==========  ================================  ===========
func, slow     +0.139      +0.251      +0.529 / +1.173 (setup)           pass
func, fast     +1.842      +0.063      +0.102 / +0.289 (hold)            pass
shift, slow    +18.775     +0.251      +0.355 / +0.684 (hold)            pass
shift, fast    +24.182     +0.063      +0.093 / +0.292 (hold)            pass
=============  ==========  ==========  ================================  ===========

Clock offset between each lane's port registers and the top's registers that face them (``make clock-arrival``, same run; lane minus top, in ns; the check holds the slow corner to 0.1 ns):

======  ===========  ===========
Lane    Slow         Fast
======  ===========  ===========
0       -0.002       +0.044
1       +0.083       +0.071
2       -0.036       +0.048
3       +0.034       +0.100
======  ===========  ===========

The offsets before the fix were -0.447 to -0.499 ns at slow (runs of 2026-12-20 23:51 and 2026-12-21 00:17); how they were brought in, run by run, is in the record on the clock offset between the lanes and the top. The paths across the lane edges keep at least +0.529 ns of setup at slow and +0.102 ns of hold at fast, against +0.947 and +0.292 ns on the layouts of 2026-12-20. The worst setup overall (+0.139 ns) is the top's own port path from ``scan_in[3]`` to the ring segment's first scan flop.

Earlier runs
------------

Run: ``make checks`` at 2026-12-20 23:00 on commit 3dbdbf3, on the final netlists and parasitics of the lane's whole run of 2026-12-20 20:54 (layout of 2026-12-20 19:49) and the top's whole run of 2026-12-20 22:12 (layout of 2026-12-20 22:10). Each lane instance read the lane's SPEF with ``-path``. ``make checks`` at 2026-12-21 01:04, on the outputs of the whole runs of 2026-12-20 23:51 (lane) and 2026-12-21 00:17 (top) on the same layouts, gave the same figures. The top's port budgets count from the reference registers that a session of the top with the lanes as views chose: ``u_dwell/word_carry[132]`` (core_clk) and ``u_segment/shift_bits[100]`` (ring_clk) in func, ``u_dwell/tested_separation[1]`` in shift.

=============  ==========  ==========  ================================  ===========
Mode, corner   Setup WNS   Hold WNS    Into / out of the lanes (worst)   Result
=============  ==========  ==========  ================================  ===========
func, slow     +0.783      +0.249      +0.947 / +1.275 (setup)           pass
func, fast     +1.777      +0.041      +0.292 / +0.376 (hold)            pass
shift, slow    +17.737     +0.263      +0.893 / +1.057 (hold)            pass
shift, fast    +23.759     +0.033      +0.242 / +0.376 (hold)            pass
=============  ==========  ==========  ================================  ===========

An earlier run at 2026-12-20 22:17 on the same netlists failed hold at the top's inputs: ``mir_az[1]`` to ``u_region_map/pin_az[1]`` at -0.158 ns in shift at slow, and ten more endpoints on ``mir_az``, ``mir_el`` and ``pt_tready``, all within 0.16 ns. In a flat session the SDC's mean clock arrival took in the lanes' 12,108 registers, which arrive about 0.45 ns before the top's at slow, so the top's port budgets counted from a lane register. The top's own sign-off, with the lanes as views, counts them from a top register and passed those paths. The flat session now reads the references that a session of the top with the lanes as views chooses; the SDC errors if a named pin is not found, and flat timing fails if a clock's reference is missing (seen failing at 2026-12-20 22:22, with a third clock named that the SDC does not print).

The run of 2026-12-20 20:10, on the top laid out at 2026-12-20 19:52 and the lane's run of 2026-12-20 19:07, passed with setup +0.350 ns and hold +0.036 ns. The first run of this check, before it, failed on 514 drivers without parasitics: the SRAMs' write-port outputs ``B_DOUT`` and two unused queue bits, which drive no input and so have nothing to annotate. The check takes such outputs off and still fails on the one-net SPEF of its bad case.

Clock arrival at slow, flat (``make clock-arrival``, same run): the top's registers have a mean of 3.051 ns and the lanes' registers 2.576 to 2.613 ns, so the lanes are clocked about 0.45 ns before the top's mean at slow and about 0.2 ns at fast. The top's tree balances to the views' clock-tree path, which is longer than the mean of the lane's registers. The flat worst paths across the lane boundary keep at least 0.947 ns of setup and 0.242 ns of hold.
