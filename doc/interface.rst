Interface
=========

This is what Newark-HST shows at its ports and in its ring registers, cycle by cycle, for the testbench and the integrator. Edges are rising edges of ``core_clk`` unless the ring is named. "Sampled at edge E" means the value present just before E; "registered at E" means the output changes just after E.

The document describes release 3.1. Releases 3.0 and 2.1 differ from it in the points listed under "Release 3.0", releases 2.0 and 1.1 also in bit 62 of the point word, and release 1.0 also in the empty point, as given under "Points".

Top ports
---------

==================  =====  ======  ======================================================
Port                Dir    Width   Function
==================  =====  ======  ======================================================
core_clk            in     1       core clock, 7.692 ns
core_rst_n          in     1       core reset, active low, asynchronous assertion
ring_clk            in     1       register ring clock, 50 ns, asynchronous to core_clk
ring_rst_n          in     1       ring reset, active low, asynchronous assertion
ring_en             in     1       ring frame enable
ring_sdi            in     1       ring serial data in
ring_sdo            out    1       ring serial data out
scan_en             in     1       scan shift enable
test_mode           in     1       test mode: ring on core_clk, reset synchronizers bypassed
scan_in             in     20      scan chain inputs
scan_out            out    20      scan chain outputs (low until chains are stitched)
tdcN_valid          in     1       lane N stamp valid (N = 0 to 3)
tdcN_bin            in     11      lane N stamp, bin of 0.5 ns
tdcN_shot_end       in     1       lane N shot-end marker
mir_az              in     8       mirror azimuth
mir_el              in     6       mirror elevation
mir_settled         in     1       mirror position is settled
mir_cmd_valid       out    1       one-cycle steering command
mir_cmd_step        out    1       1: release the cell and step on, 0: hold
pt_tvalid           out    1       point stream valid
pt_tdata            out    64      point word
pt_tlast            out    1       last point of a release
pt_tready           in     1       point stream ready
==================  =====  ======  ======================================================

Operating conditions
--------------------

- Shots are at least 64 core cycles long plus the confidence timeout, and the four lanes' markers of one shot arrive within the timeout of each other.
- The mirror moves only after a release command, and its position stays within one region while ``mir_settled`` is high.
- Ring frames are at least 16 ring cycles apart (from one update to the next capture).

Outside these conditions no output is ever unknown and no transfer is lost at a port, but decisions are not specified.

Stamps and the histogram
------------------------

Each lane holds two buffers of 2,048 bins with a 16-bit count each. A stamp is taken when ``tdcN_valid`` is sampled high. ``tdcN_shot_end`` is sampled on its own: with ``tdcN_valid`` high in the same cycle, that stamp is the last of the ending shot, and with ``tdcN_valid`` low the marker stands alone.

- A counted stamp adds 1 to its bin in the accumulating buffer. Counts saturate at 65,535.
- Every stamp is counted, whatever its spacing from earlier stamps to the same bin or to the other half of the same 32-bit word. Two stamps to one bin in consecutive cycles are both counted (same-bin interval 1 cycle).
- The lane's stamp total counts every counted stamp of the buffer, saturating at 2,048 x 65,535 = 134,215,680.
- Stamps are not counted during the clear after a core reset, nor during the settling shot after a release (below).

Shots and confidence words
--------------------------

Inside each lane, a marker sampled at edge E0 reaches the lane's confidence output at E7, behind every stamp sampled at or before E0. The word holds the two highest bins of the accumulating buffer and its stamp total.

Two highest bins. For each counted stamp, in order, with its new count c in bin b:

- if b is the bin of peak 1, peak 1 takes c;
- else if b is the bin of peak 2: if c > peak 1 the two swap (peak 1 takes c and b, peak 2 takes the old peak 1), else peak 2 takes c;
- else if c > peak 1: peak 2 takes the old peak 1 and its bin, and peak 1 takes c and b;
- else if c > peak 2: peak 2 takes c and b.

