Long paths at synthesis
=======================

Runs: ``make synth`` on commit c22b74f (first RTL) and on commit 24c0b02 (after the fixes), slow corner, ideal clocks and fan-out wires.

The first RTL missed the clock at synthesis at both levels. Synthesis maps long adders as ripple chains, so every wide add in one cycle showed.

=================================================  ==========  ==========
Endpoint                                           Before      After
=================================================  ==========  ==========
lane ``u_centroid/remainder`` (sum of three)       -0.802      +1.58
lane ``u_filter/carried`` (ten-operand sums)       -0.453      +0.863
lane ``u_peaks/kept_*`` (insertion compares)       -0.195      +2.33
top ``u_point_path/product_high`` (x 19,187)       -0.735      +1.317
top ``u_dwell/confident`` (SNR product compare)    -0.545      +1.96
worst, lane                                        -0.802      +0.350
worst, top                                         -0.735      +0.423
=================================================  ==========  ==========

Fixes: centroid sums over two cycles and a radix-4 divider at two cycles a digit (one cycle more per return), filter sums kept in carry-save rows added in chunks (one cycle more), peak compares made a cycle ahead, point-path products as compressed rows with one stage more, and the SNR compare's carry split into chunks registered as generate and propagate bits, so that E10, E11 and E12 of the dwell loop stay where the interface puts them. The bench passed on the result, and equivalence proved both netlists.

What it cost: the lane grew from 19,493 to 21,684 cells and the top from 15,445 to 16,249. The new filter also proved slow to elaborate (over five minutes in the sign-off tool's RTL reader), which stopped the mutant run; it is being rewritten with the same behaviour.
