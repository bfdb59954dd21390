Integration notes
=================

Newark-HST is one hard block, ``hst_top``, that holds four hardened lanes (``hst_lane``) side by side along its south edge and the top's own logic, the region map and the point queue in a strip along its north edge. The chip sees only ``hst_top``. It runs on one supply pair (VDD and VSS, with the SRAMs' VDDARRAY on VDD), a 130 MHz core clock and an asynchronous 20 MHz register ring clock. The cycle-level behaviour of its ports is specified in the interface document (Interface).

Figures come from the release run of 2026-12-21 03:36 (commit cb4e018), a ``make signoff`` from a clean checkout that laid out both levels on the outline below, ran the sign-off at each level and then the project's own checks, or from the layout of that run. Both levels gave SIGNOFF PASS in it, and every one of those checks passed.

Release 3.2
-----------

Release 3.2 is release 3.1's RTL and lane with the top laid out again (design review V1). For an integrator:

- Ports, pins, pin layers, pin order, outline, supply pins, port budgets, clocks, modes and every limit are those of release 2.1, and the behaviour at the ports is release 3.1's (Interface). The top's sign-off checks ports, pin shapes, pin order and outline against 2.1's ECO top, built again from its commit.
- Every view of the top is new. The lane's routed DEF is 3.1's, byte for byte.
- Each lane's clock pin hangs below two fixed ``sg13g2_buf_2`` beside its tap (instances ``clock_lane_delay_N_0`` and ``clock_lane_delay_N_1``). In the release run (runs/release-3.2.rst) the lanes' port registers lie -0.018, +0.001, +0.049 and -0.033 ns from the top registers that face them at slow (lanes 0 to 3), and the lanes' clock pins come at 0.988 to 1.085 ns.
- The top's mean ``core_clk`` arrival at slow in functional mode is 2.598 ns, 0.094 ns earlier than 3.1's 2.692 ns and 0.049 ns from release 1.1's published 2.647 ns. A chip that balanced its tree against 3.1 should take the new figure.
- ``make handoff`` builds the views of release 3.2 into ``build/handoff``, with a manifest that names the release and its commit.

Release 3.0
-----------

Release 3.0 is the top's next base layer. The forced-release flag of release 2.1 is now in the RTL, so the ports behave exactly as in 2.1 and every spare is free again, and the top's core clock runs on a trunk that the floorplan places (specification, "Core clock at the top"). For an integrator:

- Ports, pins, pin layers, pin order, outline, supply pins, port budgets, clocks, modes and every limit are those of release 2.1. The top's sign-off checks ports, pin shapes, pin order and outline against 2.1's ECO top, built again from its commit.
- The lane is release 2.1's, and its views are 2.1's file for file, but for the GDS time stamps (``make lane-views-same``). Its sign-off cannot show this with its own ``[frozen]`` check, which refuses a start that is byte for byte the final layout, so that item stays open (signoff/pending, README).
- Every view of the top is new: GDS, LEF abstract (the same pins and outline), netlist, Liberty views, SPEFs and SDC files. Every mask of the top is new; none of the lane's is.
- The top's clock insertion changes. In the release run (runs/release-3.0.rst) the top's mean ``core_clk`` arrival at slow in functional mode is 2.610 ns (2.1: 2.742 ns, release 1.1: 2.647 ns), the lanes' clock pins come at 0.723, 0.746, 0.763 and 0.741 ns, and the lanes' port registers lie -0.058, -0.017, +0.010 and -0.058 ns from the top registers that face them (lanes 0 to 3). The SRAMs' clock pins come about 1.0 ns ahead of the registers.
- The SDCs' reference registers for the port budgets are those that the sign-off's procedure picks near the mean: ``spare_14_sdfrbpq_1_0`` for the top's ``core_clk`` in functional mode, ``u_region_map/entry[0]`` in shift mode, ``u_segment/shift_bits[100]`` for ``ring_clk``, and ``spare_13_sdfrbpq_1_1`` in the lane. The hand-off SDC files of the top, written from a session with the extracted parasitics, name other registers near the mean: ``u_dwell/word_carry[121]`` for ``core_clk``, ``u_segment/status_ring[31]`` for ``ring_clk`` and ``u_segment/status_hold[106]`` in shift mode. A spare flop may be the reference register: a metal-only change keeps a used spare's clock pin and clock net, so its arrival and the budgets do not move, and a later ECO need not hold it back.
- ``make handoff`` builds the views of release 3.0 into ``build/handoff``, with a manifest that names the release and its commit.

