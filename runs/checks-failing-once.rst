Own checks on their bad inputs
==============================

Run: each check's failing case at 2026-12-20 19:36 on commit f9e43ba (the four-state case again at 2026-12-20 19:50 after its patch was regenerated; the strict antenna case at 2026-12-20 21:47 on commit fde1536), the commands as the Makefile names them. CI runs the first four of these and antenna-strict-bad at every landing.

Every check that the project writes was run once on a deliberate bad input and failed as it must. The lane-offset part of clock-arrival was run at 2026-12-21 02:40 on the outputs of the earlier layout, which is no longer built, and the starting-utilization check at 2026-12-21 02:30 on commit 8b5d6b9. The checks of release 2.0 were run on 2026-12-21 in the working build (spare report 15:14, SPEF gate 15:20, mean arrival 15:18, reset windows 15:35), and CI runs all of them but clock-mean-bad at every landing (CI of commit 62984f2, 15:36):

=======================  =========================================================  ===============================================================
Target                   Bad input                                                  What it printed
=======================  =========================================================  ===============================================================
check-withdrawn-bad      a netlist with the withdrawn macro; a LEF macro of its     ``names RM_IHPSG13_2P_1024x32_c2_bm_bist``; ``has the withdrawn
                         shape under another name                                   shape 685.49 x 385.37 um``
xcheck-bad               the output stage's valid flag without its reset            ``XCHECK FAIL cycle 691: ... pt_tvalid=x``
check-flow-bad           a false path from a port the lane does not have            ``FAIL bad_flow_sdc: constraint that matches nothing``
pnr-check-case           a lane DEF with an MX macro upside down, a cell in a       ``FAIL macro A1 is MX``, ``FAIL 1 cells stand in keep-outs``,
                         keep-out, a TDC pin on the north edge, a broken chain      ``FAIL port tdc_valid ... not on the south edge``, ``FAIL chain 0``
scan-check-bad           a small lane with one scan flop's enable tied low          ``SCAN FAIL chain 2 length 3: 68 of 129 bits wrong``
flat-timing-bad          a lane SPEF that covers one net                            ``FAIL func 122316 drivers without parasitics``; with the
                                                                                    ECO top, after the count of open outputs changed, ``FAIL func
                                                                                    126008 drivers without parasitics`` (run of 2026-12-22 00:55)
clock-arrival-bad        a small lane with one flop clocked from a tie cell         ``FAIL hst_lane func flop1_1/CLK is reached by no clock``
check-targets-bad        a 3:1 outline with 60 um channels, a lane at 1.8% drop,    ``outline ratio 3.000:1 FAIL``, ``channel ... 59.84 um FAIL``,
                         a top report without an IR figure                          ``IR drop hst_lane VDD 1.80% FAIL``
