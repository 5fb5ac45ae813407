r35: antennas left to the detailed route
========================================

Run r35 is ``make signoff`` from a clean checkout of cf6bddf with an empty build/, at 8 threads, started at 09:20
UTC, with the scratch trials on r34's placement that led to it. The trials ran the flow's stage scripts from copies of
``flow/`` as in r33 (``flow/stage.tcl`` and ``flow/hold.tcl`` as the Makefile runs them, 4 threads), from r34's
placement (``3_3_place.odb``, byte-equal to r33's trial c1d) or from r34's clock tree hold database.

Trials
------

Figures are the global route stage check's at ss in ``func`` (``clk_ring`` in ``shift`` in brackets); "dropped"
counts the nets whose wide rule the route that the detailed route follows dropped.

=====  ================================================  =======  =================  ========  ==========
trial  setting                                           dropped  insertion, ns      skew max  arrival
=====  ================================================  =======  =================  ========  ==========
c1h    root buffers moved 60 um toward their trunks      stopped  not read           not read  not read
c1i    partial blockage 300 x 300 um at the clock unit   stopped  not read           not read  not read
c1j    root nets on the normal rule                      0        3.324 (3.120)      0.572     0.477
x1     r34's tree, one global route, no antenna repair   0        3.209 (3.072)      0.406     0.309
x2     c1j's tree, one global route, no antenna repair   0        3.308 (3.032)      0.561     0.477
=====  ================================================  =======  =================  ========  ==========

- c1h: with the root buffers moved out of the clock unit's cluster, the first global route took 6 minutes and
  dropped the rule from a root net (``clock_fetch_root_3``), and the antenna rounds from five more; stopped in the
  final route.
- c1i: the partial blockage round the clock unit made the tree stage's trial routes slow (15 minutes for the stage)
  and they dropped the rule from ``clock_ring_trunk_8``; stopped in the global route.
- c1j: with the root nets on the normal rule no route dropped a rule, but ``clk_pair`` and ``clk_quad`` came 0.12 to
  0.14 ns later than the trial routes had put them (3.324 and 3.313 ns against a target of 3.186 ns), skew up to 0.572
  ns.
- x1: r34's clock tree hold database routed once, with no antenna repair and no second route: no rule dropped, and
  the stage check passes. Insertion 3.157 / 3.189 / 3.209 / 2.741 ns (``clk_ring`` 3.072 ns in ``shift``), skew at
  most 0.406 ns, arrival difference at most 0.309 ns, pixel pins' hold +0.412 ns at ss and +0.058 ns at ff. The
  route took 48 s.
- x2: the same on c1j's tree; root nets on the normal rule stay late there too.

So the diodes were what moved the trees between the trial routes and the final one, and what made the router drop
rules; cf6bddf leaves the antennas to the detailed route's rounds.

The clean run
-------------

r35's placement and clock tree hold database are byte-equal to r34's, and its global route stage, with no antenna
repair, gave x1's figures to the picosecond: the stage check passed (no rule dropped, clock report within the stage's
limits). Its detailed route was the same stage on the same database as a scratch route (dx1) that had started 30
minutes earlier at the same thread count, so dx1 shows what r35's route would give.

dx1. The first detailed route took 17 minutes and ended with 0 violations. Its antenna rounds then placed 3,139, 272
and 10 diodes; in the second round repair_antennas stopped in its own reroute on GRT-0183 (``Net
u_tlb/u_sram/net3571: heap underflow during 3D maze routing``), and the flow kept its diodes, as it does since run
r21. The stage ended after 43 minutes with 0 router violations and 2 antenna violations, but 113 nets of two or more
pins had no wire at all, 13 of them clock root and trunk nets (``clock_pair_root_1``, ``clock_pair_trunk_4`` and
others): the stopped reroute had taken up their wires and left them without guides, and the router reports no
violation on a net that it passes by. The extraction left those nets out of the SPEF, and the own clock report timed
them as ideal wires: insertion 3.165 / 3.248 / 3.226 / 2.494 ns at ss, but skew 0.815 ns on ``clk_fetch`` and 1.026
ns on ``clk_pair``, whose earliest registers hung on the unrouted ``clock_pair_trunk_4``. Those figures describe no
real layout.

