r33: pin bands, pads on trial global routes and the global route stage check
===============================================================================

Run r33 is a series of scratch runs of the stages from global placement to the global route stage check, on r30's
netlist and floorplan (``2_3_scan_replace.odb``, the same inputs as r31 and r32), from the working tree that landed
as 0099073 and 0b680c9. None is a ``make`` run: each ran the flow's stage scripts from a copy of ``flow/`` with
``flow/stage.tcl`` and ``flow/hold.tcl`` as the Makefile runs them, placement at 8 threads and the later stages at 4
or 6. The last row's setting is the one committed in 0b680c9, whose ``make signoff`` from a clean checkout is run
r34. Not run here: detailed routing, the ECO and sign-off.

The global route stage check
----------------------------

The stage check (``make grt-check``, 0099073) runs the own clock report on global-route parasitics of
``5_2_grt_hold.odb`` and counts the nets whose wide rule the router dropped. Its margins come from two routes that
have both a global route and a routed extraction:

==========================================  ===========  ===========  ===========  ===========
at ss, ns (estimate / routed)               clk_fetch    clk_pair     clk_quad     clk_ring
==========================================  ===========  ===========  ===========  ===========
insertion, r32's scratch route              3.237/3.396  3.162/3.240  3.552/3.493  2.638/2.764
skew, r32's scratch route                   0.446/0.587  0.670/0.650  0.836/0.682  0.396/0.448
insertion, r32                              3.473/3.624  3.195/3.290  3.706/4.068  2.721/2.841
skew, r32                                   0.677/0.836  0.696/0.679  0.982/1.229  0.468/0.518
==========================================  ===========  ===========  ===========  ===========

