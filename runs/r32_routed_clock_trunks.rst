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

What followed. r32 went on into the ECO so that the rest of the flow is seen on the 1.1 clock unit; its sessions
were still running at 05:40 UTC, and its sign-off is not read here.

Wide width at the normal spacing. A scratch run from r30's placement (``3_3_place.odb``, byte-equal to r31's and
r32's) put the root and trunk nets back on a rule of twice the width at the normal spacing (80 nets), and left out
the global route stage's setup repair and its incremental route. It ran the clock tree stage, the global route and
the detailed route at 6 threads, with no hold session and no ECO, and we extracted the routed block at ss and ff
with ``flow/extract.tcl`` and ran the own clock report on it. The first global route pass took 9 minutes 46 seconds
with no overflow and dropped the rule from one net (``clock_fetch_trunk_0``), and the antenna rounds after it
dropped eight more; the whole stage took 21 minutes. The detailed route ended with 0 router violations and 1 antenna
violation.

==============================  ===========  ===========  ===========  ===========
at ss, ns                       clk_fetch    clk_pair     clk_quad     clk_ring
==============================  ===========  ===========  ===========  ===========
insertion, r32 routed           3.624        3.290        4.068        2.841
insertion, scratch routed       3.396        3.240        3.493        2.764
skew, r32 routed                0.836        0.679        1.229        0.518
skew, scratch routed            0.587        0.650        0.682        0.448
==============================  ===========  ===========  ===========  ===========

Insertion is within 3.5 ns on every domain at ss in both modes (``clk_ring`` 3.230 ns in ``shift``), and every
figure at ff is within its limit. Skew is still over 0.6 ns on ``clk_pair`` and ``clk_quad``, and the arrival
difference between them is 0.710 and 0.757 ns at ss against 0.6 ns. That setting is the one committed with this
record as the starting point of the next closing run. The remaining skew comes from the same trunk nets, now
shorter: the latest ``clk_quad`` registers still hang on ``clock_quad_trunk_1`` (0.465 pF, 0.70 ns of slew at its
branches, branch stage 0.73 ns) and the latest ``clk_pair`` ones on ``clock_pair_trunk_0`` (0.434 pF), while the
earliest ``clk_pair`` registers are the pixel output registers (2.59 ns) on a short trunk of 0.128 pF. Splitting the
loaded trunks, or padding the early ones, was not tried. The pixel pins' hold is
not read on this route, which had no hold session.
