r08: the ECO with a fresh route after a failed incremental one, stopped by hand in the shift hold session
=========================================================================================================

r08 is ``make signoff`` at 8aeacf1 in r07's build, so the stages up to detailed routing are r07's (their inputs
are the same files). Only the ECO stage reran, from its first session. It was stopped by hand in its third session,
whose route kept the same violations attempt after attempt. The design is flat, so the level's timing is the flat
timing of the whole block.

ECO sessions
------------

.. list-table::
   :header-rows: 1

   * - session
     - time
     - result
   * - ``func`` at ss
     - 21 min
     - the same as r07's (the stage's script differed only in the route retry, which this session did not use):
       setup -0.031 ns before the ECO, 1,088 slew and capacitance violations, 288 cells changed, routed afresh with
       0 violations, antenna rounds of 154 and 17 diodes routed clean, 0 antenna nets
   * - ``func`` at ff
     - 20 min
     - hold -0.028 ns before the ECO, 36 cells changed; DRT-1231 on the first route, then every signal net (47,838)
       routed afresh with 0 violations; antenna rounds of 95 and 3 diodes routed clean
   * - ``shift`` at ff
     - stopped after 35 min
     - hold -0.002 ns before the ECO (3 endpoints), 94 cells changed; DRT-1231 on the first route, then routed
       afresh with 161 violations (49 met1 and 22 met2 shorts, 81 met3, 7 met1 and 2 met2 spacing faults)
   * - ``shift`` at ss
     - not reached
     -

Where it stopped
----------------

The 161 violations of the shift session's fresh route lay 75 within 100 um above the south SRAM row, where the
long-wire buffers of the macros' read data sit in the first rows beside the grid's met3 via stacks, 62 in the
middle band and 24 under the north row. Each of the next five attempts took up the wires of the 111 nets that the
report names, gave them new guides and routed again, about 4 minutes each, and each ended with the same 161
violations: the router's 64 iterations stopped changing them after the fifth. The stage then went on to its
antenna round (38 diodes, none moved), whose route again ended with 161, and since each call of the route started
its own retries, it began a second fresh route of the whole block. The run was stopped by hand there, because every later
antenna round and the last session would have repeated the fresh route and the five retries, at about 30 minutes a
time.

Change that followed (0f11f53): the fresh route runs at most once in a session, and each later attempt takes up
every net whose guides cross a window around a violation, widened from 0 to 5, 15 and 30 um (1,259, 2,082, 4,397
and 7,453 nets on this run's report, counted on the ``func`` at ff database), with new guides from an incremental
global route. r09 reruns the ECO with it.
