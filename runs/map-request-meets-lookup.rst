Top bench: map accesses whose request meets a lookup start
==========================================================

Runs: simulations of the ring run on the RTL with a monitor of the map's request and lookup start (2026-12-24 18:58 to 19:05: the run before the new cases, a trial with seven offsets, the three offsets kept, and the kept cases with the fault planted, which failed as it must), a partial sign-off of the top, ``signoff run signoff/hst_top.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff-try/top-func`` (2026-12-24 19:07 to 19:13), and two runs of ``--only bench`` after it (19:20 to 19:21), with the cases and sign-off configuration of commit 05c0430 and release 3.2's RTL.

The fault
---------

The region map (``hst_region_map``) holds a ring access in a request register until the access starts, and a lookup start takes the port first, so a request that meets one waits a cycle (interface document, "Requests that meet": map lookup and ring access in one cycle). The request is cleared by ``end else if (access_start)``. With the condition inverted, the request is cleared on each cycle that starts no access: it repeats its access until a lookup start, and a request whose first cycle meets a lookup start is dropped with its access.

The test
--------

The ring run (``+test=ring``, ``model/gen_cases.py``) ends, before its test shift, with a write and then a read of region 300 for each of three offsets. In each frame the program sets the mirror settled in a new region 2, 3 or 4 edges after the frame's update edge, which starts a lookup in the cycle before the request, in the request's first cycle, and in the cycle after it. The frame after each read, which is the next write or a last plain frame, must show that read's data, which is the data just written; the generator asserts this against the model. A lost write shows the data of the write before it, and so does a lost read, since ``map_data`` keeps the last read's data. The run grows from 113,198 to 123,848 cycles, 0.8% of the twelve runs' cycles.

A monitor of the map's request and lookup start, bound into a simulation of the ring run on the RTL and not kept in the tree, showed the request's first cycle meeting a lookup start twice: the write at offset 3 (core edge 114,777) and the read at offset 3 (edge 116,272). With the fault planted by hand, the simulator's run of the ring case failed with one error at core edge 117,769.

The top's sign-off carries the fault as ``map_request_cleared_without_access`` in ``signoff/hst_top.toml``.

Results
-------

From ``build/signoff-try/top-func/report.json``::

    PASS  bench        16 of 16 items passed, 25 s
    PASS  coverage     3 of 3 items passed, 30 s
    PASS  mutants      2 of 2 items passed, 274 s
    PASS  faults       10 of 10 items passed, 106 s
    map_request_cleared_without_access | caught by bench:run/test=ring: BENCH FAIL: 1 errors in run ring
    BENCH ERROR at core edge 117769: ring frame 520 captured {... map_addr 300 map_data 5a5a000011110000 ...},
        expected {... map_addr 300 map_data 5a5a000022220001 ...}

- Mutants: 29 of 30 and 19 of 20, with release 3.2's survivors (a clock gate's test enable inverted, the centroid's ``index`` without its reset).
- Top bench time: 25.4 s in the partial run, then 32.1 s and 35.8 s in the two bench-only runs of the same cases, against 23.7 s in 3.2's release run, with design.json's budget of 25 s and the sign-off's bound of 40 s. The ring run alone took 2.2 s in the compiled bench, and the new cases are 8.6% of its cycles, about 0.2 s. The partial run is 0.4 s over the 25 s budget, and the README lists it.

CI passed on commit 05c0430 on a clean clone with an empty HOME (2026-12-24 19:27 to 20:01, ``.ci/run`` rc 0). Its top sign-off items gave the same: bench pass (34 s), mutants 29 of 30 and 19 of 20, faults 10 of 10.

Not run: the sign-off on the netlists (gate simulation) and the whole sign-off. The RTL, the layout and release 3.2's figures are unchanged.