Peaks start at count 0, bin 0, and clear with the stamp total when a release swaps the buffers.

Each word carries a tag: the buffer it was counted in and its shot number within the cell, modulo 4. The lane counts its markers from its settling marker, and every decision of the controller brings the count back into step with the controller's own (Dwell control).

Dwell control
-------------

Region map entry (64 bits, one per region):

========  ============  ====================================================
Bits      Field         Meaning
========  ============  ====================================================
15:0      min_shots     shots before a release is allowed
31:16     max_shots     shots after which the cell is released unconfident
47:32     snr_thr       SNR threshold, unsigned, unit 1/16
63:48     sep_thr       peak separation threshold, in counts
========  ============  ====================================================

The region of a position is ``{el[5:3], az[7:2]}``. The controller uses the entry of the region of the last position sampled with ``mir_settled`` high. After each core reset no entry is valid until a position has been sampled with ``mir_settled`` high and its entry read, and until then every shot is held.

The entry in force changes only while no word is in the controller, that is with no word at E8 or E9 and no shot open. All lane tests of a shot and its decision use the entry that was in force when the shot's first word reached E8, even when the entry changes while the shot's words are taken. A new entry comes into force at the first edge, from the earliest edge below on, that follows a cycle with no word in the controller. Until then every decision uses the entry before it.

- First position in a new region sampled settled at edge S: from edge S+6.
- Map write to the region in use, whose frame's update comes into force in the core at edge X: from edge X+7.

A lookup that is under way when either happens delays the new entry by up to four cycles.

Lane test. A lane is confident for a shot when its word was taken and

- ``peak1 x 2^15 > snr_thr x total`` (peak 1 against the floor ``total / 2048``, with snr_thr in 1/16), and
- ``peak1 - peak2 >= sep_thr``.

Gathering. The controller takes a word only when its tag equals the expected tag (the current buffer and the number of the current shot in the cell, modulo 4). Other words are dropped. The first word taken opens the shot. If the last of the four is taken at edge A, the decision is registered at A+1 and ``mir_cmd_valid`` rises at A+2. Inside the lane-to-controller path a word takes three cycles, so for a marker sampled at E0 its word is taken at E10 and the command for a shot whose last marker is sampled at E0 rises at E12 (dwell loop of 12 cycles). If some lane's word has not been taken by edge F+T, where F is the edge that took the first word and T the timeout, the decision is registered at F+T+1 with the missing lanes not confident, and each missing lane sets its sticky timeout bit.

Decision. With n the shot count of the cell including this shot (saturating at 65,535) and k the number of confident lanes:

- wanted = enabled and entry valid and n >= min_shots and (k >= lanes_needed or n >= max_shots);
- allowed = at least MIN_DWELL = 2,048 / W + 111 cycles (623 at W = 4) since the last release decision, or none since reset;
- busy = some lane's ``sweep_busy``, as seen by the controller three cycles late;
- release = wanted and allowed and not busy. When wanted and allowed but busy, the contention count rises by 1 (saturating) and the cell is held.

Every shot that the controller opens gives exactly one command. The settling shot gives no word and no command. The command is ``mir_cmd_valid`` high for one cycle with ``mir_cmd_step`` = release. A release clears the shot count, toggles the current buffer and sets the expected shot number to 0. A hold increments the expected shot number. While the controller is disabled every shot is held.

Shot numbers. The controller sends its expected shot number to every lane, and each decision reaches the lanes at D+3 with the new number. A lane that has given a word since the last decision reached it (a marker sampled at or before D+3, outside its settling shot) numbers its next marker with the new number. A lane that has not numbers its next marker with the decided shot's number, so that a late marker of that shot is still dropped by its tag. A lane that counts one marker fewer or more than the controller is therefore in step again after two decisions:

- A lane that misses the marker of a held shot is missing from that shot, its word of the next shot is dropped, and it is in step from the shot after. Both shots close at the timeout and set its sticky bit.
- After a core reset the lanes agree with the controller in the same way, whichever lanes sampled the marker of a shot that straddles the reset, and on whichever edge each partition leaves reset. A shot that reaches the controller with four confident words two decisions after the reset is released unforced like any other.

