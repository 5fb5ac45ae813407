r42: the four repairs laid out, stopped at the global route stage check, and the pads that made the trees late
================================================================================================================

Run r42 is ``make signoff`` from a clean checkout of b7ab7ac (the four RTL repairs on release 1.1's flow) with an
empty build/, at the Makefile's 8 threads, from 03:34 UTC. Synthesis gave 38,252 cells. Placement took 1,018 s, the
clock tree stage 607 s and its hold sessions 115 s, the global route 345 s and its hold sessions 139 s. At 04:14 UTC
the global route stage check stopped it (``make`` exit 2): no net lost its wide rule, but the own clock report on
global-route parasitics missed the stage's limits at ss.

===========================  ===========  ===========  ===========  ===========
at ss, global route, ns      clk_fetch    clk_pair     clk_quad     clk_ring
===========================  ===========  ===========  ===========  ===========
insertion (limit 3.30)       3.476        3.400        3.441        2.880
skew (limit 0.45)            0.642        0.642        0.635        0.464
r37, same stage, insertion   3.162        3.217        3.208        2.818
===========================  ===========  ===========  ===========  ===========

``clk_ring`` in ``shift`` came to 3.397 ns (r37: 3.129 ns), and the arrival difference from ``clk_fetch`` to
``clk_quad`` to -0.585 ns (limit 0.50). The pixel pins' hold was +0.324 ns at ss and +0.062 ns at ff.

Cause
-----

A dump of every register's clock arrival at ss on the stage's database, with the cells between it and its root,
showed that the late registers were the padded ones:

===============================  =========  ===============================================
video registers, arrival at ss   count      pads on the path
===============================  =========  ===============================================
3.2 to 3.3 ns                    69         26 one, 43 two
over 3.3 ns                      185        every one two (a branch pad and a leaf pad)
===============================  =========  ===============================================

No video register without a pad came later than 3.196 ns, and none with one pad later than 3.25 ns. The latest,
``u_axi/walk_rsp_data[25]`` at 3.476 ns, hangs on ``clock_fetch_trunk_3``, a branch pad (0.415 ns), its branch, a
leaf pad (0.242 ns) and a clock gate copy. On ``clk_ring`` the same held: 2.880 ns behind two pads, 2.736 ns without.
The tree stage places these pads on trial global routes, in two rounds, and caps each pad count by the latest
register of the trial route counted at 0.41 ns a pad. Its second round added 43 branch pads and 78 leaf pads, and
the global route stage's own route then put the doubly padded leaves up to 0.28 ns past the cap. The scan shift
figure of ``clk_ring`` followed from its two pads ahead of the ring mux's test input, sized at the tree stage on
placement parasitics.

Trials on r42's clock tree database
-----------------------------------

Each trial ran ``make grt-check`` in a scratch checkout holding r42's build through the clock tree hold stage, with
one change to ``flow/global_route.tcl`` (8 threads; the stages up to the tree are r42's byte for byte).

=====  ===========================================================  ==========================  ==============
trial  change at the global route stage                              insertion at ss, ns         skew at ss, ns
=====  ===========================================================  ==========================  ==============
r42    none                                                          3.400 to 3.476              0.635 to 0.642
T1     leaf pads over the latest unpadded register removed, judged   3.293 to 3.323              0.468 to 0.532
       on the first route (26 removed; cap 3.325 ns on that route)
T2     the same judged on the final route (48 removed), and the      3.221 to 3.271              0.385 to 0.472
       ring mux's test pads (2 removed)
T3     T2 with ``clk_ring``'s leaves too (50 removed, 1 test pad)     3.232 to 3.276              0.375 to 0.471
T4     T3 and a pad for every leaf 0.41 ns before the latest          3.337 to 3.412              0.407 to 0.511
       register as it was before the removals (762 added)
T6     T3 and a pad for each leaf more than 0.40 ns before the        3.263 to 3.304              0.375 to 0.462
       latest register after the removals (16 added)
T7     T6 in two passes, each on the route before it (pass 1: 2       3.224 to 3.269              0.352 to 0.430
       pads removed, 40 added), stage check PASS
=====  ===========================================================  ==========================  ==============

The figures are the video clocks'. ``clk_ring`` came to 2.736 ns and 0.334 ns in T3 and T6 (2.715 ns and 0.298 ns in
T7), and 3.054 to 3.128 ns in ``shift``. T5 repeated T4's fault in the count and was stopped. Every trial kept every wide rule and every pair's
arrival difference within 0.50 ns; the pixel pins' hold stayed +0.28 to +0.33 ns at ss and +0.054 to +0.062 ns at ff.

T6 missed the stage's limits on ``clk_quad`` alone, by 4 ps of insertion (3.304 ns) and 12 ps of skew (0.462 ns).
Its latest ``clk_quad`` register, ``u_tlb/u_capture_gate`` at 3.304 ns, has no pad: in T6's final route the latest
register without pads came 0.11 ns later than in the route on which the pads were judged. T7, the committed setting,
judges the pads again on that route: the stage check passed, with every arrival difference within 0.30 ns and the
pixel pins' hold +0.291 ns at ss and +0.054 ns at ff. T4 showed that many new pads move the route itself. The flow up
to the clock tree hold stage is the same as r42's, so a clean ``make signoff`` of the commit with T7's setting repeats
r42's stages and T7's global route.

A scratch detailed route of T7's global route database, by hand at 6 threads as for T6, stopped on FLW-0069: the
first antenna round's repair_antennas stopped in its reroute on GRT-0183 (FLW-0068, the router bug the flow already
meets there), and 679 nets were left without wires. Whether the flow's route at its own 8 threads meets the same
stop on T7's database is not known.

