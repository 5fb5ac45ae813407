Runs r22 (resumed at 535d74d), r23 and r24: the ECO routes afresh
===================================================================

What changed
------------

535d74d: the ECO's first detailed route in a session that changed cells takes up every signal wire and routes the
block afresh on the guides (``flow/eco.tcl``). r22's incremental route had stopped on DRT-1231 at a pin that the ECO
had not touched, and no route in that session converged after it (``r21_r22_branch_pads.rst``); the same changes
routed afresh in one call had given 0 violations in a scratch session.

r22 resumed at 535d74d
----------------------

A scratch checkout of 535d74d ran the ECO on r22's route database (``5_3_route.odb``, 0 router and 0 antenna
violations), then fill, final, GDS, the hand-off views, ``signoff run signoff/dcu.toml --record`` and the own checks,
with make's ``-o`` on every stamp up to the ECO so that the earlier stages were not rebuilt (8 threads, beside
r23). The ECO ran from 01:24 to 02:26 UTC on 2026-12-24 (62 minutes for its four sessions) and the stages after it
from 02:40 to 03:13. A first attempt at the later stages named only the ECO's stamp with ``-o``; since the earlier
stages' databases had not been copied, make began to rebuild them from synthesis, and it was stopped after 13
minutes, before any stage after placement.

ECO, per session (``5_4_eco_*_summary.rpt``):

=============  ============  ==========  =============  =======================================================
session        slack before  electrical  changed cells  route
=============  ============  ==========  =============  =======================================================
func, ss       +1.073 setup  504         255            afresh 0 violations; antenna rounds of 125 and 23
                                                        diodes, each routed to 0; no net over after them
func, ff       +0.045 hold   0           0              none
shift, ff      +0.040 hold   0           0              none
shift, ss      +0.264 hold   62          21             afresh 0; 9 diodes, then 3 more on one net
                                                        (add_diodes, ``u_fifo0/u_capture_gate/u_cell_copy_19/SCE``),
                                                        0 antenna nets left
=============  ============  ==========  =============  =======================================================

The fresh route of the ``func`` session at ss took about 16 minutes. So the ECO's changes route clean when the first
route of the session is the fresh one.

Sign-off: SIGNOFF FAIL, 26 checks passed; gatesim failed; electrical open. Setup +1.048 ns and hold +0.040 ns
(``slack`` passes 48 of 48), antenna, routing, DRC, LVS, IR drop, clocks, power and the rest pass.

- ``gatesim`` fails ``final/test=wrap`` at every seed: "the walker read L1 entries 216 times after the first frame,
  with no L1 region change", with 0 pixel mismatches. The synthesized netlist passes every test. The cause is the
  delay element: the clock tree stage had chosen ``clkbuf_2`` and ``clkbuf_2`` (r22's clock tree log, clk_fetch
  -0.085 ns from the divided clocks), and the gate-level simulation gives a delay (100 ps) only to the clkdlybuf4s
  family and ``dlygate4sd3_1``. With no such cell on the clk_fetch pin, the clk_fetch registers switch in the same
  step as the divider flops, ahead of the divided clocks' registers, and the clk_fetch to clk_quad paths race in
  the simulation. r05 failed the same test for the same reason with a cell that had no model. The rtl and equiv
  checks pass, so the netlist's logic is the RTL's. 1893582 makes the element's first cell a clkdlybuf4s.
- ``electrical``: 33 pins at ss over 0.75 ns in both modes, worst 0.79 ns (``u_ring/u_registers/_5174_/B``,
  ``u_ring/u_registers/crc_copy[118]$_DFF_P_/SCD``); none over at tt or ff, no capacitance pin over. Each slow
  session's repair had left none over 0.75 on its estimates, but the last session's fresh route moves every wire.
  1893582 holds the slow sessions to 0.70 ns and repairs to 0.65. A scratch session with that change on r22's route
  (``func`` at ss, 4 threads, stopped after its repair) found 886 pins over 0.70 and left none on its estimates, with
  158 buffers and 367 cells added or resized.

Own checks on its final database with sign-off's parasitics:

- Clock report: insertion at ss 3.99 to 4.22 ns (func) and 3.92 to 4.11 ns (shift), against 3.5 (not met); skew at
  ss 0.421 (``clk_fetch``), 0.549 (``clk_pair``), 0.436 (``clk_quad``), 0.341 (``clk_ring``), at ff at most 0.170,
  all within 0.6 ns; arrival differences per clock pair at most 0.555 ns (``clk_pair`` to ``clk_quad``, shift, ss),
  all within 0.6, with setup and hold slack positive on every pair. This is the first routed database whose skew and
  arrival differences meet the requirements; insertion is the only clock miss.
- Scan shift: 8 chains, 6,812 flops, 0 mismatches (PASS). Reset check PASS. Utilization 45.8% (PASS). Divider
  paths PASS.

r23
---

``make signoff`` from a clean checkout of 535d74d (8 threads, from 01:30). Its placement, clock tree, global route
and route repeated r22's: the route stage ended with 0 router and 0 antenna violations, and the ECO's ``func``
session at ss read the same +1.073 ns and 504 pins. With r22 resumed having shown that its verdict would be the
same gatesim failure, r23 was stopped by hand at 03:08 UTC in that session's fresh route, to give the machine to
r24.

