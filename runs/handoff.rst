Hand-off views and their read-back
==================================

Release run
-----------

``make handoff`` and ``make handoff-check`` ran at the end of the release run (``make signoff SIGNOFF_FLAGS=--record`` from 2026-12-21 03:36 on a clean checkout of commit cb4e018), on the final layouts of both levels, at 2026-12-21 05:24. The manifest names commit c8d8820, which the checkout had taken during the run and which changes only ``runs/signoff.csv``; the views come from the layout built at cb4e018.

==============  ==================================================  ==================  ==================  ==================
Session         What it showed                                      Slow                Typical             Fast
==============  ==================================================  ==================  ==================  ==================
lane, func      197 ports equal the abstract's pins                 +0.969 / +0.225     +1.960 / +0.143     +2.533 / +0.064
top, func       4 lanes bound to their Liberty views                +0.127 / +0.348     +1.527 / +0.191     +1.849 / +0.095
top abstract    185 pins equal the netlist's and each Liberty's     -1.498 / -2.197     -0.006 / -1.407     +0.844 / -0.961
lane, shift     SDC read with no unmatched object                   +23.332 / +0.225    n/a                 n/a
top, shift      SDC read with no unmatched object                   +18.893 / +0.349    n/a                 n/a
lane GDS        one top cell, 246 cells, boundary equal to SIZE     n/a                 n/a                 n/a
top GDS         one top cell, 372 cells, boundaries equal to SIZE   n/a                 n/a                 n/a
manifest        22 of 22 files match                                n/a                 n/a                 n/a
==============  ==================================================  ==================  ==================  ==================

Slack is worst setup / worst hold in ns. The lane's abstract is 971.04 x 1,338.12 um with 184 pin shapes on the north edge and 13 on the south edge, all on Metal4, and 19 VDD and 20 VSS shapes on TopMetal1. The top's is 4,044 x 1,664 um with 49 pins on the west edge and 17 on the east edge on Metal5, 67 on the north edge and 52 on the south edge on Metal4, and 28 VDD and 28 VSS shapes on TopMetal2. The top's functional read-back (+0.127 ns at slow) is close to its sign-off (+0.168 ns); the abstract under a wrapper times every port against an ideal clock, so its negative figures are no timing result, as explained below. The views were not run through DRC or LVS on their own; the sign-off did both on the same GDS files.

First build, on the earlier layout
----------------------------------

