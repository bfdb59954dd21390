ECO: the forced-release flag in the spare cells (release 2.1)
=============================================================

Runs: the ECO stage (``make eco-layout``) on the routed 2.0 top of the working build, eleven times from 2026-12-21 23:12 to 2026-12-22 00:49, with the ``--only`` trial of the logic checks at 23:16 and a whole sign-off of the ECO top from 00:06 to 00:42. The release run of 2.1 repeats the stage on a clean checkout (runs/release-2.1.rst). The figures below are those of the stage's last form (00:49), which the release run gave again.

Release 2.1 marks the points of a release whose deciding shot had fewer than ``lanes_needed`` confident lanes with bit 62 (interface document, "Points"). The change is made in the metal layers of the routed 2.0 top alone. Every gate of it is a spare cell of the top's 22 clusters, every cell keeps its master and place, and the fill, the clock tree and every net that the change does not touch keep their wiring.

The stage
---------

``make eco-layout`` first checks the start, the 2.0 top's DEF and GDS, against the base layers recorded from the release build of 2.0 (runs/base-layers.rst) and stops on any difference. ``make eco-layout-bad`` runs the stage on a start with ``u_dwell/_08850_`` moved by one site; it stops at that check and writes nothing::

    FAIL cell u_dwell/_08850_ moved: 2730240 1538460 N -> 2730720 1538460 N
    base_layers: FAIL hst_top: cell differences 1, fill differences 0, GDS layers differing 9, hierarchy differs
    eco-layout: FAIL the start is not the recorded release 2.0

The session (``flow/eco_forced_flag.tcl``, with the spare procedures of the ECO library in ``flow/eco_procs.tcl``) reads the routed 2.0 database, takes each net that the patch reads from a pin of a named 2.0 gate or register whose master it checks, and builds the patch from spares:

- Each flop of the patch takes the free spare flop nearest the 2.0 register that it extends (its anchor), and each select the free ``mux2_2`` nearest its flop. Where that mux lies more than 250 um away and a nearer cluster holds a ``nand2_2``, an ``o21ai_1`` and an ``inv_2``, the select is built from those three as ``~((S | ~A0) & ~(S & A1))``.
- A used spare flop keeps its clock pin, scan input, scan enable, place and name; its D, Q and reset change. Its Q net goes on to the next scan input and gains the flag's loads. The reset comes from the nearest net of the anchor's reset tree with a load to spare. The read capture ``captured_data[62]`` has no reset in the RTL, and its spare keeps its tie-high reset.
- A pin leaves its tie with the tie net's don't-touch lifted for the move alone, and the don't-touch is lifted on the spares used. The tie cells stay in place.
- The only 2.0 cells rewired are the port register of stored bit 62, whose D was tied low, and the port buffer of ``pt_tdata[62]``, whose input was tied low. Both ties stay in place with no load.
- A net that already drives eight loads would hand the new load to another net of its buffer tree; none of the nets taken was full.
- Hold below the flow's 0.1 ns margin at a new flop input would take the nearest free spare ``dlygate4sd3_1``; none was needed.

Only the changed nets are routed. A net that lost a pin (a tie net, or a tie behind a rewired 2.0 cell) is routed anew; a net that only gained pins keeps its wires and the router adds the branch. Every changed net is held to Metal2 to Metal4, under the clock trunk on Metal4 and Metal5 and clear of TopMetal1 and TopMetal2; the three 2.0 nets that gained pins and had wires on Metal5 (``release_valid``, ``product_valid`` and the reset net ``net3320``) were routed anew below it. Antenna faults are cured by bridges: the global route found two and bridged both, and the detailed route ended with none. The session writes its database, DEF, netlist and parasitics only if the router's check is clean, every net is routed, the change's endpoints meet timing at both corners with the flow's constraints and no touched driver is over a limit. The recipe then times the endpoints that the change reaches on the start and on the result with each mode's SDC, and takes the result back if either misses (``make eco-paths-bad`` shows that check failing on a 20 ps hold miss).

