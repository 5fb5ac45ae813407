Runs
====

One row for each flow run that decided something; each has a record beside this file. WNS and TNS are setup slack in
``func`` at ss_100C_1v60, and hold is the worst hold or removal slack over the modes and corners that the run timed
(for r05, r11 and r12, sign-off's own timing on extracted parasitics; the -0.152 ns is removal in ``shift``). For r06 to r10,
which stopped in the ECO, WNS and hold are the ECO's own figures on its extraction of the routed block before
repair, in its ``func`` sessions at ss and ff; overflow is the global route stage's, and DRC the router's last
count (for r08 and r09, the ECO's shift session at ff; for r10, its ``func`` session at ff). From r13 on, runs
that stopped before routing give the flow's own figures at the last stage they reached, on placement or global
route parasitics: WNS at the clock tree stage (r14, r16) or the global route stage (r15), and hold before the hold
sessions' repair at ff. r17's figures are the flow's timing of its routed database before the ECO, extracted and
read as sign-off does. r18's WNS is the ECO's own figure on its extraction of the routed block before repair. r19's figures are
sign-off's (its ECO and later stages were resumed at 6f413d6). r20's WNS is the ECO's own figure before repair; its route
equals r19's (same inputs, 8 threads); it was lost in its ECO when the machine was replaced. r21's WNS is the global
route stage's at ss (``clk_fetch``; ``clk_quad`` +0.009 ns); it stopped in the route stage's first antenna round. r22's
second row is its route database resumed from the ECO at 535d74d in a scratch checkout, with sign-off's figures. r23
repeated r22's stages to the route, and its WNS is its ECO's own figure before repair. r24's, r27's and r29's figures are sign-off's,
from clean checkouts (r27's sign-off step read a60e8fe's pending list, see its record). r25 and r26 were stopped by
hand when the next change was ready; where they stood was not recorded. r28 is the ECO of 54b98b4 and the stages
after it on r24's routed database in a scratch checkout; its final DEF is byte-equal to r27's. r30 is release 1.1's first
placement and its clock tree stage run seven times on it from the uncommitted working tree whose scripts landed with
its record; WNS is v7's at the clock tree stage and hold is the pixel pins' before the hold sessions, at ss. r31's
WNS is its clock tree stage's, hold the pixel pins' after the hold sessions at ff, and overflow its first global route
pass's. r32's hold is the pixel pins' at ff on its routed database before the ECO, from the own clock report on our
own extraction; its ECO was cut off when the session ended. r33 is eleven scratch trials of the stages from global
placement to the global route stage check, from the working tree that landed as 0099073 and 0b680c9; its row gives
the last trial's figures (c1f, 0b680c9's setting): WNS from the global route stage's report at ss, hold the pixel
pins' at ff from the stage check. r34 is ``make signoff`` of 0b680c9 from a clean checkout, stopped by the global
route stage check; its figures are the same sources'. r35 is ``make signoff`` of cf6bddf, stopped by hand in its
detailed route; its WNS and hold are its global route stage's and stage check's, and its DRC column gives the nets
left without wires by the same route in a scratch run (dx1, same database and threads). r36 is eight scratch trials of the global route
stage on r34's databases; its row gives trial G1's figures (ebf8ea2's setting), from the same sources as r34's. r37 is
``make signoff`` of ebf8ea2 from a clean checkout, stopped by hand in its ECO; WNS is the ECO's own figure before repair
(``func`` at ss), hold the pixel pins' at ff on its routed database before the ECO (own clock report on our
extraction), and DRC the route stage's router count (its ECO's first session left 158 nets without wires). r38 resumed r37's
build at the ECO in a scratch checkout of d7967f3 and stopped there; its figures are r37's, since its first ECO session
repeated r37's; so are r38c's (the same resumed at 25726d7, stopped by hand in the ECO's second session). r40 is the
stages after the ECO on trial E2's database in a scratch checkout of 25726d7; its WNS and hold say only that sign-off's
slack check passed, since its reports were lost with the machine before their figures were copied. r41 is ``make signoff`` of 47bf548
stopped after its clock tree hold stage, whose database gave the cause of r40's gate-level miss. r42 is ``make
signoff`` of b7ab7ac, stopped by the global route stage check; its hold is the pixel pins' at ff from that check.
r42b continued r42's build at a448d10 with the stage check's limits raised on the command line (a scratch run); its
figures are sign-off's, and its own clock report missed on ``clk_fetch`` (3.543 ns, skew 0.671 ns). r43 is ``make
signoff`` in a checkout holding r42's stages, resumed at 9a89554 and stopped by hand after its route stage's first
antenna round stopped on GRT-0183; its hold is the pixel pins' at ff from its global route stage check. r44 is
``make signoff`` of 131d4dc in the same checkout (r42's synthesis and placement kept by the content stamps, every
stage from the clock tree on built again), release 1.1; its figures are sign-off's.

===  ==============================  =======  =========  ========  =========  ========  ========  ===============  ===============================
run  stage reached                   commit   WNS (ns)   TNS (ns)  hold (ns)  overflow  DRC       area (um2)       record
===  ==============================  =======  =========  ========  =========  ========  ========  ===============  ===============================
r01  synthesis (REGIONS = 8)         3037265  not timed  -         -          -         -         400,510 (cells)  r01_first_synthesis.rst
r02  detailed placement, delay map   537898e  +1.836     0         not timed  not run   -         486,723 (cells)  r03_area_mapping.rst
r03  detailed placement, area map    57c445a  +1.676     0         not timed  not run   -         456,000 (cells)  r03_area_mapping.rst
r04  detailed placement, frozen RTL  a66f4ad  +1.676     0         not timed  not run   -         457,421 (cells)  r04_placed_signoff_checks.rst
r05  GDS and sign-off (no ECO)       e9a4de5  +0.416     0         -0.152     0         0 router  516,853 (cells)  r05_first_full_pass.rst
r06  ECO, stopped (DPL-0033)         20f9e89  -1.190     not read  not timed  0         0 router  not measured     r06_clean_signoff.rst
r07  ECO, stopped by hand            4dc2fee  -0.031     not read  -0.028     0         0 router  not measured     r07_clean_signoff_eco_retry.rst
r08  ECO, stopped by hand            8aeacf1  -0.031     not read  -0.028     0         161       not measured     r08_eco_fresh_route.rst
r09  ECO, stopped by hand            0f11f53  -0.031     not read  -0.028     0         161       not measured     r09_eco_widened_retry.rst
r10  ECO, cut off (machine down)     a3a179b  +0.019     not read  -0.021     0         1         not measured     r10_clean_checkout_cut_off.rst
r11  make signoff, verdict           9d62747  -0.585     -0.585    +0.027     0         0         514,212 (cells)  r11_make_signoff.rst
r12  sign-off from 6_final           c1b4627  -0.607     -0.620    +0.027     0         0         514,212 (cells)  r12_final_net_names.rst
r13  clock tree builds only          cfc3d4b  not timed  -         -          not run   -         not measured     r13_clock_tree_structure.rst
r14  global route, stopped           b5d0562  +1.239     0         -0.170     no end    -         not measured     r14_clock_tree_wide_rule.rst
r15  global route, 4 threads         ca4cf1b  +0.020     0         not timed  0         -         not measured     r15_data_paths_placed.rst
r16  global route, 6 overflow        65ccb88  +1.247     0         -0.167     6         -         not measured     r16_r17_route.rst
r17  ECO, cut off by the session     a90679b  +0.787     0         -0.023     0         0 router  500,678 (cells)  r16_r17_route.rst
r18  ECO, stopped (RSZ-0074)         60229b3  +0.947     0         not read   0         0 router  not measured     r18_r19_leaf_slew.rst
r19  sign-off FAIL, resumed          0b14fd3  +1.076     0         +0.041     0         0 router  499,970 (cells)  r18_r19_leaf_slew.rst
r20  ECO, lost (machine replaced)    36c868c  +1.063     not read  not read   0         0 router  not measured     r20_eco_extracted.rst
r21  route, stopped (DPL-0033)       39467fe  +0.958     0         not read   0         not run   not measured     r21_r22_branch_pads.rst
r22  ECO, stopped (1,198 DRC)        00b6161  +1.073     0         not read   0         1,198     not measured     r21_r22_branch_pads.rst
r22  sign-off FAIL, resumed          535d74d  +1.048     0         +0.040     0         0 router  503,731 (cells)  r23_r24_fresh_eco_route.rst
r23  ECO, stopped by hand            535d74d  +1.073     0         not read   0         0 router  not measured     r23_r24_fresh_eco_route.rst
r24  sign-off OPEN, electrical       1893582  +0.451     0         +0.042     0         0 router  505,157 (cells)  r23_r24_fresh_eco_route.rst
r25  make signoff, stopped by hand   f52ddef  not read   -         not read   not read  -         not measured     r25_r28_eco_closing.rst
r26  make signoff, stopped by hand   d6cd226  not read   -         not read   not read  -         not measured     r25_r28_eco_closing.rst
r27  make signoff, SIGNOFF PASS      54b98b4  +0.411     0         +0.038     0         0 router  508,267 (cells)  r25_r28_eco_closing.rst
r28  ECO on r24 route, PASS          54b98b4  +0.411     0         +0.038     0         0 router  508,267 (cells)  r25_r28_eco_closing.rst
r29  release 1.0, SIGNOFF PASS       90de27f  +0.411     0         +0.038     0         0 router  508,267 (cells)  r29_release_1_0.rst
r30  clock tree stage, 7 variants    (work)   +1.283     0         -0.934     not run   not run   490,520 (cells)  r30_clock_gates_tree_stage.rst
r31  global route, stopped by hand   9440083  +1.283     0         +0.084     0         not run   not measured     r31_global_route_wide_rule.rst
r32  ECO, cut off at session end     1635aa8  not read   -         +0.085     0         not read  not measured     r32_routed_clock_trunks.rst
r33  global route check, 11 trials   (work)   +1.245     0         +0.067     0         not run   not measured     r33_pin_bands_trial_route_pads.rst
r34  stage check FAIL, one rule      0b680c9  +1.245     0         +0.067     0         not run   not measured     r34_stage_check_stop.rst
r35  route, stopped by hand          cf6bddf  +1.245     0         +0.058     0         113 open  not measured     r35_antennas_after_route.rst
r36  global route check, 8 trials    (work)   +1.236     0         +0.115     0         not run   not measured     r36_final_route_met3.rst
r37  ECO, stopped by hand            ebf8ea2  +1.116     0         +0.133     0         0 router  not measured     r37_eco_stranded_nets.rst
r38  ECO resumed, GRT-0116           d7967f3  +1.116     0         +0.133     0         0 router  not measured     r38_eco_stranded_net_guides.rst
r38  ECO again (r38c), stopped       25726d7  +1.116     0         +0.133     0         not read  not measured     r38_eco_stranded_net_guides.rst
r40  sign-off FAIL, gatesim phase    25726d7  pass       -         pass       0         0 router  not measured     r40_final_gatesim_phase.rst
r41  CTS stage, gatesim cause        47bf548  not read   -         not read   not run   not run   not measured     r41_reset_release_delay_cell.rst
r42  stage check FAIL, pads          b7ab7ac  not read   -         +0.062     0         not run   not measured     r42_grt_check_pads.rst
r42  r42b, SIGNOFF PASS, clk_fetch   a448d10  +1.042     0         +0.056     0         0 router  not measured     r42_grt_check_pads.rst
r43  route, GRT-0183, stopped        9a89554  not read   -         +0.054     0         not run   not measured     r43_route_antenna_ndr.rst
r44  SIGNOFF PASS, release 1.1       131d4dc  +0.948     0         +0.013     0         0 router  511,863 (cells)  r44_release_1_1.rst
r45  clean make signoff, PASS        3500f4d  +0.948     0         +0.013     0         0 router  511,863 (cells)  r45_clean_rebuild.rst
===  ==============================  =======  =========  ========  =========  ========  ========  ===============  ===============================

``runs/signoff.csv`` is written by ``signoff run signoff/dcu.toml --record`` (the ``make signoff`` target); the
committed copy is run r44's (``make signoff`` of 131d4dc, release 1.1), which r45 (``make signoff`` from a clean
checkout of 3500f4d) wrote again byte for byte.
