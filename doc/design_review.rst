Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, working concrete cases through it. Findings R1 to R11 came from that round. Q1 to Q5 came from a second reading of the plan against the requirements, E1 to E5 from the review of the release 1.1 change, S1 to S7 from the review of the release 2.0 plan, M1 to M5 from the review of the release 2.1 plan, T1 to T5 from the review of the release 3.0 plan, and U1 to U8 are faults of release 3.0 at its ports, in its resets and in its CI gate, found after that release, with their fixes in release 3.1. Each row gives the failing case, its severity, the fix, and the bench run (``+test=NAME``) or layout run that covers it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stamp sampled two cycles before the swap is written after the tracker was cleared, so the next cell's words carry the old cell's peak, and its write meets the sweep's clear.
     - serious
     - A swap marker travels down the pipeline behind the last pre-swap stamp. The tracker clears when it leaves T and the sweep's first read waits until it has passed M.
     - ``release``
   * - R2
     - Stamps to bins 1,000 and 1,001 two cycles apart: the second read meets the first write on the same row, so the whole word is undefined, and forwarding on the half passed nothing.
     - serious
     - Forward on row and bank with whole merged words from the last two writes. Simulation uses the project's own two-port model that returns X on a same-row read and write.
     - ``same_bin``, ``limits``
   * - R3
     - Returns reach the top about 580 cycles after the release, when the mirror and the lanes' totals belong to the next cell.
     - serious
     - The top latches the released cell's position, and the lanes send the released buffer's stamp total with each return.
     - ``points``
   * - R4
     - 60 ambient stamps a shot for 10 shots give a floor of 600 / 2,048 = 0 as a whole number, so any peak passes any SNR threshold. A 27-bit total also wrapped.
     - serious
     - The controller compares peak 1 x 2^15 with snr_thr x total (threshold in 1/16), and the total saturates.
     - ``lowlight``, ``limits``
   * - R5
     - A region change in the cycle that a ring map write wins the port gives no lookup, so the dwell uses the old entry. A write to the current region never reached the kept entry.
     - moderate
     - The kept entry holds its region index. A lookup runs whenever it differs or a write hits it, lookups go first, and ring accesses wait in a request register.
     - ``ring``: map writes and reads whose request meets a lookup start in its first cycle, in the cycle before and in the cycle after, each read back at the ring
   * - R6
     - After power-up or a core reset in mid-sweep the first stamp reads an undefined word, and uncleared rows return another cell's counts.
     - serious
     - Every core reset is followed by a 512-cycle clear of all banks with ``sweep_busy`` high. The controller stays disabled until the ring enables it.
     - ``reset_core``, ``restart``
   * - R7
     - A ring reset alone after one transfer drops the toggle and the core loads the ring's defaults. A core reset alone after two transfers is never reloaded.
     - serious
     - Each domain sees the other's reset through a synchronizer and tracks the toggle without loading while it lasts. After a core reset the core requests a reload.
     - ``reset_core``, ``reset_ring``
   * - R8
     - The next shot's stamps arrive right after the deciding marker, are split between the buffers, and the smeared shot is counted in the new cell.
     - serious
     - Stamps are discarded from the release to each lane's next marker, which gives no word, and the controller does not count that shot.
     - ``release``
   * - R9
     - The 290 um east strip gets two thirds of 27,000 cells: 78% before tree and repair against 44% elsewhere in the lane.
     - serious
     - Regions get their own utilization from the trial netlist's area by unit, and logic that does not scale with W moves to the north band.
     - lane placement on the first plan and at the freeze outline, floorplan check
   * - R10
     - Two cells with minimum shots of 1: the second is ready about 134 cycles after the first release while the sweep runs about 600, so a normal release waits and breaks the 14-cycle loop.
     - serious
     - A release is allowed only 2,048 / W + 111 cycles after the previous one and at minimum shots, and decisions come only at shot ends.
     - ``dwell`` (cells exactly at the bound, one a cycle short)
   * - R11
     - With a 40 um halo an 80 um pair channel kept no rows, and the strip under the map kept three.
     - moderate
     - 120 um pair channels, narrow halos on plain sides, the pin-side keep-out set at the first global route, and the map's port logic beside the map.
     - lane and top global route

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - After power-up the core's reload request leaves its toggle at 1. A ring reset alone then returns the ring's reference to 0, it takes the old request as new and answers with its defaults. With an even count the test passes.
     - serious
     - After its own reset each receiver takes the settled synchronized toggle as its reference without acting on it.
     - ``reset_ring`` (ring reset alone after one, two and three transfers)
   * - Q2
     - A core reset alone with the mirror in region 0: the kept index resets to 0, equals the current region, and no lookup runs, so the cell uses the reset entry.
     - serious
     - The kept entry has a valid bit that a core reset clears. A lookup runs while it is clear, and no release is decided until it is set.
     - ``reset_core`` (mirror in region 0)
   * - Q3
     - A core reset asserted 0.3 ns after the map samples a write clears its address and data inside the SRAM's hold window and damages a row that is used again.
     - moderate
     - The map's request and port registers take a synchronous reset from a core reset synchronized at assertion and release.
     - by construction; RTL simulation has no hold window, and static timing does not check a reset's assertion against SRAM hold
   * - Q4
     - The unit of peak separation (counts or bins) and the four-lane combine (all or any) were open, and each reading gives another release.
     - moderate
     - Separation is peak 1 - peak 2 in counts, passing at equality. A release needs ``lanes_needed`` confident lanes (ring register, 4 after reset).
     - ``dwell``, ``limits``
   * - Q5
     - A lane that ends its shot after the timeout counts its settling shot while the mirror moves, and its late word is taken as a new shot.
     - serious
     - Words carry a tag of buffer and shot number, and the controller drops a word whose tag is not the expected one. With the release each lane gets the deciding shot's number, and a lane that has not ended that shot discards through one more marker.
     - ``release``, ``restart`` (shot numbers 2 and 3)