The estimate here is ``scripts/clock_report.py --parasitics global_routing`` on each run's ``5_1_grt.odb`` (r32's
scratch route had no hold sessions), and the routed figure the same report on our extraction of its routed database
(r32's record). On the scratch route, which has main's rule on the trunks, the estimate fell short by up to 0.16 ns
(insertion), 0.14 ns (skew) and 0.05 ns (arrival difference, ``clk_fetch`` to ``clk_quad``, 0.487 against 0.538 ns).
On that database the check fails, as it should: 9 nets lost their rule and the skew of ``clk_quad`` is 0.836 ns.

Where the overflow was
----------------------

A global route of three iterations with ``-allow_congestion`` on the scratch route's tree stage database left 713
gcells over capacity. Most lay in the band between the translation macro and plane 1's west macro (y 511 to 674 um),
at its mouth (x 800 to 850 um) and over the macros' edges there; the nets named in them were the walker's (1,682
mentions), the R data chains (448) and plane 1's read data (338). The cells there, mostly the walker's, stood at 12%
in the band and 27% at the mouth. The congestion picture of that route (``flow/congestion.tcl`` and ``flow/congestion_picture.py``
on it) had 18.3% of the gcells outside the macros at 90% or more.

Trials
------

Each row is one trial; figures are the stage check's at ss in ``func`` (``clk_ring`` in ``shift`` in brackets), and
"dropped" counts the nets whose rule the last global route dropped (GRT-0273).

=====  ===================================================  ============  =================  ========  ==========
trial  setting                                              dropped       insertion, ns      skew max  arrival
=====  ===================================================  ============  =================  ========  ==========
e1     trunks cut to 500 um spans (119 wide nets)           3 (stopped)   not read           not read  not read
e4     placement density 0.35                               4 (stopped)   not read           not read  not read
p2     placement padding on the walker's cells              not routed    not read           not read  not read
p1     partial blockage over the band (25%)                 3 (antenna)   3.291 (3.076)      0.529     0.472
p1b    p1 and a fresh route after the antenna rounds        1             3.271 (3.062)      0.504     0.471
p3     p1b, pads on a trial route, branches and leaves      0             3.314 (3.084)      0.391     0.394
p4     p3 without the placement-estimate pads               0             3.208 (3.096)      0.486     0.375
c1b    p3 and a 100 um band along every FIFO read port      0             3.540 (3.351)      0.611     0.615
c1d    c1b and the band north of the translation macro      1             3.221 (3.244)      0.547     0.371
c1e    c1d without the placement-estimate pads              0             3.189 (3.115)      0.565     0.329
c1f    c1e with two rounds of trial route and pads          1             3.159 (3.039)      0.393     0.309
p5     p4 with two rounds of trial route and pads           stopped       not read           not read  not read
p5b    p5 with the antenna rounds' stop caught              0             3.442 (3.061)      0.639     0.462
=====  ===================================================  ============  =================  ========  ==========

- e1: the trunk groups were also cut by span, so each tree had up to 31 trunks and 119 nets were on the wide rule.
  The global route was still removing overflow after 31 minutes and had dropped the rule from three nets; stopped.
- e4: the placer spread the logic west, into the same band, and the three-iteration probe left 1,215 gcells over
  capacity; the global route ran 30 minutes and dropped four rules; stopped. Two more trials on that placement (the
  trees of e1 and of p3) were stopped before their global route ended.
- p2: per-instance padding (``set_placement_padding`` on the walker's cells) did not change global placement: the
  band's density stayed at 11.7%; not routed.
- p1: the partial blockage left the band at 2.7% and its mouth at 9.0%; the probe left 28 gcells, at macro pin
  edges, and the first global route ended after 30 extra iterations with no rule dropped. The antenna rounds'
  incremental reroutes then dropped three. The trial route's pads (one round, branches only) left ``clk_pair`` at
  0.529 ns of skew: within one branch a gate copy with six registers came 0.2 ns later than a clkbuf_8 leaf with two.
- p1b: routing the block again from scratch after the antenna rounds kept all three rules, but that route, with
  2,712 + 609 + 282 diodes placed, needed 74 iterations and dropped one (``clock_fetch_trunk_11``).
- p3: leaf pads brought every skew within 0.391 ns; ``clk_fetch``'s latest register, 3.314 ns, lay behind a pad
  placed on placement parasitics (0.36 ns of it).
- p4: without those pads insertion fell to 3.208 ns, but one round of trial pads left ``clk_pair`` at 0.486 ns: the
  0.41 ns cap left branches of one leaf about 0.5 ns early.
- c1b, c1d: with the bands along every read port and north of the translation macro, the probe on the placed block
  (before the tree) left 36 gcells against p1's 41, none at plane 1's north edges, and the first global route took
  31 to 42 s in c1b, c1e and c1f (4.5 minutes in c1d); the wire length grows from 3.91 to 4.09 m. c1b's trees came
  out 0.2 to 0.4 ns later than p3's, with the same tree settings; the cause was not read.
- c1f: with the bands, no placement-estimate pads and two rounds of trial route and pads, the clock report passes
  the stage's limits: insertion 3.118 / 3.159 / 3.144 / 2.723 ns (``clk_ring`` 3.039 ns in ``shift``), skew at most
  0.393 ns, arrival difference at most 0.309 ns, and the pixel pins' hold +0.295 ns at ss and +0.067 ns at ff. The
  final global route dropped the rule from one root net (``clock_pair_root_2``), so the stage check fails there.

- p5: on p1's placement (the south band alone) with two rounds of trial pads, the global route stage stopped in
  repair_antennas' own reroute on GRT-0183 (heap underflow during 3D maze routing, ``clock_quad_trunk_4``), an
  OpenROAD router bug that the flow already catches after detailed routing. From the commit after 0b680c9 the stage
  catches it there too and keeps the diodes placed so far, since the final route routes every net afresh.
- p5b: p5's tree stage database through that stage: no rule dropped, but the final route put ``clk_pair`` and
  ``clk_quad`` 0.2 to 0.3 ns later than the trial routes had (3.442 and 3.372 ns against a target of 3.152 ns). On
  p1's placement the trees moved that much from one global route to the next; on the placement with all the bands
  (c1e, c1f) they stayed within 3.12 to 3.19 ns.

What followed
--------------

0b680c9 holds c1f's setting. Its ``make signoff`` from a clean checkout, at 8 threads, is run r34; the stage check
decides there whether the detailed route starts. The rule drops of the final global route come and go between
trials that differ little (p1b, c1d and c1f drop one net, p3, p4, c1b and c1e none); a lasting fix is not found
yet.