Each decision is taken afresh from its own shot. A shot that is held because a lane is busy passes nothing to the next decision but the shot count.

Release and settling shot
-------------------------

A release decision registered at edge D reaches every lane at D+3 (edge t), with the new shot number 0. s is the deciding shot.

- Stamps sampled at edges up to t are counted in the released buffer.
- From t+1 the lane discards stamps up to and including its settling marker and gives no word for it. The settling marker is the lane's next marker, or the one after it if the lane had given no word since the decision before shot s's reached it, that is if its marker for shot s was still outstanding at edge t (that marker then gives no word either). A lane that missed the marker of shot s therefore settles one marker late, gives no word in the new cell's first shot and is dropped from its second, and is in step from the third.
- The new buffer counts from the first stamp after the settling marker. That lane's first word in the new cell has shot number 0.
- The sweep starts once the swap has passed the increment stage. ``sweep_busy`` rises at t+1 and falls at the edge after the lane's last return is taken. With ``pt_tready`` high it falls before the controller's minimum dwell ends.
- A release that reaches a lane while its ``sweep_busy`` is high is ignored by that lane. The controller never sends one, because it sees the busy lanes and keeps the minimum dwell.

Returns
-------

The released buffer x[0..2047] is filtered, with x[m] = 0 outside 0 to 2,047:

    y[n] = sum over k = 0..15 of h[k] x[n + k - 5],   n = 0 .. 2047
    h = 2, 9, 24, 45, 64, 72, 68, 58, 46, 35, 26, 18, 12, 8, 5, 2   (sum 494)

- Bin n is a peak when y[n] > peak_thr, y[n] > y[n-1] and y[n] >= y[n+1], with y[-1] = y[2048] = 0.
- The three largest peaks are kept. On equal amplitude the lower bin ranks first.
- Fraction: f = trunc(256 (y[n+1] - y[n-1]) / (y[n-1] + y[n] + y[n+1])), rounded toward zero, in 1/256 bin (-128 to 128).
- Each kept peak is a return: bin n, fraction f, amplitude y[n], the released buffer's stamp total, and its rank (0 is the largest). A lane with no peak sends no return.
- The buffer is zero when its sweep ends.

Points
------

The top turns each release's returns into points, lane 0 first, each lane's returns in rank order. ``pt_tlast`` marks the release's last point.

A release in which every lane's sweep ends with ``ret_none`` gives exactly one point, the empty point. It has ``empty`` high, range, intensity, lane and index zero, the az and el of the released cell, and ``pt_tlast`` high. A release with at least one return gives its return points only, each with ``empty`` low. Every released cell therefore shows on the stream, with exactly one ``pt_tlast``.

=======  ==========  ==========================================================
Bits     Field       Value
=======  ==========  ==========================================================
17:0     range       r = 256 bin + f; 0 if r <= 0, else (r x 19,187) >> 16, in mm
42:18    intensity   y[n] - ((total x 494) >> 11), or 0 if that is negative
50:43    az          azimuth of the released cell
56:51    el          elevation of the released cell
58:57    lane        lane of the return
60:59    index       rank of the return
61       empty       1 for the empty point, 0 for a return
62       forced      1 when the release was forced, 0 otherwise
63       zero
=======  ==========  ==========================================================

The released cell's position is the last position sampled with ``mir_settled`` high at or before the release decision.

A release is forced when its deciding shot had fewer confident lanes than ``lanes_needed`` (k < lanes_needed, with k and the configuration as in the decision). Such a release was wanted only because the shot count reached ``max_shots``, so a host can weight its points lower. A lane whose word was missing at the timeout counts as not confident. A release at ``max_shots`` with k >= lanes_needed is not forced, and while ``lanes_needed`` is 0 no release is forced. Every point of a release carries the release's flag, the empty point included, and the order of the points and their ``pt_tlast`` do not depend on it.