Release 2.1
-----------

Release 2.1 marks the points of a release whose deciding shot had fewer than ``lanes_needed`` confident lanes: ``pt_tdata[62]`` (``forced``) is high on every point of such a release, the empty point included, and low otherwise (interface document, "Points"). It was made as a metal-only ECO on the spare cells of the routed 2.0 top, so for an integrator:

- ``pt_tdata[62]`` is no longer constant. It switches with the rest of ``pt_tdata``, through its 2.0 port buffer, and has the same output budget. Bit 63 stays zero.
- Outline, pins, pin layers, pin order, supply pins, port budgets and the lanes are those of release 2.0. Every cell of the top keeps its master and place, the fill and the clock tree are unchanged, and TopMetal1 and TopMetal2 carry no new wire; the ECO top's sign-off checks all of this against the 2.0 top (its frozen check). The lane's views are those of release 2.0, file for file.
- The top's GDS, netlist, Liberty views, SPEFs and SDC files are new; its LEF abstract is release 2.0's file. The lane's views are release 2.0's, file for file but for the GDS, whose content is the same. The hand-off SDC files of the top name ``u_hop3/conf_total[12]`` (core_clk), ``u_segment/shift_bits[65]`` (ring_clk) and ``u_segment/status_timer[1]`` (shift mode) as the reference registers of the port budgets, each a register clocked near the mean, where 2.0's named ``u_segment/status_hold[93]``, ``u_segment/shadow[31]`` and ``u_dwell/word_carry[69]``; the budgets themselves are unchanged. ``make handoff`` builds the views of release 2.1 (the lane and the ECO top) into ``build/handoff``, with a manifest that names the release and its commit (in the release run of 2026-12-22: release 2.1, commit 370ee3b, clean, 22 files read back).
- The masks to order are those of the metal layers that change against release 2.0: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 (Metal5 and Via4 only lose shapes). The front-end layers, TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 2.0's.
- In the release run of 2.1 (2026-12-22 00:56, commit 370ee3b) the ECO top's sign-off gave setup +0.209 ns (2.0: +0.210 ns), hold +0.056 ns, 123.56 mW at the workload and 0.067% static IR drop on VDD. The top's mean ``core_clk`` arrival at slow stays at 2.742 ns, the lanes' offsets are -0.027, -0.020, +0.090 and +0.093 ns, and flat timing with the lanes gives +0.186 ns setup and +0.034 ns hold.
- The scan chains keep their lengths (646 a top chain). Eleven spare flops now carry the flag, each in its 2.0 place in its chain.

Release 2.0
-----------

Release 2.0 (commit ba2dd65) is the base layer of release 2.1. It has the function of release 1.1, the empty point now in the RTL, and both levels are laid out again with clusters of spare cells (specification, "Spare cells"). For an integrator:

- Outline, pins, pin layers, pin order, supply pins and port budgets are those of releases 1.0 and 1.1. The sign-off of each level checks ports, pin shapes, pin order and outline against release 1.1's layout built again from its commit.
- The scan chains are longer: each lane chain holds 778 flops (770 or 771 before) and each top chain 646 (633 to 638), 20 chains as before. A spare flop's data is tied low, and no chain ends on one.
- The top's mean ``core_clk`` arrival over its own registers at slow is 2.742 ns in functional mode in the layout of the release run (2026-12-21 20:10, commit ba2dd65), within 0.1 ns of release 1.1's 2.647 ns, and the lanes' port registers lie within 0.1 ns of the top's registers that face them (-0.027, -0.020, +0.091 and +0.094 ns). The lane's clock latency at slow is 1.970 ns (1.876 ns in release 1.1).
- Every view is new: both GDS files, the abstracts (the same pins and outline), the netlists with the spare cells, the Liberty views, the SPEFs and the SDC files. Their reference registers for the port budgets are ``spare_07_sdfrbpq_1_0`` (core_clk, a spare flop, the top register clocked nearest the mean) and ``u_segment/shift_bits[21]`` (ring_clk). ``make handoff`` builds the views into ``build/handoff``, with a manifest that names release 2.0 and its commit.
- A metal-only change uses the spares (``spare_<nn>_<cell>_<i>``) on the block's own layouts and is checked by its sign-off; the chip sees new views with the same pins.