Runs: ``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` in the run of 2026-12-21 03:02, with ``PNR_THREADS=4``. The checkout was at commit 184f714, with the hand-off scripts of commit afca818 not yet committed and other work in progress. ``PNR_DIR`` and ``MACRO_DIR`` named a copy of the layout of 2026-12-20, the one signed off before the 62% outline: the lane routed at 19:49 with its corner-RC views of 22:01, and the top routed at 22:10. ``build/pnr`` was being laid out again at the time, so it was neither read nor written. The views went to a scratch ``HANDOFF_DIR``. All of it must be repeated on the final layout.

Views
-----

``make handoff`` fills ``build/handoff`` from the layout as it stands, and runs ``make layout`` first only when a result is missing. It writes every view again on each call, so that the manifest's run and commit are those of every file. It took 32 s. The read-back took 142 s, and its failing case 70 s.

=========================  ======================================================================================
View                       How it is made
=========================  ======================================================================================
``LEVEL.gds``              copied from the flow's merged GDS (the top's holds the four lanes and its SRAMs)
``hst_lane.lef``           the lane's abstract from the flow's view step, the one the top was built on
``hst_top.lef``            written by ``flow/top_views.tcl`` in the slow session
``hst_lane_CORNER.lib``    the lane's views, one session a corner at that corner's RC
``hst_top_CORNER.lib``     ``flow/top_views.tcl``, one session a corner, with the lanes' views of that corner
``LEVEL_CORNER.spef``      extracted in the same sessions, with capacitance units of 1.12, 1.0 and 0.88 pF
``LEVEL.v``                ``flow/handoff_netlist.tcl``, from the routed database with the fill cells left out
``LEVEL.MODE.sdc``         ``flow/handoff_sdc.tcl``, each mode's SDC as signed off, written from the routed level
``manifest.json``          size, sha256 and time of each file, the run, the commit and the changed tracked files
=========================  ======================================================================================

Both Liberty views are written from the SDC without its driving cells. Their sessions keep the flow's setting that leaves scan_en free, as the lane's views always have, so the models carry the scan paths too. The hand-off SDCs drop that setting and hold scan_en low in functional mode, as the sign-off does.

The constraint files find each port budget's reference register by clock arrival, through the sign-off's own SDC procedures. A timer at chip level has neither, so each hand-off SDC is written from a session of the routed level at slow, with the register pin that it chose. The top's functional SDC counts from ``u_dwell/word_sum[18]$_DFF_PP0_/CLK`` for core_clk and from ``u_segment/shift_bits[16]$_DFFE_PP0P_/CLK`` for ring_clk.

Netlist against SPEF
--------------------

The first read-back of the top's SPEF gave over a thousand warnings such as ``instance edge_diode_369:A not found``. The flow's own ``6_final.v`` leaves out every cell that it counts as physical only, the antenna diodes among them, while the extracted SPEF names their pins. The hand-off netlist is therefore written from the routed database with only the cells without a signal pin (fill) left out. After that, no SPEF line failed to find its pin.

Read-back
---------

``make handoff-check`` reads each view into an OpenROAD session, with the kit's and the SRAMs' LEF and Liberty at the same corner:

- the lane's netlist with its functional SDC and its three SPEFs
- the top's netlist with the lane's abstract, the lane's three Liberty views, the top's functional SDC and its SPEFs
- the top's abstract and Liberty views, linked under a wrapper that has the ports of the top's netlist
- each level's netlist with its shift SDC, at slow

KLayout reads each GDS against the LEF SIZE and the netlist's cells, and the manifest is checked against the folder. Slack is given as worst setup / worst hold in ns.

==============  ==================================================  ==================  ==================  ==================
Session         What it showed                                      Slow                Typical             Fast
==============  ==================================================  ==================  ==================  ==================
lane, func      197 ports equal the abstract's pins                 +0.894 / +0.229     +2.120 / +0.152     +2.651 / +0.097
top, func       4 lanes bound to their Liberty views                +0.831 / +0.330     +1.463 / +0.164     +1.807 / +0.079
top abstract    185 pins equal the netlist's and each Liberty's     -1.607 / -2.378     -0.071 / -1.526     +0.804 / -1.039
lane, shift     SDC read with no unmatched object                   +23.306 / +0.229    n/a                 n/a
top, shift      SDC read with no unmatched object                   +17.724 / +0.331    n/a                 n/a
lane GDS        one top cell, 244 cells, boundary equal to SIZE     n/a                 n/a                 n/a
top GDS         one top cell, 369 cells, boundaries equal to SIZE   n/a                 n/a                 n/a
manifest        22 of 22 files match                                n/a                 n/a                 n/a
==============  ==================================================  ==================  ==================  ==================

Every SPEF was read without an unmatched name. Drivers without parasitics were 128 in the lane and 90 in the top.

The abstracts hold what the top and the chip need:

- The lane is 999.84 x 1338.12 um, with 184 pin shapes on the north edge and 13 on the south edge, all on Metal4. VDD and VSS have 20 shapes each on TopMetal1. Obstructions cover Metal1 to TopMetal1.
- The top is 4160 x 1664 um, with 49 pins on the west edge and 17 on the east edge on Metal5, and 67 on the north edge and 52 on the south edge on Metal4. VDD and VSS have 28 shapes each on TopMetal2. Obstructions cover Metal1 to TopMetal2.

The abstract writer puts the supply pins in at both levels, on the right layers, so no script adds them.

The unannotated drivers are outputs that nothing loads: the SRAMs' unused B_DOUT bits in the lane, and the lanes' conf_bin1 and conf_bin2 outputs and two A_DOUT bits of the point queue in the top. They carry no net, so they have no parasitics.

The functional slack of the read-back is close to that of the sign-off runs on the same layouts (runs/signoff-top-3.rst and runs/signoff-lane-4.rst), though it is not a sign-off:

==================  =====================  =====================
Level               Read-back              Sign-off
==================  =====================  =====================
top, setup (slow)   +0.831 ns              +0.832 ns
top, hold (fast)    +0.079 ns              +0.049 ns
lane, setup (slow)  +0.894 ns              +0.972 ns
lane, hold (fast)   +0.097 ns              +0.064 ns
==================  =====================  =====================

The figures of the top abstract are no timing result. The wrapper takes the top's SDC without its reference registers, which the abstract hides, so every budget counts from the ideal clock at the ports. The model's clock insertion delay, 2.5 to 2.9 ns at slow, then counts against the budgets and shows as negative hold.

Failing case
------------

``make handoff-check-bad`` links the views into a second folder, with ``tests/cases/handoff/hst_lane_truncated.lef`` in place of the lane's abstract and without the top's fast Liberty. The check failed as it must, in every session that reads those files:

- ``hst_lane.lef does not end with END hst_lane and END LIBRARY``, and the LEF reader stopped at line 26 (ODB-0292)
- ``hst_lane ports in its netlist against its LEF: 0 missing (), 196 extra``
- ``hst_top_fast.lib is missing or empty``
- ``hst_lane.lef differs from its entry`` and ``hst_top_fast.lib is missing`` (manifest)

Not checked
-----------

- DRC, LVS and antennas of the hand-off GDS were not run here. They are the sign-off's, on the same GDS files.
- The GDS check compares only the outline, the top cell and the cells against the netlist, not pin shapes against the LEF's. Pin shapes reach 0.36 um past the boundary at both levels, in the GDS and in the LEF alike.
- The Liberty views were not compared with flat timing. The router's timing-model writer leaves out path exceptions with ``-through`` or ``-to``, so the clock-to-clock bounds between core_clk and ring_clk are not in either level's model, and the models may be too tight there.
- The lane's views were copied as the top was built on them. The lane's view script is being changed in the checkout at the time of this run, and those changes are not in these views.
- The typical views have no sign-off figure to compare with.
