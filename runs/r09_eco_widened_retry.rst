r09: the ECO with widened retries, stopped by hand in the shift hold session
============================================================================

r09 is ``make signoff`` at 0f11f53 in r07's build: the stages up to detailed routing are r07's, and the ECO reran
from its first session. Its first two sessions gave r08's results again; the shift session at ff kept 161 route
violations through every retry, and the run was stopped by hand to land the session's work. The design is flat, so
the level's timing is the flat timing of the whole block.

ECO sessions
------------

.. list-table::
   :header-rows: 1

   * - session
     - time
     - result
   * - ``func`` at ss
     - 22 min
     - as in r07 and r08: setup -0.031 ns before the ECO, 288 cells changed, routed afresh with 0 violations,
       antenna rounds of 154 and 17 diodes routed clean
   * - ``func`` at ff
     - 25 min
     - as in r08: 36 cells changed, DRT-1231, routed afresh with 0 violations, antenna rounds of 95 and 3 diodes
   * - ``shift`` at ff
     - stopped
     - hold -0.002 ns before the ECO, 94 ``dlygate4sd3_1`` cells added; DRT-1231, then routed afresh with 161
       violations, as in r08. Every widened retry gave 161 again (see below)
   * - ``shift`` at ss
     - not reached
     -

The shift session's retries
---------------------------

=======  =======================================================  ===========================
attempt  nets taken up before it                                  violations after it
=======  =======================================================  ===========================
1        every signal net (47,802), routed afresh                 161
2        1,281 nets whose guides cross a violation                161
3        2,115 nets, window 5 um                                  161
4        4,465 nets, window 15 um                                 161
5        7,537 nets, window 30 um                                 see the run's end below
=======  =======================================================  ===========================

Experiments beside the run
--------------------------

Three scratch sessions on r09's databases, with 6 threads beside the run's 8:

- The shift session at ff with r07's way of retrying (no fresh route; the second ``detailed_route`` over the wires
  still in the database, then the named nets with their windows): 161 violations after the retry that took up the
  6 nets of the DRT-1231 flop, and 161 again after 1,279 nets. Stopped there.
- The shift session's repair and legalization alone, on the ``func`` at ff output: its 94 new cells are all
  ``dlygate4sd3_1``; 64 of the 161 violations lie within 20 um of one, so most lie elsewhere.
- That placement with every signal wire taken up and a full global route at the stage's layer adjustments (met1
  0.45, met2 0.35, met3 0.15, met4 0.10): 201 gcells of overflow (met2 38, met3 124, met4 39) and GRT-0116, against
  none at r07's global route; wirelength 4,356,425 um against 4,224,124 um. Rerun with the congestion allowed, at
  these adjustments and at two lower sets, the overflowed gcells reported were 45 (0.45, 0.35, 0.15, 0.10), 28
  (0.35, 0.25, 0.10, 0.05) and 6 (0.25, 0.20, 0.10, 0.05), nearly all in the strip between the north SRAM row
  and the north edge (y 1,500 to 1,765 um), where the AXI ports are.

Diagnosis
---------

The violations do not move with the nets around them, whichever nets are taken up and however wide the window, so
they do not come from the order of routing: something fixed at each site (a pin, a supply via, a cell that a
repair placed) leaves the router no legal way. What that is was not read: the run's routed database of the shift
session was never written, since the session was stopped before its end. The global route tells a second, separate
thing: with the ECO's cells in (324 new and resized cells and 269 antenna diodes in its first two sessions, then the
shift session's 94), the block no longer routes globally without overflow at the stage's adjustments, and the
overflow lies along the north edge, not where the 161 violations are (75 of them within 100 um above the south SRAM
row, 62 in the middle band, 24 under the north row). Both say the same about the next step: the ECO needs to be
read at its violation sites and given routing headroom, rather than more retries. Candidates, each to be judged at
global route with the ECO's cells in: less demand along the north edge and in the middle band (placement density or
padding there, or the layer adjustments), fewer ECO cells (antenna jumpers before diodes, smaller repair margins),
and the ECO's sessions made to repair first and route once.

Cause found after the run
-------------------------

The shift session was rerun in a scratch session up to its fresh route, and its database read at each violation.
The 81 met3 spacing faults and one met2 short, 82 of the 161, are on nets that carry the clock trunk's non-default
rule (twice the width and spacing on met3 and met4), and those nets are not clock nets: they join the ``clkbuf_2``
cells that repair_design strings along the SRAMs' long read-data wires (``wire3124`` to ``wire3125``, for
instance). The clock tree stage gave the rule to every net whose driver and loads are all clock-type cells, which
took in 125 such data nets besides the 3 real trunk nets, and their wide spacing cannot be met in the crowded rows
beside the SRAM rows. The rule now goes only to nets reached from the clock ports or the test muxes through clock
cells (flow/cts.tcl): on r07's placement the clock tree stage then gives it to 3 nets (``clk_fetch``, and the two
nets of the delay element), and none of them is driven by a wire buffer. The other 79 violations (49 met1 and 21
met2 shorts, 9 spacing faults) lie on data nets, many beside the shift session's hold cells; they were not read
further. The change reruns every stage from the clock tree, which did not fit in this session.