Release 1.1
-----------

Release 1.1 gives a released cell without a return one point on the stream, the empty point, with ``pt_tdata[61]`` high (interface document, "Points"). It was made as an ECO on the routed top of release 1.0, so for an integrator:

- ``pt_tdata[61]`` is no longer constant. It switches with the rest of ``pt_tdata`` and has the same output budget. Bits 63:62 stay zero.
- Outline, pins, pin order, supply pins, the lanes and the placement of every 1.0 cell are unchanged; the sign-off of the ECO top checks this against the 1.0 top (its frozen check). The top's LEF abstract is the same file as in release 1.0. Its SDC files name other reference registers for the port budgets (``u_point_path/capture_frac[5]`` and ``u_dwell/word_sum[116]`` in place of ``capture_frac[7]`` and ``word_sum[103]``), because the new flops move the top's mean clock arrival; the budgets themselves are unchanged.
- The top's GDS, netlist, Liberty views and SPEFs are new. ``make handoff`` builds the views of release 1.1 (the lane and the ECO top) into ``build/handoff``, with a manifest that names the release and the commit; ``make handoff-1.0`` builds those of release 1.0 into ``build/handoff-1.0``.
- The ECO top's sign-off in the release run of 1.1 (2026-12-21 11:04, commit 20ef913) gave setup +0.167 ns (release 1.0: +0.168 ns, the same ``scan_in[3]`` path), hold +0.091 ns (+0.090 ns), 120.32 mW at the workload (120.27 mW) and 0.0744% static IR drop on VDD (0.0745%). Flat timing with the lanes gave the same worst slacks as release 1.0 (+0.139 ns setup, +0.063 ns hold), and the lanes' clock offsets at slow were -0.002, +0.083, -0.035 and +0.034 ns. The top's scan chains hold 2,540 flops, five more than in release 1.0, in chains of 634, 638, 634 and 634.

The rest of this document gives release 1.0's figures, which release 1.1 keeps unless this section says otherwise.

Outline and pins
----------------

The outline at RTL freeze sizes each lane so that its netlist starts at 62% utilization. The lane's height and its column of SRAMs stay as planned, so only the lane's east strip narrows.

=================================  ==================================================
Item                               Value
=================================  ==================================================
Block outline                      4,044 x 1,664 um, 6,729,216 um2 (2.43:1)
Lane outline                       971.04 x 1,338.12 um, 62% starting utilization
Lanes, west edge x                 20.16, 1,031.04, 2,041.92 and 3,052.80 um
Lanes, south edge y                34.02 um
Plain channels between lanes       39.84 um
TDC band under the lanes           y = 3.78 to 34.02 um
Top strip                          y = 1,372.14 to 1,659.42 um
Region map (512x64)                flush north at the east end, 784.5 x 191.3 um
Point queue (256x64)               flush north near the middle, 784.5 x 118.8 um
Standard-cell core                 x = 0.96 to 4,043.04 um, y = 3.78 to 1,659.42 um
=================================  ==================================================

Every pin is a signal pin on the outline's edge, on the router's tracks. The pins face the units that use them, so the chip should bring each interface to its own edge.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 48

   * - Pins, in order along the edge
     - Edge
     - Layer
     - Place
   * - ``tdcN_valid``, ``tdcN_bin[10:0]``, ``tdcN_shot_end``
     - south
     - Metal4
     - under lane N (N = 0 to 3 from west to east), west to east, 1.92 um apart, about 352 to 375 um east of the lane's west edge
   * - ``mir_settled``, ``mir_az[7:0]``, ``mir_el[5:0]``, ``mir_cmd_valid``, ``mir_cmd_step``
     - east
     - Metal5
     - south to north from about y = 1,378 um, 1.68 um apart, beside the dwell controller and the map
   * - ``pt_tready``, ``pt_tvalid``, ``pt_tlast``, ``pt_tdata[63:0]``
     - north
     - Metal4
     - west to east, 1.92 um apart, ending about 12 um west of the queue (about x = 1,491 to 1,618 um)
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_en``, ``ring_sdi``, ``ring_sdo``, ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - west
     - Metal5
     - south to north, 1.68 um apart, centred on the strip (about y = 1,475 to 1,555 um)
   * - VDD, VSS
     - whole block
     - TopMetal2
     - horizontal straps across the core (see Supply)

