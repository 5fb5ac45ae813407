r07: make signoff from a clean checkout, stopped in the ECO's hold session
=========================================================================

r07 is ``make signoff`` at 4dc2fee on a new build machine, from a fresh checkout with an empty ``build/``. The
stages up to detailed routing were started as ``make route`` at 20f9e89, whose inputs to those stages are the same
files as 4dc2fee's; 4dc2fee changed only the ECO stage's antenna round (r06's stop). The run was stopped by hand in
the ECO's second session, because its incremental route was not converging. The design is flat, so the level's
timing is the flat timing of the whole block.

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
     - stopped
     - hold -0.028 ns before the ECO, 36 cells changed. The incremental route stopped with DRT-1231 on an untouched
       flop; the retry then ran into the shorts below

Where it stopped
----------------

The first detailed route of the hold session stopped with::

    [ERROR DRT-1231] Pin u_ring/u_registers/region\[1\].staging\[64\]$_DFFE_PN0P_/RESET_B does not have access point

The stage took up the six nets of that flop and called ``detailed_route`` again in the same session. That call did
not route incrementally: its track assignment took every net of the block (199,268 vertical wires), over the wires
still in the database, and the 0th iteration ended with 27,075 violations (12,464 met1 shorts), then 11,874,
10,906 and 6,178 after the third iteration. r05's ECO test had shown the same pattern (1,171 shorts unchanged over
60 iterations). The run was stopped by hand at that point.

Fix (8aeacf1): the first failure of an incremental route, DRT-1231 or violations, now takes up every signal wire and
routes the whole block afresh on its guides, which is what the setup session does from the start and which routed
with 0 violations in one attempt here. Only violations left after that fall back to taking up the nets named in
them. r08 reruns the ECO with it.

Test of the antenna round
-------------------------

Before r07 reached its ECO, the new antenna round was run in a scratch session on r07's routed database with a ratio
margin of 60, to force diodes on a routed block: 1,138 violations, 3,632 diodes, one moved 2.7 um by the
legalization and its net rerouted after an incremental global route, and the placement check passed. The route that
followed stopped with DRT-1231 as well, and its retry stayed at 7,813 violations, the same pattern as the hold
session's. The scratch session was stopped there. On the global-routed database
the same test with the stage's margin of 30 inserted 148 diodes, none moved.
