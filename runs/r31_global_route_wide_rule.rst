r31: global route stalled on the wide clock rule
================================================

Run r31 was ``make signoff`` from a clean checkout of 9440083 (the release 1.1 clock unit) with an empty build/, at
8 threads, started at 00:38 UTC. It was stopped by hand at 02:53 UTC in the global route stage, after 108 minutes
there, and the next run (r32) was started from 1635aa8.

What it reached. Placement was byte-equal to r30's (``3_3_place.odb``, the same digest), and so was the clock tree
stage's latency report (latest registers at ss 3.165, 2.893, 3.099 and 2.546 ns on placement parasitics). After the
hold sessions the own clock report passed on ``4_2_cts_hold.odb`` with the stage limit of 3.2 ns, and the pixel pins'
hold was +0.314 ns at ss and +0.084 ns at ff (func_fast inserted 197 hold buffers, shift_fast 2).

What stalled. The first global route took 49 minutes (release 1.0's took 7) and ended with no overflow, after the
router had dropped the wide rule from 13 root and trunk nets, each time starting its extra iterations again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_fetch_trunk4859
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_fetch_root_2_out
    [INFO GRT-0303] Global routing runtime = 00:49:29

Setup repair then found nothing to do, but the incremental route that follows went on dropping the wide rule from
one root or trunk net every few minutes (34 nets in all by 02:53) and had not ended after an hour. A global route of
the same hold database with two extra iterations, run beside it, put the overflow round the walker, west of the
middle (x 400 to 1,200 um, y 600 to 1,200 um), on gcells crossed by the trunk nets of ``clk_fetch``, ``clk_pair`` and
``clk_quad``; 216 of its 828 overflow units were on met3, against 18 of 1,132 for release 1.0's hold database in
the same probe.

The fix. The root and trunk nets were on the wide rule with the pin trunks and the clock unit's outputs (83 nets).
At 400 um at most, a root or trunk net on the normal rule adds a few ps, so from 1635aa8 only the pin trunks and the
nets of the gates and muxes are on it (10 nets). The clock tree stage of that version on r30's placement gave the
same latency report as before, and its global route took 3 minutes 37 seconds with no overflow and no rule dropped
(a scratch run, not a ``make`` run).

=====================================  ==========================  ==============================
stage                                  r31 (83 wide nets)          1635aa8 on r30's placement
=====================================  ==========================  ==============================
global route, first pass               49 min 29 s, 13 dropped     3 min 37 s, none dropped
incremental pass after setup repair    over 60 min, 21 dropped     none dropped
whole global route stage               stopped after 108 min       6 minutes
=====================================  ==========================  ==============================

At global route the scratch run's latest registers were estimated at 3.60 ns (``clk_fetch``), 3.21 and 3.59 ns at
ss, 0.44 ns over its clock tree stage. Release 1.0 moved by 0.39 ns between the same two reports (r29) and came out
0.18 ns over its tree stage once routed and extracted, so the routed figure is left to the closing run. Not run on
r31: routing, the ECO and sign-off.