The places are those of the layout of the release run of 2026-12-21 03:36 (commit cb4e018). The block's LEF gives each pin exactly.

Layers over the block
---------------------

The block uses every routing layer of the kit over its whole outline and leaves none free. Its abstract is written with every layer that it occupies, Metal1 to TopMetal2, obstructed across the outline, so the chip can't route over the block. It joins the block only at its edge pins and at the TopMetal2 supply straps.

============  ==========================================  ===================================================
Layer         Lanes                                       Top
============  ==========================================  ===================================================
Metal1        cell rails                                  cell rails
Metal2        signals                                     signals
Metal3        signals                                     signals
Metal4        signals, the SRAMs' supply pins             signals, the SRAMs' supply pins
Metal5        signals, supply straps over the SRAMs       signals, supply straps over the SRAMs
TopMetal1     supply straps (the lane's supply pins)      signals, and supply straps outside the lanes
TopMetal2     not used                                    supply straps across the block (its supply pins)
============  ==========================================  ===================================================

Port budgets
------------

The budgets are the chip's share of the cycle outside the pins: the time from the clock edge to the data at an input pin, and the time that the chip needs after an output pin up to its capturing register. Each counts from the clock edge at the block's reference register, not from the clock pin. The reference is the top register whose clock arrival is nearest the mean arrival over the top's own registers, found with the lanes as views. In the layout of the release run of 2026-12-21 03:36 (commit cb4e018) the references were ``u_dwell/word_peak1[57]`` (core_clk) and ``u_segment/shift_bits[102]`` (ring_clk) in functional mode, and ``u_dwell/word_carry[132]`` in shift, as that run's ``make checks`` found them. The mean core_clk arrival over the top's registers at slow was 2.647 ns after the clock pin in the top's sign-off in the release run of 2026-12-21 03:36 (commit cb4e018). The chip's tree should therefore balance the registers that talk to the block against that point. The hand-off SDC names the reference pins of its own layout, so any timer reads it directly.

Sign-off drove every input from an ``sg13g2_buf_4`` and loaded every output with 10 fF. The chip should drive the pins at least that well and put its first buffer beside each output pin.

.. list-table::
   :header-rows: 1
   :widths: 36 8 30 26

   * - Ports
     - Dir
     - Functional mode, max / min
     - Shift mode, max / min
   * - ``tdcN_valid``, ``tdcN_bin``, ``tdcN_shot_end``
     - in
     - 3.1 / 0 ns, core_clk
     - 22.5 / 0 ns, core_clk
   * - ``mir_az``, ``mir_el``, ``mir_settled``
     - in
     - 5.0 / 0 ns, core_clk
     - 22.5 / 0 ns, core_clk
   * - ``mir_cmd_valid``, ``mir_cmd_step``
     - out
     - 5.0 / 0 ns, core_clk
     - 22.5 / 0 ns, core_clk
   * - ``pt_tready``
     - in
     - 3.85 / 0 ns, core_clk
     - 22.5 / 0 ns, core_clk
   * - ``pt_tvalid``, ``pt_tdata``, ``pt_tlast``
     - out
     - 3.85 / 0 ns, core_clk
     - 22.5 / 0 ns, core_clk
   * - ``ring_en``, ``ring_sdi``
     - in
     - 22.5 / 0 ns (45% of 50 ns), ring_clk
     - 22.5 / 0 ns, core_clk
   * - ``ring_sdo``
     - out
     - 22.5 / 0 ns (45% of 50 ns), ring_clk
     - 22.5 / 0 ns, core_clk
   * - ``scan_in``
     - in
     - 3.461 / 0 ns (45% of 7.692 ns), core_clk
     - 22.5 / 0 ns, core_clk
   * - ``scan_out``
     - out
     - 3.461 / 0 ns (45% of 7.692 ns), core_clk
     - 22.5 / 0 ns, core_clk
   * - ``scan_en``
     - in
     - held low
     - held high
   * - ``test_mode``
     - in
     - held low
     - held high
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - asynchronous, see Clocks and resets
     - held high

In shift mode every clock runs at 50 ns, ``ring_clk`` is held low and the ring shifts on core_clk, so the ring ports count from core_clk too. In functional mode ``scan_out`` still carries the last register of each chain, so those pins toggle.

Clocks and resets
-----------------

``core_clk`` (7.692 ns) clocks the datapath and the SRAMs. ``ring_clk`` (50 ns) clocks only the ring segments' shift and shadow registers and is asynchronous to ``core_clk``, so the chip may take it from any source with no phase relation. Every transfer between the two crosses as a toggle through a two-flop synchronizer that loads a word held stable, and both directions were checked by the sign-off's crossing check. The block gates its own clocks inside, and the chip sees no gated or divided clock at the pins.

The lanes' clock is aligned with the top's registers that face them. Since release 3.0 the top's core clock runs on a trunk that the floorplan places, with a tap above each lane's clock pin (specification, "Core clock at the top"). Since release 3.2 each lane's clock pin hangs below a stage of two ``sg13g2_buf_2`` beside its tap, sized so that the lane's port registers, 1.476 ns below its pin at slow in the lane's view, come with the top registers that face them. In flat timing each lane's port registers must be clocked within 0.1 ns of the facing top registers at slow, which ``make clock-arrival`` checks. In 3.2's release run the offsets, lane minus top, were -0.018, +0.001, +0.049 and -0.033 ns for lanes 0 to 3 at slow, and -0.006, +0.001, +0.039 and +0.003 ns at fast, where no bound is set. Releases 1.0 to 2.1 instead placed ``sg13g2_buf_2`` cells after the tree was built in front of each lane that the tree reached early (instances ``clock_step_u_laneN*``).

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in each partition and domain. A domain acts from the third rising edge of its own clock at which its reset is sampled high, so its clock must run for a release to take effect. The release needs no timing relation to either clock. Inside the block every synchronizer is reached within one core period of the reset pins, so the partitions leave reset within one core cycle of each other. A lane that leaves reset an edge before or after the others may count one marker more or fewer, and the controller's next two decisions bring it back into step (Interface, Dwell control).

A reset of one domain alone does the following:

- Core reset: every core register clears, the queue empties, ``mir_cmd_valid`` and ``pt_tvalid`` stay low and no stamp is taken. After it each lane clears its histogram banks for 512 cycles, and the configuration returns from the ring without a frame within 8 ring cycles and 80 core cycles. The region map keeps its contents and the last read's data, the controller holds every shot until a position is sampled settled, and the ring keeps shifting.
- Ring reset: the ring segments take their reset values, ``ring_sdo`` is low and frames are ignored. The core keeps its configuration and runs on. The ring side's copy of the configuration takes its reset values only at the ring edge after the core has closed its side at a core edge, which the core does within three core cycles of the ring side's first edge in reset, so the ring's 50 ns period leaves the order with more than 25 ns to spare.

The specification sets no order between the two resets. Each domain tracks the other's reset through a synchronizer of its own, so either may be asserted or released while the other is in reset or running. The testbench applies both at the start and each alone in mid-traffic. Three points follow for the chip:

- Both resets must be asserted at power-up. Power-up without reset was not checked.
- After a core reset the configuration comes back only if ``ring_clk`` runs and the ring is out of reset. With both in reset every register takes its reset value, and the dwell controller stays disabled until a frame enables it.
- The SRAM contents are undefined at power-up. The region map must be written over the ring before the controller is enabled.

The interface document gives each port's behaviour in reset (Interface, section Resets).

Test
----

``test_mode`` high puts the ring registers on ``core_clk`` through a clock mux and makes the reset synchronizers pass the raw resets, so the tester controls every register from the pins. Shift runs at 20 MHz (50 ns) with ``test_mode`` and ``scan_en`` high, both resets high and ``ring_clk`` low. The 18 SRAMs are outside the chains, their BIST inputs are tied off and their select is held low while ``scan_en`` is high. Scan reaches them only through the registers at their pins.

Sign-off holds ``scan_en`` constant in each mode. The layout flow timed it from the pin against the core period with no delay outside the pin, and built its tree to every scan flop to meet that. The tester should therefore switch ``scan_en`` only with the clocks at the shift period, no earlier than a ``core_clk`` edge at the reference register and at least one core period (7.692 ns) before the edge at which it is to act.

There are 20 chains, each from ``scan_in[k]`` to ``scan_out[k]`` on the west edge. Chains 0 to 3 hold the top's own flops. Chain 4 + 4N + j runs through lane N's chain j and holds no top flop. Each chain ends on a ``core_clk`` flop and never on the first stage of a synchronizer. The flops are stitched by location after global placement, so the lengths and the order of flops change with every layout. They are taken from the routed netlists: ``make scan-chains`` traces every chain and writes each one's length and first and last flop (``build/checks/scan/hst_top/chains.json``, and the lane's beside it), and ``make scan-check`` shifts a random pattern through every chain in the simulator.

