r43: the route stage's antenna round stops on GRT-0183, and the wide rule taken off for repair_antennas
=======================================================================================================

Run r43 is ``make signoff`` in a checkout that held run r42's stages through the clock tree hold stage. It was
started at d77a0aa and, after the previous session ended in its detailed route, resumed at 9a89554 (the same flow;
the content stamps kept every stage through the global route stage check) at 08:30 UTC on 2026-12-26, at the
Makefile's 8 threads.

What it did
-----------

- The global route stage check passed with trial T7's figures to the picosecond (``runs/r42_grt_check_pads.rst``):
  insertion 3.224 / 3.229 / 3.269 ns on the video clocks at ss, skew at most 0.430 ns, ``clk_ring`` 2.715 ns (3.054
  ns in ``shift``), pixel pins' hold +0.291 ns at ss and +0.054 ns at ff.
- The route stage's first detailed route took 20 minutes 49 seconds.
- Its first antenna round found 679 antenna violations; repair_antennas placed 1,763 diodes, then the global router
  dropped the wide rule from ``clock_ring_trunk_7_out`` (GRT-0273) and stopped on GRT-0183 (heap underflow during 3D
  maze routing) on ``u_tlb/u_sram/net3463``. The flow kept the diodes (FLW-0068). T7's scratch route at 6 threads
  had stopped at the same place, with the same diode count and the same net, and had then ended with 679 nets
  without wires (FLW-0069). r43 was stopped by hand at 08:56 UTC, before the second detailed route.

Cause and mend
--------------

The OpenROAD issue "Underflow error after antenna repair" traces GRT-0183 after diode insertion to the 3D maze
router's cost of a net with a non-default rule, whose fractional track cost it cannot hold on some layers. In both
stops the router had just dropped the rule from a clock trunk. 131d4dc makes ``place_diodes`` (``flow/diodes.tcl``,
used by the route stage and the ECO) take the rule off every net that has one (74 nets, the clock roots and trunks)
for the repair_antennas call and put it back before the next detailed route, which routes the trunks at the rule's
width and spacing as before.

Trial N1, a scratch copy of the route stage with that change, on T7's global route database at 6 threads (the case
that had stopped):

==========================  =========  =============================================
round                       diodes     repair_antennas
==========================  =========  =============================================
0                           1,763      ended; no GRT-0273, no GRT-0183
1                           182        ended
2                           29         ended
==========================  =========  =============================================

After the last detailed route: 0 nets without wires, 0 router violations, 1 antenna violation left for the ECO's
rounds. The first detailed route took 25 minutes 58 seconds at 6 threads.

r44 is ``make signoff`` of 131d4dc in r43's checkout. Since ``flow/diodes.tcl`` is among the inputs of every stage
from the clock tree on, r44 built the clock tree and global route stages again; they repeated r43's (the same stage
check figures).
