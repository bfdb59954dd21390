Newark-HST specification
========================

Newark-HST is the histogram subsystem of a MEMS lidar receiver with four SPAD macro-pixels. Each of four identical lane partitions (``hst_lane``) histograms the TDC stamps of one macro-pixel into a ping-pong buffer, reports a confidence word at every shot end, and, when the cell is released, sweeps the closed buffer through a matched filter to find up to three returns. The top level (``hst_top``) runs the dwell loop against a region-of-interest map, steers the mirror, and streams range points on AXI4-Stream. It is built on IHP SG13G2 at a 130 MHz core clock.

The cycle-level behaviour at the ports and in the ring registers is in the interface document. This document gives the structure, the sizes and margins behind it, the floorplan, clocking, test and power plans.

Levels and names
----------------

=====================  ===============================================================
Item                   Name
=====================  ===============================================================
Lane partition         ``hst_lane``, instances ``u_lane0`` to ``u_lane3``, west to east
Top level              ``hst_top``
Clocks                 ``core_clk`` (7.692 ns), ``ring_clk`` (50 ns, asynchronous)
Modes                  ``func``, ``shift`` (scan shift, every clock at 50 ns)
Resets                 ``core_rst_n``, ``ring_rst_n``
Sizing parameter       ``SWEEP_BINS`` (W), bins swept a cycle, 2 to 4, set to 4
=====================  ===============================================================

Memories and the release
------------------------