Release 1.1 change
------------------

Findings E1 to E5 concern the empty point of release 1.1. The common release cases, a full queue with ``pt_tready`` low, the place of ``pt_tlast``, two releases close together, the flop count and the queue macro's DOUT timing held. Each finding was checked against the RTL of release 1.0 before the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Release N-1 ends with point P and release N has no return. The pending register still holds P's word after its flush, so pushing the empty word in the cycle that lane 3's last transfer resolves needs a 61-bit select at the queue's input with a fanout of 61, about 75 cells with buffers, far over the ECO's cell budget.
     - serious
     - The empty word loads the pending register like a point, with lane and index forced to zero, and the flush of release 1.0 pushes it a cycle later. Range and intensity resolve to zero, since the lane sends bin, fraction and amplitude as zero with ``ret_none``.
     - top bench of release 1.1, ``+test=release``: a release with no return right after one that ends on lane 3, index 2, with nonzero range and intensity; every field of the empty point is compared
   * - E2
     - A new flop drives its chain neighbour's scan input from a clock leaf about 0.15 ns earlier than the neighbour's, so shift hold fails at fast. The reservation term also lengthens the path from ``turn`` to ``ret_ready``, logic that gave the top's tightest path before the flow's repair took a setup margin of 0.2 ns.
     - moderate
     - New flops hang on their neighbours' ``core_clk`` leaf buffer. The ECO stage repairs setup and hold on every new and touched endpoint in both modes at slow and fast with the flow's margins, and writes its results only when those paths meet timing.
     - the ECO's run record (runs/eco-empty-point.rst), with the touched paths before and after, and the sign-off of the ECO top (``hst_top_eco``)
   * - E3
     - SRAM bit 61 and ``pt_tdata[61]`` are driven by tie cells in release 1.0. Removing them fails the frozen placement check, which allows no cell of the starting database to go, and dropping the clock tree from the frozen table leaves the existing tree unchecked.
     - moderate
     - Placement and clock tree stay frozen. Only the new flops and the freed ties stand under ``except``, each with its reason.
     - the frozen check in the sign-off of the ECO top (``hst_top_eco``), and the ECO's run record
   * - E4
     - Lane 3's last ``ret_none`` transfer is taken at edge T and a core reset asserts at T+2. The point path and the queue clear and no empty point appears, although the plan said it was never dropped.
     - moderate
     - The interface states that a core reset loses the empty point with every other point in flight, as in release 1.0.
     - top bench, ``+test=reset_core`` (both seeds): eight core resets, each placed inside a window of its own release. Every window edge counts back from the edge that would first sample the release's first point, which the bench takes from a probe release of the same kind run just before the reset, through the point path's depths (push to port 5 cycles, a transfer to the push of the point held before it 4, lane 3's final transfer to the empty point's push 5), so a change of the lanes' sweep moves every window with the point. Resets fall between lane 3's last transfer and the push, after the push, before lane 3's transfer and while lane 0's returns are on the way. No point may appear, and the releases after each clear give correct points. A reset outside its window fails the run and names the edge it crossed, as ``make reset-window-bad`` shows with every reset moved one cycle either way, each way across an edge at a lane's transfer and one on the queue's side (run of 2026-12-22 01:03). The three depths are measured on every event of every run by ``make point-depths`` against the generator's own values, and ``make point-depths-bad`` fails with each expected one cycle longer (runs of 2026-12-22 14:34)
   * - E5
     - With ``release_has_point`` stuck at 0 and returns only in lane 0, lane 3's last transfer reserves a slot that the last-point stage never uses. One slot is lost a release, and the queue deadlocks after 256 such releases while every port check passes.
     - moderate
     - No change to the design. The two stages stay separate, and the bench measures the queue's exact capacity where a lost slot would show.
     - top bench, ``+test=points``: with ``pt_tready`` low, 258 points (256 in the queue and two in the output stage) go in without holding a lane right after a release with returns only in lane 0, and again after one with returns only in lanes 1 and 2. The top's sign-off plants the flag stuck at 0 as a fault (``release_has_point_stuck_low``), and this run must fail on it.