Spares used
-----------

From ``build/pnr/hst_top_eco/eco_spares.txt``, by cluster, with each spare's partner in the patched RTL. The 12 registers are the 11 spare flops and the 2.0 port register of stored bit 62 (``u_point_queue/port_data[62]$_DFF_PP0_``).

=======  =========================================  ==========================================================================================
Cluster  Spare                                      Partner in the patched RTL
=======  =========================================  ==========================================================================================
03       ``mux2_2_0``                               ``u_point_queue/head_forced``, load select (``head_load``)
04       ``sdfrbpq_1_1``                            ``u_point_path/product_forced``
04       ``nand2_2_1``, ``o21ai_1_0``, ``inv_2_0``  ``product_forced``'s select (``scaled_valid``)
04       ``mux2_2_0``                               ``u_point_path/scaled_forced``'s select (``capture_valid``)
05       ``sdfrbpq_1_0``                            ``u_point_path/resolved_forced``
05       ``mux2_2_0``                               ``resolved_forced``'s select (``product_valid``)
05       ``sdfrbpq_1_1``                            ``u_point_path/pending_forced``
05       ``nand2_2_1``, ``o21ai_1_0``, ``inv_2_0``  ``pending_forced``'s select (``pending_load``)
07       ``sdfrbpq_1_1``                            ``u_point_path/released_forced``
07       ``mux2_2_0``                               ``released_forced``'s select (``release_latch``)
07       ``buf_4_0``                                a copy of ``enough_lanes`` for the controller's gate
08       ``sdfrbpq_1_1``                            ``u_dwell/decision_forced``
14       ``sdfrbpq_1_1``                            ``u_point_queue/next_forced``
14       ``mux2_2_0``                               ``next_forced``'s select (``captured_valid``)
14       ``sdfrbpq_1_0``                            ``u_point_queue/head_forced``
14       ``nand2_2_1``, ``o21ai_1_0``, ``inv_2_0``  ``head_forced``'s choice of second entry or read capture (``next_valid``)
15       ``sdfrbpq_1_1``                            ``u_point_path/capture_forced``
15       ``mux2_2_0``                               ``capture_forced``'s select (``transfer``)
15       ``sdfrbpq_1_0``                            ``u_point_path/scaled_forced``
17       ``sdfrbpq_1_0``                            ``u_point_queue/captured_data[62]``, from the SRAM's ``A_DOUT[62]`` (18 fF on that output)
19       ``nor2_2_0``                               ``release_now & ~enough_lanes``
19       ``sdfrbpq_1_0``                            ``u_dwell/release_forced``
=======  =========================================  ==========================================================================================

That is 28 spares: 11 flops, 6 ``mux2_2``, three selects of ``nand2_2``, ``o21ai_1`` and ``inv_2``, one ``nor2_2`` and one ``buf_4``, in 9 of the 22 clusters. The spare report on the ECO top counts 28 used and 280 free, with the don't-touch on every free spare and tie and on none of the used ones.

Three spares were left out. ``spare_07_sdfrbpq_1_0`` and ``spare_04_sdfrbpq_1_0`` are the reference registers of ``core_clk`` that the top's functional and shift SDCs choose, and they stay unused (the spare report holds both). A Metal2 wire of ``u_dwell/_01382_`` runs over the pins of ``spare_13_mux2_2_0``; the first run used that mux for ``next_forced``, and the router moved the wire aside, so that 68 nets changed where the patch changes 67. Holding the other nets under a don't-touch or naming them to the router as first nets did not stop it (runs of 23:13 and 23:14), so the mux is left out.

Nets of release 2.0 that the patch reads
----------------------------------------

Each enable is the net that selects hold or load for a 2.0 register of the same stage, read from the 2.0 netlist and checked by master in the stage script. The equivalence of the ECO netlist with the patched RTL, in its sign-off and in ``make equivalence-final-hst_top_eco``, proves that every one carries its signal.