equivalence-final-bad    the lane's routed netlist with one nand2 made a nor2       ``Verdict: NOT-EQUIVALENT (exit 1)``, naming that gate
antenna-strict-bad       a gate on 80 um2 of Metal1 with no diode, and one whose    ``fail: Ant.b_Metal1 ... ratio 307.4 over 220.0`` for both;
                         diode joins only on Metal2 (the kit's deck passes it)      the diode joined on Metal1 passes
clock-arrival (offset)   the layout of 2026-12-20 22:10 with the sign-off's         ``FAIL flat u_lane0 offset -0.458 ns at slow, over 0.100 ns``,
                         parasitics of 2026-12-20 23:51 and 2026-12-21 00:17        and the same for lanes 1 to 3 (-0.447, -0.499, -0.468)
pnr-check-case (start)   the bad lane plan of pnr-check-case, starting at 52.47%    ``FAIL starting utilization 52.47% is not 62% within 0.5 points``
spare-report-bad         a one-cluster lane without its xor2, with one spare only   ``FAIL cluster 00 is incomplete: 0 of 1 sg13g2_xor2_1``,
                         placed and a tie net of fanout 9                           ``FAIL spare spare_00_nor2_2_1 is PLACED, not FIXED``,
                                                                                    ``FAIL tie net spare_00_low_0 ... feeds 9 pins, over 8``
check-flow-spef-bad      the routed lane's SPEF without one net's section and       ``FAIL ..._flow_parasitics: read_spef: 1 names not found``,
                         with a net the lane lacks, and the lane without a SPEF     ``2 nets with a load lack parasitics``, ``routed layout without
                                                                                    its SPEF``
clock-mean-bad           the placed top timed as if its tree were built             ``FAIL hst_top func mean arrival 7.067 ns, over 0.100 ns from 2.647``
reset-window-bad         the top bench's reset_core with every timed core reset     ``timed core reset at edge 45579 does not land in its window,
                         moved one cycle later, and one cycle earlier; each way     edges 45574 to 45578, after the last edge at the queue's side``,
                         one reset must cross an edge at a lane's transfer and      ``... after the last edge at a lane's transfer``, ``BENCH FAIL``
                         one an edge on the queue's side                            (run of 2026-12-22 01:03)
point-depths-bad         the top bench's points run with each point path depth      ``the held point took 4 cycles from edge 6079, the cases were
                         expected one cycle longer on the command line; a           written with FLUSH_DEPTH = 5``, ``BENCH FAIL``; the longer queue:
                         scratch copy of the queue one read stage longer            ``a point pushed into an empty queue took 6 cycles ...
                                                                                    PUSH_TO_PORT = 5`` (runs of 2026-12-22 14:34 and 14:36)
spare-report-used-bad    a one-cluster lane that uses a nand2, an inverter and a    ``FAIL used spare spare_00_nand2_2_0 keeps its don't-touch``,
                         flop, with wrong marks, a used reference register, a       ``FAIL free spare spare_00_xor2_1_0 has no don't-touch``, ``FAIL
                         moved spare and a mark that the base layout lacks          spare spare_00_sdfrbpq_1_0 must stay unused``, ``FAIL spare
                                                                                    spare_00_buf_4_0 has moved`` (7 in all, run of 2026-12-21 23:23)
base-layers-bad          the top with one cell moved by a site, one Activ shape     ``FAIL cell u_dwell/_08850_ moved: 2730240 1538460 N -> 2730720
                         moved in a kit cell, a stray layer and a missing GDS       1538460 N``, ``FAIL layer Activ.drawing 1/0 changed:
                                                                                    sg13g2_xnor2_1 shapes differ (5)``, ``has layers that the kit's
                                                                                    layer table does not name: 255/99``, ``missing.gds is missing``
                                                                                    (run of 2026-12-21 23:21)
eco-layout-bad           the ECO stage on a start with one cell moved by a site     ``eco-layout: FAIL the start is not the recorded release 2.0``,
                                                                                    no database written (run of 2026-12-21 23:28)
eco-paths-bad            an ECO result whose one changed endpoint misses hold by    ``eco_paths: FAIL the change misses hold -0.020 ns``
                         20 ps                                                      (run of 2026-12-21 23:44)
=======================  =========================================================  ===============================================================

The four-state check's patch had stopped applying after the queue's RTL changed, and the target failed for that reason rather than on the check. The patch is regenerated, and CI now runs the bad cases so that a stale one shows at once.

Weakness found on the way: the four-state check runs the RTL, where an unknown condition takes the ``else`` branch of an ``if``. A register without a reset whose only readers sit behind such conditions shows no X at the ports (a first bad case, the queue's fill count without its reset, passed for that reason). The gate-level runs of sign-off, from random and all-ones starts, cover that case on the netlists.

Release 3.1
-----------

The checks added or changed for release 3.1 were run on their bad inputs in CI of commit eb6edb5 (2026-12-23 09:03 to 09:36), which runs each of them at every landing, and before that by hand in the working build (08:14) and, for the flow gate, on release 3.0's layout in a separate clone:

- ``check-flow-drc-bad``: the routed lane's router report with one marker added fails with ``FAIL drc-marker_flow_drc: 1 router DRC markers``, the same report cut short inside the marker with ``1 lines not read``, and no report with ``router DRC report ... is missing``.
- ``check-flow-hold-bad``: the routed lane under a hold uncertainty of 0.5 ns fails with ``FAIL hold-bad_flow_hold_fast: worst hold slack at fast -0.394 ns`` on release 3.0's lane.
- ``ring-reset-order-bad``: release 3.0's ring segment fails with ``shadow, config_is_update of the top segment changed ... by the ring reset while core_ready was high``, and a segment whose core loads without its guard with ``the top's config ... is neither the old ... nor the new``.
- ``partition-reset-bad``: release 3.0's RTL with lane 1 leaving reset an edge late fails with ``command at edge 2264, at the timeout, not at E12 with all four words``.
- ``lane-shots-bad``: each of nine shot-number cases fails on release 3.0's lane on a tag, for example ``no confidence word registered at edge 1499 ... tag 4``.
- ``pnr-check-case`` (start): the bad lane plan now starts at 70.00% and fails with ``FAIL starting utilization 70.00% is over 62% by more than 0.5 points``, since the check bounds the start from above in the frozen outline.
