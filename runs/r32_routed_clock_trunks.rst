r32: routed clock trunks on the normal rule
===========================================

Run r32 is ``make signoff`` from a clean checkout of 1635aa8 with an empty build/, at 8 threads, started at 02:46 UTC.
1635aa8 differs from r31's 9440083 only in the clock tree stage's wide rule, which it keeps to the pin trunks and the
clock unit's output nets (10 nets in place of 83). Placement and the clock tree stage's latency report equal r31's.

Global route. The stage took 311 s (r31's had not ended after 108 minutes), with no overflow and no rule dropped.

Routed clock figures. Before the ECO we extracted the routed database (``5_3_route.odb``) at ss and ff with
``flow/extract.tcl``, as the ECO does, and ran the own clock report on it (``make clock-report`` with those SPEF
files). The trees came out much worse than at the clock tree stage:

==============================  ===========  ===========  ===========  ===========
at ss, ns                       clk_fetch    clk_pair     clk_quad     clk_ring
==============================  ===========  ===========  ===========  ===========
insertion, tree stage (r30)     3.165        2.893        3.099        2.546
insertion, routed               3.624        3.290        4.068        2.841
skew, tree stage (r30)          0.412        0.396        0.376        0.305
skew, routed                    0.836        0.679        1.229        0.518
==============================  ===========  ===========  ===========  ===========

The arrival difference reached 0.908 ns from ``clk_fetch`` to ``clk_quad`` and 1.235 ns from ``clk_pair`` to
``clk_quad`` at ss, against 0.6 ns. At ff every figure was within its limit (insertion at most 1.447 ns, skew at most
0.447 ns, arrival difference at most 0.442 ns), and the pixel pins' hold was +0.226 ns at ss and +0.085 ns at ff.

Cause. The latest paths run through trunk nets whose routed wire is about twice the placement estimate. The latest
``clk_quad`` register hangs on ``clock_quad_trunk_1``, which drives six branches over 0.631 pF (0.323 pF for the
trunk of that part of the die on placement parasitics), so its branches see 0.87 ns of slew and the branch stage
takes 1.12 ns::

     4    0.144    0.239    0.401   46.736 ^ clock_quad_root_0/X (sky130_fd_sc_hd__clkbuf_16)
     6    0.631    0.873    0.746   47.482 ^ clock_quad_trunk_1/X (sky130_fd_sc_hd__clkbuf_16)
     6    0.082    0.168    1.122   48.604 ^ clock_quad_branch_8/X (sky130_fd_sc_hd__clkbuf_16)

``clock_fetch_trunk_0`` is the same (eight loads, 0.514 pF, branch 0.97 ns). Both run through the crowded area round
the walker where r31's global route overflowed. On the normal rule the router took them round that area; in release
1.0, with the trunks on the wide rule, the worst routed trunk net carried 0.195 pF (r29's worst setup path). So the
wide rule on the root and trunk nets is needed for the routed tree, and r31 showed that with it the global route
stalls. Dropping the rule was wrong: the note in the clock tree stage that a trunk on the normal rule adds a few ps
held for a straight wire of 400 um, not for a detour.

What followed. r32 went on into the ECO so that the rest of the flow is seen on the 1.1 clock unit; its first
session (``func`` at ss) was still running at 05:05 UTC, 78 minutes in, when this record landed, and its sign-off is
not read here. A scratch run of the tree stage with the root and trunk nets at the wide width but the normal spacing
(80 nets) was started at 04:02 from r30's placement, with the global route stage's incremental pass left out. Its
first global route pass took 9 minutes 46 seconds with no overflow and dropped the rule from one net
(``clock_fetch_trunk_0``); the antenna rounds after it dropped eight more. Its detailed route was running at
landing, and its routed clock figures are not read here.