==================  ==================================================  ========
Signal              Net, read at                                        Polarity
==================  ==================================================  ========
``release_now``     ``u_dwell/_00108_``, output of ``u_dwell/_08951_``  inverted
``enough_lanes``    ``u_dwell/_00063_``, A2 of ``u_dwell/_08949_``      as is
``release_latch``   Q of ``u_dwell/release_valid``                      as is
``transfer``        output of ``u_point_path/rebuffer5152``             as is
``capture_valid``   output of ``rebuffer3650``                          as is
``scaled_valid``    D of ``u_point_path/product_valid``                 as is
``product_valid``   Q of ``u_point_path/product_valid``                 as is
``pending_load``    output of ``u_point_path/_2441_``                   inverted
``captured_valid``  Q of ``u_point_queue/captured_valid``               as is
``next_valid``      Q of ``u_point_queue/next_valid``                   as is
``head_load``       output of ``u_point_queue/_0518_``                  as is
==================  ==================================================  ========

Timing on the change
--------------------

The stage's first form put the controller's gate by the decision register and loaded ``enough_lanes``, the output of a ``nand2_1``, with 300 um of wire. That lies on the path to the shot counter, and the slack of ``u_dwell/shot_count[8]`` fell from 1.275 to 0.534 ns in the flow's timing. A spare ``buf_4`` beside the ``nand2_1`` now carries the signal to the gate, which sits by the inverter of ``release_now``, and the slack is 0.938 ns. From ``build/pnr/hst_top_eco/eco_paths.func.rpt`` (flow constraints with ``scan_en`` free, flow extraction)::

    setup slack (ns) at the 12 worst of 1485 endpoints reached by the change
        before    after  endpoint
         0.922    0.923  u_point_path/ret_ready\[3\]$_DFF_PP0_/D
         0.928    0.929  u_point_path/ret_ready\[1\]$_DFF_PP0_/D
         1.275    0.938  u_dwell/shot_count\[8\]$_DFFE_PP0P_/D
         1.157    0.974  u_point_queue/head_word\[12\]$_DFFE_PP0P_/D
      worst setup after the change: 0.923 ns
    hold slack (ns) at the 12 worst of 1485 endpoints reached by the change
         0.143    0.143  u_point_queue/next_valid$_DFFE_PP0P_/D
          none    0.192  pt_tdata[62]
         0.169    0.198  spare_14_sdfrbpq_1_0/SCD
      worst hold after the change: 0.143 ns

In shift mode the worst setup on the change is 24.669 ns and the worst hold 0.124 ns (``eco_paths.shift.rpt``). The 1,485 endpoints include every register on the reset nets and scan nets that the change extends.

The clock trunk
---------------

The first whole trial (sign-off PASS at 00:42) failed the project's clock arrival check: the top's mean ``core_clk`` arrival came to 2.749 ns at slow against 2.747 at most, where 2.0 gives 2.742. Every register moved 4 to 7 ps later, which pointed at the trunk. Comparing the sign-off's slow SPEF of the 2.0 top and of the ECO top showed 110 clock nets with more capacitance, most on the trunk: ``clknet_7_0__f_core_clk`` +2.30 fF, ``clknet_9_0_0_core_clk`` +2.14 fF, ``clknet_8_0__f_core_clk`` +1.52 fF, ``clknet_3_1__f_core_clk`` +1.31 fF. The trunk runs on Metal5 and Metal4, and the new wires, partly on Metal5 and rerouted whole, ran beside it. Held to Metal2 to Metal4, with the nets that only gained pins keeping their wires, the trunk's nets gain at most 0.5 fF in the flow's extraction, and the sign-off's extraction (``--only clocks,slack``, 00:51) gives a mean arrival of 2.742 ns again:

=============================================  ===============  ===============  ===============
Figure (sign-off extraction, slow)             2.0 top          ECO, Metal2-5    ECO, Metal2-4
=============================================  ===============  ===============  ===============
Mean ``core_clk`` arrival, top registers       2.742 ns         2.749 ns         2.742 ns
Lane offsets, lanes 0 to 3 (ns)                -0.027, -0.020,  -0.034, -0.027,  -0.027, -0.020,
                                               +0.091, +0.094   +0.085, +0.089   +0.090, +0.093
