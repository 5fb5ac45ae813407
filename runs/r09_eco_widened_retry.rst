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
  none at r07's global route; wirelength 4,356,425 um against 4,224,124 um. The block's routing demand has grown
  past what these adjustments leave, by the ECO's 324 new and resized cells and 269 antenna diodes in its first two
  sessions and the shift session's 94 cells.

Diagnosis
---------

The violations do not move with the nets around them, whichever nets are taken up and however wide the window, and
the same placement no longer routes globally without overflow. So they come from the placement and its routing
demand, not from the order of routing: the ECO's cells (repair buffers, hold cells and diodes) land in a middle band
whose gcells were at up to 100% usage at r07's global route (15.4% of them at 90% or more), and in the rows above
the south SRAM row where the macros' long-wire read-data buffers stand beside the grid's via stacks. No route retry
can remove them. The next step is headroom for the ECO, not another retry: less routing demand in the middle band
(the placement density there, cell padding, or the layer adjustments, judged at global route with the ECO's cells
in), fewer ECO cells (antenna jumpers before diodes, smaller repair margins), and the ECO's sessions made to repair
first and route once.
