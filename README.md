# Tunduru-DCU

Tunduru-DCU is the scanout engine of an automotive cluster-display SoC, built as one flat block, `dcu`, in sky130
(sky130hd cells and the kit's SRAM macros). It reads a full-screen base plane and a safety overlay, both ARGB8888,
out of virtually addressed frame buffers over a 128-bit AXI4 read master, translates their addresses with its own
two-level page-table walker and a 512x32 translation cache, blends the overlay over the base and drives a 1920x720,
60 Hz panel with two RGB888 pixels per `clk_pair` cycle. Six CRC-32 regions check the output every frame, and a
16-bit register ring carries the configuration. `clk_fetch` runs at 88.2 MHz; `clk_pair` and `clk_quad` are made on
the block by clock gates that pass every second and every fourth `clk_fetch` pulse, and `clk_ring` (at most 25 MHz) is
asynchronous.

![Routed layout of dcu, run r44 (release 1.1)](doc/images/dcu_layout.png)

The picture is the final layout of run r44, release 1.1 (`make picture` draws it from the final DEF): plane 0's four
FIFO macros under the AXI pins on the north edge, plane 1's four along the south edge with the clock unit's gap
between them, the translation macro on the west side and the logic in the middle band.

The specification is in `doc/plan.rst` (design, clocking, floorplan, budgets, exceptions) and `doc/interface.rst`
(ports, registers and behaviour at the ports). `doc/design_review.rst` keeps the review findings and what covers each
one, and `doc/integration.rst` is for the SoC team.

## Status

**Release 1.1 is commit a3d2ded; its figures come from run r44** (`runs/r44_release_1_1.rst`), `make signoff` of
131d4dc:
**SIGNOFF PASS**, 29 checks passing in both modes at every corner (lock, crossings, gate-level simulation of the final
netlist and equivalence among them), and `signoff run signoff/dcu.toml --release` on the same build: SIGNOFF PASS, 30
checks. Every own check passes, the clock report included: insertion 3.22 to 3.29 ns on the video clocks at ss
(limit 3.5), skew at most 0.422 ns, every clock pair's arrival difference at most 0.354 ns at ss and 0.128 ns at ff.
The insertion target, which release 1.0 missed, is met, and `signoff/pending` is gone, since nothing is open. The
commits after 131d4dc change tests and the Makefile's test targets, records and documents only. r44 ran in the checkout of r42 and r43: the content
stamps kept r42's synthesis and placement (`make signoff` from a clean checkout of b7ab7ac), whose inputs are
byte-equal at 131d4dc, and r44 built every stage from the clock tree on. `make place` in a clean clone of a3d2ded
gave the same placement database, byte for byte, and run r45 (`runs/r45_clean_rebuild.rst`), `make signoff` from a
clean checkout of 3500f4d with an empty build/, rebuilt every stage in 3 h 11 min to SIGNOFF PASS with the same
databases as r44's byte for byte (the synthesized netlist apart from its source paths, the GDS and SPEF files apart from their dates), the same `runs/signoff.csv` and
the same own-check output.

Release 1.1 is release 1.0's design with two changes. Three identical clock gates start the video trees in place of
release 1.0's divider flops, delay element and video test muxes, and `clk_pair_out` comes from a flop on the
`clk_fetch` tree with a clock mux that passes its leaf in test mode (`doc/plan.rst`, Clocks). And four faults seen at
the ports are mended, each with a port test that fails on a copy of the RTL with the fault put back (`make
port-tests`, `make port-tests-bad`, both in CI):

| fault | repair | test |
|---|---|---|
| A frame whose last page is 0xFFFFF wrapped the walk to page 0, so its lines were blanked as translation faults | 21-bit walk position in `dcu_walker` (a146c28) | `walk_top`, with `walk_lower` one page lower |
| A line with present translations whose deadline met a full four-line decision queue was blanked as a translation fault | the line is dropped and shows as an underrun from pair 0; the interface's Underrun section states the bound (48c5157) | `queue_stall`, `slow_reply` |
| After a cut line, late entries were dropped one a `clk_pair` cycle, so the next line's first entries waited about 16 cycles | two a cycle, with a wider credit return (a442a83) | `late_discard` |
| A ring reset at the edge that samples a COMMIT data word could commit a half-reset set, and a video reset could split a status copy | the ring side takes both resets two `clk_ring` edges late and on an edge, so commits and copies stop before anything feeding them changes (7f46f44) | `commit_reset`, a directed test of the register file, which also checks the automatic commit after a video reset |

Release 1.0 (90de27f, `runs/r29_release_1_0.rst`) has all four faults and misses the insertion target (4.07 to 4.27
ns at ss); release 1.1 supersedes it. The layout is made by the flow alone: no ECO script or metal patch outside it
exists, so none is kept for an older commit.

How release 1.1 reached its layout, each step judged at the clock tree stage, at the global route or on a routed
block (records under `runs/`, with the table of runs in `runs/runs.rst`):

- 9440083, the clock gates: the latest registers came to 2.89 to 3.17 ns at ss at the tree stage (r30). Routed, the
  trees detoured or the global route stalled on the wide rule (r31, r32).
- 0099073: the flow judges the trees at the global route, ahead of the detailed route (`make grt-check`): no net may
  lose its wide rule, and the own clock report on global-route parasitics must meet 3.30 ns insertion, 0.45 ns skew
  and 0.50 ns arrival difference (the plan's Insertion budget gives their margins).
- 0b680c9 and ebf8ea2: the logic between the translation macro and plane 1's west macro is kept to 25%, the trees are
  padded on trial global routes, and the final global route keeps back 10% of met3 instead of 15% (r33, r34, r36).
- cf6bddf, d7967f3 and 25726d7: antennas are left to the detailed route, a net left without wires fails the route and
  fill stages, and such nets get guides of their own before each ECO session (r35, r37, r38).
- a448d10: sign-off simulates the kit's delay cells with no delay, as Liberty gives them (r40, r41).
- 772e9e4: on the placement of the four repairs the tree stage's stacked branch and leaf pads made the trees late
  (r42, 3.40 to 3.48 ns at the stage check), so the global route stage takes such leaf pads away and pads the early
  leaves, in two passes, each on the route before it (trial T7, then r43 and r44).
- 131d4dc: repair_antennas stopped on GRT-0183 after the global router dropped a clock trunk's wide rule, and the
  route stage then left nets without wires (T7's scratch route, r43). The trunks now leave their rule while
  repair_antennas runs, and take it back before the next detailed route; in r44 no antenna round stopped.

What the flow does to meet the targets, each judged at the clock tree stage, at global route or on a routed block
(run records under `runs/`):

- The clock trees are built by structure (`flow/cts.tcl`): every register sits four cells below its clock gate or
  test mux (root, trunk, branch, leaf), with the units' clock gates copied as leaf cells, and the root and trunk nets
  on a wide rule. Branches whose registers arrive early get clkbuf_1 pads on trial global routes, and the global route
  stage trims and adds leaf pads on its own route (`flow/global_route.tcl`).
- The leaves follow sign-off's clock-pin slew limit at tt (150 ps): gate copies of at most 6 registers, clkbuf_8
  leaves of at most 8, the forwarded clock on a leaf of its own and a pin buffer each 600 um (20071b9).
- Each functional `scan_in` is timed against the clock of the chain it feeds, and in shift the ring tree is balanced
  against the video trees by pads ahead of the ring mux's test input.
- Extraction, ECO and hand-off read parasitics as sign-off does. An ECO session that changed cells takes up every
  signal wire and routes the block afresh (an incremental route stopped on DRT-1231 in r22 and never converged). The
  slow sessions repair every pin over 0.62 ns to 0.57 on the extraction (`flow/electrical.tcl`), a repeater chain
  gets a buffer beside a driver weaker than buf_8, and three closing sessions at ss judge the last route against the
  SDC's limits and change the block only if something is over them. In r44 the `func` session at ss changed 669
  cells (2,375 pins over 0.62 ns), the `shift` session 94 (331 pins), and the fast and closing sessions nothing.
- Antenna: the route stage and the ECO add diodes in rounds, each legalized with every other cell locked, with the
  clock trunks' rule taken off while repair_antennas runs (131d4dc); r44 passes.
- The R data and SRAM read data are laid out at placement (`flow/data_paths.tcl`). The die is 1.6:1 (2824.40 x
  1765.28 um, 4.99 mm2), within the locked die-area goal.

What the release run measured, each figure with its run and commit (r44 is `make signoff` of 131d4dc, release 1.1;
its clock figures are the own clock report on its final database with sign-off's extraction):

| target | specification | measured | run, commit |
|---|---|---|---|
| cells | about 38,000 (limit 76,000) | 38,243 after synthesis | r44, 131d4dc (sign-off's size check) |
| macros | nine, 1,810,000 um2 | nine (eight 256x32, one 512x32), 1,810,239 um2 | r44, 131d4dc (utilization check) |
| outline | 1.6:1, long side north, 45% start, die at most 5.05 mm2 | die 2824.40 x 1765.28 um (1.6000:1, 4.99 mm2); 45.7% after the scan stitch | r44, 131d4dc (utilization check) |
| throughput | 1.0 pixel pair per `clk_pair` cycle | 1.0 (bench `test=workload`) | r44, 131d4dc (sign-off's bench) |
| pixel latency | at most 6 `clk_pair` cycles | 5 (bench `test=late`) | r44, 131d4dc (sign-off's bench) |
| insertion delay per domain | 3.5 ns | final, ss: 3.240 (`clk_fetch`), 3.222 (`clk_pair`), 3.288 (`clk_quad`), 2.789 (`clk_ring`; 3.046 in `shift`); ff: 1.015 to 1.177 | r44, 131d4dc (own clock report) |
| skew per domain | 0.6 ns | final, ss: 0.422 (`clk_fetch`), 0.378 (`clk_pair`), 0.420 (`clk_quad`), 0.355 (`clk_ring`); ff: at most 0.172 | r44, 131d4dc (own clock report) |
| clock arrival difference per clock pair | 0.6 ns at both corners | final: at most 0.354 ns at ss and 0.128 at ff in both modes; setup and hold positive on every pair; pixel pins' hold +0.279 ns at ss, +0.100 at ff | r44, 131d4dc (own clock report) |
| clock-pin slew at tt | at most 150 ps (sign-off) | 134 ps | r44, 131d4dc (sign-off's clocks check) |
| port registers' spread about the clock mean | sign-off's: 2% of the period or 300 ps (3% or 500 with macros) | within the limit in both modes at every corner (port skew 0.298 ns) | r44, 131d4dc (sign-off's clocks check) |
| global route | no overflow | 0 gcells over 100%; outside the macros 12.3% of gcells at 90% or more | r44, 131d4dc (congestion picture) |
| setup and hold, both modes, ss, tt and ff, final | no violation | 48 of 48 pass; setup +0.948 ns (`func`, ss), hold +0.013 ns (`shift`, ff) | r44, 131d4dc (sign-off's slack check) |
| slew and capacitance, final | within the limits | no pin over at ss, tt or ff in either mode | r44, 131d4dc (sign-off's electrical check) |
| routing and antenna | clean | route stage and every ECO session: 0 router violations; sign-off's routing and antenna checks pass | r44, 131d4dc |
| DRC, LVS, IR drop | clean, 3% per rail | drc and lvs pass; IR drop 0.22% (3.9 mV) | r44, 131d4dc |
| power | estimate | 86.8 mW at the workload's activity | r44, 131d4dc (sign-off's power check) |
| gate-level simulation | bench passes on the final netlist | 22 of 22, `test=test_mode` included | r44, 131d4dc |
| sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS, 29 checks passed (release run: 30) | r44, 131d4dc |

![Global route usage, run r44 (release 1.1)](doc/images/dcu_congestion.png)

The picture is the global route's usage on r44's global route database after its hold sessions (`make
congestion-picture` routes it again with the final global route's layer settings: grey under 50%, yellow to orange
up to 90%, red up to 100%, magenta over it; macros in blue). No gcell is over 100%; 12.3% of the gcells outside the
macros are at 90% or more (3.49% at 100%), most of them in the middle band east of the clock unit, and each of the
six macro gaps averages 55 to 77%. The picture's route reads no SDC, so the clock nets in it are not kept to met3 and
met4 as in the flow's routes.

Closed: specification, reference model and bench (eleven runs, all passing), directed tests of the cache's
read-during-write retry, the clock unit's resets, the SRAM wrappers' write ports, the cache's result flags in reset
and the four repairs at the ports, each with its bad copy, full-size RTL of every unit, the cell count and the
`REGIONS` choice (runs r01 to r03), constraints of both modes, synthesis, floorplan with the 1.6:1 die, power grid,
scan insertion, placement, clock trees with insertion, skew and arrival differences met (r44), routing and ECO with
no router or antenna violation (r44), slack in both modes at every corner and electrical with no pin over the slew
or capacitance limits (r44), release 1.1 (r44), the review rows R3-1 to R3-12 and R4-1 to R4-3
(`doc/design_review.rst`), and the hand-off documents and their generators (`doc/integration.rst`,
`doc/crossings.rst`, `doc/macro_power.rst`, the plan's exceptions table, `make handoff-check`).

RTL freeze was declared at 5d1b62c. The RTL changes since, each with its reason written in its commit, are dfad00f
(the dividers held by `test_mode`, for r12's port skew report), 9440083 (release 1.1's clock gates, for release
1.0's insertion miss), and a146c28, 7f46f44, a442a83 and 48c5157 (the four repairs above, for faults shown at the
ports). CI runs the coverage check.

Open: no target of the requirements. What remains is listed under the weaknesses below.

The hand-off documents give r44's figures: `doc/crossings.rst` and `doc/macro_power.rst` (the commands of `make
crossing-report RUN=r44` and `make macro-power RUN=r44`, both PASS), `runs/r44_worst_paths.txt` (`make worst-paths`)
and the integration notes, whose port figures come from `make handoff-check` on r44 (PASS: the Liberty models agree
with flat timing within 1 ps on setup, hold and insertion and within 72 ps on output delays, and the LEF's 305 pins
match the layout). Each
generator's `-bad` target failed on its bad input on r44's data, as it must. The hand-off views are rebuilt by `make
handoff` (`make signoff` builds them) and never committed.

Weaknesses known and not removed:

- The router finds no access point on 17 standard cell pins (`#stdCellPinNoAp = 17` in r44's route log), and an
  incremental route of a net on such a `RESET_B` pin stops on DRT-1231 after disturbing the block; so every ECO
  session that acts routes the block afresh. Every standard cell pin of r27's and r44's routed, ECO and final
  databases holds a preferred access point (`scripts/access_points.tcl`, run by hand on r44's after release 1.1:
  0 of 155,534 routed, 0 of 155,866 in the ECO and final databases); why the router's own pin access in an
  incremental session fails on a `RESET_B` pin was not traced.
- When a closing ECO session acts, its own route is not judged again before sign-off; in r27, r29 and r44 none acted.
- When repair_antennas stops in its reroute at the global route stage (GRT-0183), the stage keeps its diodes, but the
  fresh route after it in the same session then stops on GRT-0172 (r36's trial P2a, with a 15% antenna margin). The
  global route stage's own antenna rounds do not take the clock trunks' rule off as the route stage and the ECO now
  do; in r34, r36 and r42 to r44 they did not stop.
- Taking the trunks' wide rule off while repair_antennas runs means that its reroute finds the trunks' guides at the
  normal width; the detailed route puts the rule back. Only r44 and trial N1 have run with it.
- The ECO's global routes (its incremental routes and its fresh route for nets left without wires) are not held to
  the rule count of the global route stage: in r37 the first session's incremental route dropped the wide rule from
  `clock_quad_trunk_12` (GRT-0273). The detailed route keeps the rule's width and spacing on that net all the same,
  but its guides were found at the normal width.
- In an ECO session the two repair_antennas rounds write to one log, so the second overwrites the first.
- Hold at ff in `shift` is +0.013 ns after the ECO (r44), against r29's +0.038 ns: positive, with little room.
- When `rst_video_n` falls just before a `clk_fetch` rising edge, the clock gates' enables fall inside the latches'
  open phase, so the `clk_pair` and `clk_quad` gates can pass a short edge. No unit was checked for registers outside
  the video reset that such an edge could load, other than the video side's snapshot registers (which load only at a
  snapshot).
- In `test=phase` the bench can release `rst_video_n` exactly at a `clk_fetch` rising edge (the third release of its
  loop, from some random starts), where the first-cycle behaviour is a race of the simulator. The RTL and the
  netlists take the release before the edge; a delay on that input in simulation would not (r41).
- `late_discard` places line y + 1's first beat 12 `clk_pair` cycles before its read. On the RTL before the repair the
  test passes from 17.5 cycles on, where the fault report gives 16.5, so the test's read reference or its slave may be
  one cycle off from the report's. The 12-cycle target is clear of both. `slow_reply` passes on a copy with either
  back-pressure fault alone, since with the faster discard its queue no longer fills; its bad copy has both faults
  (`tests/cases/queue_and_discard_faults.patch`), where it fails on TRANSLATION_FAULTS.
- Sign-off's mutant check leaves four survivors in each draw (26 of 30 and 16 of 20 caught in r44). The plan's
  Verification section says why each cannot show at the ports or which directed test catches it.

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
d7967f3, 4bb257a, bd824e8, a47611a, 47bf548, 10f6f2f, b7ab7ac, a448d10, 1085ef9, 4bab37f, 3134ac2, 9a89554, 131d4dc, 0ae3365, 9b68211, a3d2ded (release 1.1), a2e5ac1, 31b44d3, 57a2599, 3500f4d, 08f61a8, 98e415c, cbdbb78, 07f5f3b and 69132ed on the build machine, in about 6
to 17 minutes; CI also runs `make rule-drops-bad`, the global route stage check's rule count on bad logs.

`make signoff` builds every stage from synthesis to GDS and the hand-off views, runs
`signoff run signoff/dcu.toml --record` and then `make own-checks`, and fails if either failed. From a clean checkout it took 3 h 11
min on 8 threads on this 15-core machine in r45: synthesis and placement about 18 minutes, the clock trees 10, the
global route 8, detailed routing 39, the ECO 81, and the GDS, hand-off views, sign-off run and own checks about 35 (r44 took 55 minutes for detailed
routing and 89 for the ECO with the same results, so these times vary between runs); `signoff run signoff/dcu.toml --release` took
36 minutes beside r44's sign-off run.

Other targets: `make synth`, `make place` (through detailed placement), `make cts`, `make route`, `make eco`,
`make gds`, `make own-checks` (clock report with the pixel pins' hold, scan shift simulation with `clk_pair_out`
in test mode, four-state reset simulation, utilization, the gate enables' fanout) and `make own-checks-bad` (each of those scripts on a bad input, where it must fail),
`make congestion-picture` (global route usage with a line for each macro gap), `make picture` (the routed layout),
the hand-off documents' generators `make crossing-report`, `make macro-power` and `make handoff-check`, and
`make worst-paths` (short excerpts of sign-off's worst setup and hold paths, `runs/<run>_worst_paths.txt`), each
with `RUN=` naming the run it reads and a `-bad` target. `build/` holds every result and can be a link to a cache
folder; each stage reruns when the content of its inputs changes.
