# Tunduru-DCU

Tunduru-DCU is the scanout engine of an automotive cluster-display SoC, built as one flat block, `dcu`, in sky130
(sky130hd cells and the kit's SRAM macros). It reads a full-screen base plane and a safety overlay, both ARGB8888,
out of virtually addressed frame buffers over a 128-bit AXI4 read master, translates their addresses with its own
two-level page-table walker and a 512x32 translation cache, blends the overlay over the base and drives a 1920x720,
60 Hz panel with two RGB888 pixels per `clk_pair` cycle. Six CRC-32 regions check the output every frame, and a
16-bit register ring carries the configuration. `clk_fetch` runs at 88.2 MHz; `clk_pair` and `clk_quad` are made on
the block by dividing it by 2 and 4, and `clk_ring` (25 MHz) is asynchronous.

![Routed layout of dcu, run r05](doc/images/dcu_layout.png)

The picture is the routed layout of run r05 (`make picture` draws it from the final DEF): plane 0's four FIFO macros
under the AXI pins on the north edge, plane 1's four along the south edge with the clock unit's gap between them, the
translation macro on the west side and the logic in the middle band.

The specification is in `doc/plan.rst` (design, clocking, floorplan, budgets) and `doc/interface.rst` (ports,
registers and behaviour at the ports). `doc/design_review.rst` keeps the review findings and what covers each one.

## Status

The block is not signed off. The RTL (frozen), the bench, the constraints and the flow to GDS are in place. Run r05
went through routing and GDS to a first sign-off run, with the misses listed in `signoff/pending`. Since then
`make signoff` has run from a clean checkout on a new build machine (runs r06 to r09), and each run stopped in the
ECO stage: r06 in the antenna round's placement check (DPL-0033, fixed), r07 by hand on a misread route, and r08
and r09 in the shift hold session, whose route keeps 161 violations however it is retried. In r09 the violations stayed
whichever nets were taken up (up to 7,537). Reading their sites showed that 82 of them are on data nets that the
clock tree stage had given the clock trunk's wide rule (125 nets between repair_design's wire buffers); the rule now
goes to clock nets only (1c9481c), which reruns every stage from the clock tree. The other 79 lie on data nets, many
beside the shift session's hold cells, and with the ECO's cells in the placement no longer routes globally without
overflow along the north edge (`runs/r09_eco_widened_retry.rst`). The stages before the ECO
are the same in r07 to r09: the clock trees now arrive together (per clock pair within 0.6 ns at ss and ff), and
global routing has no overflow in the macro gaps. Figures below come from the runs named in `runs/runs.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| cells | about 38,000 (limit 76,000) | 38,373 after synthesis, 42,828 placed with taps and buffers | r04, a66f4ad |
| macros | nine, 1,810,000 um2 | nine (eight 256x32, one 512x32), 1,810,239 um2 | r03, 57c445a |
| outline | 1.6:1, long side north, 45% start | core 2789.4 x 1743.5 um (1.6:1), 44.1% at floorplan, 47.6% placed | r03, 57c445a |
| throughput | 1.0 pixel pair per `clk_pair` cycle | 1.0 (bench `test=workload`) | bench in r05 sign-off, a95ac9f |
| pixel latency | at most 6 `clk_pair` cycles | 5 (bench `test=late`) | bench in r05 sign-off, a95ac9f |
| setup, `func`, ss_100C_1v60, placed, ideal clocks | WNS no worse than -0.57 ns on `clk_fetch` | +1.676 ns (`clk_fetch`), all clocks met | r07, 4dc2fee (as r04) |
| setup, `func`, ss, clock tree and global route | no violation | +0.996 ns after the tree, +0.510 ns at global route (`clk_fetch`), +0.133 ns on the crossing bounds | r07, 4dc2fee |
| setup and hold, both modes, ss and ff, routed | no violation | setup met in both modes at every corner (func ss +0.416 ns); hold met in func; removal in shift -0.152 ns (ss) on five ring registers | r05, e9a4de5 |
| skew per domain | 0.6 ns | after the tree (placement parasitics): 0.40 to 0.57 ns at ss but `clk_fetch` 0.81 ns (not met), 0.19 to 0.44 ns at ff | r07, 4dc2fee |
| insertion delay per domain | 3.5 ns | after the tree: 5.50 to 5.98 ns at ss (not met), 2.10 to 2.40 ns at ff | r07, 4dc2fee |
| clock arrival difference per clock pair | 0.6 ns at both corners | after the tree: at most 0.56 ns at ss and 0.28 ns at ff, in `func` and `shift` | r07, 4dc2fee |
| global route | no overflow in the macro gaps | no overflow on any layer; gaps at 57 to 74% mean usage, none over 100% | r07, 4dc2fee |
| static IR drop | 3% per rail | 0.20% (VDD), 0.21% (VSS), fed at both ends of every met5 strap, 86.4 mW workload power | r05, 236ae1b |
| sign-off | SIGNOFF PASS in both modes at both corners | not signed off: slack (shift removal), clocks, electrical, antenna and gatesim fail; lock, design, bench, coverage (98.6% of lines and branches), mutants (26 of 30, 16 of 20), size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, corners, parasitics, sdc, constrained, exceptions, ir, drc (0 markers) and lvs pass | r05, e9a4de5 |

The clock figures after the tree are from `make clock-report` on the clock tree database with placement parasitics
(`runs/r07_clock_report_cts.txt`); the routed ones wait for a run that finishes the ECO.

![Global route usage, run r07](doc/images/dcu_congestion.png)

The picture is the global route's usage from `make congestion-picture` (grey under 50%, yellow to orange up to 90%,
red up to 100%, magenta over it; macros in blue). The middle band is the busiest, at up to 100% with no overflow.

Closed: specification, reference model and bench (ten runs, all passing), a directed test of the cache's
read-during-write retry, full-size RTL of every unit, the cell count and the `REGIONS` choice (runs r01 to r03),
constraints of both modes, synthesis, floorplan, power grid, scan insertion and placement with placed timing met,
the first route to GDS with DRC, LVS, IR drop and setup clean (r05), clock trees balanced per clock pair (r07),
DR-6 (no data path from a divider flop, `make divider-paths` on the placed and clock tree databases of r07) and
DR-12 (no overflow in the macro gaps, r07).

RTL freeze is declared at commit 5d1b62c, the last change to `rtl/`: from there on an RTL change needs a reason from
a report, a review or a failing test, written in its commit, and CI runs the coverage check.

Open: a `make signoff` that reaches its verdict from a clean checkout, which waits for an ECO stage that routes
(the next run, with the trunk rule on clock nets only, shows how many of r09's violations remain; that change has
run only through the clock tree stage; see r09's record), and with it the routed figures of the new trees, the
electrical limits, antennas, removal in shift and `runs/signoff.csv`; the insertion delay at ss and `clk_fetch`'s
skew at ss; the hand-off views from a signed-off run; and the gate-level test-mode run on the final netlist, whose
r05 miss was traced to a kit delay cell in the tree padding (now clock buffers only) and has not been rerun.

## Tools

The project needs, as installed on the build machine: `signoff` (the project's sign-off command; only its SIGNOFF
PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and the sky130A PDK (`$PDK_ROOT`, with sky130_fd_sc_hd and sky130_sram_macros).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants`, the directed test of the cache's
retry and its bad copy, the flow through global placement and the scan stitch, `signoff run --early` on that
database, and the floorplan and scan check (`scripts/check_floorplan.py`).

`make signoff` builds every stage from synthesis to GDS and the hand-off views, runs
`signoff run signoff/dcu.toml --record` and then `make own-checks`, and fails if either failed. In run r07 the stages up to
detailed routing took 48 minutes on 8 threads; in r08 the ECO's first two sessions took 41 minutes.

Other targets: `make synth`, `make place` (through detailed placement), `make route`, `make eco`, `make gds`,
`make own-checks` (clock report, scan shift simulation, four-state reset simulation, utilization, divider fanout)
and `make own-checks-bad` (each of those scripts on a bad input, where it must fail), `make congestion-picture`
(global route usage with a line for each macro gap) and `make picture` (the routed layout). `build/` holds every result and can be a link to a cache folder; each stage reruns when the
content of its inputs changes.
