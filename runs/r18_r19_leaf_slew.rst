r18 and r19: clock leaves sized to the clock-pin slew limit
===========================================================

What r17's route showed
-----------------------

signoff's clocks check (``signoff run signoff/dcu.toml --only clocks``) was run on r17's routed database (the
ECO had not finished, so ``5_3_route.odb`` stood in for the final database in a scratch checkout of a90679b). Port
skew passed in both modes at every corner (0.49 ns at most at ss, against 1.2), and clock-pin slew at tt failed::

    fail slew/func/tt_025C_1v80: 255.25 ps (at most 150), u_pixel_out/pix_data[14]$_DFF_PN0_/CLK; 2541 of 6823 pins over

A scratch script read the same database with the check's tt SPEF and listed each net that drives clock pins, with
its driver, its registers and the worst slew among them. By driver and register count:

=============  =========  ====  ============  =====================
driver         registers  nets  nets over     worst slew at tt (ns)
=============  =========  ====  ============  =====================
sdlclkp_4      0 to 2     131   0             0.103
sdlclkp_4      3 to 5     160   0             0.120
sdlclkp_4      6 to 8     175   0             0.135
sdlclkp_4      9 to 11    92    31            0.177
sdlclkp_4      12 to 14   213   166           0.213
clkbuf_8       up to 8    138   0             0.124
clkbuf_8       9 to 11    29    0             0.149
clkbuf_8       18 to 20   11    11            0.193
clkbuf_16      18 to 20   21    0             0.131
=============  =========  ====  ============  =====================

Three causes, each fixed in 20071b9 (``flow/cts.tcl``):

- The copies of the clock gates took up to 12 registers. They now take 6.
- The leaf sizing by arrival turned early clkbuf_16 leaves of up to 20 registers into clkbuf_8. A clkbuf_8 leaf
  now drives at most 8 registers, whether built so or resized.
- The clk_pair_out buffer chain hung on the pixel registers' leaf, whose net then spanned 943 x 250 um (296 ps at
  the pixel registers). The chain now has a clkbuf_16 of its own beside that leaf, on the same branch.
- The divider flops at the end of the clk_fetch pin buffer's 868 um net saw 160 ps. The pin nets get a buffer for
  each 600 um instead of each millimetre.

The same scratch script on the clock arrivals at ss gave the skew's make-up: within each video clock the trunk
outputs alone spread by 0.43 ns (clk_fetch 2.536 to 2.965 ns), the trunk nets with 8 to 10 branches reaching 0.60
to 0.68 ns of slew, and leaves of 2 registers arrived about 0.3 ns before copies of 12. The trees now get up to 16
trunks (12 before), so that the gates' extra leaves do not load the trunks further.

Trials at the clock tree stage on r17's placement (4 threads)
-------------------------------------------------------------

Clock-pin slew at tt on placement parasitics, from a scratch session (tt Liberty, ``estimate_parasitics
-placement``); r17's own tree gave 2,626 pins over on the same estimate, against 2,541 routed and extracted:

=================================================  ==============  =========  =====================================
tree                                               pins over 150   worst      insertion at ss (``4_1_cts_latency``)
=================================================  ==============  =========  =====================================
r17 (a90679b)                                      2,626           0.217 ns   3.876 to 3.972 ns
copies of 8, pin buffer each 600 um                32              0.164 ns   4.007 to 4.184 ns
copies of 8, one pin buffer half way               not measured    -          4.316 to 4.493 ns
=================================================  ==============  =========  =====================================

All 32 pins left over were on copies with 8 registers, so the copies take 6 in 20071b9. The second pin buffer costs
0.17 ns of insertion on every tree; the one buffer half way left the pin's driver 434 um of wire and cost 0.47 ns.

The runs
--------