The point stream is AXI4-Stream: once ``pt_tvalid`` is high it stays high, with ``pt_tdata`` and ``pt_tlast`` stable, until sampled with ``pt_tready``. Points leave in the order of their releases. The queue holds 256 points ahead of a two-entry output stage, and the empty point takes a slot like any other. When the queue is full the top takes no transfer from any lane, ``ret_none`` included, so the lanes hold theirs and ``sweep_busy`` stays high, and the next release waits and is counted as contention. Lane 3's last transfer of a release without returns is therefore held until a slot is free. With ``pt_tready`` high and no point being pushed, points leave two every five cycles. A push takes the queue's port and delays the next read by a cycle. Outside a core reset no point is dropped. A core reset loses every point that has not been taken at the port, the empty point included.

Releases 3.0 and 2.1
~~~~~~~~~~~~~~~~~~~~

Releases 3.0 and 2.1 behave as this document describes, except in these cases:

- A lane's shot number is its own count of markers alone. A lane that counts one marker fewer or more than another (a missing marker, a marker sampled while one partition is still in core reset) stays out of step until the next core reset, and its words are dropped.
- After a core reset the map looks up the region of position 0 before any position is sampled settled, and the controller may release on that entry.
- While the kept entry is read again, and for three cycles after, no entry is valid and every decision holds. Each lane's word is tested with the entry in force when it is taken.
- A core reset clears the last read's data in ``map_data``.
- The ring side's copy of the configuration takes its reset values at the instant the ring reset is asserted, with nothing to keep the core from loading it at that instant.

Releases 2.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

Bit 62 is constant zero in releases 2.0 and 1.1, so a forced release cannot be told from another. Every other behaviour in this document is the same as in release 2.1, including the dwell loop, the same-bin interval, the throughput, the port budgets, the queue depth and the lanes.

Release 1.0
~~~~~~~~~~~

Release 1.0 has no empty point and no forced flag. Bits 63:61 are zero, and a release in which every lane's sweep ends with ``ret_none`` gives no point and no ``pt_tlast``. A host then cannot tell such a cell from a lost one without a timer. Every other behaviour is that of release 2.0.

Register ring
-------------

The ring is one shift register through the top's segment (108 bits) and then lanes 0 to 3 (25 bits each), 208 bits in all, clocked by ``ring_clk``. ``ring_clk`` may stop between frames. A capture in the first 8 ring cycles after it restarts may show the status from before the stop.

============================  ============================================================
ring_en at this edge, before   Action at the ring_clk edge
============================  ============================================================
1, 0                           capture: each segment loads its current values
1, 1                           shift: each segment takes one bit at its top end from the previous segment (``ring_sdi`` for the top), and its bit 0 passes on
0, 1                           update: writable fields load the configuration, action fields act
0, 0                           nothing
============================  ============================================================

A frame is one capture, 208 shifts and one update. Bit i of the frame is the i-th bit shifted in and the i-th bit shifted out. Frame bits 0 to 24 are lane 3's segment, 25 to 49 lane 2, 50 to 74 lane 1, 75 to 99 lane 0 and 100 to 207 the top, each from its bit 0. ``ring_sdo`` shows bit 0 of the frame after the capture and the next bit after each shift.

Top segment:

=======  ===============  =======  ===========  ==================================================
Bits     Field            Kind     Reset        Function
=======  ===============  =======  ===========  ==================================================
0        enable           config   0            dwell controller enabled
3:1      lanes_needed     config   4            confident lanes for a release
11:4     timeout          config   64           T, cycles from the first word of a shot
12       clear_status     action   reads 0      clears contention and lane_timeout; a contention or timeout that meets the clear in the core is cleared with it
14:13    map_cmd          action   reads 0      1: write map_data to map_addr, 2: read map_addr, 0 and 3: none
23:15    map_addr         config   0            region map address
87:24    map_data         config   0            write data; captures the last read's data
103:88   contention       status   0            releases held by a busy lane, saturating
107:104  lane_timeout     status   0            sticky, a lane missed a shot's timeout; bit 104 + N is lane N
=======  ===============  =======  ===========  ==================================================

