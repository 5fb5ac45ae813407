r38: guides for the nets that r37's ECO left without wires
==========================================================

Run r38 is ``make signoff`` in a scratch checkout of d7967f3 with r37's build/ copied in, from 14:55 UTC, so that
the content stamps reran the ECO and the stages after it on r37's detailed route (``5_3_route.odb``), with six
scratch trials on its first ECO session's database.

The resumed ECO
---------------

The ECO's first session (``func`` at ss) repeated r37's: 753 cells changed, repair_antennas stopped on GRT-0183 in
the first antenna round, 158 nets left without wires and without guides. The second session (``shift`` at ss) found
them (FLW-0070) and, as d7967f3 had it, routed the whole block globally afresh with the wires in place. That route
stopped on overflow in one gcell of the register ring (x 1,849 um, y 814 um, capacity 0 both ways):
``[ERROR GRT-0116] Global routing finished with congestion``, and the ECO stage failed at 15:30 UTC.

Trials on the first session's database
--------------------------------------

Each trial read the ``func`` session's output (``5_4_eco_func_slow.odb``) with the flow's stage scripts (4 or 8
threads) and a route of its own:

=====  ====================================================================  =====================================
trial  route                                                                 result
=====  ====================================================================  =====================================
RT1    the whole block, wires in place                                       GRT-0116; resources on met1 to met4
                                                                             23% below the global route stage's
                                                                             (1,493,906 against 1,930,851)
RT2    the whole block, every signal wire taken up first                     GRT-0116 after 100 iterations, no
                                                                             rule dropped
RT3    incremental route, each of the 158 nets disconnected and connected    no guides for any of the 158 nets
       again at one pin to mark it for rerouting
RT4    the 158 nets alone (``grt::add_net_to_route``), wires in place        GRT-0116
RT5    the 158 nets alone, every signal wire taken up first                  158 of 158 with guides; every other
                                                                             net keeps its guides (48,591 in all)
RT6    RT5, then an incremental route round a change of 20 cells             segmentation fault in
                                                                             ``GlobalRouter::addDirtyNet``
=====  ====================================================================  =====================================

So the global router counts the wires in the block as blockages, the whole block no longer routes globally
without overflow after the ECO's first session (the register ring east of the clock unit, where that session added
buffers, is where it stays over), and after a route of some nets alone the incremental route that the ECO session
starts crashes in the same process.

The fix (25726d7)
-----------------

- Before each ECO session's extraction, a process of its own (``flow/eco_guides.tcl``, run by the ECO's session loop
  in the Makefile) gives the nets without wires alone new guides, on the final global route's layers and capacity,
  with the wires in place and overflow allowed: the session takes up every signal wire before its detailed route,
  so the overflow counted against them does not stay. On the ``func`` session's database it gave all 158 nets
  guides in 63 s (``158 nets without wires have new guides``, with GRT-0115 for the overflow).
- The ECO session that finds nets without wires at its start (FLW-0070) then starts its incremental route from the
  guides in the database, in a new process, and routes every signal net afresh, as a session that changed cells does.
- The fill stage still fails on any net left without wires after the ECO (FLW-0071).

Trial E1 ran the ECO's second session by hand on that database as the Makefile runs it after the fix: the guides
process above, then the extraction at ss (18 s, 6 threads) and ``flow/eco.tcl`` for ``shift`` at ss (6 threads, 39
minutes). The session reported the 158 nets (FLW-0070), changed 76 cells, and routed every signal net afresh with 0
violations; its antenna rounds placed 143 and 19 diodes with no GRT-0183 stop and left 0 antenna violations. Its
database has no net of two or more pins without wires.

r38 was not continued. r38c resumes r37's build at the ECO again, in a scratch checkout of 25726d7, and r39 is
``make signoff`` from a clean checkout of 4bb257a (25726d7's flow).

r38c ran the ECO's first session as r37 and r38 had, and the guides process before its second session gave the same
158 nets guides (``158 nets without wires have new guides``); it was stopped by hand at 16:47 UTC in that session's
detailed route, to leave the cores to r39, whose stages repeat r38c's at the same thread count.

r39 was stopped by hand after its detailed placement (byte-equal stages to r37's, as far as they went), since at
the ECO times seen here it could not end within the session. Trial E2 then ran the ECO's remaining five sessions by
hand on E1's database, as the Makefile's loop runs them (guides, extraction, session; 6 threads): ``func`` and
``shift`` at ff changed nothing (worst hold +0.058 and +0.052 ns), and the first closing session (``func`` at ss) found
61 pins over the SDC's slew limit after E1's fresh route and repaired them with 19 cells, routing the block afresh.
The second closing session (``shift`` at ss, worst hold +0.291 ns) and the third (``func`` at ss, worst setup
+1.116 ns) found no pin over the SDC's limits and changed nothing, so the first closing session's route was judged
by both. Every session ended with 0 router violations, and no session after E1 found a net without wires. E2 ended at
17:22 UTC; the stages after the ECO (r40, ``make signoff`` resumed from E2's database in a scratch checkout of
25726d7) were still running when this record was written.
