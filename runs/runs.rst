Runs
====

One row per run that decided something. Slack in ns at the slow corner (setup) and the fast corner (hold); overflow in global-route tracks; area is standard-cell area. For an ECO stage the slacks are the whole top's in the router's report after the stage, with its own extraction; "pass" is a sign-off check that passed in a run stopped before its report.

=========================  ==========  ======================  ========  ========  ========  =========  ==========  ============  ===============
Run                        Level       Stage reached           WNS       TNS       Hold      Overflow   DRC         Area (um2)    Record
=========================  ==========  ======================  ========  ========  ========  =========  ==========  ============  ===============
synth c22b74f              lane        synthesis               -0.802    n/a       n/a       n/a        n/a         287,196       rtl-long-paths
synth c22b74f              top         synthesis               -0.735    n/a       n/a       n/a        n/a         248,135       rtl-long-paths
synth 24c0b02              lane        synthesis               +0.350    0         n/a       n/a        n/a         323,847       synthesis-trial
synth 24c0b02              top         synthesis               +0.423    0         n/a       n/a        n/a         252,591       synthesis-trial
place 2026-12-20 17:21     lane        placement               -0.059    -0.059    -0.455    11         n/a         n/a           placement-first
place 2026-12-20 17:21     top         placement               +0.246    0         -0.632    9          n/a         n/a           placement-first
route 2026-12-20 18:40     lane        GDS and views           +0.972    0         +0.064    12         0           404,328       route-first
route 2026-12-20 18:40     top         GDS                     +0.147    0         +0.040    11         0           327,755       route-first
signoff 2026-12-20 18:19   lane        whole sign-off          +1.186    0         +0.061    n/a        0           405,809       signoff-lane-1
signoff 2026-12-20 19:07   lane        whole sign-off          +0.972    0         +0.064    n/a        0           404,328       signoff-lane-2
signoff 2026-12-20 19:55   top         whole, stopped in DRC   +0.147    0         +0.040    n/a        n/a         327,755       signoff-top-1
flat 2026-12-20 20:10      both        flat timing             +0.350    0         +0.036    n/a        n/a         n/a           flat-timing
signoff 2026-12-20 20:54   lane        signed off (PASS)       +0.972    0         +0.064    n/a        0           404,328       signoff-lane-3
signoff 2026-12-20 21:39   top         whole, stopped in DRC   n/a       n/a       n/a       n/a        n/a         327,755       signoff-top-2
route 2026-12-20 22:01     top         GDS, corner-RC views    +0.730    0         +0.114    n/a        n/a         n/a           route-second
signoff 2026-12-20 22:03   top         whole, stopped          n/a       n/a       n/a       n/a        n/a         n/a           signoff-top-2
route 2026-12-20 22:10     top         GDS, chain ends         +0.811    0         +0.066    14         0           n/a           route-second
antenna 2026-12-20 21:43   lane        strict antenna          n/a       n/a       n/a       n/a        0           n/a           antenna-strict
signoff 2026-12-20 22:12   top         signed off (PASS)       +0.832    0         +0.049    14         0           331,966       signoff-top-2
antenna 2026-12-20 22:12   top         strict antenna          n/a       n/a       n/a       n/a        0           n/a           antenna-strict
flat 2026-12-20 22:17      both        flat timing (failed)    +0.852    0         -0.158    n/a        n/a         n/a           flat-timing
flat 2026-12-20 23:00      both        flat timing             +0.783    0         +0.033    n/a        n/a         n/a           flat-timing
mutants 2026-12-20 23:47   both        bench, mutants          n/a       n/a       n/a       n/a        n/a         n/a           signoff-top-3
signoff 2026-12-20 23:51   lane        signed off (PASS)       +0.972    0         +0.064    n/a        0           404,328       signoff-lane-4
signoff 2026-12-21 00:17   top         signed off (PASS)       +0.832    0         +0.049    14         0           331,966       signoff-top-3
mutants 2026-12-21 02:31   lane        own bench, mutants      n/a       n/a       n/a       n/a        n/a         n/a           bench-release
mutants 2026-12-21 02:35   top         bench, mutants          n/a       n/a       n/a       n/a        n/a         n/a           bench-release
handoff 2026-12-21 03:02   lane        views read back         +0.894    n/a       +0.097    n/a        n/a         n/a           handoff
handoff 2026-12-21 03:02   top         views read back         +0.831    n/a       +0.079    n/a        n/a         n/a           handoff
place 2026-12-21 02:16     lane        placement, check fail   -0.019    -0.095    -0.355    n/a        n/a         n/a           placement-freeze
route 2026-12-21 02:20     lane        GDS and views           +0.745    0         +0.078    7          0           n/a           placement-freeze
signoff 2026-12-21 02:28   lane        whole (goals, record)   +1.011    0         +0.049    n/a        0           406,870       clock-offset
signoff 2026-12-21 02:36   top         timing only             +0.939    0         +0.080    n/a        n/a         n/a           clock-offset
signoff 2026-12-21 02:47   top         timing only             +0.350    0         +0.084    n/a        n/a         n/a           clock-offset
signoff 2026-12-21 02:55   top         timing only             +0.112    0         +0.096    n/a        n/a         n/a           clock-offset
signoff 2026-12-21 03:04   top         timing only             +0.168    0         +0.108    n/a        n/a         n/a           clock-offset
signoff 2026-12-21 03:17   top         timing only             +0.168    0         +0.090    n/a        n/a         n/a           clock-offset
flat 2026-12-21 03:18      both        flat timing, offsets    +0.139    0         +0.063    n/a        n/a         n/a           clock-offset
signoff 2026-12-21 03:24   both        refused, flags          n/a       n/a       n/a       n/a        n/a         n/a           signoff-release
signoff 2026-12-21 04:04   lane        signed off (PASS)       +1.011    0         +0.049    n/a        0           406,868       signoff-release
signoff 2026-12-21 04:50   top         signed off (PASS)       +0.168    0         +0.090    0          0           319,099       signoff-release
flat 2026-12-21 04:52      both        flat timing, offsets    +0.139    0         +0.063    n/a        n/a         n/a           flat-timing
handoff 2026-12-21 05:24   both        views read back         +0.127    n/a       +0.064    n/a        n/a         n/a           handoff
release 2026-12-21 05:03   lane        release bars (PASS)     +1.011    0         +0.049    n/a        0           406,868       signoff-release
release 2026-12-21 05:22   top         release bars (PASS)     +0.168    0         +0.090    0          0           319,099       signoff-release
check 2026-12-21 05:48     lane        bench and views again   n/a       n/a       n/a       n/a        n/a         n/a           signoff-release
ci 2026-12-21 06:08        both        CI on 24dafee (pass)    n/a       n/a       n/a       n/a        n/a         n/a           signoff-release
ci 2026-12-21 06:23        both        CI on c8d8820 (pass)    n/a       n/a       n/a       n/a        n/a         n/a           signoff-release
check 2026-12-21 06:43     lane        bench same, f7ac05c     n/a       n/a       n/a       n/a        n/a         n/a           signoff-release
check 2026-12-21 06:47     both        views same, e2ac188     n/a       n/a       n/a       n/a        n/a         n/a           signoff-release
release 2026-12-21 06:55   lane        release bars (PASS)     +1.011    0         +0.049    n/a        0           406,868       signoff-release
release 2026-12-21 07:13   top         release bars (PASS)     +0.168    0         +0.090    0          0           319,099       signoff-release
eco 2026-12-21 09:58       eco top     ECO, setup miss         -0.573    n/a       n/a       n/a        0           n/a           eco-empty-point
eco 2026-12-21 10:02       eco top     ECO written             +0.286    0         +0.079    n/a        0           n/a           eco-empty-point
signoff 2026-12-21 10:04   eco top     layout, fail, stopped   pass      n/a       pass      n/a        n/a         n/a           eco-empty-point
eco 2026-12-21 10:26       eco top     ECO written (final)     +0.285    0         +0.079    n/a        0           n/a           eco-empty-point
bench 2026-12-21 10:26     eco top     bench, mutants          n/a       n/a       n/a       n/a        n/a         n/a           eco-empty-point
signoff 2026-12-21 10:27   eco top     layout, stopped in DRC  pass      n/a       pass      n/a        n/a         n/a           eco-empty-point
ci 2026-12-21 11:04        all         CI on 20ef913 (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-1.1
signoff 2026-12-21 11:27   lane        signed off (PASS)       +1.011    0         +0.049    n/a        0           406,868       release-1.1
signoff 2026-12-21 12:05   top         signed off (PASS)       +0.168    0         +0.090    0          0           319,099       release-1.1
eco 2026-12-21 12:07       eco top     ECO written             +0.285    0         +0.079    n/a        0           n/a           release-1.1
signoff 2026-12-21 12:45   eco top     signed off (PASS)       +0.167    0         +0.091    0          0           319,594       release-1.1
release 2026-12-21 12:55   lane        release bars (PASS)     +1.011    0         +0.049    n/a        0           406,868       release-1.1
release 2026-12-21 13:11   top         release bars (PASS)     +0.168    0         +0.090    0          0           319,099       release-1.1
flat 2026-12-21 13:12      eco top     flat timing, offsets    +0.139    0         +0.063    n/a        n/a         n/a           release-1.1
faults 2026-12-21 10:36    eco top     faults caught (PASS)    n/a       n/a       n/a       n/a        n/a         n/a           eco-empty-point
signoff 2026-12-21 10:29   lane        whole, working build    +1.011    0         +0.049    n/a        0           406,868       release-1.1
signoff 2026-12-21 10:49   top         working build, stopped  n/a       n/a       n/a       n/a        n/a         n/a           release-1.1
release 2026-12-21 13:24   eco top     release bars (PASS)     +0.167    0         +0.091    0          0           319,594       release-1.1
handoff 2026-12-21 13:28   both        1.1 views read back     n/a       n/a       n/a       n/a        n/a         n/a           release-1.1
handoff 2026-12-21 13:31   both        1.0 views, compared     n/a       n/a       n/a       n/a        n/a         n/a           release-1.1
ci 2026-12-21 13:32        all         CI on 4357c8c (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-1.1
eco 2026-12-21 13:54       eco top     ECO, session script     +0.285    0         +0.079    n/a        0           n/a           release-1.1
place 2026-12-21 14:58     lane        placement, stopped      n/a       n/a       n/a       n/a        n/a         n/a           spare-cells
place 2026-12-21 15:00     lane        placement, stopped      n/a       n/a       n/a       n/a        n/a         n/a           spare-cells
place 2026-12-21 15:01     lane        placement, spares       -0.004    -0.004    -0.421    n/a        n/a         n/a           spare-cells
route 2026-12-21 15:04     lane        GDS and views           +0.654    0         +0.065    34         0           n/a           spare-cells
place 2026-12-21 15:05     top         placement, spares       +0.265    0         -0.677    n/a        n/a         n/a           spare-cells
route 2026-12-21 15:08     top         GDS                     +0.834    0         +0.096    18         0           n/a           spare-cells
trial 2026-12-21 15:06     lane        --only logic checks     n/a       n/a       n/a       n/a        n/a         n/a           spare-cells
trial 2026-12-21 15:08     top         --only logic checks     n/a       n/a       n/a       n/a        n/a         n/a           spare-cells
signoff 2026-12-21 15:08   lane        whole, fail on record   +0.767    0         +0.062    n/a        0           415,302       release-2.0
bench 2026-12-21 15:13     top         bench, mutants, faults  n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
bench 2026-12-21 15:27     lane        bench, mutants          n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
check 2026-12-21 15:35     top         reset windows fail      n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
signoff 2026-12-21 15:22   top         whole, stopped in DRC   pass      n/a       pass      n/a        n/a         n/a           release-2.0
ci 2026-12-21 15:36        all         CI on 62984f2 (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
signoff 2026-12-21 15:46   lane        signed off (PASS)       +0.767    0         +0.062    n/a        0           415,302       release-2.0
signoff 2026-12-21 16:03   top         signed off (PASS)       +0.536    0         +0.110    18         0           324,928       release-2.0
flat 2026-12-21 16:39      both        flat timing (FAIL)      +0.534    0         +0.059    n/a        n/a         n/a           release-2.0
clocks 2026-12-21 16:40    both        clock arrival (FAIL)    n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
release 2026-12-21 16:40   lane        release bars (PASS)     +0.767    0         +0.062    n/a        0           415,302       release-2.0
tree 2026-12-21 16:43      both        spares off tree, fail   +0.338    n/a       -0.550    n/a        n/a         n/a           release-2.0
tree 2026-12-21 16:52      both        cluster buffers, fail   +0.115    n/a       -0.512    n/a        n/a         n/a           release-2.0
tree 2026-12-21 17:01      top         register leaves, stop   n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
spares 2026-12-21 17:06    both        spare report (PASS)     n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
handoff 2026-12-21 17:06   both        2.0 views read back     n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
tree 2026-12-21 17:10      lane        no spares, tree of 1.1  n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
tree 2026-12-21 17:15      lane        leaf copies, stopped    +0.567    n/a       +0.082    n/a        n/a         n/a           release-2.0
release 2026-12-21 17:05   top         release bars (PASS)     +0.536    0         +0.110    18         0           324,928       release-2.0
ci 2026-12-21 17:09        all         CI on 6ff6019 (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
tree 2026-12-21 17:32      both        trunk drive 4 and 4     pass      n/a       pass      n/a        n/a         n/a           release-2.0
tree 2026-12-21 17:43      both        trunk drive 8 and 8     +0.318    n/a       +0.034    n/a        n/a         n/a           release-2.0
tree 2026-12-21 17:52      both        trunk drive 8 and 4     +0.210    n/a       +0.034    n/a        n/a         n/a           release-2.0
ci 2026-12-21 17:59        all         CI on 2b5c42c (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
signoff 2026-12-21 18:07   lane        signed off (PASS)       +0.629    0         +0.034    n/a        0           417,635       release-2.0
signoff 2026-12-21 18:26   top         signed off (PASS)       +0.210    0         +0.056    n/a        0           325,846       release-2.0
flat 2026-12-21 19:05      both        flat timing (FAIL)      +0.189    0         +0.034    n/a        n/a         n/a           release-2.0
clocks 2026-12-21 19:06    both        clock arrival (PASS)    n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
release 2026-12-21 19:07   lane        release bars (PASS)     +0.629    0         +0.034    n/a        0           417,635       release-2.0
flat 2026-12-21 19:32      both        367bdf6, flat (PASS)    +0.189    0         +0.034    n/a        n/a         n/a           release-2.0
release 2026-12-21 19:13   top         release bars (PASS)     +0.210    0         +0.056    n/a        0           325,846       release-2.0
antenna 2026-12-21 19:13   both        strict antenna (PASS)   n/a       n/a       n/a       n/a        0           n/a           release-2.0
handoff 2026-12-21 19:29   both        2.0 views read back     n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
signoff 2026-12-21 20:17   lane        signed off (PASS)       +0.629    0         +0.034    n/a        0           417,635       release-2.0
signoff 2026-12-21 20:34   top         signed off (PASS)       +0.210    0         +0.056    n/a        0           325,846       release-2.0
layout 2026-12-21 20:16    top         1.1 ECO top, rebuilt    n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
clocks 2026-12-21 20:32    top         clock rise 2.0, 1.1     n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
flat 2026-12-21 21:09      both        flat timing (PASS)      +0.189    0         +0.034    n/a        n/a         n/a           release-2.0
clocks 2026-12-21 21:10    both        clock arrival (PASS)    n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
release 2026-12-21 21:11   lane        release bars (PASS)     +0.629    0         +0.034    n/a        0           417,635       release-2.0
release 2026-12-21 21:18   top         release bars (PASS)     +0.210    0         +0.056    n/a        0           325,846       release-2.0
antenna 2026-12-21 21:18   both        strict antenna (PASS)   n/a       n/a       n/a       n/a        0           n/a           release-2.0
handoff 2026-12-21 21:35   both        2.0 views read back     n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
ci 2026-12-21 21:44        all         CI on ba2dd65 (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
ci 2026-12-21 22:02        all         CI on 65f7173 (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-2.0
eco 2026-12-21 23:12        top         ECO, neighbour moved    +0.399    0         +0.054    n/a        0           325,846       eco-forced-flag
logic 2026-12-21 23:16      top         M4 trial (PASS)         n/a       n/a       n/a       n/a        n/a         n/a           eco-forced-flag
base 2026-12-21 23:21       both        base layers (PASS)      n/a       n/a       n/a       n/a        n/a         n/a           base-layers
eco 2026-12-21 23:30        top         ECO, 77 nets            +0.397    0         +0.055    n/a        0           325,846       eco-forced-flag
signoff 2026-12-21 23:33    lane        signed off (PASS)       +0.629    0         +0.034    n/a        0           417,635       eco-forced-flag
signoff 2026-12-22 00:06    top ECO     signed off (PASS)       +0.201    0         +0.056    n/a        0           325,846       eco-forced-flag
clocks 2026-12-22 00:43     both        mean 2.749 (FAIL)       n/a       n/a       n/a       n/a        n/a         n/a           eco-forced-flag
release 2026-12-22 00:42    all         stopped in its start    n/a       n/a       n/a       n/a        n/a         n/a           release-2.1
eco 2026-12-22 00:49        top         ECO, Metal2 to Metal4   +0.402    0         +0.055    n/a        0           325,846       eco-forced-flag
clocks 2026-12-22 00:51     both        mean 2.742 (PASS)       +0.209    0         +0.056    n/a        n/a         n/a           eco-forced-flag
ci 2026-12-22 00:57         all         CI on 370ee3b (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-2.1
base 2026-12-22 01:04       both        base layers (PASS)      n/a       n/a       n/a       n/a        n/a         n/a           release-2.1
eco 2026-12-22 01:05        top         ECO, 77 nets            +0.402    0         +0.055    n/a        0           325,846       release-2.1
signoff 2026-12-22 01:06    lane        signed off (PASS)       +0.629    0         +0.034    n/a        0           417,635       release-2.1
signoff 2026-12-22 01:22    top         signed off (PASS)       +0.210    0         +0.056    n/a        0           325,846       release-2.1
signoff 2026-12-22 01:59    top ECO     signed off (PASS)       +0.209    0         +0.056    n/a        0           325,846       release-2.1
flat 2026-12-22 02:36       both        flat timing (PASS)      +0.186    0         +0.034    n/a        n/a         n/a           release-2.1
clocks 2026-12-22 02:37     both        clock arrival (PASS)    n/a       n/a       n/a       n/a        n/a         n/a           release-2.1
antenna 2026-12-22 02:37    both        strict antenna (PASS)   n/a       n/a       n/a       n/a        0           n/a           release-2.1
handoff 2026-12-22 03:03    both        2.1 views read back     n/a       n/a       n/a       n/a        n/a         n/a           release-2.1
release 2026-12-22 03:06    lane        release bars (PASS)     +0.629    0         +0.034    n/a        0           417,635       release-2.1
release 2026-12-22 03:13    top         release bars (PASS)     +0.210    0         +0.056    n/a        0           325,846       release-2.1
release 2026-12-22 03:27    top ECO     release bars (PASS)     +0.209    0         +0.056    n/a        0           325,846       release-2.1
ci 2026-12-22 03:44         all         CI on 3272b85 (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-2.1
mutants 2026-12-22 05:05   both        draws, seeds 0-4        n/a       n/a       n/a       n/a        n/a         n/a           mutant-draws-3.0
trunk 2026-12-22 05:10     top         trunk A, clocks         -0.012    n/a       -1.006    n/a        n/a         n/a           trunk-design-3.0
trunk 2026-12-22 05:26     top         trunk B, clocks         +0.491    n/a       -0.972    n/a        n/a         n/a           trunk-design-3.0
trunk 2026-12-22 05:39     top         trunk C, clocks         +0.101    n/a       -0.014    n/a        n/a         n/a           trunk-design-3.0
trunk 2026-12-22 05:45     top         trunk D, clocks         +0.274    n/a       +0.079    n/a        n/a         n/a           trunk-design-3.0
trunk 2026-12-22 05:54     top         trunk E, clocks         +0.320    n/a       +0.085    n/a        n/a         n/a           trunk-design-3.0
ci 2026-12-22 06:49        all         CI on 8b9e281 (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-3.0
release 2026-12-22 07:02   both        make signoff (OPEN)     +0.320    0         +0.034    n/a        0           328,746       release-3.0
release 2026-12-22 14:02   both        make signoff (OPEN)     +0.320    0         +0.034    n/a        0           328,746       release-3.0
frozen 2026-12-22 14:16    lane        2.1 .odb start (open)   n/a       n/a       n/a       n/a        n/a         n/a           release-3.0
mutants 2026-12-22 14:34   top         survivor tests, draws   n/a       n/a       n/a       n/a        n/a         n/a           mutant-draws-3.0
depths 2026-12-22 14:34    top         point path depths       n/a       n/a       n/a       n/a        n/a         n/a           mutant-draws-3.0
release 2026-12-22 15:23   lane        --release (FAIL)        +0.629    0         +0.034    n/a        0           417,635       release-3.0
release 2026-12-22 15:34   both        make signoff (OPEN)     +0.320    0         +0.034    n/a        0           328,746       release-3.0
mutants 2026-12-22 15:45   top         third pass, 4 seeds     n/a       n/a       n/a       n/a        n/a         n/a           mutant-draws-3.0
release 2026-12-22 16:27   both        make signoff (cut off)  n/a       n/a       n/a       n/a        n/a         n/a           release-3.0
ci 2026-12-22 16:50        all         CI on 1535bec (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-3.0
release 2026-12-22 17:37   both        make signoff (OPEN)     +0.320    0         +0.034    n/a        0           328,746       release-3.0
mutants 2026-12-22 17:41   top         fourth pass, 4 seeds    n/a       n/a       n/a       n/a        n/a         n/a           mutant-draws-3.0
release 2026-12-22 19:02   lane        --release (FAIL)        +0.629    0         +0.034    n/a        0           417,635       release-3.0
release 2026-12-22 19:40   both        make signoff (OPEN)     +0.320    0         +0.034    n/a        0           328,746       release-3.0
ci 2026-12-22 20:23        all         CI on d63e515 (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-3.0
release 2026-12-22 20:48   lane        --release (FAIL)        +0.629    0         +0.034    n/a        0           417,635       release-3.0
release 2026-12-22 20:56   top         --release (FAIL)        +0.320    0         +0.071    n/a        0           328,746       release-3.0
ci 2026-12-22 21:37        all         CI on 640e26f (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-3.0
layout 2026-12-23 07:40    both        route, sign-off groups  +0.205    0         +0.000    n/a        0           n/a           layout-3.1
layout 2026-12-23 08:04    both        route, sign-off groups  n/a       n/a       -0.017    n/a        0           n/a           layout-3.1
layout 2026-12-23 08:16    top         global route (stopped)  n/a       n/a       -1.968    n/a        n/a         n/a           layout-3.1
layout 2026-12-23 08:28    both        route, sign-off groups  +0.465    0         +0.052    n/a        0           n/a           layout-3.1
layout 2026-12-23 08:53    both        route, flow gate        +0.502    0         +0.092    n/a        0           n/a           layout-3.1
release 2026-12-23 09:02   lane        make signoff (PASS)     +0.687    0         +0.008    n/a        0           409,686       release-3.1
release 2026-12-23 09:02   top         make signoff (PASS)     +0.478    0         +0.103    n/a        0           339,605       release-3.1
ci 2026-12-23 09:03        all         CI on eb6edb5 (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-3.1
release 2026-12-23 11:36   lane        --release (PASS)        +0.687    0         +0.008    n/a        0           409,686       release-3.1
release 2026-12-23 11:56   top         --release (PASS)        +0.478    0         +0.103    n/a        0           339,605       release-3.1
ci 2026-12-23 11:54        all         CI on e558b38 (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-3.1
layout 2026-12-23 15:16    top         route, sign-off groups  +0.784    0         +0.101    n/a        0           n/a           layout-3.2
release 2026-12-23 15:42   lane        make signoff (PASS)     +0.687    0         +0.008    n/a        0           409,686       release-3.2
release 2026-12-23 15:42   top         make signoff (PASS)     +0.784    0         +0.101    n/a        0           339,696       release-3.2
ci 2026-12-23 15:42        all         CI on c4286be (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-3.2
release 2026-12-23 17:37   lane        --release (PASS)        +0.687    0         +0.008    n/a        0           409,686       release-3.2
release 2026-12-23 17:46   top         --release (PASS)        +0.784    0         +0.101    n/a        0           339,696       release-3.2
handoff 2026-12-23 18:19   both        hand-off views (pass)   n/a       n/a       n/a       n/a        n/a         n/a           release-3.2
ci 2026-12-23 18:25        all         CI on ec1c87d (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-3.2
ci 2026-12-23 21:17        all         CI on f0f1971 (pass)    n/a       n/a       n/a       n/a        n/a         n/a           release-3.2
sim 2026-12-24 18:58       top         ring run, monitor       n/a       n/a       n/a       n/a        n/a         n/a           map-request-meets-lookup
signoff 2026-12-24 19:07   top         bench, mutants, faults  n/a       n/a       n/a       n/a        n/a         n/a           map-request-meets-lookup
bench 2026-12-24 19:20     top         bench, twice            n/a       n/a       n/a       n/a        n/a         n/a           map-request-meets-lookup
ci 2026-12-24 19:27        all         CI on 05c0430 (pass)    n/a       n/a       n/a       n/a        n/a         n/a           map-request-meets-lookup
=========================  ==========  ======================  ========  ========  ========  =========  ==========  ============  ===============