Lane segment: bits 24:0 are ``peak_thr`` (config, reset 4,096).

Timing. An update's configuration is in force in the core within 3 ring cycles and 8 core cycles. A map write is done, and a read's data is in the ring's copy, within 3 ring cycles and 80 core cycles. Status as captured is at most 3 ring cycles and 80 core cycles old, except after a stop of ``ring_clk`` (above) or a ring reset (Resets). A ``peak_thr`` update that comes into force during a sweep applies from the bins compared after it, so one sweep may use both values.

Resets
------

Both resets are asserted asynchronously and released through two-flop synchronizers in every partition. The logic of a domain acts from the third rising edge of its clock at which its reset is sampled high. Each partition synchronizes the raw resets itself, so a lane may act an edge before or after the top and the other lanes, which the shot numbers allow for (Dwell control). The last read's data in ``map_data`` is cleared only while both resets are asserted together, as at power-up.

Core reset alone:

- every core register clears, the queue empties, ``mir_cmd_valid``, ``pt_tvalid`` and ``ret`` transfers stop, and no stamp is taken;
- after it, each lane clears all four banks in 512 cycles with ``sweep_busy`` high, and counts from the first stamp sampled after its ``sweep_busy`` falls. At the top's ports each lane counts every stamp sampled from R3 + 516 on, where R3 is the first edge at which that lane's core acts. Markers during the clear still give words, with zero counts and total, so the controller sees every shot;
- the core's configuration reads its reset values until the ring side reloads it, with no frame, within 8 ring cycles and 80 core cycles; the controller then runs again if it was enabled;
- the map keeps its contents and the last read's data, and a write already sampled by the map completes; the controller has no entry until a position is sampled settled (Dwell control);
- the ring keeps running: frames shift and their configuration is kept, and a map access whose update falls inside the core reset is dropped.

Ring reset alone:

- the ring segments take their reset values, ``ring_sdo`` is low and frames are ignored;
- a capture within 10 ring cycles of the first ring edge that acts after the reset may read ``contention``, ``lane_timeout`` and ``map_data`` as 0, because the ring's copy of the status is loaded again only by the core's next status word. After that ``map_data`` is again the last read's data, which a ring reset does not clear;
- the core keeps its configuration, runs on, and never loads the ring's reset values; the next frame's update loads its own. The core closes its side of the transfer at a core edge a ring cycle before the ring side's copy of the configuration takes its reset values, so a ring reset during the core's load of an update gives the old configuration or the new one, and a map access whole or not at all.

No port takes a transfer while the logic behind it is in reset: stamps, ``pt_tready``, the mirror inputs and frames are ignored, and ``pt_tvalid``, ``mir_cmd_valid`` and ``ring_sdo`` are low.

Requests that meet
------------------