r24
---

``make signoff`` from a clean checkout of 1893582 with an empty build/ (8 threads, 03:08 to 05:58 UTC on
2026-12-24, alone on the machine but for scratch sessions of 4 threads and CI). Stage times (``run_times.txt``):
placement 705 s, clock tree 194 s and its hold sessions 86 s, global route 886 s and its hold sessions 124 s,
detailed route 1,943 s, ECO 3,520 s, fill 37 s, final 26 s; sign-off about 32 minutes.

- Clock tree stage: the delay element took ``clkdlybuf4s15_1`` and ``clkbuf_2``, ``clk_fetch`` +0.090 ns from the
  divided clocks (r22: -0.085 ns with two ``clkbuf_2``). Skew at ss on placement parasitics 0.407 (``clk_fetch``),
  0.475, 0.426 and 0.282 ns, as r22's.
- Route stage: 0 router violations, 1 antenna net left for the ECO.
- ECO (``5_4_eco_*_summary.rpt``): ``func`` at ss, setup +0.790 ns before, 916 slew and capacitance pins over the
  session's 0.70 ns (913 slew, 3 capacitance), repaired in two passes with 164 buffers, 394 cells added or resized,
  routed afresh with 0 violations, antenna rounds of 140 and 10 diodes each routed to 0, no antenna net left. ``func``
  at ff (hold +0.054 ns) and ``shift`` at ff (+0.041 ns) changed nothing. ``shift`` at ss: 107 slew pins over 0.70
  after the first session's route, 23 cells changed (22 resized, 1 buffer), routed afresh with 0 violations, an
  antenna round of 95 diodes routed to 0.
- Sign-off (``signoff run signoff/dcu.toml --record``): SIGNOFF OPEN, 27 checks passed, electrical open. Slack 48 of
  48: setup +0.451 ns (``func``, ss; tt +1.948, ff +2.552; ``shift`` ss +3.794), hold +0.042 ns (``shift``, ff;
  ``func`` ff +0.049). Clocks pass (clock-pin slew at tt 143 ps, port skew 0.312 ns). gatesim passes 22 of 22 on the
  final netlist, ``test=wrap`` and ``test=test_mode`` included, so the delay element's change removed r22's failure.
  IR drop 0.22% (3.9 mV); power 86.8 mW; wire 3.08 M um; cell area 505,157 um2. Electrical: 2 pins of one net at ss
  in both modes over 0.75 ns, ``u_ring/u_registers/_5345_/Y`` and ``_5346_/B`` at 0.7928 ns; nothing over at tt
  or ff, and no capacitance pin. ``runs/signoff.csv`` is this run's.
- Own checks with sign-off's parasitics: the clock report misses insertion at ss only (4.133 to 4.246 ns in
  ``func``, 4.048 to 4.259 in ``shift``, against 3.5; ff 1.03 to 1.55). Skew at ss 0.515 (``clk_fetch``), 0.556
  (``clk_pair``), 0.428 (``clk_quad``), 0.308 (``clk_ring``), at ff at most 0.176; arrival differences at most
  0.434 ns in ``func`` and 0.522 in ``shift`` at ss and 0.193 at ff, with positive setup and hold on every pair.
  Scan shift 6,812 flops with 0 mismatches, reset check, utilization (45.8% after the scan stitch) and divider paths
  pass. ``make signoff`` exited 2, because the clock report failed.
- After the run: ``make crossing-report RUN=r24`` and ``make macro-power RUN=r24`` in its checkout wrote
  ``doc/crossings.rst`` and ``doc/macro_power.rst`` (both PASS); the congestion and layout pictures were drawn from
  its global route and final DEF with the commands of ``make congestion-picture`` and ``make picture``, run by hand
  so that make would not evaluate the stage stamps in a finished build.

What limits the electrical item: the last ECO session routes every net again after its repair, and its repair saw
this net under 0.70 ns, or left it, before that route.

A scratch touch-up tried a repair of r24's ECO output that does not route the whole block again (06:01 to 06:20 UTC,
8 threads): ``flow/eco.tcl``'s ``func`` session at ss with ``repair_timing`` left out and the fresh route replaced by
the incremental one. On its extraction 17 pins were over 0.70 ns; two passes resized 4 drivers and added 3 buffers (7
cells), leaving none on its estimates. Its incremental route stopped on DRT-1231 at
``u_ring/u_video/status_crc\[160\]$_DFF_PN0_/RESET_B``, a cell that the touch-up had not changed. That is the same
pin of another register of the same bus as r22's stop (``status_crc[10]``). The retry in that session began at 30,950
violations and was at 13,116 after its second iteration, as r22's had begun, and it was stopped there by hand. So an
incremental route of this database meets the pin-access stop at one family of registers, and the touch-up needs that
cause found first: the placement and orientation of the ``status_crc`` registers beside their neighbours, or their
pins' access points in the router's incremental mode. This was not read further.