r18 is ``make signoff`` from a clean checkout of 60229b3 (the r17 trees, with the data paths and the ECO's repair on
the global route's estimate), started first and then kept at the lowest scheduling priority beside r19 as a
comparison. r19 is ``make signoff`` from a clean checkout of 0b14fd3 (the leaves above, and the pending rows that
r17's measurements show passing taken out). Both run at 8 threads. Both stopped in the ECO's first session (see
below); r18 was left there, and r19 was resumed in its own checkout from the ECO on, as the stamps allow, at
4825156 and then at 6f413d6, whose only changes to its inputs are in ``flow/eco.tcl``. So r19 from the ECO on is
not a run from a clean checkout: its stages up to the route are those of 0b14fd3.

Global route, r18 (60229b3), with the data paths: 0 overflow, 23.89% of the derated resources, 3,969,728 um of
wire; the stage took 48 minutes (r17: 16), most of it in the congestion iterations and three antenna rounds (2,458
diodes in the first). At ss on the global route's estimate (``5_1_grt_slack_slow.rpt``), setup is met with
``clk_quad`` at +0.047 ns, and clock skew is 0.882 ns on ``clk_fetch``, 0.642 on ``clk_pair``, 0.635 on ``clk_quad``
and 0.399 on ``clk_ring``. The same estimate lists 379 slew violations (``5_1_grt_electrical.rpt``), the worst at
``u_ring/u_registers/_4813_/B`` (3.32 ns) and the translation macro's ``addr0[8]`` (2.95 ns), and twenty-odd antenna
diodes at 2.21 ns on the net of ``r_data_buffer742/A``; the ECO's slow session repairs on this estimate.

Clock tree, r19 (0b14fd3), at ss on placement parasitics (``4_1_cts_latency.rpt``), with 84 nets on the wide rule::

    corner   clock             sinks   min_ns  mean_ns   max_ns  skew_ns
    slow     clk_fetch           825    3.272    3.784    4.122    0.850
    slow     clk_pair           1341    3.419    3.689    3.977    0.558
    slow     clk_quad           3007    3.506    3.739    4.020    0.514
    slow     clk_ring           1666    2.474    2.647    2.767    0.294

The trees have 193, 280, 519 and 284 leaves (clk_fetch, clk_pair, clk_quad, clk_ring), with 92, 193, 452 and 277
copies of the clock gates. Clock-pin slew at tt on the placement estimate (the scratch session above): no pin over
150 ps, the worst 132 ps (``u_ring/u_video/active_cfg[106]``), 194 pins over 120 ps. Setup is met at ss
(``clk_fetch`` +1.243 ns).

Skew is worse on ``clk_fetch`` (0.850 ns against r17's 0.707 at this stage). Its latest registers sit under a
trunk whose net reaches 0.43 ns of slew and a clkbuf_16 branch of six gate copies (branch output 3.70 ns, against
2.99 for the earliest branch); the branch outputs alone spread by 0.72 ns. A trial that also let early branches of
one or two leaves shrink to clkbuf_2 and clkbuf_1, with five sizing rounds, gave 0.845 ns on r19's placement, so
the branch sizes are not what limits it: the trunk and branch wires differ in length, and balancing them is
structural work for the next attempt.

Global route and route, r19
---------------------------

Global route: 0 overflow, 4,040,101 um of wire, 23.99% of met3 and 11.66% of met4 (``5_1_grt.log``); the first
route took 14 minutes and the stage 55, most of it in the antenna rounds (1,072 violations, 403 jumpers, 2,504
diodes). On the global route's estimate at ss, setup is -0.057 ns on one ``clk_quad`` endpoint after the stage's
own repair (``5_1_grt_slack_slow.rpt``), skew 0.880 ns on ``clk_fetch``, 0.596 on ``clk_pair``, 0.593 on
``clk_quad`` and 0.303 on ``clk_ring`` (``5_1_grt_latency.rpt``), and 467 slew pins are listed. After the hold
sessions, the worst hold at ff is +0.027 ns (``shift``) and +0.050 ns (``func``).

Detailed route (52 minutes): 0 router violations and 0 antenna violations after the stage's antenna rounds; 48,632
cells, 499,672 um2 of cell area (``5_3_route_summary.rpt``). r18's route (60229b3) also ended with 0 violations
(47 minutes).

signoff's clocks check on r19's routed database (``signoff run signoff/dcu.toml --only clocks`` in a scratch
checkout of 0b14fd3, with ``5_3_route.odb`` standing in for the final database): passed. Clock-pin slew at tt
137 ps at most (``u_request/g_plane[0].g_slot[3].entry[41]``), no pin over 150 ps, against 2,541 pins over on r17's
route; port skew within its limit in both modes at every corner (0.21 ns at ff in ``shift``).

The ECO
-------

Extracted as sign-off does, r18's route had +0.947 ns of setup at ss in ``func`` and 487 slew and capacitance
pins, and r19's +1.063 ns and 601. In both, the slow session's repair on the global route's estimate (b151f5c)
stopped in its first iteration::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_walker/_09059_/Y' and net 'u_walker/_00176_' at grid (969450, 583050): found route to 1 pins, expected 2

after EST-0026 (a missing route to a pin) on many nets. 4825156 routed every net globally in that session before
the estimate; resumed at that commit, r19 stopped again at the same net within a minute, and the log shows no
global route output, so the route was not redone there. 6f413d6 repairs on placement estimates again, as r17 did.
Why the global route in an ECO session misses those pins was not found.

Two scratch sessions on r19's routed database (4 threads) looked for the cause:

- ``global_route`` on the routed block routes no net (``Routed nets: 0``, 5 seconds): nets that have wires are
  skipped, so 4825156's global route did nothing, and the ECO's estimate comes from the guides saved with the
  database. ``estimate_parasitics -global_routing`` on them passes with EST-0026 (a missing route to a pin) on 281
  pins, and ``repair_design`` then stops with RSZ-0074 on u_walker/_00176_, whose guides reach its driver and
  loads.
- With every signal wire taken up first, as the setup session does before its fresh route anyway, the global route
  routed all 47,829 nets in 32 minutes and left 47 gcells of overflow after 100 extra iterations (allowed). The
  estimate then returned EST-0005. ``repair_design`` ran through, and found 85 slew, 48 capacitance and 1 fanout
  violation, with 10 buffers and 5 resized cells against r19's 601 extracted pins.

Neither gives an estimate that matches the extraction, so the ECO keeps the placement estimate (6f413d6).

r19's resumed ECO at 6f413d6 (59 minutes; ``5_4_eco_*_summary.rpt``): the slow ``func`` session changed 1 cell
for the 601 pins, routed every net afresh with 0 router violations, and placed diodes in its antenna rounds. The
hold sessions found nothing to repair: worst hold on the extracted routed block +0.041 ns at ff in ``func`` and
in ``shift``, and +0.341 ns at ss in ``shift``. Fill followed.

The session that ran the ECO ended during the final stage. r19 was resumed once more in its checkout at 6f413d6
(``make signoff``): the final stage ran again from the filled database, then GDS, hand-off views, sign-off with
``--record`` and the own checks. So r19 past the route is a resumed run, not a clean checkout.

Sign-off verdict: **SIGNOFF FAIL**, 26 checks passed (among them slack 48 of 48, clocks 19 of 19, routing, DRC,
LVS, IR drop, power, crossings, equivalence, gate simulation), with

- antenna: 1 net over the rule, ``r_data_chain282`` on met1 at ``u_fifo1/write_data[90]$_DFF_P_/D``, side-area
  ratio 833.84 against 400. The ECO's third and last antenna round had placed one diode on it and was not checked
  again; the ECO's own report shows the same net.
- electrical (open under its pending row): slew over 0.75 ns on 567 pins at ss (worst
  ``u_ring/u_node/_208_/A2``, 2.62 ns), 161 at tt and 50 at ff; capacitance over on 5 pins at ss (worst
  ``u_ring/u_registers/_4255_/Y``, 430.5 fF against 334.2) and on ``u_tlb/u_sram/u_macro/dout1[27]`` at tt and ff
  (50.82 fF against 27.56).

Figures from sign-off (``runs/signoff.csv`` of that run): setup +1.076 ns, hold +0.041 ns, 46,695 timed endpoints,
cell area 499,970 um2, wire 3.15 m, power 86.5 mW, die 4.986 mm2.

Own checks: scan shift, reset check, utilization (45.8%) and divider paths pass; the clock report fails. At ss,
insertion 4.12 to 4.29 ns on the video clocks in ``func`` (4.37 in ``shift``, and 4.16 on ``clk_ring`` in
``shift``), skew 0.923 ns on ``clk_fetch`` and 0.636 on ``clk_quad`` (0.572 on ``clk_pair``), and the
``clk_fetch`` to ``clk_quad`` arrival difference 0.609 ns in ``func`` and 0.691 in ``shift`` (setup +1.559, hold
+0.928 ns). At ff every domain and pair is within its target. Against r17 the new trees lowered clock-pin slew to
pass sign-off but raised ``clk_fetch`` skew (0.771 to 0.923 ns) and insertion (by about 0.15 ns, the second pin
buffer).

Why the extraction sees slew that no estimate shows (scratch sessions on r19's route, 4 threads):

- The 601 pins sit on 151 nets. The worst are ring input data: ``input1370`` (buf_12) at the port, then
  ``wire4650`` (buf_16), which repair_design had put there for a long wire, driving 1,035 um of half-perimeter
  that the router laid as 5.6 kohm and 0.50 pF; its far loads see 2.4 ns. Others are small drivers (nand2_1,
  a21oi_1) on a few hundred um, the R data chain, and FIFO read-data buffers.
- The kit's extraction rules at the max corner give 1.66 ohm/um on met1 and met2 and 0.232 on met3 and met4; the
  platform's estimate takes 0.893 and 0.157, close to the min corner's. On two-pin nets of 50 to 1,000 um the
  extraction gives a median of 1.69 to 1.79 ohm and 0.19 to 0.21 fF per um of half-perimeter.
- With those figures in ``set_wire_rc``, the placement estimate still shows only 13 slew pins (50 at 2.0 ohm/um), so
  the estimate can't stand in for the extraction on these nets: the routes that fail are far longer than their
  half-perimeter.

That is why the ECO's next repair works on the extraction itself.
