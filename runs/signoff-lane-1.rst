First whole sign-off of the lane
================================

Run: ``signoff run signoff/hst_lane.toml`` at 2026-12-20 18:19 on the lane routed by the flow at that time (netlist from commit 24c0b02; the filter's rewrite at 6ee0965 gives a byte-identical netlist). About 25 minutes, most of it DRC.

What passed: lock, design, size, placement, grid, antenna, macros, electrical, corners, slack, constrained, exceptions, clocks, sdc, routing, lvs and drc. Timing at sign-off with extracted parasitics:

=========================  ==========  ==========
Figure                     Setup (ns)  Hold (ns)
=========================  ==========  ==========
func, slow                 +1.186      +0.268
func, typical              +2.190      +0.195
func, fast                 +2.697      +0.085
shift, slow                +23.362     +0.268
shift, fast                +25.813     +0.061
=========================  ==========  ==========

Clock skew 0.195 ns, port skew 0.065 ns, clock slew 60 ps, router violations 0, DRC 0. Cells 20,801 of the 54,000 planned, utilisation 75.9% with the macros.

What failed and why:

- bench and coverage: the top's bench, which tests the lane where it stands, could not build without the top's SRAM models in the lane's configuration. Their ``[[macro]]`` entries were added, and the bench then passed.
- rtl, structure, crossings, equiv, gatesim, power, ir: the final netlist did not read, ``scan_enable_0_0`` named both a buffer and a net. The scan-enable tree now names its buffers and nets apart.
- parasitics: the same 313 scan-enable nets were reported without parasitics.
- mutants: the RTL reader timed out on the filter (over 15 minutes). The filter's rows were rewritten for the reader (6ee0965), and the mutant run then took three minutes.
- record: no ``runs/signoff.csv`` yet.

Excerpt::

    PASS  slack        36 of 36 items passed, 83 s
    PASS  routing      6 of 6 items passed, 359 s
    PASS  lvs          10 of 10 items passed, 526 s
    PASS  drc          3 of 3 items passed, 1425 s
    FAIL  parasitics   0 of 3 items passed, 80 s
            fail slow_1p08V_125C: 313 of 26181 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_0_0, ...
    ERROR rtl          0 of 1 items passed, 8 s
            error run: yosys exited with 1: .../final.v:41079: ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created
