Release run: both levels signed off at the freeze outline
=========================================================

Run: ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` on a clean checkout of commit cb4e018 with an empty build folder, started at 2026-12-21 03:36:36 and ended at 2026-12-21 05:26 (109 minutes, every step passed). It synthesized both levels, laid them out, ran the sign-off at the lane and then the top, and then ``make equivalence-final checks xcheck antenna-strict handoff handoff-check``. Then, on the same build and a checkout of commit c8d8820 (the record of this run added, no other file changed), ``signoff run signoff/hst_lane.toml --release`` from 2026-12-21 04:53 and ``signoff run signoff/hst_top.toml --release`` from 2026-12-21 05:04.

A first attempt at 2026-12-21 03:24 on commit de812cc passed ``--release --record`` together, which the sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). It was stopped, the Makefile's note was corrected, and the run above started again on an empty build.

Timeline
--------

==============================  ===========  ===========  =======================================
Step                            Start        End          Result
==============================  ===========  ===========  =======================================
Synthesis and layout            03:36        03:41        both levels routed, views written
Lane sign-off, ``--record``     03:41        04:04        SIGNOFF PASS, 29 passed
Top sign-off, ``--record``      04:04        04:50        SIGNOFF PASS, 30 passed
Equivalence, both netlists      04:50        04:51        EQUIVALENT (exit 0), both levels
``make checks``                 04:51        04:53        pass: scan, flat timing, clocks, targets
Four-state reset check          04:53        04:53        XCHECK PASS 700 cycles after reset
Strict antenna check            04:53        05:23        0 markers at both levels, PASS
Hand-off views, read-back       05:23        05:26        22 views; every read-back PASS
Lane sign-off, ``--release``    04:53        05:03        SIGNOFF PASS, 30 passed
Top sign-off, ``--release``     05:04        05:22        SIGNOFF PASS, 31 passed
==============================  ===========  ===========  =======================================

Times are of 2026-12-21.

Excerpts
--------

Lane, ``--record``::

    PASS  mutants      2 of 2 items passed, 146 s
            note: survivor 6 (all): rtl/hst_bank_ctrl.sv:166: g_channel[1].u_channel.capture_stamp is never reset
            note: survivor 11 (all): rtl/hst_clock_gate.sv:9: g_channel[0].u_bank0.scan_en stuck at 1 at pin SCE of g_channel[0].u_gate.u_cell
            note: survivor 14 (all): rtl/hst_reset_sync.sv:20: u_ring.u_core_reset_ring_sync.stages[1] stuck at 1 in 'test_mode ? rst_n : stages[1]', in the logic of u_ring.u_core_reset_ring_sync.rst_n_sync
            note: survivor 90 (control): rtl/hst_peak_finder.sv:269: u_peaks.done is never reset
    PASS  ir           2 of 2 items passed, 318 s
            note: static, with ideal supplies: VDD over its 19 pin shapes on TopMetal1; VSS over its 20 pin shapes on TopMetal1
    PASS  drc          3 of 3 items passed, 1352 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hst_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top, ``--record``::

    PASS  slack        42 of 42 items passed, 117 s
            note: timed by the project's Liberty views as given, not flat: hst_lane
    PASS  mutants      2 of 2 items passed, 828 s
            note: survivor 18 (all): rtl/hst_clock_gate.sv:9: u_lane0.g_channel[0].u_bank0.scan_en inverted at pin SCE of u_lane3.g_channel[0].u_gate.u_cell
            note: survivor 110 (control): rtl/hst_centroid.sv:64: u_lane1.u_centroid.index is never reset
    PASS  lvs          12 of 12 items passed, 877 s
    PASS  drc          3 of 3 items passed, 2751 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hst_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Lane, ``--release``::

    PASS  mutants      2 of 2 items passed, 146 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS hst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, ``--release``::

    PASS  drc          3 of 3 items passed, 1070 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hst_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures
-------

=========================  ====================  ====================
Figure                     Lane                  Top
=========================  ====================  ====================
Outline                    971.04 x 1,338.12 um  4,044 x 1,664 um
Die area (goal)            1,299,368 um2         6,729,216 um2
                           (1,300,000)           (6,730,000)
Setup, slow                +1.011 ns             +0.168 ns
Hold, fast                 +0.049 ns             +0.090 ns
Clock latency, slow        1.876 ns              2.706 ns
Clock skew                 0.160 ns              0.106 ns
Port skew                  0.060 ns              0.054 ns
Power, workload            25.84 mW              120.27 mW
IR drop                    0.026%                0.075%
DRC, LVS                   0, clean              0, clean
Logic cells                20,801                98,271 over all levels
Lines, branches covered    99.3%, 98.2%          99.6%, 99.2%
Mutants, all and control   27 of 30, 19 of 20    29 of 30, 19 of 20
=========================  ====================  ====================

The top's +0.168 ns is ``scan_in[3]`` to the SCD pin of ``u_segment/status_ring[67]`` in functional mode at slow, a crossing from ``core_clk`` to ``ring_clk`` timed by the one-period max delay. Its 3.461 ns input delay counts from the reference register ``u_segment/status_hold[90]``, whose clock arrives 2.780 ns after the pin with the late derate (2.647 ns without it), while the max delay ignores clock latency at the capture end. In the top's sign-off at commit e2ac188 from 06:55, with the same figures as this run, the worst path that ends on ``core_clk`` in functional mode is ``scan_in[16]`` to ``u_lane3/scan_in[0]`` at +0.574 ns, and the worst between two registers is ``u_point_path/ret_ready[2]`` to ``u_point_path/capture_frac[1]`` at +0.809 ns.

The lane's power now comes from its own bench's sustained workload (a stamp every cycle), not from the top's workload at ``u_lane0`` as before (20.09 mW in the run of 2026-12-20 23:51). The top counts each lane with that figure.

Project checks
--------------

- Equivalence of each routed netlist to the RTL: ``Verdict: EQUIVALENT (exit 0)`` at both levels.
- Scan: 3,082 scan flops a lane in chains of 770, 771, 770 and 771, and 2,535 in the top's own chains of 633, 634, 634 and 634. ``SCAN PASS 4 chains, 899 shifts`` (lane) and ``SCAN PASS 20 chains, 899 shifts`` (top with its lanes).
- Flat timing: pass in both modes at both corners, setup +0.139 ns and hold +0.063 ns (record on flat timing).
- Clock arrival: every clock pin reached, and each lane's port registers within 0.1 ns of the top's facing registers at slow (-0.002, +0.083, -0.036, +0.034 ns).
- Targets: ``check_targets: PASS, 0 of 24 rows failed``: outline 2.430:1 and 6.729 mm2, channels 39.84 um, utilization by region, IR drop 0.10% for both levels together.
- Four-state reset check: ``XCHECK PASS 700 cycles after reset``.
- Strict antenna check across the lanes' edges: ``antenna-strict: 31 rules read, 0 markers, 0 listed within 220.0, 0 failing`` at the lane and at the top.
- Hand-off views: 22 files and their manifest, every read-back session PASS (record on the hand-off views).

Survivors
---------

The lane's survivors, each by reasoning and probes and not proved (runs/bench-release.rst gives the detail): 6, ``capture_stamp`` never reset, which takes a value through the open clock gate before its only reader leaves reset; 11, a bank clock gate's test enable stuck at 1, which only adds clock edges to an idle, drained channel; 14, the ring side's copy of the core reset released early, which moves the reload after a core reset earlier with the same value, inside what the interface allows; 90, the peak finder's ``done`` never reset, which takes a reset value at the first edge through the open gate. The top's survivors are as in the run of 2026-12-21 00:17: 18 inverts a bank clock gate's test enable, which only adds clock edges to an idle channel whose registers are written again before use; 110 leaves the centroid's ``index`` without its reset, but the clock gate stays open during reset, so the register takes a reset value at the first edge.

After the release
-----------------

A later commit changes only the form of the view scripts and of the lane's bench: the SPEF scaling that the lane's and the top's views shared now stands once in ``flow/corner_spef.tcl``, and a bench step that ``tb/hst_lane_tb.sv`` repeated six times is now one task. At 2026-12-21 05:48 the lane's views written with it equalled the release run's byte for byte, and so did the top's Liberty, SPEF and abstract written from the release layout. ``signoff run signoff/hst_lane.toml --only bench,coverage,mutants,gatesim`` gave the release run's figures: lines 99.3%, branches 98.2%, mutants 27 of 30 and 19 of 20 with the same four survivors, and 12 of 12 netlist runs passing.

Two further commits change only form again: the bench's targets cell and its threshold read-back after a graded sweep are one task each (commit f7ac05c), and one script, ``flow/view_session.tcl``, starts every timing-view session of both levels (commit e2ac188). On a layout rebuilt from an empty build folder with ``make macros synth layout PNR_THREADS=8``, from 2026-12-21 06:39 to 06:45, on commit 24dafee (f7ac05c changes no input of the layout):

- ``signoff run signoff/hst_lane.toml --only lock,design,bench,coverage,mutants`` before and after the bench change gave the same output line for line in all six bench runs (only the line of ``$finish`` and the wall time differ), the same verdict for every mutant (27 of 30, 19 of 20, the same four survivors) and the same uncovered points.
- The lane's views, and all 22 hand-off views from ``make handoff``, written before and after the view-script change, are the same byte for byte; only the manifest's note of uncommitted files differs.

Then, on that build at commit e2ac188, ``signoff run --release`` at the lane (2026-12-21 06:47 to 06:55) and the top (06:55 to 07:13) gave SIGNOFF PASS again, 30 and 31 checks, with the record compared and the same figures (lane setup +1.011 ns, hold +0.049 ns, 25.84 mW; top setup +0.168 ns, hold +0.090 ns, 120.27 mW)::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS hst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hst_top: 31 passed; not applicable: frozen, rebuilt, faults

CI (``.ci/run`` on a clean clone with an empty HOME) passed on the release commit c8d8820 at 2026-12-21 06:23 to 06:39, and on commit 24dafee at 06:08 to 06:23.
