r21 and r22: the route stage's diodes, and pads ahead of early clock branches
============================================================================

r21
---

``make signoff`` from a clean checkout of 39467fe, 8 threads, on a machine that had just been replaced (r20's
checkout was gone with the old one, ``runs/r20_eco_extracted.rst``). With the machine to itself the stages took far
less than r19's and r20's: placement 696 s, clock tree 178 s, its hold sessions 73 s, global route 729 s (0
overflow, 24.1% used, 4.01 M um), its hold sessions 100 s. The detailed route took 14.7 minutes, and the stage then
stopped in its first antenna round::

    [INFO GRT-0015] Inserted 360 diodes.
    [WARNING DPL-0011] Padding check failed (1).
     u_clocks/u_fetch_reset_sync/first_stage$_DFF_PN0__4706
    [ERROR DPL-0033] detailed placement checks failed.

``repair_antennas`` places its diodes where it finds room, and one of them broke the placement padding that the
flow keeps round the tie cells. The ECO has legalized its diodes with every other cell locked since run r06, which
stopped the same way; the route stage called ``check_legal`` on them as they were, and r17 to r19 had passed it.
00b6161 moves that legalization into ``flow/diodes.tcl``, which both stages use.

The clock tree stage of r21 at ss on placement parasitics (``4_1_cts_latency.rpt``)::

    corner   clock             sinks   min_ns  mean_ns   max_ns  skew_ns
    slow     clk_fetch           825    3.243    3.757    4.096    0.854
    slow     clk_pair           1341    3.444    3.710    4.017    0.573
    slow     clk_quad           3007    3.488    3.719    4.015    0.527
    slow     clk_ring           1666    2.474    2.642    2.761    0.287

and on the global route's estimate (``5_1_grt_latency.rpt``): skew 0.865 ns on ``clk_fetch``, 0.626 on
``clk_pair``, 0.644 on ``clk_quad`` (latest 4.242 ns) and 0.284 on ``clk_ring``; setup met, ``clk_quad`` +0.009 ns.

Pads ahead of early branches (scratch trials on r21's placement)
-----------------------------------------------------------------

r19's record found the spread of ``clk_fetch`` in its branches (their outputs 0.72 ns apart at this stage), from
trunk and branch wires of different length, and sizing did not remove it. 43c631b puts clkbuf_1 pads ahead of each
branch whose registers arrive early. Three versions were run as the clock tree stage alone, in a scratch copy of
r21's build at 8 threads (figures at ss on placement parasitics, after the delay element's choice):

=====================================  ======  =========================================================
version                                pads    skew, ns (latest register, ns): fetch / pair / quad / ring
=====================================  ======  =========================================================
r21, no pads                           0       0.854 (4.096) / 0.573 (4.017) / 0.527 (4.015) / 0.287
to the latest branch mean, 0.2 ns       514     0.307 (4.210) / 0.405 (4.224) / 0.321 (4.174) / 0.273
also capped at the clock's latest       313     0.367 (4.086) / 0.411 (4.084) / 0.412 (4.055) / 0.359
capped, 0.27 ns a pad (committed)       196     0.407 (3.910) / 0.475 (4.000) / 0.426 (3.982) / 0.282
=====================================  ======  =========================================================

The first version made every latest register later by 0.09 to 0.22 ns, since a padded branch spreads its
registers about its mean as before; the cap keeps each padded branch's latest register within its clock's latest.
The second still came up to 0.07 ns late: a scratch session on its database measured the pads at 0.15 to 0.41 ns
at ss (median 0.265 ns over 313 pads; a pad that drives the branch takes more than one that drives another pad), so
the step became 0.27 ns. In the committed version the delay element needs less (clkbuf_2 and clkbuf_2, against
clkdlybuf4s15_1 and clkbuf_2), so ``clk_fetch`` ends 0.19 ns earlier than in r21. Setup at this stage is +1.247 ns
on ``clk_fetch`` (r21 +1.288). After the hold sessions, the one tree of ``shift`` spreads 0.552 ns at ss
(``4_2_cts_hold_shift_slow_latency.rpt``; r21 0.886), latest 3.962 ns (r21 4.129).

