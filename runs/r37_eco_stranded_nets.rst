r37: ``make signoff`` of ebf8ea2, routed within the clock targets, stopped in the ECO
=====================================================================================

Run r37 is ``make signoff`` from a clean checkout of ebf8ea2 with an empty build/, at the Makefile's 8 threads, from
13:09 UTC, with a copy of the locked limits beside the checkout. It was stopped by hand at 14:54 UTC in the ECO's
second session, because its first session had left nets without wires that no later session would route.

Placement to detailed route
---------------------------

Stage times (``run_times.txt``): global placement 52 s, scan stitch 3 s, detailed placement 750 s, clock trees
303 s and their hold sessions 96 s, global route 426 s and its hold sessions 105 s, detailed route 2,175 s.

- The placement and the clock tree hold database are byte-equal to r34's, and the global route stage check printed
  r36's trial G1 figures to the picosecond: no net lost its wide rule in the final global route or the hold
  sessions, insertion 3.162 / 3.217 / 3.208 / 2.818 ns at ss on global-route parasitics (``clk_ring`` 3.129 ns in
  ``shift``), skew at most 0.433 ns, arrival difference at most 0.343 ns, pixel pins' hold +0.469 ns at ss and
  +0.115 ns at ff: PASS.
- The global route stage's antenna rounds placed 2,559, 635 and 215 diodes (with 515, 62 and 11 jumpers) and did not
  stop. Outside the macros 12.1% of the gcells are at 90% or more and 3.50% at 100%, none over 100% (release 1.0's
  r24: 17.3% and 4.7%), from ``make congestion-picture``'s commands on r37's ``5_2_grt_hold.odb``
  (``doc/images/dcu_congestion.png``).
- The detailed route ended with 0 router violations, 1 antenna violation and every net routed; its antenna rounds
  placed 1,790, 166 and 17 diodes with no stop.

The routed trees
----------------

The own clock report on r37's ``5_3_route.odb``, with our extraction at ss and ff (``flow/extract.tcl``, the commands
of run r35's d34), before any ECO. Every figure meets the requirements:

==============================  ===========  ===========  ===========  ===========
at ss, ns                       clk_fetch    clk_pair     clk_quad     clk_ring
==============================  ===========  ===========  ===========  ===========
insertion, routed (limit 3.5)   3.163        3.222        3.201        2.896
skew, routed (limit 0.6)        0.385        0.442        0.374        0.446
insertion, global route         3.162        3.217        3.208        2.818
skew, global route              0.362        0.382        0.410        0.433
==============================  ===========  ===========  ===========  ===========

``clk_ring`` in ``shift``: 3.157 ns at ss. At ff: insertion 1.05 to 1.15 ns, skew at most 0.165 ns. The arrival
difference between video clocks is at most 0.357 ns at ss and 0.146 ns at ff, with every pair's setup and hold slack
positive, and the pixel pins' hold is +0.401 ns at ss and +0.133 ns at ff. The routed figures lie within 0.08 ns of
the global route stage's estimate (``clk_ring`` insertion, 0.078 ns later routed), inside the stage check's margins.

The ECO
-------

- ``func`` at ss: worst setup slack +1.116 ns before the ECO, 355 pins over the SDC's slew or capacitance limits and
  2,412 over the session's 0.62 ns; 753 cells added or resized. Its incremental global route dropped the wide rule
  from ``clock_quad_trunk_12`` (GRT-0273); the ECO's routes are not held to the rule count. The fresh detailed route
  ended with 0 violations and 68 nets over the antenna rule. In the first antenna round repair_antennas stopped in its
  own reroute on GRT-0183 (FLW-0068), and the session kept its 252 diodes as the flow does. The second round fixed
  the last violation, and the session ended with 0 router violations.
- That session's database has 158 nets of two or more pins without any wire and without guides
  (``active_cfg[165]``, ``crc_value[9]``, ``u_axi/stage_data[34]`` and others): the nets that the stopped reroute had
  taken up. The ECO checked no such thing, and the next session's fresh route (``shift`` at ss, 76 cells changed)
  routed only the nets with guides, so the ECO would have handed the open nets to sign-off.
- The second round's repair_antennas log has the same name as the first's, so the first one's log, with the name of
  the net on which the reroute stopped, was overwritten.

Fixes that followed (d7967f3)
-----------------------------

- An ECO session that finds nets without wires at its start routes the block globally afresh in its own process,
  with the final global route's layers and capacity, and then repairs and routes every signal net afresh, as a
  session that changed cells does (FLW-0070, ``flow/eco.tcl``). The global router of the session that stopped is not
  trusted again: after such a stop a fresh route in the same session stopped on GRT-0172 (r36, trial P2a).
- The fill stage, the first after the ECO, fails on any net without wires (FLW-0071, ``flow/fill.tcl``). On the
  ``func`` session's database above it fails with ``[ERROR FLW-0071] 158 nets have no wire after the ECO``.

Run r38 resumes from r37's detailed route with that fix (a scratch checkout of d7967f3 with r37's build/ copied in,
so that the content stamps rerun the ECO and the stages after it).
