Release run of 1.1: release 1.0 rebuilt, the ECO applied, three levels signed off
==================================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` on a clean checkout of commit 20ef913 with an empty build folder, started at 2026-12-21 11:04:42 and ended at 13:30 (146 minutes, every step passed). It synthesized and laid out both levels of release 1.0 from the committed files, signed off the lane and the 1.0 top, synthesized the patched top, ran the ECO stage on the routed 1.0 top and signed off the ECO top, then ran the project's checks on both tops and built and read back the hand-off views of release 1.1. Then, on the same build and a checkout of commit b5dc873 (the record of this run added, no other file changed), ``signoff run --release`` at the lane, the 1.0 top and the ECO top, each into a folder of its own so that the checks of the first run could go on reading theirs.

Timeline
--------

==================================  ===========  ===========  ===========================================
Step                                Start        End          Result
==================================  ===========  ===========  ===========================================
Synthesis and layout, 1.0           11:04        11:10        both levels routed, views written
Lane sign-off, ``--record``         11:10        11:27        SIGNOFF PASS, 29 passed
Top sign-off, ``--record``          11:27        12:05        SIGNOFF PASS, 30 passed
Patched synthesis, ECO stage        12:05        12:07        24 cells added, 2 removed; 576 endpoints met
ECO top sign-off, ``--record``      12:07        12:45        SIGNOFF PASS, 32 passed
Checks of 1.0 (equivalence, scan,   12:45        13:11        all pass; strict antenna 0 markers at both
flat timing, clocks, targets,                                 levels
four-state, strict antenna)
Checks of the ECO top               13:11        13:28        all pass; strict antenna 0 markers
Hand-off views of 1.1, read-back    13:28        13:30        22 views; every read-back PASS
Lane sign-off, ``--release``        12:49        12:55        SIGNOFF PASS, 30 passed
Top sign-off, ``--release``         12:55        13:11        SIGNOFF PASS, 31 passed
ECO top sign-off, ``--release``     13:11        13:24        SIGNOFF PASS, 33 passed
==================================  ===========  ===========  ===========================================

Times are of 2026-12-21. The lane's and the 1.0 top's figures equal those of release 1.0's own release run, line for line in runs/signoff.csv, and the ECO stage gave the same cells, places and slacks as its run at 10:26 on the build of 06:39.

Excerpts
--------

::

    SIGNOFF PASS hst_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hst_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    eco: 576 endpoints reached from the change
    eco: routed: worst setup 0.974 ns, worst hold 0.096 ns over 576 endpoints
    eco: router violations 0
    eco: design worst setup 0.285 ns, hold 0.079 ns
    PASS  frozen       7 of 7 items passed, 232 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2244 s
    PASS  faults       2 of 2 items passed, 35 s
    SIGNOFF PASS hst_top_eco: 32 passed; not applicable: rebuilt, record

Project checks on the ECO top:

::

    eqcheck.sh: hst_top netlist equals the RTL (8 s)
    scan_chains: hst_top 2540 scan flops, chain lengths [634, 638, 634, 634, 770, 771, ...]
    SCAN PASS 20 chains, 899 shifts
    flat_timing: func  slow setup wns   0.139 ... lane boundary into 0.532, out_of 0.950
    flat_timing: func  fast hold  wns   0.063 ... lane boundary into 0.102, out_of 0.289
    flat_timing: shift fast hold  wns   0.063 ... lane boundary into 0.093, out_of 0.292
    clock_arrival: flat func PASS, every clock pin reached, lanes within 0.1 ns at slow
    check_targets: PASS, 0 of 24 rows failed
    XCHECK PASS 700 cycles after reset
    antenna-strict: 31 rules read, 0 markers, 0 listed within 220.0, 0 failing

Release bars:

::

    SIGNOFF PASS hst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hst_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hst_top_eco: 33 passed; not applicable: rebuilt

Figures
-------

=============================  ====================  ====================  ====================
Figure                         Lane                  Top, release 1.0      ECO top, release 1.1
=============================  ====================  ====================  ====================
Setup, slow                    +1.011 ns             +0.168 ns             +0.167 ns
Hold, fast                     +0.049 ns (shift)     +0.090 ns             +0.091 ns
Power, typical                 25.84 mW              120.27 mW             120.32 mW
Static IR drop, VDD            0.026%                0.0745%               0.0744%
DRC, LVS                       0, clean              0, clean              0, clean
Logic cells                    20,801                98,271 over all       98,337 over all
Lines, branches covered        99.3%, 98.2%          99.6%, 99.2%          99.63%, 99.19%
Mutants, all and control       27 of 30, 19 of 20    29 of 30, 19 of 20    29 of 30, 18 of 20
Flat setup, hold               n/a                   +0.139, +0.063 ns     +0.139, +0.063 ns
Lanes' clock offsets at slow   n/a                   -0.002, +0.083,       -0.002, +0.083,
                                                     -0.036, +0.034 ns     -0.035, +0.034 ns
=============================  ====================  ====================  ====================

The bench of the ECO top, in its sign-off, measured the dwell loop at 12 cycles, the same-bin interval at 1 cycle and 4.0 stamps a cycle, as in release 1.0.

CI
--

``.ci/run`` (test command ``make ci``) on a clean clone of commit 20ef913 with an empty HOME, 2026-12-21 11:04 to 11:28 (23 minutes): exit 0, with the ECO's bench, coverage, mutants and faults, the patched synthesis and its equivalence, the ECO stage through its incremental route, the equivalence of its routed netlist, the flow gate on it and the four-state check on the patched RTL.

A CI run on a clean clone of commit 4357c8c, the records and documents of this release, 2026-12-21 13:32 to 13:52 (20 minutes): exit 0.

Earlier runs in the working build
---------------------------------

A dry run of ``make signoff`` (``make -n``) in the working build at 10:29 ran the recipe's sign-off lines for real, since they call make. It signed off the lane there (PASS, 10:49, the same figures) and had started the top when it was stopped by its process id at about 11:01. Neither run read or wrote the release run's build, which started afterwards in a clean checkout.

After the release
-----------------

The ECO stage and its slack report now start their sessions from one script (``flow/eco_session.tcl``), which holds the seven lines that both repeated; nothing else changed. Run on the working build's 1.0 top at 2026-12-21 13:54, the stage gave ``eco_changes.txt``, ``eco_paths.rpt``, ``congestion.rpt``, ``final.def`` and ``final.rpt`` byte for byte equal to the release run's. The flow's routed report of the 1.0 top (``flow/report_route.tcl``) keeps its own copy of those lines, since it builds release 1.0.

