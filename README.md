# Tunduru-DCU

Tunduru-DCU is the scanout engine of an automotive cluster-display SoC, built as one flat block, `dcu`, in sky130
(sky130hd cells and the kit's SRAM macros). It reads a full-screen base plane and a safety overlay, both ARGB8888,
out of virtually addressed frame buffers over a 128-bit AXI4 read master, translates their addresses with its own
two-level page-table walker and a 512x32 translation cache, blends the overlay over the base and drives a 1920x720,
60 Hz panel with two RGB888 pixels per `clk_pair` cycle. Six CRC-32 regions check the output every frame, and a
16-bit register ring carries the configuration. `clk_fetch` runs at 88.2 MHz; `clk_pair` and `clk_quad` are made on
the block by dividing it by 2 and 4, and `clk_ring` (25 MHz) is asynchronous.

![Routed layout of dcu, run r19](doc/images/dcu_layout.png)

The picture is the routed layout of run r11 (`make picture` draws it from the final DEF), the previous design on a
die 15 um narrower: plane 0's four FIFO macros under the AXI pins on the north edge, plane 1's four along the south
edge with the clock unit's gap between them, the translation macro on the west side and the logic in the middle
band. No run of the current design has reached the final stage yet.

The specification is in `doc/plan.rst` (design, clocking, floorplan, budgets, exceptions) and `doc/interface.rst`
(ports, registers and behaviour at the ports). `doc/design_review.rst` keeps the review findings and what covers each
one, and `doc/integration.rst` is for the SoC team.

## Status

The block is not signed off, and no sign-off run has finished on its current design. Run r12 (commit c1b4627) was
the last verdict: SIGNOFF OPEN, with slack, clocks and electrical open (`runs/r12_final_net_names.rst`). Since then
the misses have been worked at their causes, each judged at the clock tree stage, at global route or on a routed
block:

- The clock trees are built by structure (`flow/cts.tcl`): every register sits four cells below its test mux (root,
  trunk, branch, leaf), with clock gates copied as leaf cells and no padding. Routed, insertion at ss fell from 5.8
  to 6.5 ns (r12) to 4.0 to 4.2 ns (r17), against the requirements' 3.5 ns, which three attempts have missed; the
  stage budget that limits it is in the plan (Clock trees).
- The leaves follow sign-off's clock-pin slew limit at tt (150 ps), which r17's route missed on 2,541 of 6,823 pins
  (255 ps): gate copies of at most 6 registers, clkbuf_8 leaves of at most 8, the forwarded clock on a leaf of its
  own and a pin buffer each 600 um (20071b9). At r19's clock tree stage no clock pin is over 150 ps at tt on
  placement parasitics (`runs/r18_r19_leaf_slew.rst`).
- The dividers are held in reset by `test_mode`, so they are no `clk_fetch` port registers in scan shift (an RTL
  change, with r12's port skew report as its reason). signoff's clocks check on r17's route passes port skew.
- Each functional `scan_in` is timed against the clock of the chain it feeds, which removes r12's -0.607 ns miss.
- Extraction, ECO and hand-off read parasitics as sign-off does; on r12's final database the flow's setup, hold and
  slew and capacitance counts equal sign-off's at ss and ff in both modes. The ECO repairs slew on the global
  route's estimate, where it had used wire load models.
- The R data and SRAM read data are laid out at placement (`flow/data_paths.tcl`): chained buffers per R data bit and
  a buffer at every read data pin. r18 globally routed it with no overflow.
- The die is 1.6:1 (2824.40 x 1765.28 um, 4.99 mm2), within the locked die-area goal.

Runs r18 (60229b3, the r17 trees) and r19 (0b14fd3, the trees above) are `make signoff` from clean checkouts. Both
routed with no router or antenna violation and then stopped in the ECO's first session, whose slew repair on the
global route's estimate (b151f5c) ends with RSZ-0074 on the routed block. 6f413d6 puts that repair back on placement
estimates, and r19 was resumed from the ECO on in its own checkout at that commit; it had not finished when this was
written, so there is still no sign-off verdict of the current design. signoff's clocks check passes on r19's routed
database: clock-pin slew at tt 137 ps at most, no pin over 150 ps (`runs/r18_r19_leaf_slew.rst`).

What the runs measured, each figure with its run and commit:

| target | specification | measured | run, commit |
|---|---|---|---|
| cells | about 38,000 (limit 76,000) | 38,380 after synthesis | r14, dfad00f |
| macros | nine, 1,810,000 um2 | nine (eight 256x32, one 512x32), 1,810,239 um2 | r14, dfad00f |
| outline | 1.6:1, long side north, 45% start, die at most 5.05 mm2 | die 2824.40 x 1765.28 um (1.6000:1, 4.99 mm2); 45.7% after the scan stitch | r14, dfad00f |
| throughput | 1.0 pixel pair per `clk_pair` cycle | 1.0 (bench `test=workload`) | CI's bench check, ef05534 |
| pixel latency | at most 6 `clk_pair` cycles | 5 (bench `test=late`) | CI's bench check, ef05534 |
| setup, `func`, ss, placed, ideal clocks | no violation | +1.614 ns (`clk_fetch`), all clocks met | r14, fc60113 |
| setup, `func`, ss, clock tree, placement parasitics | no violation | +1.247 ns (`clk_fetch`), all clocks met | r16, 65ccb88 |
| insertion delay per domain | 3.5 ns | routed, ss: 4.00 to 4.12 ns on the video clocks in `func` (4.20 in `shift`), 2.77 ns on `clk_ring` (not met); ff: 1.44 to 1.48 ns | r17, a90679b |
| skew per domain | 0.6 ns | routed, ss: 0.77 (`clk_fetch`), 0.78 (`clk_pair`), 0.76 (`clk_quad`) not met, 0.45 (`clk_ring`); ff: 0.17 to 0.31. r19's trees on the global route's estimate at ss: 0.88 (`clk_fetch`, not met), 0.60, 0.59, 0.30 | r17, a90679b; r19, 0b14fd3 |
| clock slew and load at the clock tree stage | within the 0.75 ns limit | no violation at ss on placement parasitics | r16, 65ccb88 |
| clock-pin slew at tt | at most 150 ps (sign-off) | routed: 137 ps, no pin over (r17's trees: 255 ps, 2,541 of 6,823 pins over) | r19, 0b14fd3 (signoff's clocks check on the routed database); r17, a90679b |
| port registers' spread about the clock mean | sign-off's: 2% of the period or 300 ps (3% or 500 with macros) | routed: within the limit in both modes at every corner (r17: 0.49 ns at most at ss) | r19, 0b14fd3 and r17, a90679b (signoff's clocks check) |
| clock arrival difference per clock pair | 0.6 ns at both corners | routed: within 0.51 ns at ss but `clk_quad` to `clk_pair`, 0.639 ns in `func` (not met), 0.587 in `shift`; within 0.23 ns at ff | r17, a90679b |
| global route | no overflow | 0 after 72 extra iterations, 25.8% used; with the data paths 0, 23.9% | r17, a90679b; r18, 60229b3 |
| setup and hold, both modes, ss and ff, routed | no violation | before the ECO: setup +1.063 ns in `func` at ss (r18: +0.947); hold +0.041 ns at ff in `func` and `shift` (the ECO's hold sessions, nothing to repair); tt not timed | r19, 0b14fd3 (ECO at 6f413d6) |
| slew and capacitance, routed | within the limits | before the ECO: 601 pins at ss (r18: 487; r17: 1,197 slew and 18 capacitance) | r19, 0b14fd3 |
| routing | clean | 0 router violations, 0 antenna violations, 48,632 cells, 499,672 um2 | r19, 0b14fd3 |
| DRC, LVS, IR drop | clean, 3% per rail | previous design: DRC 0, LVS pass, IR 0.196% (VDD) and 0.212% (VSS) | r12, c1b4627 |
| sign-off | SIGNOFF PASS in both modes at every corner | not run on the current design; r12's was SIGNOFF OPEN | r12, c1b4627 |

The routed clock figures are the own clock report (`scripts/clock_report.py`) on r17's routed database with the
flow's extraction, which is sign-off's; there is no final database of these trees for `make clock-report` yet.

![Global route usage, run r19](doc/images/dcu_congestion.png)

The picture is the global route's usage on r19's global route database (the hold stage's, drawn by the picture target's commands in r19's checkout) (`make congestion-picture` routes it again
with the stage's layer settings: grey under 50%, yellow to orange up to 90%, red up to 100%, magenta over it; macros
in blue). No gcell is over 100%; 18.1% of the gcells outside the macros are at 90% or more (4.9% at 100%), most of them in the
middle band, and each of the six macro gaps averages 56 to 72%.

Closed: specification, reference model and bench (eleven runs, all passing), directed tests of the cache's
read-during-write retry, the clock unit's resets, the SRAM wrappers' write ports and the cache's result flags in
reset, each with its bad copy, full-size RTL of every unit, the cell count and the `REGIONS` choice (runs r01 to
r03), constraints of both modes, synthesis, floorplan with the 1.6:1 die, power grid, scan insertion, placement with
placed timing met, the clock tree stage with no electrical violation on placement parasitics, detailed routing with no
router violation (r17), the review rows R3-1 to R3-7 (`doc/design_review.rst`),
the hand-off documents and their generators (`doc/integration.rst`, `doc/crossings.rst`, `doc/macro_power.rst`, the
plan's exceptions table, `make handoff-check`), each generated document from run r12.

RTL freeze was declared at 5d1b62c. The one RTL change since, dfad00f (the dividers held by `test_mode`), has r12's
port skew report as its reason, written in its commit. CI runs the coverage check.

Open, each in `signoff/pending` with its figure or listed here:

- The requirements' insertion delay of 3.5 ns at ss: 4.00 to 4.20 ns on r17's routed database, missed by three
  attempts (the plan's clock stage budget gives the limit); skew at ss 0.76 to 0.78 ns on the video clocks against
  0.6 (r19's trees: 0.51 to 0.85 ns at the clock tree stage); the `clk_quad` to `clk_pair` arrival difference
  0.639 ns at ss in `func` against 0.6 (r17).
- Electrical: 601 slew and capacitance pins at ss on r19's routed database before its ECO (r17: 1,215). The ECO's
  repair on placement estimates finds almost none of them (1 cell changed in r19's slow session), and the repair on
  the global route's estimate, which found 505 of r17's, stops with RSZ-0074 on the routed block, for a cause not
  yet found.
- A finished and signed-off run of the current design: r19 reached the ECO from a clean checkout of 0b14fd3 and was
  resumed from there at 6f413d6; its verdict is not in yet. The ECO's setup session reroutes every net afresh for
  its one changed cell (about 45 minutes).
- The hand-off views, the crossing report and the macro power figures are those of r12, which is not signed off,
  and the integration notes give r12's figures. Release 1.0 waits for a signed-off run.

## Tools

The project needs, as installed on the build machine: `signoff` (the project's sign-off command; only its SIGNOFF
PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and the sky130A PDK (`$PDK_ROOT`, with sky130_fd_sc_hd and sky130_sram_macros).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants`, the directed tests (the cache's
retry, the clock unit's resets, the SRAM wrappers' write ports, the cache's flags in reset) and the four-state reset
check, each with its bad copy, the flow through global placement and the scan stitch, `signoff run --early` on that
database, and the floorplan and scan check (`scripts/check_floorplan.py`) with its bad copy (`make floorplan-bad`).
CI passed in clean clones of ef05534, 30e8a09, 0b14fd3 and 11770f6 on the build machine, in about 11 to 17 minutes.

`make signoff` builds every stage from synthesis to GDS and the hand-off views, runs
`signoff run signoff/dcu.toml --record` and then `make own-checks`, and fails if either failed. In r11 the whole of
`make signoff` took about 4 hours on 8 threads: placement 27 minutes, detailed routing 43, the ECO 86 and the
sign-off run 45.

Other targets: `make synth`, `make place` (through detailed placement), `make cts`, `make route`, `make eco`,
`make gds`, `make own-checks` (clock report, scan shift simulation, four-state reset simulation, utilization,
divider fanout) and `make own-checks-bad` (each of those scripts on a bad input, where it must fail),
`make congestion-picture` (global route usage with a line for each macro gap), `make picture` (the routed layout),
and the hand-off documents' generators `make crossing-report`, `make macro-power` and `make handoff-check`, each
with `RUN=` naming the run it reads and a `-bad` target. `build/` holds every result and can be a link to a cache
folder; each stage reruns when the content of its inputs changes.