==========  ======================  ==========================
Chains      Flops                   Length in flops
==========  ======================  ==========================
0 to 3      top                     633, 634, 634, 634
4 to 7      lane 0, chains 0 to 3   770, 771, 770, 771
8 to 11     lane 1, chains 0 to 3   770, 771, 770, 771
12 to 15    lane 2, chains 0 to 3   770, 771, 770, 771
16 to 19    lane 3, chains 0 to 3   770, 771, 770, 771
==========  ======================  ==========================

These lengths were traced by ``make checks`` in the release run of 2026-12-21 03:36 (commit cb4e018) on its routed netlists, 14,863 scan flops in all, and the shift simulation passed on all 20 chains. The longest chain takes 771 shift cycles, 38.6 us a load at 20 MHz.

Register ring
-------------

The ring is one shift register from ``ring_sdi`` through the top's segment (108 bits) and then the segments of lanes 0 to 3 (25 bits each) to ``ring_sdo``, 208 bits in all. A frame is one capture, 208 shifts and one update, and frames must be at least 16 ring cycles apart (from one update to the next capture). The ring's master drives ``ring_en`` and ``ring_sdi`` and samples ``ring_sdo`` on ``ring_clk`` within the budgets above. The frame's bit order, the fields of each segment and the timing of an update in the core are in the interface document (Interface, section Register ring).