Release 2.0 plan
----------------

Findings S1 to S7 concern the spare cells and the new base layer of release 2.0. Each was worked through the plan before the flow was written, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare clusters in the TDC band put about 20 spare flops at the south edge, 1,340 um from every other top sink through the channels' keep-outs. The tree either delays every top sink, and the top's worst setup path (+0.167 ns on ``scan_in[3]``) counts from the mean arrival, or leaves the band skewed with hold repair on every scan link to it. The chip balances against the published mean arrival of 2.647 ns, so the block would no longer drop in.
     - serious
     - No cluster in the TDC band or the channels. The top's mean ``core_clk`` arrival over its own registers at slow is a release figure, held within 0.1 ns of 2.647 ns.
     - ``make clock-arrival`` in the release run, which fails beyond the bound (shown failing on the placed top without its tree, ``make clock-mean-bad``). The first release run of 2.0 (2026-12-21 15:37) gave 2.894 ns, since the spare flops inside each level also lengthen the trees; with the clock trunk's drive raised, the second run (17:59) and the release run (20:10) gave 2.742 ns (runs/release-2.0.rst)
   * - S2
     - 24 clusters of about 310 um2 add 1.25 points to a lane that placed at 67.1%, so 68.35% against the floorplan check's 68.2% (62% x 1.10), and pair channel A also goes over. The outline is frozen, and one cluster per 40,000 um2 of the lane's 594,615 um2 of free area is 15, not 24.
     - moderate
     - 15 clusters a lane, exactly one in each pair channel. The spares' area is stated beside the logic's 62.00% as a term of its own.
     - the floorplan check on the placed lane with its spares (67.9% against 68.2%), and the spare report at each level
   * - S3
     - Spare flops are registers that neither the RTL nor the synthesized netlist contains, and how the sign-off's equivalence pairs them was not known.
     - moderate
     - A layout of each level with spares goes through the sign-off's equivalence, structure and scan-related checks before closure.
     - the ``--only`` trial recorded in the run record of the spare cells (2026-12-21 15:06 and 15:08): both levels passed, and the spare flops stand outside every compared cone
   * - S4
     - Global placement's buffer removal and the repair steps can delete or resize the unloaded spare buffers and delay cells.
     - moderate
     - Spares carry a don't-touch, and the spare report counts them by master in the final layout.
     - the spare report on the final layout of each level (every release run of 2.0): every cluster complete, by master as planned
   * - S5
     - A spare flop at the end of a chain has its data tied low, so its scan output is constant in functional mode and the structure check's constant-output rule can flag it.
     - moderate
     - A spare flop is never a chain's last flop. The scan stitch moves a design flop to the end, and stops the flow if a chain still ends on a spare.
     - the scan shift check through all 20 chains and the sign-off's structure check, both passing in the release run of 2.0
   * - S6
     - The top's floorplan reads the lane's abstract, so a start for the drop-in ``[frozen]`` check needs release 1.1's lane laid out as well.
     - low
     - ``make frozen-start`` builds the start from release 1.1's commit: the routed lane, and the top through its floorplan.
     - the ``[frozen]`` items (ports, pins, pin order, outline) in the sign-off of both levels, passing in the release run of 2.0
   * - S7
     - The lanes' clock-pin aim of 0.12 ns late rests on one measured layout. Lane 1 sits at +0.083 ns of the 0.1 ns bound, and a new layout may move it past.
     - low
     - The aim is checked again on the new layout.
     - ``make clock-arrival`` in the release run. In the first release run of 2.0 lanes 0 and 1 came 0.122 and 0.113 ns early at slow; in the second run (17:59) and the release run (20:10) the offsets were -0.027, -0.020, +0.091 and +0.094 ns (runs/release-2.0.rst)

