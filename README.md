# Tunduru-DCU

Tunduru-DCU is the scanout engine of an automotive cluster-display SoC, built as one flat block, `dcu`, in sky130
(sky130hd cells and the kit's SRAM macros). It reads a full-screen base plane and a safety overlay, both ARGB8888,
out of virtually addressed frame buffers over a 128-bit AXI4 read master, translates their addresses with its own
two-level page-table walker and a 512x32 translation cache, blends the overlay over the base and drives a 1920x720,
60 Hz panel with two RGB888 pixels per `clk_pair` cycle. Six CRC-32 regions check the output every frame, and a
16-bit register ring carries the configuration. `clk_fetch` runs at 88.2 MHz; `clk_pair` and `clk_quad` are made on
the block by clock gates that pass every second and every fourth `clk_fetch` pulse, and `clk_ring` (at most 25 MHz) is
asynchronous.

![Routed layout of dcu, run r29 (release 1.0)](doc/images/dcu_layout.png)

The picture is the final layout of run r29, release 1.0 (`make picture` draws it from the final DEF): plane 0's four FIFO macros
under the AXI pins on the north edge, plane 1's four along the south edge with the clock unit's gap between them, the
translation macro on the west side and the logic in the middle band.

The specification is in `doc/plan.rst` (design, clocking, floorplan, budgets, exceptions) and `doc/interface.rst`
(ports, registers and behaviour at the ports). `doc/design_review.rst` keeps the review findings and what covers each
one, and `doc/integration.rst` is for the SoC team.

## Status

**Main carries four RTL repairs made after the layout, and no layout of them is signed off yet.** They mend faults
seen at the ports, each with a port test that fails on a copy of the RTL with the fault put back (`make port-tests`,
`make port-tests-bad`, both in CI):

| fault | repair | test |
|---|---|---|
| A frame whose last page is 0xFFFFF wrapped the walk to page 0, so its lines were blanked as translation faults | 21-bit walk position in `dcu_walker` (a146c28) | `walk_top`, with `walk_lower` one page lower |
| A line with present translations whose deadline met a full four-line decision queue was blanked as a translation fault | the line is dropped and shows as an underrun from pair 0; the interface's Underrun section states the bound (48c5157) | `queue_stall`, `slow_reply` |
| After a cut line, late entries were dropped one a `clk_pair` cycle, so the next line's first entries waited about 16 cycles | two a cycle, with a wider credit return (a442a83) | `late_discard` |
| A ring reset at the edge that samples a COMMIT data word could commit a half-reset set, and a video reset could split a status copy | the ring side takes both resets two `clk_ring` edges late and on an edge, so commits and copies stop before anything feeding them changes (7f46f44) | `commit_reset`, a directed test of the register file |

Release 1.0 (90de27f) has all four faults. Their layout is open. r42 (`make signoff` from a clean checkout of b7ab7ac,
`runs/r42_grt_check_pads.rst`) stopped at the global route stage check: on the new placement the trees came to 3.40
to 3.48 ns at ss with skew up to 0.64 ns on global-route parasitics, and every register over 3.3 ns sat behind a
branch pad and a leaf pad that the tree stage had placed on its trial routes. The global route stage now takes
such leaf pads away on its final route, pads the leaves left more than 0.40 ns early,
trims the ring mux's test pads, and routes again, in two passes. On r42's clock tree database that passes the stage
check (trial T7): 3.22 to 3.27 ns with skew at most 0.43 ns on the video clocks, `clk_ring` 2.72 ns (3.05 ns in
`shift`) with 0.30 ns. r42b, a scratch continuation of r42's build with the stage check's limits raised on the
command line, took r42's own trees through the route, the ECO and sign-off: **SIGNOFF PASS** (29 checks, both modes,
every corner; crossings, gate-level simulation of the final netlist and equivalence included; setup +1.042 ns, hold
+0.056 ns), and the own checks passed except the clock report on `clk_fetch`, 3.543 ns and skew 0.671 ns at ss after
the ECO (3.449 ns and 0.600 ns before it). That layout is not a release. A clean `make signoff` with T7's setting,
which repeats r42's stages and T7's global route, could not end within the session; a scratch detailed route of T7's
database at 6 threads stopped on GRT-0183 in an antenna round with 679 nets left without wires (r42's record). r43 (`runs/r43_route_antenna_ndr.rst`), `make signoff` in a
checkout holding r42's stages, resumed at 9a89554, passed the global route stage check with T7's figures to the
picosecond, and its route stage's first antenna round then stopped on GRT-0183 as T7's had, right after the global
router dropped a clock trunk's wide rule; it was stopped by hand. Since 131d4dc the clock trunks leave their
non-default rule while repair_antennas runs and take it back before the next detailed route; on T7's database that
route (trial N1) placed its three rounds of diodes without a stop and left 0 nets without wires and 0 router
violations. r44, `make signoff` of 131d4dc in r43's checkout, was under way when this was written. The layout is made by the flow alone: no ECO
script or metal patch outside it exists, so none is kept for an older commit.

**Release 1.1 is in progress on main; release 1.0 (90de27f) is the release.** Release 1.1 changes the clock unit
alone: three identical clock gates start the video trees in place of release 1.0's divider flops, delay element and
video test muxes, and `clk_pair_out` comes from a flop on the `clk_fetch` tree with a clock mux that passes its leaf
in test mode (`doc/plan.rst`, Clocks). The bench is unchanged and passes at RTL and in sign-off's gate-level
simulation of the tree stage netlist. Where it stands:

- Clock tree stage (r30, `runs/r30_clock_gates_tree_stage.rst`): the latest registers at ss arrive at 2.89 to 3.17
  ns on placement parasitics, within the stage limit of 3.2 ns (release 1.0: 3.99 to 4.09 ns at that stage), with
  skew within 0.6 ns and every clock pair within 0.6 ns. After the hold sessions the pixel pins' hold is +0.314 ns at
  ss and +0.084 ns at ff (r31).
- Routing missed at first. With the root and trunk nets on the wide rule (r31) the global route stalled; on the normal
  rule (r32) the trunks detoured and the routed trees gave 3.29 to 4.07 ns and skew up to 1.23 ns at ss; at the wide
  width and normal spacing a scratch route gave 3.24 to 3.49 ns, skew up to 0.68 ns.
- Since 0099073 the flow judges the trees at the global route (`make grt-check`, run ahead of the detailed route):
  no net may lose its wide rule, and the own clock report on global-route parasitics must meet the stage's limits
  (insertion 3.30 ns, skew 0.45 ns, arrival difference 0.50 ns; the plan's Insertion budget gives their margins).
- Eleven scratch trials (r33, `runs/r33_pin_bands_trial_route_pads.rst`) found the global route's overflow in the
  band between the translation macro and plane 1's west macro and at the macros' read-port edges, and 0b680c9 keeps
  the logic there at 25%, pads the trees on two trial global routes instead of placement estimates, and routes the
  block afresh after the antenna rounds. On that setting the stage's clock report passes: insertion 3.12 to 3.16 ns
  on the video clocks at ss, skew at most 0.393 ns, arrival difference at most 0.309 ns, pixel pins' hold +0.295 ns
  at ss and +0.067 ns at ff.
- r34 (`make signoff` of 0b680c9 from a clean checkout, `runs/r34_stage_check_stop.rst`) reproduced those figures
  and stopped at the stage check, because the final global route, with about 3,400 antenna diodes placed, dropped
  the wide rule from one root net at the clock unit.
- From cf6bddf the antennas are left to the detailed route. r35 (`make signoff` of cf6bddf,
  `runs/r35_antennas_after_route.rst`) passed the global route stage check: no rule dropped, insertion 3.16 to 3.21 ns
  on the video clocks at ss on global-route parasitics, skew at most 0.406 ns, arrival difference at most 0.309 ns,
  pixel pins' hold +0.412 ns at ss and +0.058 ns at ff. A scratch route of the same database showed that the
  detailed route's antenna rounds then left 113 nets without wires (13 clock nets) after repair_antennas stopped on
  GRT-0183, and the own clock report had timed them as ideal wires. r35 was stopped in its detailed route. The
  route stage now fails on any unrouted net (FLW-0069) and the clock report on any clock net missing from the SPEF.
  Giving those nets new guides before the next detailed route did not route them (scratch route dx2).
- A scratch detailed route of r34's global route (antennas repaired at the global route) routed every net with 0
  router violations, and its trees meet every clock target on our extraction before the ECO: insertion 3.14 /
  3.20 / 3.17 / 2.85 ns at ss (`clk_ring` 3.11 ns in `shift`), skew at most 0.425 ns, arrival difference at most
  0.289 ns, pixel pins' hold +0.170 ns at ss and +0.071 ns at ff (r35's record, d34). Main's global route stage is
  0b680c9's again, with the two new checks.
- r36 (`runs/r36_final_route_met3.rst`, eight scratch trials of the global route stage on r34's databases) found why
  r34's final route dropped the rule: with the diodes placed, the register ring east of the clock unit (50% density,
  253 diodes) was one met3 track short horizontally, and met3 is the clock nets' only horizontal layer. Fewer diodes
  moved the drop to other nets, and a partial blockage over the ring made the trees later. Since ebf8ea2 the final
  route keeps back 10% of met3 instead of 15%; r34's route with that setting (trial G1) dropped no rule and passed the
  stage check: insertion 3.16 to 3.22 ns on the video clocks at ss, skew at most 0.433 ns, arrival difference at most
  0.343 ns, pixel pins' hold +0.469 ns at ss and +0.115 ns at ff.
- r37 (`make signoff` of ebf8ea2 from a clean checkout, `runs/r37_eco_stranded_nets.rst`) repeated G1's global route
  and routed the block with 0 router violations. Its routed trees, before the ECO, meet every clock target on our
  extraction: insertion 3.163 / 3.222 / 3.201 / 2.896 ns at ss (`clk_ring` 3.157 ns in `shift`), skew at most 0.446
  ns, arrival difference at most 0.357 ns at ss and 0.146 ns at ff, pixel pins' hold +0.401 ns at ss and +0.133 ns
  at ff. Its ECO's first session left 158 nets without wires after repair_antennas stopped on GRT-0183, and nothing
  in the ECO would have routed them, so r37 was stopped by hand. The fill stage now fails on any net left
  without wires (FLW-0071).
- r38 (`runs/r38_eco_stranded_net_guides.rst`, r37's build resumed at the ECO in a scratch checkout) found that the
  global router cannot route such nets inside an ECO session: with the wires in place it stops on overflow
  (GRT-0116), the whole block no longer routes globally without overflow after the ECO's first session, and a
  route of those nets alone crashes the session's incremental route. Since 25726d7 a process of its own before each
  ECO session gives them guides (`flow/eco_guides.tcl`), and that session routes every net afresh. The ECO's
  second session, run by hand that way on r38's database (trial E1), routed all 158 nets with 0 router and 0 antenna
  violations. r38c resumed r37's build at the ECO with that fix and was stopped by hand in its second session; r39,
  `make signoff` from a clean checkout of 4bb257a (the same flow), was stopped by hand after its placement, since it
  could not end within the session. The ECO's last five sessions after E1 (E2, by hand) ended with 0 router violations
  and no net without wires: the fast sessions changed nothing (hold +0.058 ns in `func`, +0.052 ns in `shift` at
  ff), the first closing session repaired 61 pins over the SDC's slew limit after E1's fresh route (19 cells), and
  the last two found nothing over the limits (setup +1.116 ns in `func` at ss). The stages after the ECO (r40, `make
  signoff` resumed from E2's database in a scratch checkout of 25726d7) were under way when these records were
  written. The release run and the hand-off
  documents are still to come.
- No 1.1 layout is signed off, the insertion row stays in `signoff/pending`, and every figure below is release 1.0's.

**Release 1.0 is commit 90de27f** (`runs/r29_release_1_0.rst`). Run r29 is `make signoff` from a clean
checkout of 90de27f with an empty build/: SIGNOFF PASS, 29 checks passing (the lock check included), and then
`signoff run signoff/dcu.toml --release` on the same build: SIGNOFF PASS, 30 checks passing. Slack (48 of 48:
setup +0.411 ns, hold +0.038 ns), electrical (no pin over the slew or capacitance limits at any corner), clocks (clock-pin slew at tt 143 ps),
antenna, routing, DRC, LVS, IR drop (0.22%), gatesim of the final netlist, equivalence and the rest pass. Of the own
checks, the clock report misses only insertion delay at ss (4.07 to 4.27 ns against 3.5, in `signoff/pending`
after three attempts), so `make signoff` exits non-zero; skew (at most 0.552 ns) and every clock pair's arrival
difference (at most 0.516 ns) meet the requirements at ss and ff. Scan shift, the reset check, utilization and the
divider paths pass. r29's databases from placement to the final DEF and netlist are byte-equal to those of r27
(`make signoff` from a clean checkout of 54b98b4, the same design and flow; `runs/r25_r28_eco_closing.rst`).

How the misses of earlier runs were removed, each judged at the clock tree stage, at global route or on a routed
block (run records under `runs/`):

- The clock trees are built by structure (`flow/cts.tcl`): every register sits four cells below its test mux (root,
  trunk, branch, leaf), with clock gates copied as leaf cells; since 43c631b branches whose registers arrive early
  get clkbuf_1 pads ahead of them (review row R3-9). Routed, insertion at ss fell from 5.8 to 6.5 ns (r12) to 4.0 to
  4.3 ns (r17 to r24); skew at ss fell from 0.923 ns (r19) to 0.556 (r24).
- The leaves follow sign-off's clock-pin slew limit at tt (150 ps): gate copies of at most 6 registers, clkbuf_8
  leaves of at most 8, the forwarded clock on a leaf of its own and a pin buffer each 600 um (20071b9).
- The delay element on the `clk_fetch` pin keeps a clkdlybuf4s cell (1893582), which the gate-level simulation
  delays by 100 ps, so that `clk_fetch` registers switch after the divided clocks' there; r22 resumed at 535d74d
  failed gatesim `test=wrap` with two `clkbuf_2`.
- The dividers are held in reset by `test_mode`, so they are no `clk_fetch` port registers in scan shift (an RTL
  change, with r12's port skew report as its reason). Each functional `scan_in` is timed against the clock of the
  chain it feeds.
- Extraction, ECO and hand-off read parasitics as sign-off does. Since 535d74d an ECO session that changed cells
  takes up every signal wire and routes the block afresh (r22's incremental route had stopped on DRT-1231 and never
  converged), and such a route moves the slew of nets that no repair touched: r24's last one left 2 pins over 0.75
  ns. Since 54b98b4 the slow sessions repair every pin over 0.62 ns to 0.57 on the extraction (`flow/electrical.tcl`),
  a repeater chain gets a buffer beside a driver weaker than buf_8, and three closing sessions at ss judge the last
  route against the SDC's limits and change the block only if something is over them. In r29 (as in r27) the `func`
  session at ss repaired 2,513 pins over 0.62 (857 cells added or resized), the `shift` session 345 (79 cells), and the closing
  sessions found nothing to change; their figures agree with sign-off's within 1 ps.
- Antenna: the ECO adds diodes in rounds and three more beside a gate that stays over the rule; r29 passes.
- The R data and SRAM read data are laid out at placement (`flow/data_paths.tcl`). The die is 1.6:1 (2824.40 x
  1765.28 um, 4.99 mm2), within the locked die-area goal.

What the release run measured, each figure with its run and commit (r29 is `make signoff` from a clean checkout of
90de27f, release 1.0; its clock figures are the own clock report on its final database with sign-off's extraction;
its global route database is byte-equal to r24's and r27's, so r24's congestion picture is r29's):

| target | specification | measured | run, commit |
|---|---|---|---|
| cells | about 38,000 (limit 76,000) | 38,380 after synthesis | r29, 90de27f (sign-off's size check) |
| macros | nine, 1,810,000 um2 | nine (eight 256x32, one 512x32), 1,810,239 um2 | r29, 90de27f (utilization check) |
| outline | 1.6:1, long side north, 45% start, die at most 5.05 mm2 | die 2824.40 x 1765.28 um (1.6000:1, 4.99 mm2); 45.8% after the scan stitch | r29, 90de27f (utilization check) |
| throughput | 1.0 pixel pair per `clk_pair` cycle | 1.0 (bench `test=workload`) | r29, 90de27f (sign-off's bench) |
| pixel latency | at most 6 `clk_pair` cycles | 5 (bench `test=late`) | r29, 90de27f (sign-off's bench) |
| insertion delay per domain | 3.5 ns | final, ss: 4.13 to 4.27 ns on the video clocks in `func` (4.07 to 4.27 in `shift`, `clk_ring` included), 2.83 ns on `clk_ring` in `func`, not met; ff: 1.03 to 1.55 ns | r29, 90de27f (own clock report) |
| skew per domain | 0.6 ns | final, ss: 0.522 (`clk_fetch`), 0.552 (`clk_pair`), 0.426 (`clk_quad`), 0.313 (`clk_ring`); ff: at most 0.176 | r29, 90de27f (own clock report) |
| clock arrival difference per clock pair | 0.6 ns at both corners | final: at most 0.434 ns in `func` and 0.516 in `shift` at ss, at most 0.192 at ff; setup and hold positive on every pair | r29, 90de27f (own clock report) |
| clock-pin slew at tt | at most 150 ps (sign-off) | 143 ps | r29, 90de27f (sign-off's clocks check) |
| port registers' spread about the clock mean | sign-off's: 2% of the period or 300 ps (3% or 500 with macros) | within the limit in both modes at every corner (port skew 0.306 ns) | r29, 90de27f (sign-off's clocks check) |
| global route | no overflow | 0 gcells over 100%; outside the macros 17.3% of gcells at 90% or more | r24, 1893582 (congestion picture; r29's global route database is byte-equal) |
| setup and hold, both modes, ss, tt and ff, final | no violation | 48 of 48 pass; setup +0.411 ns (`func`, ss), hold +0.038 ns (`shift`, ff) | r29, 90de27f (sign-off's slack check) |
| slew and capacitance, final | within the limits | no pin over at ss, tt or ff in either mode | r29, 90de27f (sign-off's electrical check) |
| routing and antenna | clean | route stage and every ECO session: 0 router violations; sign-off's routing and antenna checks pass | r29, 90de27f |
| DRC, LVS, IR drop | clean, 3% per rail | drc and lvs pass; IR drop 0.22% (3.9 mV) | r29, 90de27f |
| power | estimate | 86.9 mW at the workload's activity | r29, 90de27f (sign-off's power check) |
| gate-level simulation | bench passes on the final netlist | 22 of 22, `test=test_mode` included | r29, 90de27f |
| sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS, 28 checks passed | r29, 90de27f |

![Global route usage, run r37 (release 1.1's flow)](doc/images/dcu_congestion.png)

The picture is the global route's usage on r37's global route database after its hold stage (release 1.1's flow,
ebf8ea2; `make congestion-picture` routes it again with the final global route's layer settings: grey under 50%,
yellow to orange up to 90%, red up to 100%, magenta over it; macros in blue). No gcell is over 100%; 12.1% of the
gcells outside the macros are at 90% or more (3.50% at 100%), most of them in the middle band east of the clock unit,
and each of the six macro gaps averages 54 to 75%. Release 1.0's r24 had 17.3% and 4.7%. The picture's route reads no SDC, so
the clock nets in it are not kept to met3 and met4 as in the flow's routes.

Closed: specification, reference model and bench (eleven runs, all passing), directed tests of the cache's
read-during-write retry, the clock unit's resets, the SRAM wrappers' write ports and the cache's result flags in
reset, each with its bad copy, full-size RTL of every unit, the cell count and the `REGIONS` choice (runs r01 to
r03), constraints of both modes, synthesis, floorplan with the 1.6:1 die, power grid, scan insertion, placement,
clock trees with skew and arrival differences met (r29), routing and ECO with no router or antenna violation (r29),
slack in both modes at every corner and electrical with no pin over the slew or capacitance limits (r27 and r29,
closed by 54b98b4), release 1.0 (r29, commit 90de27f), the review rows R3-1 to R3-12 (`doc/design_review.rst`), and the hand-off documents and their generators
(`doc/integration.rst`, `doc/crossings.rst`, `doc/macro_power.rst`, the plan's exceptions table, `make
handoff-check`).

RTL freeze was declared at 5d1b62c. The RTL changes since, each with its reason written in its commit, are dfad00f
(the dividers held by `test_mode`, for r12's port skew report), 9440083 (release 1.1's clock gates, for the
insertion row of `signoff/pending` and r29's own clock report), and a146c28, 7f46f44, a442a83 and 48c5157 (the four
repairs above, for faults shown at the ports). CI runs the coverage check.

Open, each in `signoff/pending` with its figure or listed here:

- Insertion delay of 3.5 ns at ss: 4.07 to 4.27 ns on r29's final database (release 1.0), missed by three attempts
  on the tree below the test muxes; the plan's clock stage budget (Clock trees) gives the limit. It is the only row
  in `signoff/pending`. Release 1.1 (above) takes the 1.9 ns ahead of the trees away and meets the stage limit at the
  tree stage; its routed trees are open.
- The layout of the four repairs: `make signoff` from a clean checkout of main (T7's global route stage) through
  sign-off in both modes at every corner, the release run, the hand-off documents (crossing report with its new reset
  crossings table, macro power, integration notes) and the README's figures from that run.
- Release 1.1: r40 (the stages after the ECO on trial E2's database, `runs/r40_final_gatesim_phase.rst`) failed
  sign-off only in one gate-level run of the final netlist (`test=phase`, second random start: the video reset
  released one `clk_fetch` edge late). r41 (`runs/r41_reset_release_delay_cell.rst`) repeated it on its clock
  tree database: the bench releases `rst_video_n` exactly at a `clk_fetch` edge there, and a hold cell on that input,
  which sign-off simulated with 100 ps, put the release after the edge. Sign-off now simulates the kit's delay cells
  with no delay, as Liberty gives them, and the same database passes 22 of 22.

The hand-off documents give r29's figures: `doc/crossings.rst` and `doc/macro_power.rst` (the commands of `make
crossing-report RUN=r29` and `make macro-power RUN=r29`, both PASS), `runs/r29_worst_paths.txt` (`make worst-paths`)
and the integration notes, whose port figures come from `make handoff-check` on r29 (PASS: the Liberty models agree
with flat timing within 1 ps on setup, hold and insertion and within 74 ps on output delays, and the LEF's 305 pins
match the layout). Each generator's `-bad` target failed on its bad input on r29's data, as it must. The hand-off
views are rebuilt by `make handoff` (`make signoff` builds them) and never committed.

Weaknesses known and not removed:

- The router finds no access point on 14 standard cell pins (`#stdCellPinNoAp = 14` in the route log), and an
  incremental route of a net on such a `RESET_B` pin stops on DRT-1231 after disturbing the block; so every ECO
  session that acts routes the block afresh. Every standard cell pin of r27's routed, ECO and final databases holds
  a preferred access point (`scripts/access_points.tcl`); why the router's own pin access in an incremental session
  fails on a `RESET_B` pin was not traced.
- When a closing ECO session acts, its own route is not judged again before sign-off; in r27 and r29 none acted.
- When repair_antennas stops in its reroute at the global route stage (GRT-0183), the stage keeps its diodes, but the
  fresh route after it in the same session then stops on GRT-0172 (r36's trial P2a, with a 15% antenna margin). On
  the committed margin the antenna rounds of r34 and r36 did not stop, so that path has not been taken in a clean run.
- The ECO's global routes (its incremental routes and, since d7967f3, its fresh route for nets left without wires) are
  not held to the rule count of the global route stage: in r37 the first session's incremental route dropped the
  wide rule from `clock_quad_trunk_12` (GRT-0273). The detailed route keeps the rule's width and spacing on that net
  all the same, but its guides were found at the normal width.
- In an ECO session the two repair_antennas rounds write to one log, so the second overwrites the first (r37 lost the
  name of the net on which the first round's reroute stopped).
- A frame that runs past 0xFFFFFFFF (for example BASE 0xFFFD4000 with V_ACTIVE 24 and STRIDE 30) has every line
  blanked as a translation fault, since its last page wraps below its first. The interface neither forbids such a
  frame nor says what it shows.
- When `rst_video_n` falls just before a `clk_fetch` rising edge, the clock gates' enables fall inside the latches'
  open phase, so the `clk_pair` and `clk_quad` gates can pass a short edge. No unit was checked for registers outside
  the video reset that such an edge could load, other than the video side's snapshot registers (which load only at a
  snapshot).
- The status copy's enable now comes from a flop after the status toggle's synchronizer. Whether sign-off's crossing
  check takes that as qualified by the synchronizer is known only from a sign-off of a layout of this RTL (r42).
- In `test=phase` the bench can release `rst_video_n` exactly at a `clk_fetch` rising edge (the third release of its
  loop, from some random starts), where the first-cycle behaviour is a race of the simulator. The RTL and the
  netlists take the release before the edge; a delay on that input in simulation would not (r41).
- `late_discard` places line y + 1's first beat 12 `clk_pair` cycles before its read. On the RTL before the repair the
  test passes from 17.5 cycles on, where the fault report gives 16.5, so the test's read reference or its slave may be
  one cycle off from the report's. The 12-cycle target is clear of both. `slow_reply` has no bad copy of its own, since
  with the faster discard its queue no longer fills.

## Tools

The project needs, as installed on the build machine: `signoff` (the project's sign-off command; only its SIGNOFF
PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and the sky130A PDK (`$PDK_ROOT`, with sky130_fd_sc_hd and sky130_sram_macros).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants`, the directed tests (the cache's
retry, the clock unit's resets, phases and forwarded clock, `clk_pair_out` in test mode, the SRAM wrappers' write
ports, the cache's flags in reset), the port tests of the four repairs on main (`make port-tests`) and the four-state
reset check, each with its bad copy, the flow through global placement and the scan stitch, `signoff run --early` on that
database, and the floorplan and scan check (`scripts/check_floorplan.py`) with its bad copy (`make floorplan-bad`).
CI passed in clean clones of ef05534, 30e8a09, 0b14fd3, 11770f6, 36c868c, c46b86f, 493dd09, ff0dc54, b246108, db2baa7, df2ae92, 21e0648,
f52ddef, d6cd226, 54b98b4, 90de27f (release 1.0), e87d2db, 0deee59, 8c529f5, 9440083, fcde2fe, 1635aa8, 0e86539,
ce79633, 1504079, ea89b5a, 0099073, 0b680c9, d494d9a, f8a465f, cf6bddf, d24239f, 91afe62, 7573492, ebf8ea2,
d7967f3, 4bb257a, bd824e8, a47611a, 47bf548, 10f6f2f, b7ab7ac, a448d10, 1085ef9, 4bab37f, 3134ac2, 9a89554 and 131d4dc on the build machine, in about 6
to 17 minutes; CI also runs `make rule-drops-bad`, the global route stage check's rule count on bad logs.

`make signoff` builds every stage from synthesis to GDS and the hand-off views, runs
`signoff run signoff/dcu.toml --record` and then `make own-checks`, and fails if either failed. In r29 the whole of
`make signoff` took 2 hours 51 minutes on 8 threads on this 15-core machine: placement 14 minutes, global route 15,
detailed routing 36, the ECO 64 and the sign-off run 25; `signoff run signoff/dcu.toml --release` then took 26 minutes.

Other targets: `make synth`, `make place` (through detailed placement), `make cts`, `make route`, `make eco`,
`make gds`, `make own-checks` (clock report with the pixel pins' hold, scan shift simulation with `clk_pair_out`
in test mode, four-state reset simulation, utilization, the gate enables' fanout) and `make own-checks-bad` (each of those scripts on a bad input, where it must fail),
`make congestion-picture` (global route usage with a line for each macro gap), `make picture` (the routed layout),
the hand-off documents' generators `make crossing-report`, `make macro-power` and `make handoff-check`, and
`make worst-paths` (short excerpts of sign-off's worst setup and hold paths, `runs/<run>_worst_paths.txt`), each
with `RUN=` naming the run it reads and a `-bad` target. `build/` holds every result and can be a link to a cache
folder; each stage reruns when the content of its inputs changes.