Supply
------

The block's supply pins are its TopMetal2 straps. They run horizontally across the whole core, VDD and VSS alternating, and the top joins each lane where a strap crosses the lane's TopMetal1 straps.

=============================  ====================================================================
Item                           Value
=============================  ====================================================================
Width                          6.0 um
Pitch                          60.0 um between straps of one net, VDD and VSS 30 um apart
Offset                         20.0 um, from the core's south edge to the first VSS strap's centre
Length                         the core's width, 0.96 um inside the west and east edges
Straps a rail                  28
Centres                        VSS at y = 23.78 + 60k um (k = 0 to 27), VDD at y = 53.78 + 60k um
                               (k = 0 to 26) and y = 10.0 um
=============================  ====================================================================

The centres are those of the layout of the release run of 2026-12-21 03:36 (commit cb4e018).

The sign-off's static IR-drop check fed every strap of each rail as an ideal supply over its whole length. For its figures to hold, the chip's grid must join every one of the 28 VDD and 28 VSS straps and hold each along its length. A chip that feeds the straps only at their ends adds the drop along up to 4 mm of TopMetal2, which no run has measured.

The specification gives at most 3% static drop per rail and shares it out as 1.5% inside a lane and 1.5% in the top, since the drops of the levels add. The drop in the chip's grid up to the straps adds to these. In the release run of 2026-12-21 03:36 (commit cb4e018) the measured drop was 0.026% (VDD) and 0.025% (VSS) in the lane and 0.0745% (VDD) and 0.069% (VSS) in the top, about 0.1% together. If the chip counts the 3% from its supply to the cells, about 2.9% is left to the chip's grid on these figures. That share rests on the measured drops, not on the levels' limits, which alone would leave nothing.