The same copy's global route and hold sessions (8 threads, 449 s and 97 s) gave 0 overflow, 24.5% used (4.06 M um,
against r21's 4.01 M) and, on the global route's estimate at ss, skew 0.559 ns on ``clk_fetch`` (r21 0.865), 0.601
on ``clk_pair`` (0.626), 0.890 on ``clk_quad`` (0.644) and 0.403 on ``clk_ring`` (0.284); setup met, ``clk_quad``
+0.786 ns. The ``clk_quad`` miss is one branch: ``clock_quad_branch_15``, 617 um from its trunk buffer
``clock_quad_trunk_2``, on a trunk net whose guides total 3,940 um here against 2,491 um in r21's global route for
the same six branches (0.57 pF, 0.58 ns of slew at ss); its registers arrive at 4.490 ns. At the clock tree stage
the trunk nets are estimated as placed, so the pads cannot see such a detour. This copy ran before the clock unit's
name order (below), so its clock unit stood where r21's did not.

Two runs of one commit differ
-----------------------------

The sizing rounds of the scratch copy resized 63, 47 and 7 buffers where r21, on the same placement and script,
resized 65, 50 and 9. The clock unit's eight cells were placed in the order of ``lsort`` over their database
handles, whose text holds memory addresses: in r21 the ``clk_fetch`` mux stood at (1450.84, 889.44) um and in the
scratch copy at (1410.36, 892.16). They are now placed in name order (43c631b). Every earlier run from r05 on has
this variation at its clock tree stage.

r22
---

``make signoff`` from a clean checkout of 00b6161 (the pads, the name order and the route stage's diode
legalization), 8 threads, started at 20:30 UTC.

- Clock tree stage (``4_1_cts_latency.rpt``, ss, placement parasitics): skew 0.407 ns on ``clk_fetch``, 0.475 on
  ``clk_pair``, 0.426 on ``clk_quad``, 0.282 on ``clk_ring``; latest registers 3.910, 3.992, 4.001 and 2.742 ns. 196
  pads, as in the scratch trial.
- Global route (2,758 s, beside CI and a scratch route): 0 overflow, 4.01 M um. The stage's own latency report, made
  after its antenna repair in the same session, gave 1.027 ns of skew on ``clk_pair`` (latest 4.628 ns); a scratch
  session that read the saved ``5_1_grt.odb`` (and ``5_2_grt_hold.odb``) and estimated the global route afresh gave
  0.512 ns on ``clk_fetch``, 0.588 on ``clk_pair``, 0.448 on ``clk_quad`` and 0.289 on ``clk_ring`` (latest 4.084,
  4.163, 4.093, 2.780 ns). Which of the two the route follows was not worked out; the extraction after the route
  decides. Setup on the stage's estimate +0.194 ns (``clk_quad``).
- During the global route the checkout was moved to 8a6f03c, whose route stage keeps the global router's own layer
  adjustments; the route stage started after that (21:39 UTC) and so ran that version. make had hashed the stage's
  inputs at 00b6161 when it started, so a later ``make signoff`` found them changed and began the route again; it was
  stopped within a minute and the route database touched, since it had been made from the inputs that the stamp now
  names.
- Route stage (2,197 s): 0 router and 0 antenna violations after three antenna rounds (344, 70 and 14 diodes, one
  moved by the legalization).
