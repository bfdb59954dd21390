Second whole sign-off of the lane
=================================

Run: ``signoff run signoff/hst_lane.toml --record`` at 2026-12-20 19:07, on the lane routed at 2026-12-20 19:00 from commit f859158 (scan-enable tree named apart), about 25 minutes. It wrote ``runs/signoff.csv`` for the lane.

26 checks passed, among them bench, coverage, gatesim (RTL and both netlists, random and all-ones starts), equiv, rtl, structure, parasitics, slack, clocks, electrical, power, ir, routing, lvs and drc. Two failed:

- crossings: the ring segment's transfers had no ``[[crossing]]`` entries. They were listed (toggles through two-flop synchronizers, the held shadow and reload request as qualified words, the raw resets into their synchronizers), and ``--only crossings`` then passed (7 of 7).
- mutants: 21 of 30 caught over all modules, 26 needed. Two bench runs were added afterwards and brought it to 22; the remaining survivors are listed in ``signoff/pending``.

=======================================  ================
Figure                                   Value
=======================================  ================
Setup slack, worst mode and corner       +0.972 ns
Hold slack, worst mode and corner        +0.064 ns
Clock skew / port skew                   0.205 / 0.065 ns
Power at the workload (typical)          20.09 mW
Static IR drop                           0.022% (0.26 mV)
Router violations / DRC                  0 / 0
Utilisation with macros                  75.8%
=======================================  ================

Excerpt::

    PASS  gatesim      20 of 20 items passed, 467 s
    PASS  power        4 of 4 items passed, 524 s
    PASS  ir           2 of 2 items passed, 621 s
    PASS  lvs          10 of 10 items passed, 828 s
    PASS  drc          3 of 3 items passed, 1517 s
    FAIL  crossings    1 of 2 items passed, 78 s
            fail unlisted/func: 37 crossings with no [[crossing]] entry: ...
    FAIL  mutants      1 of 2 items passed, 529 s

The lane was routed again at 2026-12-20 19:49 after a fix to the port-buffer hook (below, in the top's record); equivalence of that layout with the RTL was proved by the equivalence check (``make equivalence-final``), but the whole run was not repeated on it.
