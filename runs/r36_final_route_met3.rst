r36: the final global route's rule drop, found and removed
==========================================================

Run r36 is eight scratch trials of the global route stage on r34's databases, from 12:10 to 13:08 UTC. They ran the
flow's stage scripts from copies of ``flow/`` as in r33 (``flow/stage.tcl`` and ``flow/hold.tcl`` as the Makefile
runs them, 4 threads), from r34's clock tree hold database (``4_2_cts_hold.odb``), from its global route database, or
from its scan-replaced database through placement. The stage check is the Makefile's (``scripts/rule_drops.py`` on
the final route's lines, then the own clock report on global-route parasitics at the stage's limits).

The cause
---------

r34 stopped at the stage check because its final global route, the fresh route after the antenna rounds, dropped the
wide rule from ``clock_pair_root_2``. Trial B ran r34's global route stage again at 4 threads (r34 ran at 8) with
congestion reports every 10 iterations of the final route. It repeated r34 exactly: the same net lost its rule after
58 iterations. In those reports, 60 to 70 of the 110 to 160 overflowing gcells lay at x 1,700 to 2,000 um, y 700 to
900 um, all horizontal, each one track over a capacity of 9 to 16, and the clock nets in them were the video trunks,
branches and the root net that then lost its rule. That area is the register ring east of the clock unit: 2,364
of the ring's cells at 44.7% density after placement, 50.7% after the antenna rounds, which placed 253 of their
3,409 diodes there (on the ring's register nets of 200 to 550 um). The clock nets' only horizontal layer is met3,
from which ``routing_setup`` keeps back 15%; the first route, before the diodes, had cleared the same area in 11
iterations.

Trials
------

=====  ==============================================================  =========================  ===================
trial  setting                                                         rules dropped (final)      stage check
=====  ==============================================================  =========================  ===================
B      r34's stage again, congestion reports every 10 iterations       ``clock_pair_root_2``      not run (same as r34)
A      r34's final route alone, in a new session on its database       ``clock_quad_trunk_13``    not run
P2a    antenna margin 15% instead of 30% (1,450 diodes)                stopped (GRT-0172)         not run
P2b    one antenna round instead of three (2,559 diodes)               ``clock_fetch_root_3``     not run
P1     placement: the ring's area (1,650 to 2,100 x 680 to 920 um)     stopped by hand            not run
       held to 35% by a partial blockage
P1b    P1's area and the one south-west of it at 30%                   none                       FAIL: insertion
                                                                                                  3.481 ns, skew
                                                                                                  0.622 ns
G1     final route with 10% of met3 kept back                          none                       PASS
G2     G1, and 40% of met1 kept back instead of 45%                    none                       PASS
=====  ==============================================================  =========================  ===================

- A: the final route in a new session, on the same placement and diodes, dropped another net's rule; the drop does
  not come from the session's earlier routes.
- P2a: with fewer diodes, repair_antennas stopped in its second round's reroute on GRT-0183 (``clock_fetch_trunk_4``)
  and the stage kept its diodes, as it does since r33; the fresh route after it then stopped on GRT-0172 (``Invalid
  index for position (176, 121)``). So the stage's path for a stopped antenna round does not work: the route after it
  fails in the same session. On the committed margin and r34's placement the antenna rounds do not stop, so the clean
  run does not take that path, but the weakness stays (README, known weaknesses).
- P2b: fewer diodes moved the drop to a root net of ``clk_fetch``.
- P1: the partial blockage emptied the ring's area to 17.6% density, the tree stage then built later trees
  (``clk_fetch`` up to 3.43 ns, skew 0.78 ns at the tree stage) and the antenna rounds dropped nine rules; stopped by
  hand in the final route.
- P1b: no rule dropped, but the trees came later from the tree stage on: insertion 3.481 / 3.466 / 3.420 ns at ss on
  global-route parasitics, skew up to 0.622 ns, ``clk_pair`` to ``clk_quad`` 0.515 ns, all over the stage's limits.
  Moving the ring away from the clock unit lengthens the video trees.
- G1: the final route, with met3's adjustment at 10%, cleared its overflow with no rule dropped (35 extra
  iterations). The stage check passed: insertion 3.162 / 3.217 / 3.208 / 2.818 ns at ss (``clk_ring`` 3.129 ns in
  ``shift``), 1.214 to 1.250 ns at ff, skew at most 0.433 ns (``clk_ring``; 0.410 on the video clocks), arrival
  difference at most 0.343 ns at ss and 0.136 ns at ff, pixel pins' hold +0.469 ns at ss and +0.115 ns at ff. Setup
  at the stage: ``clk_fetch`` +1.236 ns, none negative.
- G2: also no rule dropped, in 21 iterations, with the same clock figures within 1 ps to 10 ps; not taken, since G1
  alone removes the cause and leaves met1's pin-access reserve as it was.

ebf8ea2 takes G1's setting for the final route alone: the tree stage's trial routes and the first route keep
``routing_setup``'s 15%, so the trees are padded on the same capacity as before. Over the block met3 carries about
25% of its capacity in the final route, so the 5% given back to the global router leaves the detailed router room.
Runs repeat at a fixed thread count (B repeated r34 at 4 threads instead of 8), so the clean run r37 of ebf8ea2 is
expected to give G1's global route.