=============================================================  ===================================================================
Case                                                            Outcome
=============================================================  ===================================================================
Stamps to one bin at spacing 1, 2, 3                            every one counted
Stamps to the two halves of one word at spacing 1, 2, 3         every one counted, the other half kept
Stamp sampled at the release edge t                             counted in the released buffer
Stamp during the settling shot                                  discarded
Lanes' markers of one shot in different cycles                  the last taken word closes the shot
A missing marker                                                the shot closes at the timeout, the lane is not confident and its sticky bit is set; its word of the next shot is dropped, and it is in step from the shot after
A late word after its shot closed                               dropped by its tag
Map lookup and ring access in one cycle                         the lookup goes first, the ring access waits and is done
Ring write to the current region                                the entry is read again, and decisions use the old entry until the new one comes into force
Settled in a new region just before a decision                  the decision uses the old region's entry until the new one comes into force
Core reset with no position sampled settled after it            every shot held, no point
Core reset after a map read                                     map_data keeps the read's data
Ring reset during the core's load of an update                  the old configuration or the new one, a map access whole or not at all
Queue full with pt_tready low                                   returns held in the lanes, none lost, release waits
Core reset during a sweep                                       the sweep ends, points in flight are lost, buffers cleared
Core reset between the lanes' markers of one shot               the lanes that missed their marker are missing from that shot and dropped from the next, and in step from the shot after
No return in any lane                                           one empty point with pt_tlast high (release 1.0: no point)
Returns in lane 0 only, lane 3 only, or lanes 1 and 2 only      those points, pt_tlast on the last, no empty point, and the queue still holds 256 points
Empty point with pt_tready low and the queue full               lane 3's last transfer waits for a slot, the empty point follows the queued points, none lost, release waits
Empty point right after a release whose last point is held      the empty point follows it, with pt_tlast high and none of its range, intensity, lane or index
Core reset after lane 3's last transfer of an empty release     no empty point, the queue empties, and later releases give their points
Forced release right after a confident one, points queued      the confident release's points, still queued, keep flag 0 and the
                                                               forced release's carry 1, in release order, each with its pt_tlast
Confident release right after a forced one, points queued      the forced release's queued points keep flag 1 and the confident
                                                               release's carry 0, in release order, each with its pt_tlast
Confident shot held by a busy lane, then k < lanes_needed      the later shots before max_shots are held, and the release at
                                                               max_shots is forced
Shots at max_shots held by a busy lane with k < lanes_needed   the release at the first shot with k >= lanes_needed and no busy
                                                               lane is not forced
Lane missing at the timeout of the deciding shot               the lane is not confident, so a release at max_shots is forced when
                                                               the other lanes give k < lanes_needed
Core reset with a forced release's points in flight            those points are lost with every other point, and later releases
                                                               carry their own flags
=============================================================  ===================================================================

Lane ports
----------

The lane's ports are internal to the block. They are given here for integration.

==================  =====  ======  ===========================================================
Port                Dir    Width   Function
==================  =====  ======  ===========================================================
core_clk            in     1       core clock
core_rst_n          in     1       core reset
ring_clk            in     1       ring clock
ring_rst_n          in     1       ring reset
ring_en             in     1       ring frame enable
ring_sdi            in     1       serial data from the previous segment
ring_sdo            out    1       bit 0 of the segment
scan_en             in     1       scan shift enable
test_mode           in     1       test mode
scan_in             in     4       scan chain inputs
scan_out            out    4       scan chain outputs
tdc_valid           in     1       stamp valid (south edge)
tdc_bin             in     11      stamp bin (south edge)
tdc_shot_end        in     1       shot-end marker (south edge)
conf_valid          out    1       confidence word valid, one cycle (E7)
conf_peak1          out    16      peak 1 count
conf_bin1           out    11      peak 1 bin
conf_peak2          out    16      peak 2 count
conf_bin2           out    11      peak 2 bin
conf_total          out    27      stamp total
conf_tag            out    3       buffer (bit 2) and shot number
release_req         in     1       release, one cycle
release_shot        in     2       the controller's expected shot number, changed only at decisions
sweep_busy          out    1       clear or sweep in progress
ret_valid           out    1       return valid
ret_ready           in     1       return taken
ret_bin             out    11      return bin
ret_frac            out    9       fraction, two's complement, 1/256 bin
ret_amp             out    25      filter amplitude y[n]
ret_total           out    27      released buffer's stamp total
ret_index           out    2       rank
ret_last            out    1       last return of this lane's sweep
ret_none            out    1       no return: the only transfer of a sweep without peaks
==================  =====  ======  ===========================================================

The confidence word's fields hold the last word until the next ``conf_valid``. A lane's sweep ends with one transfer that has ``ret_last`` high. A sweep without peaks sends one transfer with ``ret_none`` and ``ret_last`` high, which the top takes without making a point of its own. Lane 3's such transfer gives the empty point when no lane of the release had a return (releases 1.1 and 2.0).