Release 2.1 plan
----------------

Findings M1 to M5 concern the forced-release flag of release 2.1 and its metal-only ECO on the spare cells of the routed 2.0 top. Each was worked through the plan before the patches and the stage were written, and the plan was changed or made explicit for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The ``[frozen]`` start is 2.0 rebuilt from main in the same build. A tool update, another thread count or a later flow change moves one cell or fill shape, ``base_layers`` still passes against the rebuild, and the 2.1 metal masks fit base layers that were never made.
     - serious
     - The base layers of release 2.0 (each level's cells with their places, the fill and a digest of each GDS layer) are recorded once from the release build of commit ba2dd65 and committed with their generator (``flow/base_layers/``). The ECO stage stops unless the rebuilt 2.0 top matches the record on every layer, and the list of changed masks is taken against it.
     - the start check at the head of every ECO stage run; ``make eco-layout-bad``, where a start with one cell moved by a site stops the stage before any edit; ``make base-layers-bad`` (runs/base-layers.rst)
   * - M2
     - A release held for ``sweep_busy`` at a confident shot and fired at a later shot with k < ``lanes_needed`` would be marked forced without reaching ``max_shots``.
     - low
     - No change to the logic. The controller decides afresh at every shot end, and a held shot carries nothing to the next, so the flag is that of the deciding shot alone.
     - ``+test=points``: a confident shot contended at shots 9 to 11, held at shots 12 and 13 with k = 1, then released forced at shot 14, and the reverse with k = 0 then k = 4; every point checked against the model
   * - M3
     - A stage that reads an earlier stage's flag without a bit of its own, on the strength of a bench assertion, takes the next release's flag while the last point of the release before is still in the resolve stages.
     - moderate
     - Every point path stage and every queue stage has its own flag bit with that stage's enable.
     - ``+test=points`` with the queue full, forced and confident releases side by side in both fill phases; the ECO netlist's equivalence to the patched RTL. Working the case through the RTL showed that the next release latches 7 cycles after lane 3's last transfer and the release before pushes its last point 5 cycles after it, so a fault that reads an earlier point path stage's flag does not show at the ports. Such faults are not listed; the faults of the ECO read the controller's release register instead
   * - M4
     - In 2.0 the sign-off's equivalence set the spare flops aside. In 2.1 a used spare keeps its ``spare_`` name while the patched RTL names ``released_forced`` and the queue's registers, so the proof may find no partner and fail, or treat the flag's state as free.
     - moderate
     - The mapping table names each used spare's register in the patched RTL. On the first ECO database the sign-off's equivalence, structure and scan-related checks run with ``--only``, and the record shows how the used spares are paired and the unused ones set aside.
     - the ``--only`` trial of 2026-12-21 23:16 (runs/eco-forced-flag.rst): ``equiv`` and ``rtl`` proved 2,551 of 2,551 registers, the 2,540 of 2.0 and the 11 new ones; the ECO top's sign-off and ``make equivalence-final-hst_top_eco``
   * - M5
     - The plan reused flops kept with a tied input along the whole bit-62 path and offered an equal nand pair for a select. Only a flop with a tied input may be reused, the read capture, second entry and head have none in 2.0, and a 2:1 select from nand gates needs three ``nand2_2`` and an inverter, more than one cluster holds.
     - low
     - 12 flops and 9 selects. Only the port register of stored bit 62, tied low in 2.0, is rewired; the other 11 flops are spares. A select without a ``mux2_2`` within 250 um of its flop is built from a ``nand2_2``, an ``o21ai_1`` and an ``inv_2`` of one nearer cluster.
     - the mapping table by cluster in runs/eco-forced-flag.rst, and the spare report's used and free counts on the ECO top

Release 3.0 plan
----------------

Findings T1 to T5 concern the top's next base layer, with the forced-release flag in the RTL and a designed core-clock trunk. Each was worked through the plan before the trunk was laid out.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan ran the trunk east to west on TopMetal1, which is vertical in the kit and carries the top's supply straps (2.2 um, 75.6 um pitch), so the trunk would cross about 42 straps on its own layer.
     - high
     - The trunk runs on Metal5 with a rule of double width and double spacing, south of the SRAMs, and reaches its cells' pins through Metal4. A later metal ECO holds the trunk's wires and keeps its own wires off Metal5 within that spacing.
     - the sign-off's routing and DRC checks; the trunk report's lengths by layer and its check that no other net's wire lies within the rule's spacing (runs/trunk-design-3.0.rst)
   * - T2
     - With ``buf_16`` stages the taps come at 0.80 ns or later, and the plan's fallback released late lanes.
     - high
     - Single ``inv_16`` stages, four to each tap. Late lanes are never released. The taps came at 0.73 to 0.74 ns in the sign-off's extraction, later than the plan's 0.42 to 0.54 ns, and the lanes' pins sit on the taps.
     - the trunk report's tap arrivals and the clock arrival check's lane offsets in the release run
   * - T3
     - The lanes' clock pins lie 49.92 um from each lane's west side, so a split at the strip's centre gives unequal arms, and a split at the taps' centre gives arms of 1,010.88 um, over the 1 mm bound.
     - medium
     - The split stands at x = 1,586.40 um, the taps' centre, which the floorplan script derives from the lanes' pins, with a repeater in the middle of each arm and a split at each quarter point.
     - the trunk report: every trunk net under 1 mm of routed wire, and the taps' arrivals at their drivers
   * - T4
     - Dropping the trunk-drive hook at both levels moves the lane's port registers by about 0.13 ns and changes its cells, so the lane's ``[frozen]`` ``base_layers`` and ``clock_tree`` fail.
     - medium
     - Only the top drops the trunk-drive and lane-step hooks; the lane keeps its tree and its drive of eight, keyed on the level's settings.
     - the lane's ``[frozen]`` items against the lane of release 2.1 in the sign-off, and the lane's views compared with release 2.1's file by file
   * - T5
     - ``signoff/hst_top.toml`` still allowed ``pt_tdata[62]`` as a constant output, so a netlist with bit 62 tied would pass the structure check.
     - low
     - The top's sign-off allows only ``pt_tdata[63]``, and carries the flag's seven faults.
     - the sign-off's structure check, and its faults, each caught by the bench

Release 3.1 change
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - A core reset released so that lanes 0 and 1 sample their marker in reset and lanes 2 and 3 an edge after it: every later shot closes at the timeout without lanes 0 and 1 and nothing is released until max_shots. A missing marker, or one lane leaving reset an edge before another, leaves a lane one shot behind the same way until the next core reset.
     - serious
     - The controller sends its next shot number to every lane, and each decision brings a lane's count into step: a lane that gave a word since the last decision takes the new number, one that did not the decided shot's, so a late marker is still dropped. The settling rule tests the same flag.
     - ``reset_core``, ``release``, ``dwell``, ``same_bin``; the lane bench's ``shots``; ``make partition-reset``
   * - U2
     - After a core reset with the mirror moving, the map looks up region 0 for position 0 and the controller releases on its entry with no settled position.
     - serious
     - A lookup needs a position sampled settled since the core reset.
     - ``reset_core``
   * - U3
     - A map write to the region in use, or a settle in a new region, just before a decision: the decision finds no valid entry and holds, where the old and the new entry both release. A write while a shot's words are taken tests the lanes against two entries.
     - medium
     - The controller keeps the last whole entry until the next has been read, and the entry in force changes only while no word is in the controller.
     - ``ring``: the settle d = 0 to 12 edges and the map write d = 4 to 14 edges before a decision
   * - U4
     - A core reset clears the last read's data, so map_data captures 0.
     - medium
     - The read data is cleared only while both resets are asserted.
     - ``ring``, ``restart``, ``reset_core``
   * - U5
     - A ring reset in the core cycle of a load clears the shadow while the core's guard, cleared through another synchronizer, may still be high, so the core can load part of the reset values or write a torn map row.
     - medium
     - The ring side changes the shadow, its update flag and the toggle at the ring edge after ring_live falls, and the core clears its guard at a core edge from its synchronized ring_live, a ring cycle earlier. The held status word keeps its value through a core reset.
     - ``make ring-reset-order``
   * - U6
     - CI's flow gate read no router DRC report and timed hold at the slow corner only.
     - medium
     - The gate reads each level's report, which must parse whole, and times setup and hold at both corners.
     - ``make check-flow``, ``check-flow-drc-bad``, ``check-flow-hold-bad``
   * - U7
     - The changed lane netlist moved the north band's end, and with it 167 of the lane's pins and one spare cluster, so the drop-in check and the spare report's places failed.
     - medium
     - The north pin groups and the spare clusters are laid over the band as it ended at RTL freeze.
     - the lane's ``[frozen]`` pins and pin order in the sign-off; the spare report's places against release 2.0's record
   * - U8
     - After the first layout of the changed RTL, a repair at global routing sped up a scan input's path around the shift-mode hold buffers (hold -0.080 ns at slow in shift mode at the top), and two nets in the lane reached 344 fF against 300 fF at sign-off's slow corner.
     - medium
     - Shift-mode hold is repaired again on the global routes, and capacitance is repaired with a margin of 25% for the slow corner's RC and the detailed routes.
     - the sign-off's slack and electrical checks at both levels

Release 3.2 change
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Release 3.1's lane puts its port registers 1.48 ns below its clock pin at slow, where release 2.1's lane took 1.81 to 1.84 ns, and the top's trunk still put the lanes' clock pins on the taps. In flat timing of 3.1's release run each lane's port registers were clocked 0.243 to 0.322 ns ahead of the top registers that face them at slow, against a bound of 0.1 ns. No path failed, but the margin that the bound keeps for the chip was gone.
     - medium
     - The floorplan places a stage of two fixed ``sg13g2_buf_2`` beside each tap, in front of the lane's clock pin, and its nets are trunk nets. The top is laid out again; the lane, its views and the RTL are release 3.1's. The top's tap no longer drives the lane pin's wire, so the top's own registers also come about 0.09 ns earlier, still within 0.1 ns of release 1.1's mean arrival.
     - ``make clock-arrival`` (lane offsets and the top's mean arrival); the sign-off's slack and clocks checks; ``make trunk-report``