The architecture assumed one ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` for each histogram buffer. The SRAM release withdraws that macro, so each buffer is rebanked onto two ``RM_IHPSG13_2P_512x32_c2_bm_bist``.

=====================================  ======================================  =====  ====================
Use                                    Macro                                   Count  Size (um)
=====================================  ======================================  =====  ====================
Histogram bank (two a buffer)          ``RM_IHPSG13_2P_512x32_c2_bm_bist``     16     685.5 x 219.8
Region map                             ``RM_IHPSG13_1P_512x64_c2_bm_bist``     1      784.5 x 191.3
Point queue                            ``RM_IHPSG13_1P_256x64_c2_bm_bist``     1      784.5 x 118.8
=====================================  ======================================  =====  ====================

The release is applied at build time: a script assembles the LEF, Liberty, GDS and model of the three macros above from the PDK into the build folder, and the flow and sign-off read only that set. A second script fails the build if the withdrawn name appears in a netlist or layout.

Bin b[10:0] is stored at half b[0] of the 32-bit word (even bins in the low half), bank b[1] and row b[10:2]. The two banks of a buffer hold the even and odd words, so a sweep reads one word from each bank every cycle, four bins at W = 4.

SRAM timing at slow (1.08 V, 125 C): clock to DOUT is 6.56 ns (512x32), 6.42 ns (512x64) and 5.15 ns (256x64). With 5% OCV and 230 ps of setup uncertainty about 0.3 ns is left in the 7.692 ns period, so every DOUT goes straight into a flop beside its pin and the SRAM clock pins are placed early by the clock tree. Address and data setup are negative (-0.7 and -0.9 ns) with holds of 0.85 and 1.03 ns, and WEN and MEN need 0.31 ns of setup.

Each macro sits behind a wrapper that ties the BIST inputs off, ties A_DLY and B_DLY to 1 as the datasheet requires, and holds MEN low while ``scan_en`` is high. The kit's behavioural model of the two-port macro returns the old word when one port reads a row that the other writes at the same edge. Silicon gives an undefined word, so simulation uses the project's own model, which returns X for the whole word.

Lane
----

Accumulate pipeline, from the edge E0 that samples a stamp at the south pins:

=====  =====  ===================================================================
Stage  Edge   Work
=====  =====  ===================================================================
I0     E0     TDC registers at the south pins
I1     E1     row, bank and half decoded; accumulating buffer picked
I2     E2     address registers in that buffer's channel
R      E3     port A of the addressed bank samples the row
D      E4     DOUT captured beside the pins
M      E5     bank select, forwarding, saturating +1; port B writes one half
T      E6     tracker updated with the new count
C      E7     confidence word registered at the north pins (shot ends only)
=====  =====  ===================================================================

A read sampled at edge E misses the writes sampled at E and E+1. The write at E makes the read undefined, both halves. M therefore compares the row and bank of its stamp with the last two writes of the same buffer, kept as whole merged words, and takes the newest match whole. Two stamps to one bin in consecutive cycles are both counted.

On a release the lane sweeps the closed buffer at W bins a cycle through port A of both banks and clears it behind the read through port B, while the other buffer counts through the ports of its own banks. The sweep feeds the 16-tap matched filter, the peak finder, the centroid unit with one shared sequential divider, and the return port. The filter is multiplierless: its products are built by shift and add on the differences between successive coefficients, as in "A Graph Theoretic Approach for Synthesizing Very Low-Complexity High-Speed Digital Filters" (Muhammad and Roy), section III.

Sweep length. A sweep takes 2,048 / W cycles of reads and five cycles for the swap to pass M. Then come the fill of the filter and the peak finder, three divisions, and the returns. The top takes returns from lane 0 to lane 3 in turn, so lane 3's last return waits for the other lanes'. With three returns in every lane and ``pt_tready`` high, lane 3's ``sweep_busy`` fell 609 cycles after it sampled the release (RTL bench at W = 4), and the controller sees it six cycles after its decision plus three cycles late. The fill constant covers that with eight cycles to spare:

    MIN_DWELL = 2,048 / W + 5 + 106 = 623 cycles at W = 4 (4.79 us), 1,135 at W = 2.

The controller allows no release sooner, so with the point stream flowing a sweep has always ended before the next release (review finding R10). The first estimate of the fill was 64 cycles, which left lanes 1 to 3 busy at the bound.

After every core reset each lane clears all four banks through port B, 512 cycles with the banks in parallel, with ``sweep_busy`` high and no stamp counted (R6).

Top
---

- Confidence path: each lane's word crosses the strip in two hops, so the loop length does not depend on the lane.
- Dwell controller at the east end: lane tests at E10, the four-lane combine and decision at E11, and the command registered at the east pins at E12. It also times the minimum dwell, gathers words by tag with a timeout, and counts contention.
- Region map: the position is registered at the east pins and used a cycle later, because the mirror feedback arrives 5.0 ns into the cycle. The kept entry holds its region index and a valid bit that a core reset clears. The map's request and port registers take a synchronous reset from a core reset synchronized at assertion as well as release, so the SRAM inputs change only after a clock edge, with normal hold. An asynchronous reset could land inside the 0.85 to 1.03 ns hold window and damage a row that is then used again.
- Point path: the cell's position is latched at release, returns are converted to range by a constant multiplication and to intensity by subtracting the filter's response to the floor, and points are queued in a FIFO on the 256x64 macro ahead of a two-entry output stage.
- Register ring: the top's segment comes first, then lanes 0 to 3.

Dwell loop budget, from the edge that samples the last lane's shot-end marker:

=========  ===================================================
Edge       Step
=========  ===================================================
E0         marker at lane I0
E1 to E6   marker behind the shot's stamps through I1 to T
E7         confidence word at the lane's pins
E8, E9     two hops along the strip to the controller
E10        threshold products and compares
E11        four-lane combine, shot count, decision
E12        ``mir_cmd_*`` registered at the east pins
=========  ===================================================

That is 12 cycles of the 14 allowed. The two spare cycles are margin for closure.

Clocks, resets and test
-----------------------

- ``core_clk`` clocks the datapath and the SRAMs. ``ring_clk`` clocks only the ring segments' shift and shadow registers.
- The ring's configuration crosses into the core as a qualified transfer: a toggle through a two-flop synchronizer loads registers that are held stable. Status and reload requests cross back the same way.
- Each domain sees the other's reset through a reset synchronizer. While the other side is in reset the receiver tracks the toggle without loading. After its own reset a receiver takes the settled toggle as its reference and acts only on later changes, so a ring reset alone never loads defaults into the core, whatever the number of earlier transfers.
- A reset of one domain alone: a core reset clears the core, empties the queue, clears the banks and reloads the configuration from the ring without a frame, and the map keeps its contents. A ring reset returns the ring to its reset values and leaves the core running on its copy. The interface document gives each port's behaviour.
- Clock gates are ``sg13g2_slgcp_1`` behind ``hst_clock_gate``, with ``scan_en`` on the test enable: filter, peak finder and divider outside a sweep, the idle buffer's channel registers, and the ring's shadow registers.
- Test mode: with ``test_mode`` high a clock mux behind ``hst_clock_mux`` puts the ring registers on ``core_clk``, so every chain shifts on one clock without lockup latches, and the reset synchronizers pass the raw reset.
- Full scan: flops are swapped for scan flops after the floorplan and stitched by location after global placement, four chains a lane and four in the top, 20 in all, on the west edge. No chain ends on a synchronizer's first stage, and each ends on a ``core_clk`` flop, since functional mode times the ``scan_out`` ports against ``core_clk``.

Floorplan
---------

Utilization is placed standard-cell area, with scan flops, before clock tree and repair, over the core area less macros and their halos. The lane started at 62% in release 1.0, and its width followed from that. Since release 2.0 the outline is fixed, so that the block stays a drop-in for the chip, and the spare cells are counted as a term of their own beside the logic.

- Outline 4,044 x 1,664 um (6,729,216 um2, 2.43:1), under the 7 mm2 allocation. The height of the planned 4,160 x 1,664 um outline stays, since the top strip holds the two top macros and the top's logic.
- Lanes sit side by side along the south at x = 20.16 + 1,010.88k um, each 971.04 x 1,338.12 um, with plain 39.84 um channels between them: 2 x 20.16 + 4 x 971.04 + 3 x 39.84 = 4,044.00 um.
- A 30 um band of top rows under the lanes holds the TDC port buffers, and the top strip of 287 um runs along the north.
- The map macro is flush north at the east end beside the controller and the mirror pins, and the queue is flush north near the middle by the ``pt_`` pins. Both face their pins south.
- In a lane the four SRAMs form a column on the west side. A0 (MX, pins up) sits under A1 (R0, pins down) with a 120 um channel between them for buffer A's read capture, select, forwarding, increment and write drive, each bit's pins aligned across the channel. Pair B repeats this above, with A1 and B0 back to back. The column is about 1,140 um tall.
- The input stage lies in a band along the south of the lane. The tracker, ring segment, return port, kept peaks, divider and north pins lie in a band along the north. The east strip of 274 um holds only what scales with W: sweep path, filter and peak compares.

Lane area. The four macros take 4 x 685.5 x 219.8 = 602,700 um2 of the first plan's 1,340,000 um2 lane, and at 62% of the rest, less halos, that plan held about 0.44 mm2 of cells. The planned size is the measured one. In the release run of 2026-12-21 03:36 (commit cb4e018) a lane has 20,801 logic cells (buffers and ties aside) and the top's own logic 15,067, so the four lanes and the top hold 98,271 at W = 4, the top of its range. That is about a quarter under the estimate of 130,000 (27,000 a lane and 22,000 in the top). Trial synthesis, counting every cell, was 21% under for the same reason (run record "Trial synthesis and the sweep width"): the estimate assumed a heavier filter, while the design's filter builds its products from the differences between successive coefficients, so the logic that scales with W is smaller. No logic was added to reach the estimate, and the lane's width follows from its own netlist. As placed, with the clock tree, repair buffers and ties, the routed layouts hold 26,097 cells a lane and 20,053 in the top, 124,441 in all (the sign-off at commit e2ac188 of the lane from 2026-12-21 06:47 and the top from 06:55, which repeated the release run's figures).

Lane width. The floorplan script derived it from the synthesized lane netlist up to release 1.1, and now holds it at the result, 971.04 um. The netlist has 368,661 um2 of cells with scan flops, which filled the first plan's 999.84 um wide lane to 58.25% of its 632,942 um2 of free area. At 62% the lane needs 594,615 um2. Only the strip and the south and north bands reach the east edge, so each micron of width moves the free area by the core's height of 1,330.56 um, and the lane narrows by 38,327 / 1,330.56 = 28.8 um to 971.04 um on the 0.48 um site grid. It starts at 62.00%, and the floorplan check holds that to half a point. The lane's netlist is unchanged in release 2.0, so the fixed outline still starts it at 62.00%.

Regions (R9). The 28.8 um can only come out of the east strip and the east ends of the two bands, because the macro column, its pair channels and the south band have fixed heights and the column's width is the macros'. The pair channels keep 120 um, the width that the first global route routed without overflow at their pin rows, and the south band keeps its eight rows under the TDC pins. The strip and the north band split the remaining area so that both plan at the same utilization:

==============  =================  =================
Region          First plan         Freeze outline
==============  =================  =================
South band      13.1%              13.5%
Channel A       43.0%              43.0%
Channel B       43.1%              43.1%
East strip      64.4%              69.8%
North band      64.5%              69.8%
Lane            58.25%             62.00%
==============  =================  =================

The regions are not fences. The placer spreads the strip's logic into the east ends of the channels and the south band, which are light in the plan, so the channels, the strip and the north band placed at 67 to 69% and the south band at 47% (run record "Placement at the freeze outline", with the congestion by region).

Pins. ``tdc_*`` on the lane's south edge and everything else on its north edge. At the top: ``tdcN_*`` south under lane N, ``mir_*`` east, ``pt_*`` north by the queue, ring, clock, reset, scan and ``test_mode`` west.

Spare cells
-----------

Both levels carry clusters of spare cells, so that the next change can be made in the metal layers alone. A cluster holds 14 logic cells in two rows of 41.28 um:

=========================  =====  ==============================================
Master                     Count  Inputs held by
=========================  =====  ==============================================
``sg13g2_sdfrbpq_1``       2      D by ``low_0``, RESET_B by ``high``
``sg13g2_nand2_2``         2      ``low_1``
``sg13g2_nor2_2``          2      ``low_1``
``sg13g2_a21oi_2``         1      ``low_2``
``sg13g2_o21ai_1``         1      ``low_2``
``sg13g2_dlygate4sd3_1``   1      ``low_2``
``sg13g2_mux2_2``          1      ``low_3``
``sg13g2_xor2_1``          1      ``low_3``
``sg13g2_buf_4``           1      ``low_3``
``sg13g2_inv_2``           2      ``low_3``
``sg13g2_tielo``           4      drives ``low_0`` to ``low_3``
``sg13g2_tiehi``           1      drives ``high``
=========================  =====  ==============================================

- Names are ``spare_<nn>_<cell>_<i>``, with ``nn`` the cluster's number at its level, ``cell`` the master without the kit's prefix and ``i`` the copy within the cluster (``spare_07_nand2_2_1``). The tie nets are ``spare_<nn>_low_<k>`` and ``spare_<nn>_high``. A lane's spares belong to the lane's one layout, so an ECO that uses one changes all four lanes alike.
- Every gate input is tied low and every gate output is left open. Each tie sits among the pins that it holds, with at most eight loads, the kit's fanout limit. A cluster takes 310.3 um2, 36.3 um2 of it in ties.
- The flops take ``core_clk`` as sinks of the tree and ``scan_en`` on their scan enable, and are stitched into the level's chains by location. A spare flop is never the last flop of a chain, since its data is tied low and the chain's ``scan_out`` would then be constant in functional mode. Scan shift tests the spare flops with the rest.
- The spare flops add branches and a level to the lane's tree, about 0.1 ns on every sink. The trunk of the lane's core-clock tree therefore takes a minimum drive of eight after the tree is built, which keeps the lane's latency at that of release 1.1. The top's core clock has a trunk of its own since release 3.0 (Core clock at the top).
- The clusters lie on a staggered grid over the standard-cell regions, one for each 40,000 um2 of a region's free area, in rows that are offset by a quarter of the pitch from each other. A pair channel takes exactly one. A lane has 15: one in the south band, one in each pair channel, eight in the east strip, one at the strip's north end and three in the north band. The top has 22 in its strip and none in the TDC band or the channels, which would pull a branch of the top's tree 1,340 um south.
- The floorplan's last step inserts them, after the rows are cut around the macros and before the power grid and global placement, at the grid's sites, fixed. Gates and ties carry a don't-touch from the start. The flops take theirs once the tree has joined them, because the tree and the scan stitch reconnect their clock, scan enable and scan input.
- The 15 clusters take 4,654 um2 of a lane, 0.78 points of its 594,622 um2 of free area, beside the logic's 62.00%. The 22 of the top take 6,826 um2.
- A metal-only change takes its gates from the spares. A used spare leaves its ties and loses its don't-touch; a used flop keeps its clock, scan input, scan enable and place, and its Q still feeds the next scan input. Ties stay in place, with or without loads. A spare flop that an SDC chooses as a reference register may be used: a metal-only change keeps a used spare's clock pin and clock net, so its clock arrival and the port budgets do not move. The spare report reads the marks from each level's layout database, since the DEF does not carry them.

A metal-only ECO uses a spare by cutting its inputs from the tie net and joining them to the new logic, and by joining its output to the loads. A spare flop changes only its D and Q nets, and its scan connection stays. Long new nets into a spare's inputs are protected from antenna damage by a jump to a higher layer, since no diode can be added in the metal layers. The procedures of release 1.1's ECO stage stay as the project's ECO library: ``flow/eco_procs.tcl`` (lookups that check a cell's master and inputs before an edit, new nets and cells, flops on a neighbour's clock leaf), ``flow/eco_session.tcl`` (the session's start), ``flow/eco_report.tcl`` and ``flow/eco_paths.py`` (slack of the touched endpoints before and after). A metal-only change adds no cell, so it takes spares by name instead of ``eco_make``, and its sign-off keeps ``base_layers`` in the ``[frozen]`` table.

Core clock at the top
---------------------

Since release 3.0 the top's ``core_clk`` runs on a trunk that the floorplan script places from the lanes' clock pins, and the tree builder makes only the trees below it. Each lane's clock pin is the 16th pin of the west group on its north edge, 49.92 um from the lane's west side, so the four taps lie one lane pitch apart at x = 70.08, 1,080.96, 2,091.84 and 3,102.72 um, just above the lanes' north edge.

- Every stage is a single ``sg13g2_inv_16``, and every tap sees four of them and the same wire. A repeater halfway from the west pin drives the split at the taps' centre (x = 1,586.40 um), whose two inverters feed an arm each. A repeater in the middle of each arm drives the quarter point between two taps (x = 575.52 and 2,597.28 um), where one inverter feeds each tap. No trunk net is longer than 1 mm.
- The trunk's nets run on Metal5, south of the SRAMs, with a rule of double width and double spacing, and reach their pins through Metal4. TopMetal1 carries the top's supply straps across the strip and takes no trunk. The trunk's cells are placed, fixed and kept from repair before global placement, and its nets are routed before the signal nets.
- Each lane's clock pin hangs below a stage of two fixed ``sg13g2_buf_2`` beside its tap, about 0.26 ns at slow in the tree's estimate. Release 3.0's lane, which was release 2.1's, put its port registers 1.81 to 1.84 ns below its clock pin, and its pins sat on the taps themselves. Release 3.1's lane puts them 1.48 ns below the pin (its slow view, at the rules' capacitance), so with the pins on the taps its port registers came 0.24 to 0.32 ns ahead of the top registers that face them; the stage brings them back within 0.1 ns. The nets from the tap through the stage to the lane's pin are trunk nets, with the trunk's rule and layer. The lane keeps its own tree and trunk drive.
- Behind each tap a delay stage of fixed cells (two ``dlygate4sd3_1`` and a ``buf_16``) drives the leaf net of its quarter of the strip, split halfway between the taps. Every core-clock register of the quarter hangs on that net in a tree of the tree builder's own. The stage places the top's mean arrival near release 1.1's 2.647 ns.
- The SRAMs' clock pins take a shorter stage (one ``dlygate4sd3_1``) from the tap of their quarter, which clocks them about 1.0 ns ahead of the registers, as their read paths need.
- The ring clock's mux takes ``core_clk`` in test mode from a buffer on the leaf stage of its quarter, one cell before the leaf net, and the shadow registers' clock gate hangs on the ring tree's root. Shift-mode hold is repaired once against the shift constraints, and those cells are kept from later repairs.
- A metal-only change keeps the trunk's wires and its Metal5 spacing. The SDCs' reference register may be a spare flop: a metal change keeps a used spare's clock pin and clock net, so its arrival and the port budgets do not move.

Timing plan
-----------

=========================  ==============================================================================
Path                       Plan
=========================  ==============================================================================
SRAM reads                 a flop at every DOUT pin; SRAM clocks early
Bin increment              capture, select, +1 and write in one cycle across a channel with aligned pins
Mirror feedback            5.0 ns input delay leaves 2.46 ns after uncertainty: registered at the east pins
Confidence words           up to 3.6 mm from lane 0 to the controller, in two hops on Metal5 and Metal3
Sweep data                 64 bits a cycle, registered at the DOUT pins and at the channel's east end
Point stream               3.85 ns in and out, registered at the north pins
Register ring              22.5 ns (45% of 50 ns) in and out, on ring_clk
=========================  ==============================================================================

Power
-----

- Lane: Metal1 rails, Metal5 straps crossing the SRAMs' Metal4 supply pins, and TopMetal1 straps as the lane's supply pins. Signals stay on Metal1 to Metal5.
- Top: TopMetal2 straps across the die, joined to the lanes' TopMetal1 straps. Signals use up to TopMetal1.
- Static IR drop is budgeted at 1.5% inside a lane and 1.5% in the top, 3% per rail in all, since the drops of the two levels add. The nets are VDD and VSS, with the SRAMs' VDDARRAY on VDD.

Verification
------------

Each level has a self-checking testbench of its own, and its sign-off runs it on the RTL, on the synthesized netlist and on the final netlist. A bench has at most twelve runs that take under 40 s together, stops on a watchdog, and judges no output before the power-on reset has acted.

- ``hst_tb`` drives ``hst_top`` from the programs in tests/cases, for which the reference model gives the expected mirror commands, points and ring captures. It is the top's bench.
- ``hst_lane_tb`` drives one ``hst_lane`` at its own ports and carries its own model of the lane: counts, the two tracked peaks, confidence words, the matched filter, the peak finder and the fractions. It is the lane's bench.

Choice of the lane's bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane is tested at its own ports rather than where it stands in the top, because several of its behaviours cannot be seen at the top's ports. The controller never releases a busy lane, the top reads no bin field of a confidence word, ``released_total`` is written at every swap before a return uses it, and the first stamp counted after the clear is not tied to a cycle there. With the top's bench the lane caught 22 of 30 mutants over all modules (73.3%, under the 85% that binds at a release) and 18 of 20 in control logic (the lane run of 2026-12-20 23:51). With ``hst_lane_tb`` it catches 27 of 30 and 19 of 20 (the run of 2026-12-21 02:31). The top's bench still runs all four lanes inside the top.

The lane's bench has these runs, each with ``core_clk`` at 7.692 ns:

==========================================  ====================================================================================================
Run                                         Stimulus
==========================================  ====================================================================================================
``+test=workload``                          A stamp every cycle, a marker every 150 cycles and a release every seven shots, with one cell of 40
                                            shots. Returns are taken on half of the cycles. Its activity gives the lane's power.
``+test=sequence +seed=1``                  Graded, sparse and edge targets, a release while busy, settling shots, thresholds through the ring,
                                            a frame during a sweep, core resets in a sweep and across a frame.
``+test=sequence +seed=2``                  The same from random register values.
``+test=reset_core``                        The core reset cases below.
``+test=reset_core +seed=3 +ring_ns=100``   The same with ``ring_clk`` at 100 ns.
``+test=reset_ring``                        The ring reset cases below.
==========================================  ====================================================================================================

Every run checks each confidence word in its cycle, each return with its fraction, amplitude and total, ``sweep_busy`` in every cycle, and the threshold read by each ring capture. The ring clock is asynchronous, so one run takes it at 100 ns. The core's first reload request after a core reset then reaches a ring side that is still settling, is dropped, and must be sent again before the threshold comes back.

Resets
~~~~~~

A domain's logic acts from the third rising edge of its clock that samples its reset high. The lane's bench models that edge exactly for the core reset, and starts a frame on it for the ring reset.

=============================  ==============================================================  ==============================================================
Case                           Lane bench: run and check                                       Top bench: run and check
=============================  ==============================================================  ==============================================================
Core reset alone               ``reset_core``, lane idle. A frame after the reset captures     ``reset_core``: frames shift through a core reset of 3,000
                               the threshold set before it, and the first release after the    cycles. Ring captures, mirror commands and points against the
                               clear gives the returns of that threshold, reloaded without a   model, with the configuration reloaded.
                               frame.
Core reset in mid-traffic      ``reset_core``: stamps every cycle, a word in flight, a return  ``reset_core`` (in a sweep, in a shot, and while every lane
                               held by ``ret_ready`` low, a frame across the reset.            counts a stamp a cycle) and ``restart``: ``mir_cmd_valid`` and
                               ``conf_valid`` and ``ret_valid`` low in reset, return outputs   ``pt_tvalid`` low in reset, then every command and point
                               zero after it, no word or return that the model does not        against the model.
                               expect, the frame's threshold in force after the clear. Also
                               ``sequence``, a reset in a sweep.
Core reset, first cycle after  ``reset_core``: stamps and markers at the two edges still in    ``reset_core``: the mirror position changes at the first
                               reset and at the first acting edge, with a release there.       acting edge after three resets, and every lane has a stamp
                               Words come exactly from the markers at the first acting edge    there after the fourth. Commands and points against the model.
                               on, with zero counts and tags from 0, and the release is
                               ignored during the clear.
Ring reset alone               ``reset_ring``, lane idle. ``ring_sdo`` low and a frame         ``reset_ring``, and the ring reset of ``reset_core``:
                               ignored in reset. The first release after it gives the returns  ``ring_sdo`` low in reset, reset values in a later capture,
                               of the threshold set before it, and a later frame captures      commands and points of the kept configuration against the
                               4,096.                                                          model.
Ring reset in mid-traffic      ``reset_ring``: a frame cut by the reset after 12 shifts,       ``reset_ring``: ring resets in traffic after one, two and
                               during a sweep with stamps every cycle. The sweep's returns     three frames. Commands and points against the model.
                               and the next cell's keep the threshold from before, and every
                               word comes in its cycle.
Ring reset, first cycle after  ``reset_ring``: a frame captured at the first acting ring       ``reset_ring``: a frame captured at the first acting ring edge
                               edge, with stamps every cycle. The capture reads 4,096 and the  after each of three resets, compared with the model's capture.
                               frame's threshold is in force for the next release.
=============================  ==============================================================  ==============================================================

Mutants
~~~~~~~

The lane's four surviving mutants stand with their reasons in runs/bench-release.rst. They were judged by reasoning and by runs from random register values, and none was proved. Three leave a register without its reset or an idle channel's clock gate open, which no output shows, because the gates stay open in reset and an idle channel is written again before use. The fourth only brings the reload after a core reset forward, inside the time that the interface allows.
