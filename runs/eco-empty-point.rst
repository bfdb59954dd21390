ECO: the empty point (release 1.1)
==================================

Runs: the ECO stage (``make eco-layout``) on the routed 1.0 top of the build of 2026-12-21 06:39, first at 09:58 and in its final form at 10:26, and the release run of release 1.1: ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` on a clean checkout of commit 20ef913 with an empty build folder, from 2026-12-21 11:04. That run rebuilt both levels of release 1.0, signed them off (the lane at 11:27, the top at 12:05), ran the ECO stage at 12:07 with the same result as at 10:26 (the same cells, places and slacks, line for line), and signed off the ECO top at 12:45. The figures below are from the release run.

The change gives a release in which every lane's sweep ends with ``ret_none`` one point, the empty point, with bit 61 high (interface document, "Points"). It touches only the point path and the point queue of the top. It was taken as a functional ECO on the routed database of release 1.0 rather than a new layout, so the lanes, the floorplan, the placement of every existing cell, the clock tree and all other wiring stay as signed off.

How the cells were derived
--------------------------

The cells were derived by hand from the patched RTL (``eco/empty_point/rtl.patch``), gate by gate, not taken from the patched unit's synthesis. Synthesis of the patched RTL with the release's script gives the reference netlist that the equivalence checks compare with. The stage script (``flow/eco_empty_point.tcl``) reads every net it needs from a pin of a named 1.0 gate or register and checks that gate's master and inputs first, so that a different 1.0 netlist stops it rather than being edited wrongly.

- Transfer stage. ``release_has_point`` is set by a transfer with a point and cleared by lane 3's final transfer. Lane 3's final ``ret_none`` transfer with the flag clear reserves a slot, so the counter's increment becomes ``transfer_point | transfer_empty``. The increment entered the 1.0 counter as the NAND3 output ``~transfer_point``. ``transfer`` arrives late (5.8 ns at slow, from the lanes' ``ret_valid``), so only one NAND2 and one AND2 stand between it and the counter; the rest (turn = 3, lane 3's ``ret_last`` and ``ret_none`` from their 1.0 buffers, and the flag) is decoded beforehand. A first version that decoded behind ``transfer`` and took lane 3's pins directly missed setup by 0.89 ns at ``ret_ready[3]`` after placement.
- Last-point stage. The pending register's load enable becomes ``resolved_valid & (resolved_point | (resolved_final & ~pending_valid))`` by one AND-OR in front of the 1.0 NAND2. Lane and index (bits 60:57) are forced to zero by four NOR2B gates on the data inputs of their 1.0 select gates, driven by ``~resolved_no_point``, which equals ``resolved_point`` whenever the register loads; the resolved register's output already drives five loads. ``pending_empty`` is a new flop behind a MUX2.
- Queue. Bit 61 of the port register existed in 1.0 with its data tied low and now takes ``pending_empty``. The read capture, the second entry and the head each gain a flop for bit 61, and ``pt_tdata[61]`` takes the head's new bit through its 1.0 port buffer. The head's bit copies the select of bit 61 (next entry, hold or capture).
- The SRAM's outputs may drive at most 64 fF. The first run put the new capture flop 60 um from the free sites next to the pin, and sign-off found 113 fF on ``A_DOUT[61]``, so the read bit gets a buffer at the pin.
- A 1.0 net that already drives the kit's eight loads hands a new load to another net of its buffer tree, or else to a copy of its buffer. One copy was needed, of the head's hold select.

Cells added, removed and reconnected
------------------------------------

From ``build/pnr/hst_top_eco/eco_changes.txt``:

===============================================  ===========  =====================================================
Cell added                                       Master       Function
===============================================  ===========  =====================================================
``u_point_path/eco_lane3_final``                 and2_1       turn = 3 and lane 3's ``ret_last``
``u_point_path/eco_lane3_none_final``            and3_1       the same with lane 3's ``ret_none``
``u_point_path/eco_empty_due``                   nor2b_1      and the flag clear
``u_point_path/eco_no_reserve``                  nand2_1      ``~transfer_empty``
``u_point_path/eco_increment``                   and2_1       ``~(transfer_point | transfer_empty)`` to the counter
``u_point_path/eco_has_point_keep``              nor2b_1      flag hold term
``u_point_path/eco_has_point_next``              a21oi_1      flag next state
``u_point_path/release_has_point$_DFF_PP0_``     sdfrbpq_1    the flag
``u_point_path/eco_load_select``                 a21o_1       pending load on an empty final transfer
``u_point_path/eco_word_57`` to ``eco_word_60``  nor2b_1 (4)  lane and index forced to zero
``u_point_path/eco_pending_empty_next``          mux2_1       ``pending_empty`` next state
``u_point_path/pending_empty$_DFFE_PP0P_``       sdfrbpq_1    ``pending_empty``
``u_point_queue/u_queue/eco_read_61``            buf_2        SRAM read bit 61 at the pin
``u_point_queue/captured_data[61]$_DFF_P_``      sdfrbpq_1    read capture, bit 61
``u_point_queue/eco_next_data``                  mux2_1       second entry, bit 62
``u_point_queue/next_word[62]$_DFFE_PP0P_``      sdfrbpq_1    second entry, empty flag
``u_point_queue/eco_head_select``                a22oi_1      head select
``u_point_queue/eco_head_capture``               nand2_1      head capture term
``u_point_queue/eco_head_data``                  nand2_1      head data
``u_point_queue/rebuffer2220_eco``               buf_1        copy of the head's full hold select
``u_point_queue/head_word[62]$_DFFE_PP0P_``      sdfrbpq_1    head, empty flag, to ``pt_tdata[61]``
===============================================  ===========  =====================================================

That is 24 cells: five flops, seventeen gates and two buffers. No hold cell was needed.

Removed: the tie cells ``u_point_queue/port_data[61]$_DFF_PP0__16`` (data of the stored bit 61) and ``_1515__5`` (behind the port buffer of ``pt_tdata[61]``).

Reconnected pins (old net, new net):

- ``u_point_path/_4716_/B`` (counter increment): ``_2304_`` to ``increment_n``.
- ``u_point_path/_2414_/B`` (pending load): ``resolved_point`` to ``load_select``.
- ``u_point_path/_2585_``, ``_2587_``, ``_2589_``, ``_2591_`` pin B1 (lane and index data): ``resolved_lane[0..1]``, ``resolved_index[0..1]`` to ``word_57`` .. ``word_60``.
- ``u_point_queue/port_data[61]$_DFF_PP0_/D``: the tie net to ``pending_empty``.
- ``port_buffer_0/A`` (``pt_tdata[61]``): the tie net to ``head_word[62]``.
- Scan: the SCD pins of ``u_dwell/word_sum[97]``, ``u_point_path/pending_final``, ``u_point_queue/captured_data[50]``, ``u_point_queue/next_word[16]`` and ``u_point_queue/head_word[61]`` now take the new flops, each of which takes the link that its follower had.

Clock, reset and scan
---------------------

Each new flop hangs on the ``core_clk`` leaf of the nearest register whose leaf has a load to spare, and goes into the scan chain in front of a flop on that leaf, with its scan enable. The new scan link and the one that it feeds are then clocked by one leaf, which avoids the shift hold miss of review row E2. ``head_word[62]`` drives a port and shares ``head_word[61]``'s leaf.

==========================  =========================  ======================================  ==============
New flop                    Leaf                       In front of                             Reset
==========================  =========================  ======================================  ==============
``release_has_point``       ``clknet_leaf_153``        ``u_dwell/word_sum[97]``                core reset tree
``pending_empty``           ``clknet_leaf_139``        ``u_point_path/pending_final``          core reset tree
``captured_data[61]``       ``clknet_leaf_144``        ``u_point_queue/captured_data[50]``     none (tie high)
``next_word[62]``           ``clknet_leaf_116``        ``u_point_queue/next_word[16]``         core reset tree
``head_word[62]``           ``clknet_leaf_97``         ``u_point_queue/head_word[61]``         core reset tree
==========================  =========================  ======================================  ==============

Timing on the touched paths
---------------------------

The stage times the 576 endpoints that a new or reconnected net reaches without passing a register, in the flow's constraints (scan enable free, so shift paths are timed too) at slow and fast, with the flow's extraction. It repairs hold below the flow's 0.1 ns margin before routing, and below 0.03 ns after it; neither found an endpoint to repair. It writes nothing unless these endpoints and the whole design meet timing. From ``build/pnr/hst_top_eco/eco_paths.rpt``, the same endpoints timed on the 1.0 start and on the result:

::

    setup slack (ns) at the 12 worst of 576 endpoints reached by the change
        before    after  endpoint
         1.075    0.974  u_point_queue/head_word\[19\]$_DFFE_PP0P_/D
         1.079    0.978  u_point_queue/head_word\[21\]$_DFFE_PP0P_/D
         ...
         1.705    1.082  u_point_path/ret_ready\[3\]$_DFF_PP0_/D
      worst setup after the change: 0.974 ns

    hold slack (ns) at the 12 worst of 576 endpoints reached by the change
        before    after  endpoint
          none    0.096  pt_tdata[61]
         0.101    0.113  pt_tdata[50]
         0.143    0.143  u_point_queue/next_valid$_DFFE_PP0P_/D
           new    0.191  u_point_path/release_has_point$_DFF_PP0_/SCD
      worst hold after the change: 0.096 ns

The reservation term costs ``ret_ready[3]`` 0.62 ns of its 1.71 ns. The head's bits lose 0.10 ns to the extra loads on their selects. The design's worst slack in the flow's report is unchanged: setup +0.285 ns, hold +0.079 ns, before and after.

Incremental route
-----------------

The stage took out the wires of the 64 nets whose pins changed and routed them again with the router's incremental global route and detailed route, after the fill had been removed; then it filled the rows again. The detailed route ended with no violation, and the router's check of the whole top found none. One antenna violation after global routing was cured with a jumper, and none was left. Usage by region, from the global routes before and after (``congestion.rpt``), changed only in the strip's Metal5 and under the queue:

=============  =======  ====================  ====================
Region         Layer    Before (mean, max)    After (mean, max)
=============  =======  ====================  ====================
strip          Metal5   27.5%, 85.8%          27.6%, 87.5%
under_queue    Metal3   70.0%, 97.7%          70.5%, 97.7%
under_queue    Metal5   60.6%, 84.1%          61.6%, 87.5%
=============  =======  ====================  ====================

No tile went over its capacity that was not over in 1.0 (one Metal3 tile in the strip at 102.1% in both).

Sign-off checks on the layout
-----------------------------

The sign-off of the ECO top (configuration ``hst_top_eco``) in the release run, 2026-12-21 12:07 to 12:45:

::

    PASS  frozen       7 of 7 items passed, 232 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 5 changes
    PASS  goals        8 of 8 items passed
            cells_added 24 (at most 24), cells_removed 2 (at most 2),
            cells_moved 0 (at most 0), nets_rerouted 70 (at most 80)
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  rtl          6 of 6 items passed, 240 s
    PASS  slack        42 of 42 items passed, 146 s
    PASS  electrical   19 of 19 items passed, 142 s
    PASS  routing      6 of 6 items passed, 362 s
    PASS  lvs          12 of 12 items passed, 934 s
    PASS  drc          3 of 3 items passed, 2244 s
    PASS  faults       2 of 2 items passed, 35 s
    SIGNOFF PASS hst_top_eco: 32 passed; not applicable: rebuilt, record

=======================================  ===================  ===================
Figure (sign-off, release run)           Top, release 1.0     ECO top, release 1.1
=======================================  ===================  ===================
Setup slack, func at slow                +0.168 ns            +0.167 ns
Hold slack, worst (fast)                 +0.090 ns            +0.091 ns
Power at the workload, typical           120.27 mW            120.32 mW
Static IR drop, VDD                      0.0745%              0.0744%
Cells as placed (fill aside)             20,053               20,075
Standard-cell area                       319,099 um2          319,594 um2
Wire length                              1,428,678 um         1,433,836 um
Registers                                2,535                2,540
=======================================  ===================  ===================

The worst setup path of both tops is ``scan_in[3]`` into the ring segment's first scan flop, which the change does not touch. The 20,075 cells as placed are the 1.0 top's 20,053 with 24 added and 2 removed.

Bench, coverage and mutants on the patched sources in the same run: the twelve runs pass in 16.8 s; 99.63% of lines and 99.19% of branches; mutants 29 of 30 over all (two more proved equivalent, one set aside) and 18 of 20 in control (one more proved equivalent). The three survivors are in 1.0 logic that the change leaves alone: a bank clock gate's scan enable inverted (``hst_clock_gate``, which only adds clock edges to an idle bank, a 1.0 survivor too), and the centroid's ``cycle`` and ``index`` without their reset. ``index`` survived in 1.0 as well. ``cycle`` was proved equivalent in 1.0's run but its proof gave no answer here, so it counts as a survivor: it is set to 0 before the divide step reads it, so no test can see its reset, by reasoning and not by proof. The faults check planted ``release_has_point`` and ``pending_empty`` stuck at 0 in copies of the project: the first fails run ``points`` (283 errors, a held release decision), the second run ``same_bin``.

What went unchecked
-------------------

- The stage's timing uses the flow's single extraction and the flow's constraints with the scan enable free; the two modes at each corner with their own constraints are timed by the sign-off, not by the stage.
- The E4 windows of the bench (core resets 5, 7 and 9 cycles ahead of the empty point's edge at the port) were placed from a scratch copy of the bench that printed the point path's signals. A change of the point path's depth would move them without a failure.
- ``pending_final`` and ``pending_empty`` without their reset pass every bench run; both load with ``pending_valid`` before any push, so they are taken as equivalent by reasoning, not by proof.
- The first sign-off run on this layout was stopped in LVS and DRC: its GDS had been merged without the technology LEF and had lost every wire width. The GDS merge now fails on a missing LEF, and was seen to fail on that layout's folder before the fix.
- The stage's own gates were seen to fail on a miss of setup (the first version, -0.573 ns after the route) and on a net over eight loads; its gates on router violations and unrouted nets have not been seen to fail, since no run gave either.
- The flow gate (``make check-flow-eco``, as ``check-flow`` for release 1.0) reads the SPEF with thousands of warnings of instances and nets not found, so many of its nets may be timed without parasitics. The sign-off's own extraction and timing do not share this.
