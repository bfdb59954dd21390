Flat timing across the levels
=============================

Run: ``make flat-timing`` at 20:10, on the final netlists and parasitics of the lane's whole run of 19:07 (layout of 19:00) and the top's run of 19:55 (layout of 19:52). Each lane instance read the lane's SPEF with ``-path``.

=============  ==========  ==========  ================================  ===========
Mode, corner   Setup WNS   Hold WNS    Into / out of the lanes (worst)   Result
=============  ==========  ==========  ================================  ===========
func, slow     +0.350      +0.160      +1.295 / +0.865 (setup)           pass
func, fast     +1.930      +0.042      +0.136 / +0.351 (hold)            pass
shift, slow    +18.656     +0.249      +0.612 / +0.986 (hold)            pass
shift, fast    +24.081     +0.036      +0.129 / +0.351 (hold)            pass
=============  ==========  ==========  ================================  ===========

The first run failed on 514 drivers without parasitics. They were the SRAMs' write-port outputs ``B_DOUT`` and two unused queue bits, which drive no input and so have nothing to annotate. The check now takes such outputs off and still fails on the one-net SPEF of its bad case (123,967 drivers).

Clock arrival at slow, flat (``make clock-arrival``): the top's registers have a mean of 2.964 ns and the lanes' registers 2.666 to 2.754 ns, so the lanes are clocked about 0.25 ns before the top's mean. The flat worst paths across the lane boundary keep at least 0.865 ns of setup and 0.129 ns of hold. The lane in this run is the layout of 19:00; the lane routed again at 19:49 differs only in its port buffers.