r35 was stopped by hand at 10:08 UTC in its detailed route, since its route would have had the same open nets.

Fixes that followed, each seen to fail on dx1's database:

- The detailed route stage fails when any net of two or more pins has no wire (FLW-0069). On dx1's database the count
  is 113.
- The own clock report fails when a clock net has no parasitics in the SPEF that it reads. On dx1's database it
  names the 13 nets at both corners in both modes.

dx2. A scratch route of the same database with a third change: when repair_antennas stopped in its reroute, every
net with a new diode and every net left without wires got new guides from an incremental global route before the
next detailed route (466 nets). It stopped in the same round on the same GRT-0183, and the detailed routes after the
new guides still passed the same 113 nets by, so the stage failed on the new check::

    [WARNING FLW-0068] repair_antennas stopped in its reroute (GRT-0183, ...); its diodes are kept
    272 diodes inserted, 0 moved by legalization
    466 nets with new diodes or without wires get new guides
    ...
    [ERROR FLW-0069] 113 nets have no wire, among them clk_ring_trunk4815 {crc_value\[156\]} pair_phase ...

That change did not help and was taken out again; the two checks stay. So on cf6bddf's flow the route stage does
not complete: with the antennas left to the detailed route, about 3,400 diodes go in after it, and the reroute that
repair_antennas runs then stops on GRT-0183 and strands the nets that it had taken up. Release 1.0's flow repaired most
antennas at the global route (r29: 2,536 + 540 + 148 diodes there, then 322 + 73 + 29 in the detailed route's
rounds) and met no such stop in its detailed route. Not run: a route of r35's database to the end, the ECO and sign-off.

Congestion
----------

``doc/images/dcu_congestion_r35.png`` is the global route usage of r35's ``5_2_grt_hold.odb``, made with the commands
of ``make congestion-picture`` (``flow/congestion.tcl``, which routes the database again with the stage's layer
settings, and ``flow/congestion_picture.py``) with ``CONGESTION_DB`` set to it and the picture written under that
name. Outside the macros 14.6% of the gcells are at 90% or more and 4.02% at 100% (release 1.0's r24: 17.3% and 4.7%;
r32's scratch route: 18.3% and 4.77%), none over 100%. The band above plane 1's west macros and the band south of
the translation macro, red on r32's scratch route, are mostly orange now; the highest usage is in the middle band
east of the clock unit, where ``u_crc``, ``u_blend`` and the ring's registers sit.

.. image:: ../doc/images/dcu_congestion_r35.png

d34: r34's global route, routed
-------------------------------

A scratch detailed route of r34's ``5_2_grt_hold.odb`` (0b680c9's flow: antennas repaired at the global route,
then a fresh route; one root net's rule dropped there) with the flow's current route stage at 8 threads, then our
extraction at ss and ff and the own clock report on it. The route took 42 minutes: the antenna rounds placed 1,660,
121 and 16 diodes with no GRT-0183 stop, and the stage ended with 0 router violations, 1 antenna violation and every
net routed (FLW-0069 did not fire). No hold session of the ECO and no ECO ran on it. The clock report passes every
target at ss and ff in both modes:

==============================  ===========  ===========  ===========  ===========
at ss, ns                       clk_fetch    clk_pair     clk_quad     clk_ring
==============================  ===========  ===========  ===========  ===========
insertion, routed (limit 3.5)   3.138        3.204        3.170        2.848
skew, routed (limit 0.6)        0.380        0.425        0.368        0.396
insertion, global route (r34)   3.118        3.159        3.144        2.723
skew, global route (r34)        0.393        0.358        0.372        0.371
==============================  ===========  ===========  ===========  ===========

``clk_ring``'s insertion in ``shift`` is 3.110 ns. The arrival difference between video clocks is at most 0.289 ns
at ss, every pair's setup and hold slack is positive, and the pixel pins' hold is +0.170 ns at ss and +0.071 ns at
ff. The routed figures lie within 0.13 ns of the global route's estimate, inside the stage check's margins. This is
the first 1.1 layout routed within the clock targets, before its ECO and sign-off. So the flow goes back to 0b680c9's
global route stage (antennas at the global route, a fresh route, and the GRT-0183 stop caught) with the two new
checks; its open point is the stage check's zero limit on dropped rules, which r34's route missed by one root net.
