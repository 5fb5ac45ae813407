# Tunduru-DCU

Tunduru-DCU is the scanout engine of an automotive cluster-display SoC, built as one flat block, `dcu`, in sky130
(sky130hd cells and the kit's SRAM macros). It reads a full-screen base plane and a safety overlay, both ARGB8888,
out of virtually addressed frame buffers over a 128-bit AXI4 read master, translates their addresses with its own
two-level page-table walker and a 512x32 translation cache, blends the overlay over the base and drives a 1920x720,
60 Hz panel with two RGB888 pixels per `clk_pair` cycle. Six CRC-32 regions check the output every frame, and a
16-bit register ring carries the configuration. `clk_fetch` runs at 88.2 MHz; `clk_pair` and `clk_quad` are made on
the block by dividing it by 2 and 4, and `clk_ring` (25 MHz) is asynchronous.

![Routed layout of dcu, run r11](doc/images/dcu_layout.png)

The picture is the routed layout of run r11 (`make picture` draws it from the final DEF): plane 0's four FIFO macros
under the AXI pins on the north edge, plane 1's four along the south edge with the clock unit's gap between them, the
translation macro on the west side and the logic in the middle band.

The specification is in `doc/plan.rst` (design, clocking, floorplan, budgets) and `doc/interface.rst` (ports,
registers and behaviour at the ports). `doc/design_review.rst` keeps the review findings and what covers each one.

## Status

The block is not signed off. Run r11 was `make signoff` from a clean checkout of 9d62747 with an empty `build/`: it
built every stage from synthesis to GDS and the hand-off views, ran `signoff run signoff/dcu.toml --record` to its
verdict, SIGNOFF FAIL, in both modes at ss, tt and ff, and then every own check (`runs/r11_make_signoff.rst`). Its
final netlist declared a wire and a cell of the same name (the clock tree stage names each leaf padding buffer and
its net alike), which stopped seven sign-off checks and the scan shift simulation from reading it; fa0b710 renames such nets
in the final stage, and run r12 reran `make signoff` from that stage in r11's build at c1b4627. r12 reached SIGNOFF OPEN: 25 checks pass, among them
DRC, LVS, equivalence, IR drop and the gate-level runs of the final netlist, and what fails is on the pending list
(`runs/r12_final_net_names.rst`). Its own checks: scan shift through all eight chains of the final netlist PASS,
utilization PASS, divider paths PASS, clock report FAIL (below). The four-state reset check could not run in r11 or
r12, since Icarus stops on an internal assertion in the walker's RTL; from 007c00b Yosys elaborates the RTL first,
and `make reset-check` then passed on this machine (and its bad copy failed), in CI too.

CI (`make ci` through `.ci/run`) passed in a clean clone of 578172a on the build machine in 9 min 16 s.

What the sign-off runs measured, each figure with its run:

| target | specification | measured | run, commit |
|---|---|---|---|
| cells | about 38,000 (limit 76,000) | 38,373 after synthesis; 51,711 placed at the end, with taps, tree, repair and diodes | r11, 9d62747 |
| macros | nine, 1,810,000 um2 | nine (eight 256x32, one 512x32), 1,810,239 um2 | r11, 9d62747 |
| outline | 1.6:1, long side north, 45% start | core 2789.4 x 1743.5 um (1.6:1); 46.0% after the scan stitch, 48.8% at the end (sign-off's figure) | r11, 9d62747 |
| throughput | 1.0 pixel pair per `clk_pair` cycle | 1.0 (bench `test=workload`) | r11 sign-off, 9d62747 |
| pixel latency | at most 6 `clk_pair` cycles | 5 (bench `test=late`) | r11 sign-off, 9d62747 |
| setup, `func`, ss, placed, ideal clocks | WNS no worse than -0.57 ns on `clk_fetch` | +1.676 ns (`clk_fetch`), all clocks met | r11, 9d62747 |
| setup, both modes, ss, tt, ff, routed | no violation | met in both modes at every corner but `func` at ss: -0.607 ns on two endpoints, from `scan_in` to `clk_ring` scan inputs (`func` +1.677 ns at tt, +2.351 at ff; `shift` +3.750 at ss) | r12, c1b4627 |
| hold and removal, both modes, ss, tt, ff, routed | no violation | met: hold in `func` +0.183, +0.061 and +0.027 ns (ss, tt, ff), in `shift` +0.153, +0.061 and +0.033; removal in `shift` +0.471, +0.222 and +0.167 | r12, c1b4627 |
| skew per domain | 0.6 ns | at ss 0.552 ns (`clk_pair`) to 0.863 ns (`clk_fetch`; `clk_ring` 0.723, `clk_quad` 0.603): not met; at ff 0.22 to 0.34 ns | r12, c1b4627 |
| insertion delay per domain | 3.5 ns | 5.80 to 6.29 ns at ss (not met), 2.09 to 2.22 ns at ff | r12, c1b4627 |
| clock arrival difference per clock pair | 0.6 ns at both corners | within 0.40 ns for every pair but `clk_quad` to `clk_pair` at ss, 0.654 ns (`func`) and 0.673 ns (`shift`): not met; within 0.23 ns at ff; every pair's setup and hold slack positive | r12, c1b4627 |
| global route | no overflow in the macro gaps | no overflow on any layer (24.37% used); gaps at 57 to 75% mean usage, none over 100% | r11, 9d62747 |
| routing, DRC, LVS | clean | 0 router violations, 0 antenna nets, DRC 0 violations (density not checked), LVS pass | r11, 9d62747, and r12, c1b4627 |
| static IR drop | 3% per rail | 0.196% (VDD), 0.212% (VSS), fed at the 128 points where the met5 straps meet the east and west edges; 86.8 mW | r12, c1b4627 |
| sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF OPEN (not signed off): 25 checks pass; slack, clocks and electrical open, each in `signoff/pending`. r11 had SIGNOFF FAIL, with seven checks unable to read its netlist | r12, c1b4627 |

The clock figures are the own clock report's (`make clock-report`) on the final database with sign-off's extracted
parasitics. r11's own figures were read on a SPEF that had lost the leaf padding nets' parasitics (its record).

![Global route usage, run r11](doc/images/dcu_congestion.png)

The picture is the global route's usage from `make congestion-picture` on r11's global route (grey under 50%,
yellow to orange up to 90%, red up to 100%, magenta over it; macros in blue). The middle band is the busiest, at up
to 100% with no overflow; two macro gaps have gcells at exactly 100%, each a column that straddles a macro edge.

Closed: specification, reference model and bench (eleven runs, all passing), a directed test of the cache's
read-during-write retry, full-size RTL of every unit, the cell count and the `REGIONS` choice (runs r01 to r03),
constraints of both modes, synthesis, floorplan, power grid, scan insertion and placement with placed timing met,
a `make signoff` from a clean checkout to its verdict in both modes at every corner, followed by every own check
(r11, where the scan shift and reset check could not read their inputs; r12 and 007c00b ran them to a pass),
the gate-level runs of the final netlist (r12),
routing, DRC and LVS clean, DR-6 (no data path from a divider flop, on the placed, clock tree and final databases)
and DR-12 (no overflow in the macro gaps, r11).

RTL freeze is declared at commit 5d1b62c, the last change to `rtl/`: from there on an RTL change needs a reason from
a report, a review or a failing test, written in its commit, and CI runs the coverage check. No RTL change was made
since.

Open, each in `signoff/pending` with its figure or listed here:

- Setup in `func` at ss on the two `scan_in` endpoints (-0.607 ns): the shift hold repair's delay cells at the scan
  input ports meet the functional 11.3 ns bound into `clk_ring`; the path carries no data in `func`.
- Clock slew at tt (633 ps against 150 ps) and `clk_fetch`'s port skew in `func` at ss (0.518 against 0.5 ns), both
  from the clock tree stage's leaf padding: a buffer sized by register count and placed on the first register. A
  scratch run with the buffer at the registers' centre and sized by their spread took the tree's skew at ss from
  0.812 to 0.562 ns (`clk_fetch`) at the tree stage and kept global route free of overflow (r11's record); it is
  not in the flow, since it reruns every stage from the clock tree. That change should also name the padding nets
  apart from their buffers, which the final stage now does after the fact.
- The divider flops counted as `clk_fetch` port registers in `shift` (port skew 4.86 ns at ss).
- Electrical limits: 826 pins over the slew limit at ss and plane 1's SRAM read data pins over their load.
- The clock report's targets: insertion delay at ss (5.8 to 6.3 ns against 3.5), skew at ss (`clk_fetch`,
  `clk_ring`, `clk_quad`), and the `clk_quad` to `clk_pair` arrival difference at ss (0.65 to 0.67 ns).
- A `make signoff` from a clean checkout of the last commit: r11 ran one at 9d62747; the commits after it changed
  the final stage (net names, run in r12 from that stage in r11's build), the reset check, the pending list and
  the records.
- The hand-off views of `make handoff` come from r12, which is not signed off.

## Tools

The project needs, as installed on the build machine: `signoff` (the project's sign-off command; only its SIGNOFF
PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and the sky130A PDK (`$PDK_ROOT`, with sky130_fd_sc_hd and sky130_sram_macros).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants`, the directed test of the cache's
retry and its bad copy, the four-state reset check and its bad copy, the flow through global placement and the scan stitch, `signoff run --early` on that
database, and the floorplan and scan check (`scripts/check_floorplan.py`).

`make signoff` builds every stage from synthesis to GDS and the hand-off views, runs
`signoff run signoff/dcu.toml --record` and then `make own-checks`, and fails if either failed. In run r07 the stages up to
detailed routing took 48 minutes on 8 threads; in r11, on an older 15-core machine, the whole of `make signoff`
took about 4 hours: placement 27 minutes, detailed routing 43, the ECO 86 and the sign-off run 45.

Other targets: `make synth`, `make place` (through detailed placement), `make route`, `make eco`, `make gds`,
`make own-checks` (clock report, scan shift simulation, four-state reset simulation, utilization, divider fanout)
and `make own-checks-bad` (each of those scripts on a bad input, where it must fail), `make congestion-picture`
(global route usage with a line for each macro gap) and `make picture` (the routed layout). `build/` holds every result and can be a link to a cache folder; each stage reruns when the
content of its inputs changes.