Edges and antennas
------------------

The block asks for no halo of its own. Its cells stand at least 0.96 um inside the west and east edges, 3.78 um inside the south edge and 4.58 um inside the north edge. The pin shapes of the layout of the release run and the obstructions of the top's abstract from its ``make handoff`` reach 0.36 um beyond the outline. No run placed anything beside the block, so the chip's DRC must cover the edge. The chip needs room at the edges for its Metal4 wires to the south and north pins, its Metal5 wires to the east and west pins, and its TopMetal2 joints to the supply straps.

Every signal input has an ``sg13g2_antennanp`` diode beside its pin inside the block, and every output is driven by a port buffer. A chip wire on a signal pin is therefore joined to diffusion in the block as soon as it reaches the pin's layer. Below that layer the chip's gates see only the chip's own metal. The clock inputs ``core_clk`` and ``ring_clk`` have no diode, since the diodes go only on signal nets, and the chip must protect its own wires to them. The lane's abstract from the layout of the release run gives gate area and no diffusion area on its two clock pins and diffusion area on each of its other 195 signal pins, which agrees.

Inside the block, both levels passed the kit's antenna check at sign-off. The strict antenna check, which counts a diode only from the layer at which its net joins it, found no marker on the lane's GDS nor on the top's GDS with its four lanes in the release run of 2026-12-21 03:36 (commit cb4e018). That check fails on any marker except a cumulative metal ratio between the kit's limit of 200 and 220, which it lists. It judges the lanes' edges inside the block, not the block's own edge with the chip.

Views
-----

``make handoff`` writes the views of both levels into one folder (``build/handoff``), with a manifest of every file's size, SHA-256 digest and write time, the commit and whether the checkout had changes. It takes them from the layout as it stands, so ``make layout`` must come first after any change. The lane's views are those that the top was built and signed off on, and the top's GDS holds the lanes.

``make handoff-check`` reads every view back with the kit's and the SRAMs' views of the same corner. Each netlist is read with its SDCs and SPEFs, the top's netlist with the lane's abstract and Liberty views in place of the lanes, and the top's abstract and Liberty views under a wrapper with the ports of the top's netlist. Each GDS is compared with its abstract's size and with the netlist's cells, and the manifest with the folder. ``make signoff`` runs both targets at its end. In the release run of 2026-12-21 03:36 (commit cb4e018) they ran at 05:24 and every session of the read-back passed. The manifest names commit c8d8820, which differs from cb4e018 only in the table of runs.

=========  ===================  ========================================================================
Corner     Supply, temperature  Libraries and RC
=========  ===================  ========================================================================
slow       1.08 V, 125 C        cells and SRAMs at 1.08 V 125 C, capacitance 1.12 times nominal
typical    1.20 V, 25 C         cells and SRAMs at 1.20 V 25 C, nominal capacitance
fast       1.32 V, -40 C        cells at 1.32 V -40 C, SRAMs at 1.32 V -55 C, capacitance 0.88 times
=========  ===================  ========================================================================

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Levels, corners
     - Checked against
   * - GDS
     - lane, top
     - The sign-off's DRC with the kit's extra rules and LVS at each level, the top with the lanes as black boxes that passed their own run. The strict antenna check on both.
   * - LEF abstract
     - lane, top
     - The lane's: the top was placed, routed and signed off on it. The top's: written from the routed top for the hand-off. ``make handoff-check`` compares its pins with the top's netlist and Liberty views, and no other check reads it.
   * - Liberty
     - lane, top, each corner at its own RC
     - Written from an SDC without driving cells, with the built clock tree. The lane's: the top's sign-off timed the lanes with them, and flat timing with the lanes' netlists and parasitics in their place passed in the release run's ``make checks``. The top's: written with the lanes' views of the same corner and compared with no timing run.
   * - Routed netlist
     - lane, top
     - Netlists written from the same routed layouts were proved equal to the RTL in functional mode, simulated with the testbench at gate level and compared with the layout by LVS. The hand-off file itself, the flow's netlist of that layout, was not compared with them.
   * - SPEF
     - lane, top, each corner
     - The flow's extraction with its one RC model, scaled in capacitance to the corner. The sign-off extracted its own parasitics for its checks, and these files were not compared with them.
   * - SDC
     - lane, top, func and shift
     - The committed constraints that sign-off read, written out from the routed level at slow with the driving cells and with each port reference resolved to its register pin. ``make handoff-check`` reads them with the netlists. Sign-off has not read the written files.
   * - Manifest
     - all
     - Lists the files above.