r43 is ``make signoff`` of d77a0aa (main with T7's setting) in a fresh checkout whose build held r42's stages
through the clock tree hold stage, which the content stamps kept since their inputs are the same. It reran the global
route stage (574 s) and its hold sessions (137 s): both passes printed T7's lines, and the stage check passed with
T7's figures to the picosecond. Its detailed route was under way when this record was written; the rest of the run
could not end within the session.

r42's global route, routed
--------------------------

r42b is ``make signoff`` continued in r42's checkout, moved to a448d10 (the same flow; only the sign-off
configuration's simulation models differ), with the stage check's limits raised on the command line
(``GRT_CLOCK_LIMITS="--insertion-limit 3.60 --skew-limit 0.70 --arrival-limit 0.70"``), so that r42's global route
went on to the detailed route and the ECO. It is a scratch run, for the routed figures and for a sign-off of this RTL,
and not a run of a commit as it stands. Its detailed route took 3,210 s and ended with 0 violations.

The own clock report on its routed database before the ECO, with our extraction at ss and ff (``flow/extract.tcl``
and ``scripts/clock_report.py --spef-dir``), met every target of the requirements, and the routed figures came out
earlier than the global route's estimate:

==============================  ===========  ===========  ===========  ===========
at ss, ns                       clk_fetch    clk_pair     clk_quad     clk_ring
==============================  ===========  ===========  ===========  ===========
insertion, routed (limit 3.5)   3.449        3.346        3.431        2.882
skew, routed (limit 0.6)        0.600        0.570        0.567        0.433
insertion, global route         3.476        3.400        3.441        2.880
skew, global route              0.642        0.642        0.635        0.464
==============================  ===========  ===========  ===========  ===========

``clk_ring`` in ``shift``: 3.311 ns routed (3.397 ns at the global route). The arrival difference is at most 0.531 ns
at ss and 0.212 ns at ff, with every pair's setup and hold slack positive, and the pixel pins' hold is +0.376 ns at ss
and +0.121 ns at ff. ``clk_fetch``'s skew sits on the limit, so these trees leave no margin for the ECO.

r42b's ECO took 6,317 s: the ``func`` session at ss (worst setup +1.017 ns before it) added or resized 664 cells, the
``shift`` session at ss 88, the fast sessions (worst hold +0.056 ns) and the three closing sessions changed nothing.
Sign-off of the final database (``signoff run signoff/dcu.toml --record``, a448d10's configuration) then gave::

    PASS  crossings    9 of 9 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  slack        48 of 48 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS dcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +1.042 ns (``func``, ss) and hold +0.056 ns (ff), IR drop 0.22%, 86.8 mW, 38,243 cells after synthesis
and 51,456 placed. So the four repairs pass sign-off in both modes at every corner on this layout: the reset
crossing entry with its new reason, the status copy's enable one flop after its synchronizer (qualified), the gate-level
simulation of the final netlist with the kit's delay cells at no delay, and equivalence with the RTL.

The own checks passed scan shift (6,818 flops, 0 mismatches), the reset check, utilization (45.7%) and the gate
enables' fanout, and failed the clock report on ``clk_fetch`` alone:

==============================  ===========  ===========  ===========  ===========
at ss, final, ns                clk_fetch    clk_pair     clk_quad     clk_ring
==============================  ===========  ===========  ===========  ===========
insertion (limit 3.5)           **3.543**    3.370        3.450        2.878
skew (limit 0.6)                **0.671**    0.561        0.572        0.435
==============================  ===========  ===========  ===========  ===========

``clk_ring`` in ``shift`` 3.325 ns, arrival difference at most 0.579 ns at ss, pixel pins' hold +0.249 ns at ss and
+0.088 ns at ff. The ECO's fresh routes put ``clk_fetch`` 0.094 ns later and 0.071 ns wider than the routed database
before it, on trees that had missed the global route stage's limits. This layout is therefore not a release: it
shows that the RTL passes sign-off, and it is the case that the stage check is there to stop.

T6's global route, routed
-------------------------

A scratch detailed route of T6's global route database, by hand as the route stage runs it but at 6 threads (so not
the layout that 8 threads would give), ended with 0 violations after its antenna rounds (2 nets left over the antenna
rule, which the ECO takes). The own clock report on it, with our extraction:

==============================  ===========  ===========  ===========  ===========
at ss, ns                       clk_fetch    clk_pair     clk_quad     clk_ring
==============================  ===========  ===========  ===========  ===========
insertion, routed (limit 3.5)   3.249        3.284        3.379        2.760
skew, routed (limit 0.6)        0.397        0.465        0.518        0.332
insertion, global route         3.263        3.274        3.304        2.736
skew, global route              0.375        0.437        0.462        0.334
==============================  ===========  ===========  ===========  ===========

``clk_ring`` in ``shift``: 3.052 ns. Insertion, skew and the arrival differences (at most 0.495 ns at ss) meet the
requirements with more room than r42's own route, but the report failed on one hold slack before the ECO:
``clk_pair`` to ``clk_quad`` at ff, -0.011 ns, which the ECO's fast sessions are there to repair. The pixel pins'
hold is +0.378 ns at ss and +0.103 ns at ff. Against the global route, the routed figures came out up to 0.075 ns
later (``clk_quad`` insertion) and 0.056 ns wider (``clk_quad`` skew), where r42's came out earlier: within the stage
limits' margins either way.
