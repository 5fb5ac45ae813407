r07: make signoff from a clean checkout, stopped by hand in the ECO's hold session
=================================================================================

r07 is ``make signoff`` at 4dc2fee on a new build machine, from a fresh checkout with an empty ``build/``. The
stages up to detailed routing were started as ``make route`` at 20f9e89, whose inputs to those stages are the same
files as 4dc2fee's; 4dc2fee changed only the ECO stage's antenna round (r06's stop). The run was stopped by hand in
the ECO's second session, on a misreading of its router's progress: the retry after DRT-1231 was taken for a route
that did not converge, and in fact it had reached 0 violations and was in its antenna round when it was stopped.
The design is flat, so the level's timing is the flat timing of the whole block.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to 3_2_scan_stitch
     - about 5 min
     - 38,373 cells after synthesis
   * - 3_3_place
     - 790 s
     - WNS +1.676 ns (``clk_fetch``), 20 constant output buffers at their pins
   * - 4_1_cts
     - 253 s
     - mean latency at ss 5.23 to 5.50 ns, skew 0.40 to 0.81 ns on placement parasitics, WNS +0.996 ns
   * - 4_2_cts_hold
     - 62 s
     - hold met in both modes at both corners
   * - 5_1_grt
     - 291 s
     - no overflow after 48 extra iterations (met1 32.5%, met2 29.9%, met3 23.3%, met4 11.6%), WNS +0.510 ns
       (``clk_fetch``), +0.133 ns on the crossing bounds
   * - 5_2_grt_hold
     - 88 s
     - hold met; removal in shift +0.210 ns (ff) and +0.261 ns (ss)
   * - 5_3_route
     - 1,265 s
     - 0 router violations, 0 antenna nets
   * - 5_4_eco, ``func`` at ss
     - about 20 min
     - setup -0.031 ns before the ECO (one endpoint) and 1,088 slew and capacitance violations on the stage's own
       extraction; 265 cells resized and 21 buffers inserted, 288 cells changed in all; every signal wire taken up
       and routed afresh: 0 violations in one attempt. Antenna rounds: 154 diodes, then 17, none moved by the
       legalization, each routed with 0 violations; then 0 antenna nets
   * - 5_4_eco, ``func`` at ff
     - about 17 min, then stopped
     - hold -0.028 ns before the ECO, 36 cells changed. The incremental route stopped with DRT-1231 on an untouched
       flop; the retry routed with 0 violations in 12 minutes, and the first antenna round inserted 63 diodes (none
       moved) before the run was stopped

Where it stopped
----------------

The first detailed route of the hold session stopped with::

    [ERROR DRT-1231] Pin u_ring/u_registers/region\[1\].staging\[64\]$_DFFE_PN0P_/RESET_B does not have access point

The stage took up the six nets of that flop and called ``detailed_route`` again in the same session. That call did
not route incrementally: its track assignment took every net of the block (199,268 vertical wires), over the wires
still in the database, and its iterations ended with 27,075, 11,874, 10,906, 1,329, 75 and 0 violations, in 12
minutes. The progress lines of the third iteration (6,178 violations at 70%) were read as a route that would not
converge, like r05's ECO test (1,171 shorts unchanged over 60 iterations), and the run was stopped by hand about a
minute after the route had in fact finished clean.

Change that followed (8aeacf1): the first failure of an incremental route, DRT-1231 or violations, now takes up
every signal wire and routes the whole block afresh on its guides, which is what the setup session does from the
start (0 violations in one attempt here). It costs about as long as r07's retry did, and it routes from clean
wires rather than over the old ones, whose outcome r05 showed can stall. Only violations left after it fall back to
taking up the nets named in them. r08 reruns the ECO with it.

Test of the antenna round
-------------------------

Before r07 reached its ECO, the new antenna round was run in a scratch session on r07's routed database with a ratio
margin of 60, to force diodes on a routed block: 1,138 violations, 3,632 diodes, one moved 2.7 um by the
legalization and its net rerouted after an incremental global route, and the placement check passed. The route that
followed stopped with DRT-1231 as well; its retry ended with 7,813 violations, and the session was stopped during
the third attempt, which took up the 4,111 nets named in them. On the global-routed database the same test with the
stage's margin of 30 inserted 148 diodes, none moved.