Figures at sign-off
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Lane
     - Top
     - Flat, lanes inside the top
   * - Setup slack, worst mode and corner
     - +1.011 ns (func, slow)
     - +0.168 ns (func, slow)
     - +0.139 ns (func, slow)
   * - Hold slack, worst mode and corner
     - +0.049 ns (shift, fast)
     - +0.090 ns (func and shift, fast)
     - +0.063 ns (func and shift, fast)
   * - core_clk latency at slow
     - 1.876 ns
     - 2.647 ns
     - n/a
   * - Power at the workload, typical
     - 25.84 mW
     - 120.3 mW, four lanes in
     - n/a
   * - Static IR drop, VDD / VSS
     - 0.026% / 0.025%
     - 0.0745% / 0.069%
     - n/a

Every figure comes from the release run of 2026-12-21 03:36 (commit cb4e018): the lane's and the top's from their sign-off runs in it, and the flat ones from its ``make checks``. Power was measured on each level's own testbench workload with glitches not counted. The lane's figure comes from the lane's own bench, and the top's counts each lane with that figure. The top's worst setup path runs in functional mode from ``scan_in[3]`` to the scan input of ``u_segment/status_ring[67]``, whose input budget is 3.461 ns. It crosses from ``core_clk`` to ``ring_clk`` under the one-period max delay, and its input delay counts from the reference register's clock edge (2.78 ns after the pin at slow with the late derate) while the max delay ignores clock latency, so it loses the whole latency. The top's worst path that ends on ``core_clk`` in functional mode is ``scan_in[16]`` into ``u_lane3/scan_in[0]`` at +0.574 ns, and the worst between two registers ``u_point_path/ret_ready[2]`` to ``u_point_path/capture_frac[1]`` at +0.809 ns (the top's sign-off at commit e2ac188 from 2026-12-21 06:55, with the release run's figures).

What was not checked
--------------------

- Power-up without reset. Every run starts from a reset.
- Glitches. Neither the power figure nor the equivalence proof counts them.
- Scan mode in equivalence. The routed netlists were proved equal to the RTL with ``scan_en`` and ``test_mode`` low. Shift was checked only by simulating a pattern through every chain, and capture with ``test_mode`` high was neither simulated nor timed, since sign-off times only functional and shift modes.
- Four-state behaviour on the netlists. The four-state check of the control outputs after reset runs on the RTL only, where an unknown condition takes the ``else`` branch. The sign-off's gate-level runs from random and all-ones starts cover that case on the netlists.
- The block's edge with the chip: DRC, antennas and IR drop with the chip's own grid.
- The top's LEF and Liberty, and the hand-off netlists and SPEFs against what sign-off read (see Views).

Open weaknesses
---------------

- IR drop was measured with every strap fed as an ideal supply. No bump or pad plan was given, and such a feed shows little.
- The top's tree now delays each lane's clock to meet the facing top registers, which takes hold margin from the paths out of the top into the lanes. In the flat timing of the release run every path across a lane's edge keeps at least 0.529 ns of setup (into a lane, functional mode at slow) and 0.093 ns of hold (into a lane, shift mode at fast). The offset is bounded only at slow, and at fast the lanes were clocked 0.044 to 0.100 ns after the top.
- Four of the lane's mutants survive its own bench, which catches 27 of 30 over all modules (90.0%, limit 85%) and 19 of 20 in control (95.0%, limit 70%) in the release run. The surviving mutants remove the reset of two registers, hold the test enable of one clock gate high and hold the ring side's copy of the core reset released. Each was judged harmless by reasoning and by runs from random register values, and none was proved.