Setup slack, functional                        +0.210 ns        +0.201 ns        +0.209 ns
Hold slack, worst                              +0.056 ns        +0.056 ns        +0.056 ns
=============================================  ===============  ===============  ===============

Held to Metal2 and Metal3, the route moved four neighbours aside (run of 00:48), so Metal4 stays open to the change.

Nets, masks and antennas
------------------------

The patch changes the pins of 77 nets: 17 new nets out of the spare gates, the 11 scan nets of the used spare flops, 19 nets of 2.0 that gain a load (the stage enables and selects, 7 reset nets, ``~release_now``, ``enough_lanes`` and the SRAM's read bit 62), the 2 tie nets behind the rewired 2.0 cells, and the 28 tie nets of the clusters whose spares leave them. Exactly these 77 nets have new wiring, against the 2.0 DEF; no component differs. The sign-off's ``[frozen]`` items and goals of the ECO top agree: 0 cells added, removed, moved or resized, 77 nets rerouted, base layers, clock tree, TopMetal1 and TopMetal2 unchanged.

``make masks-changed-eco`` compares the ECO top's GDS with the recorded 2.0 base layers. The front-end layers, the cells, their places and the fill are unchanged (``base_layers: PASS hst_top``), and 9 of the 40 GDS layers differ::

    9 of 40 GDS layers differ from the record: Metal1.drawing 8/0, Metal2.drawing 10/0,
    Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0,
    Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0

Metal1 changes with the via landings at the spares' pins. Metal5 and Via4 change only by removal: 13 Metal5 segments of ``release_valid``, ``product_valid`` and ``net3320`` went when those nets were routed anew below Metal5. TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged.

The router's ``check_antennas`` finds no violation after the detailed route, and the sign-off's antenna check passed on the ECO top.

Trial of the logic checks (review row M4)
-----------------------------------------

On the ECO database of 23:16, the first that met every goal, ``signoff run signoff/hst_top_eco.toml --only frozen,goals,equiv,rtl,structure,crossings`` (23:16 to 23:17)::

    PASS  structure    7 of 7 items passed, 17 s
    PASS  crossings    9 of 9 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 45 s
    PASS  rtl          6 of 6 items passed, 60 s
    PASS  frozen       8 of 8 items passed, 62 s
            registers: 2551 of 2551 registers' next states proved equal to the synthesised netlist

The goals check stopped on the figures that an ``--only`` run does not measure (die area and the bench's figures); the ECO's own goals passed (0 cells added, removed, moved or resized, 76 nets rerouted, as the patch then changed). The equivalence compares the registers of the reference, the patched netlist: its 2,540 registers of 2.0 and its 11 new ones (``decision_forced``, ``release_forced``, the six point path flags, ``captured_data[62]``, ``next_forced`` and ``head_forced``). All 2,551 were proved, so each new register found its partner among the final netlist's flops, which can only be the used spare flops, since no flop was added. The check prints no list of the pairs it made; the mapping table above gives the partners that the stage intended, and the proof would fail on any other pairing. The 33 unused spare flops reach no compared output or register with ``scan_en`` at 0 and are set aside, as in 2.0. The structure check found no unlisted constant output (only ``pt_tdata[63]`` is listed) and no open input of the used spares. Scan shift through the used spares is not covered by these checks; the project's scan shift check covers it (20 chains, in the release run).

Not done or not checked
-----------------------

- The nets taken from 2.0 are proved only as a whole, by the equivalence of the ECO netlist; the stage checks each net's driver by master, not its function.
- The 250 um reach of a select and the Metal2 to Metal4 range were set from these runs, not derived.
- The spare choice is greedy, one register at a time. The head's select lies 299 um from its flop, in cluster 03.
- Fill was not taken out or put back, since the fill is part of the base layers; no cell needed room.