- ECO: its first session stopped in the repair (STA-2204): 504 slew and capacitance pins at ss before the ECO,
  setup +1.073 ns; a load list of one pin whose name held escaped brackets reached ``get_pins`` quoted once more,
  24 loads were not found, and the repair took a flop for the new buffer. 32fe70f carries the timer's objects
  instead, and the checkout was moved to it and ``make signoff`` run again from the ECO. That stopped on its own
  new check (FLW-66: insert_buffer had put buffer 36 in the net's hierarchy, ``u_fifo0/eco_slew_buf_365218``);
  b308e89 recognises that, and the ECO was run again from there.
- ECO at b308e89, ``func`` at ss: the repair found 502 slew and 2 capacitance pins, buffered and resized in two
  passes (137 buffers, 255 cells added or resized, 349 nets to route) and left none on its estimates. The first
  incremental route stopped on DRT-1231 (6 nets taken up); the second ended at 1,198 violations after 64
  iterations, and so did the route of every net afresh (attempt 2) and the route of the 6,961 nets round them
  (attempt 3), to the same count. 708 are shorts, most on met1 and met3 between signal nets; 388 are met3 spacing
  violations that name only a wide-rule clock trunk or root net, 60 of them in all (19 of the 22 for which the
  global route stage had given up the wide rule, GRT-0273), at intervals of about 13.8 um along a trunk, the pitch
  of the met4 supply straps. r22 was stopped by hand there (23:50 UTC), with no verdict.
- Two scratch sessions routed r22's ``5_3_route.odb`` afresh, every signal wire taken up and the same detailed
  route options as the ECO (6 and 8 threads): one as the stage script does, which ended at 0 violations, and one
  with the ECO's preamble (its Liberty, ``plain_names``, the layer adjustments and an empty incremental global
  route), which followed the first figure for figure (29,873, 12,332 ...) and also ended at 0. So the route stage's
  database and guides route clean, and what stops the ECO's route is in what the ECO changes. The r20 scratch ECO on
  r19's route, without the pads, had routed its changes with 0 violations; which of the changes holds the 1,198 was
  not found in this session. A third scratch session ran the ECO's ``func`` session at ss on the same database and
SPEF up to its incremental global route (the same 137 buffers and 255 changed cells) and wrote the guides of every
clock net before and after: none changed, so the trunks' spacing violations do not come from new guides for them.
A fourth went on from there in the same session: every signal wire taken up and one detailed route (8 threads, the
ECO's options), which ended at 0 violations. So the ECO's changes route clean, and what r22's ECO did differently
is the order of its routes: its first detailed route in the session stopped on DRT-1231 (a pin without access point
beside a new cell), and every route after it in that session, incremental, afresh or windowed, stopped at the same
1,198. The router keeps its state between calls in one session, and after that stop it no longer converges. The next
step is to keep the ECO's retry after DRT-1231 out of the session that stopped (a new session on the saved
database), or to keep new cells from taking their neighbours' pin access (padding on the changed cells); neither is
written yet. The r20 scratch ECO had recovered from the same stop in one session, so this does not happen every
time. A fifth scratch session ran the ECO's ``func`` session at ss with one free site kept on each side of every new
or resized cell: its first route stopped on DRT-1231 at the same pin as r22's,
``u_ring/u_video/status_crc[10]$_DFF_PN0_/RESET_B``, so the stop does not come from a neighbour's footprint; the
padding was not kept, and that session was stopped there.

The route stage's repair_antennas, run by hand on the scratch trial's global route (4 threads), stopped in its own
reroute after placing 342 diodes (GRT-0183, heap underflow during 3D maze routing, at ``u_walker/_06836_``), with
the global route stage's layer adjustments set and, in a second run, without them: the adjustments are not the
cause, nor is -allow_congestion (a third run with it stopped the same way). The OpenROAD tracker lists GRT-0183 after
diode insertion as a router bug. r21 and r22 passed the same step on their own routes. e48898e catches the stop:
the diodes that repair_antennas had placed are kept and legalized, and the next route connects them. Run by hand on
the same copy (4 threads, 00b6161's route stage with that ``flow/diodes.tcl``), the stage then ended with 0 router
and 0 antenna violations: 342 diodes kept after the stop, the route after them at 0 violations, 3 nets over in the
next round and 3 diodes for them.

535d74d made the ECO's first route in a session the fresh one, and r22's route database was resumed from the ECO at
that commit in a scratch checkout: every session routed with 0 violations and sign-off reached a verdict
(``r23_r24_fresh_eco_route.rst``).
