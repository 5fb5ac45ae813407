r34: make signoff stopped by the global route stage check
=========================================================

Run r34 is ``make signoff`` from a clean checkout of 0b680c9 with an empty build/, at 8 threads, started at 08:26
UTC. It stopped at 09:00 UTC in the global route stage check, ahead of the detailed route, as the flow intends for a
route that misses it.

=====================  ==========  ================================================================================
stage                  time        result
=====================  ==========  ================================================================================
placement (3_1..3_3)   12.6 min    byte-equal to r33's trial c1d (same scripts, 8 threads)
clock tree (4_1)       279 s       the same trial-route targets as r33's c1f: 3.265 and then 3.198 ns
clock tree hold        79 s
global route (5_1)     537 s       no overflow; first route 39 s, final route 3 min 19 s (4.13 m of wire)
global route hold      101 s
stage check            1 s         FAIL: ``clock_pair_root_2_out`` lost its wide rule in the final route
=====================  ==========  ================================================================================

The stage's log::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_pair_root_2_out
    ...
    Limit: 0 nets. Found: 1.
    FAIL 1 nets lost their routing rule, limit 0
    rule drops: FAIL
    make: *** [Makefile:234: build/flow/reports/5_2_grt_check.txt] Error 1

The check's recipe stops at the first of its two parts, so we ran its second part, the own clock report on
global-route parasitics of ``5_2_grt_hold.odb`` with the stage's limits, by hand on r34's database. It passes, with
the same figures as r33's trial c1f to the picosecond:

==============================  ===========  ===========  ===========  ===========
at ss in ``func``, ns           clk_fetch    clk_pair     clk_quad     clk_ring
==============================  ===========  ===========  ===========  ===========
insertion (limit 3.30)          3.118        3.159        3.144        2.723
skew (limit 0.45)               0.393        0.358        0.372        0.371
==============================  ===========  ===========  ===========  ===========

``clk_ring``'s insertion in ``shift`` is 3.039 ns. The arrival difference is at most 0.309 ns at ss and 0.124 ns at ff
(limit 0.50), every pair's setup and hold slack is positive, and the pixel pins' hold is +0.295 ns at ss and +0.067
ns at ff. At ff every insertion is within 1.227 ns and every skew within 0.195 ns. The global route stage's own
report gives setup WNS +1.245 ns at ss (``clk_fetch``), no violation.

Cause. The router drops a wide rule when the net runs over gcells that it cannot clear after many iterations. In
the final route, with 3,409 diodes placed, the net was a root net at the clock unit in the middle of the core, where
the cells stand at 41 to 47% (r33's record); two of the three final-route drops in r33's trials were root nets there
too (``clock_fetch_root_3`` in c1d, ``clock_pair_root_2`` in c1f), the third a trunk net over plane 1's east macros.

What followed. Trials on r34's placement and a scratch detailed route of r34's global route database are in run
r35's record. Not run on r34 itself: detailed routing, the ECO and sign-off.
