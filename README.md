# Tunduru-DCU

Tunduru-DCU is the scanout engine of an automotive cluster-display SoC, built as one flat block, `dcu`, in sky130
(sky130hd cells and the kit's SRAM macros). It reads a full-screen base plane and a safety overlay, both ARGB8888,
out of virtually addressed frame buffers over a 128-bit AXI4 read master, translates their addresses with its own
two-level page-table walker and a 512x32 translation cache, blends the overlay over the base and drives a 1920x720,
60 Hz panel with two RGB888 pixels per `clk_pair` cycle. Six CRC-32 regions check the output every frame, and a
16-bit register ring carries the configuration. `clk_fetch` runs at 88.2 MHz; `clk_pair` and `clk_quad` are made on
the block by dividing it by 2 and 4, and `clk_ring` (25 MHz) is asynchronous.

![Routed layout of dcu, run r19](doc/images/dcu_layout.png)

The picture is the final layout of run r19 (`make picture` draws it from the final DEF): plane 0's four FIFO macros
under the AXI pins on the north edge, plane 1's four along the south edge with the clock unit's gap between them, the
translation macro on the west side and the logic in the middle band.

The specification is in `doc/plan.rst` (design, clocking, floorplan, budgets, exceptions) and `doc/interface.rst`
(ports, registers and behaviour at the ports). `doc/design_review.rst` keeps the review findings and what covers each
one, and `doc/integration.rst` is for the SoC team.

## Status

The block is not signed off. The last verdict is run r19's (0b14fd3, resumed from the ECO at 6f413d6): SIGNOFF FAIL
on one antenna net, with electrical open and every other sign-off check passing, slack among them
(`runs/r18_r19_leaf_slew.rst`). The misses have been worked at their causes, each judged at the clock tree stage, at
global route or on a routed block:

- The clock trees are built by structure (`flow/cts.tcl`): every register sits four cells below its test mux (root,
  trunk, branch, leaf), with clock gates copied as leaf cells (and, since 43c631b, pads ahead of early branches). Routed, insertion at ss fell from 5.8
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
  slew and capacitance counts equal sign-off's at ss and ff in both modes. Since 36c868c the ECO repairs slew and
  capacitance on that extraction (`flow/electrical.tcl`): it upsizes drivers and lays repeater chains on the nets
  that fail, since neither of the resizer's estimates sees them on the routed block. In a scratch ECO on r19's route
  that took the 601 pins at ss to 142 (`runs/r20_eco_extracted.rst`). The ECO now routes its changes
  incrementally, and adds diodes where `repair_antennas` adds none, for the net that failed r19's antenna check.
  c46b86f draws the repeater chains round the macros, after a repeater legalized out of the translation macro set
  the scratch ECO's worst path (+0.201 ns).
- Skew: since 43c631b every clock branch whose registers arrive early gets clkbuf_1 pads ahead of it, up to its
  clock's latest register. On r21's placement at the clock tree stage that took the skew at ss from 0.854 to 0.407
  ns on `clk_fetch` (0.573 to 0.475 on `clk_pair`, 0.527 to 0.426 on `clk_quad`), with no register later; on the
  global route's estimate `clk_fetch` went from 0.865 to 0.559 ns, but one `clk_quad` trunk net that the global
  route drew 1,450 um longer than r21's left `clk_quad` at 0.890 ns (`runs/r21_r22_branch_pads.rst`). In r22, with
  that commit, the global route read afresh gives 0.512, 0.588, 0.448 and 0.289 ns (`clk_fetch`, `clk_pair`,
  `clk_quad`, `clk_ring`), latest register 4.163 ns; the stage's own report, made after its antenna repair, gave
  1.027 ns on `clk_pair`. No routed database has been extracted with the pads yet. The same commit places the clock
  unit in name order: before it, two runs of one commit placed it differently.
- The R data and SRAM read data are laid out at placement (`flow/data_paths.tcl`): chained buffers per R data bit and
  a buffer at every read data pin. r18 globally routed it with no overflow.
- The die is 1.6:1 (2824.40 x 1765.28 um, 4.99 mm2), within the locked die-area goal.

Runs r18 (60229b3, the r17 trees) and r19 (0b14fd3, the trees above) are `make signoff` from clean checkouts; both
routed with no router or antenna violation and stopped in the ECO's first session (RSZ-0074). r19 was resumed in its
own checkout at 6f413d6 and reached sign-off: 26 checks pass, among them slack (setup +1.076 ns, hold +0.041 ns),
clocks (clock-pin slew at tt 137 ps), routing, DRC, LVS and IR drop. Antenna fails on `r_data_chain282` (side-area
ratio 834 against 400 on met1), and 567 pins at ss are over the 0.75 ns slew limit and 5 over their capacitance limit
(open). Run r20 (route from a clean checkout of 56dc836, then `make signoff` at 36c868c) was lost in its ECO when the
machine was replaced. r21 (`make signoff` from a clean checkout of 39467fe) stopped in the route stage's first
antenna round on DPL-0033, one diode breaking a placement padding; 00b6161 legalizes the route stage's diodes as the
ECO does. r22 is `make signoff` from a clean checkout of 00b6161 (`runs/r21_r22_branch_pads.rst`): it routed with 0
router and 0 antenna violations, and its ECO stopped twice in the slew repair on names with escaped brackets, which
32fe70f and b308e89 fix. Resumed from the ECO at b308e89, the repair took the 504 slew and capacitance pins at ss
to none on its estimates (137 buffers), but the detailed route of its changes ended at 1,198 violations three times
over, and r22 was stopped by hand with no verdict. Routed afresh in scratch sessions, r22's route database reaches 0
violations both as the stage script and with the ECO's preamble, and with the ECO's changes made and routed in one
call it reaches 0 too. What r22's ECO did differently is the order of its routes: its first route stopped on DRT-1231
(a pin without access point beside a new cell), and every route after it in that session stopped at 1,198. On the global route of a scratch copy, `repair_antennas` in the route stage stopped on an
OpenROAD router bug (GRT-0183, heap underflow during 3D maze routing) with every setting tried; since e48898e the
stage keeps the diodes placed before the stop, and on that copy it then ended with 0 router and 0 antenna
violations.

Since 535d74d the ECO's first route in a session is the fresh one. r22's route database, resumed from the ECO at that
commit in a scratch checkout, routed every session with 0 violations and reached sign-off: SIGNOFF FAIL, 26 checks
passing (slack with setup +1.048 ns and hold +0.040 ns, antenna, routing, DRC, LVS, IR drop, clocks), gatesim failing
`test=wrap` on the final netlist and 33 pins at ss over the 0.75 ns slew limit (worst 0.79 ns). On its final
database the own clock report meets skew (at most 0.549 ns at ss) and every clock pair's arrival difference (at most
0.555 ns) for the first time; insertion (3.92 to 4.22 ns at ss) is the only clock miss. The gatesim failure comes
from the delay element sized to two `clkbuf_2`, which the gate-level simulation does not delay, so `clk_fetch` raced
ahead of the divided clocks; 1893582 keeps a clkdlybuf4s cell in it and holds the ECO's slow sessions to 0.70 ns of
slew (`runs/r23_r24_fresh_eco_route.rst`). Run r24, `make signoff` from a clean checkout of 1893582, is the test of
both.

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
| insertion delay per domain | 3.5 ns | final, ss: 4.12 to 4.29 ns on the video clocks in `func` (4.37 in `shift`), 2.91 ns on `clk_ring` (4.16 in `shift`), not met; ff: 1.06 to 1.57 ns (r17: 4.00 to 4.20 at ss) | r19, 0b14fd3 (own clock report, `make own-checks`) |
| skew per domain | 0.6 ns | final, ss: 0.923 (`clk_fetch`) and 0.636 (`clk_quad`) not met, 0.572 (`clk_pair`), 0.403 (`clk_ring`); ff: 0.13 to 0.35 (r17: 0.76 to 0.78 at ss on the video clocks) | r19, 0b14fd3 (own clock report) |
| clock slew and load at the clock tree stage | within the 0.75 ns limit | no violation at ss on placement parasitics | r16, 65ccb88 |
| clock-pin slew at tt | at most 150 ps (sign-off) | routed: 137 ps, no pin over (r17's trees: 255 ps, 2,541 of 6,823 pins over) | r19, 0b14fd3 (signoff's clocks check on the routed database); r17, a90679b |
| port registers' spread about the clock mean | sign-off's: 2% of the period or 300 ps (3% or 500 with macros) | routed: within the limit in both modes at every corner (r17: 0.49 ns at most at ss) | r19, 0b14fd3 and r17, a90679b (signoff's clocks check) |
| clock arrival difference per clock pair | 0.6 ns at both corners | final: within 0.55 ns at ss but `clk_fetch` to `clk_quad`, 0.609 ns in `func` and 0.691 in `shift` (not met); within 0.27 ns at ff | r19, 0b14fd3 (own clock report) |
| global route | no overflow | 0 after 72 extra iterations, 25.8% used; with the data paths 0, 23.9% | r17, a90679b; r18, 60229b3 |
| setup and hold, both modes, ss, tt and ff, final | no violation | sign-off's slack check: 48 of 48 pass; setup +1.076 ns, hold +0.041 ns | r19, 0b14fd3 (resumed at 6f413d6) |
| slew and capacitance, final | within the limits | sign-off: 567 slew and 5 capacitance pins at ss, 161 and 1 at tt, 50 and 1 at ff (not met). A scratch ECO with the repair on the extraction (36c868c's, before its macro rule) left 121 and 21 at ss on r19's route | r19, 0b14fd3 (resumed at 6f413d6); scratch ECO, `runs/r20_eco_extracted.rst` |
| routing | clean | route stage: 0 router and 0 antenna violations, 48,632 cells, 499,672 um2; sign-off: routing passes, antenna fails on 1 net (`r_data_chain282`, met1 side-area ratio 834 against 400) | r19, 0b14fd3 (resumed at 6f413d6) |
| DRC, LVS, IR drop | clean, 3% per rail | sign-off's drc, lvs and ir checks pass | r19, 0b14fd3 (resumed at 6f413d6) |
| sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF FAIL: antenna failed, electrical open, 26 checks passed | r19, 0b14fd3 (resumed at 6f413d6) |

The clock figures are the own clock report (`scripts/clock_report.py`, `make clock-report`) on r19's final database
with sign-off's extraction.

![Global route usage, run r19](doc/images/dcu_congestion.png)

The picture is the global route's usage on r19's global route database after its hold stage (`make
congestion-picture` routes it again with the stage's layer settings: grey under 50%, yellow to orange up to 90%, red up to 100%, magenta over it; macros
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

- The requirements' insertion delay of 3.5 ns at ss: 4.12 to 4.37 ns on r19's final database, missed by three
  attempts (the plan's clock stage budget gives the limit); skew at ss 0.923 ns on `clk_fetch` and 0.636 on
  `clk_quad` against 0.6, from trunk and branch wires of different length; the `clk_fetch` to `clk_quad` arrival
  difference 0.609 ns in `func` and 0.691 in `shift` at ss against 0.6 (r19).
- Electrical: 567 slew and 5 capacitance pins at ss in r19's sign-off; r22's ECO read 502 and 2 on its extraction
  before repair. 36c868c repairs them on the extraction in the
  ECO; a scratch ECO on r19's route left 121 slew and 21 capacitance pins at ss (the 21 are SRAM read-data pins,
  which a rule added after it leaves to repeaters), and the shift session at ss now repairs again what the first
  route left. Run r22 is its first full test (r20 was lost with the machine, r21 stopped before its ECO).
- Antenna: `r_data_chain282` in r19's sign-off. 36c868c adds three diodes beside a gate that stays over the rule
  after two rounds; whether that suffices is shown by r22.
- A signed-off run. The ECO's detailed route is the blocker: in r22 (00b6161, resumed at b308e89) it ended at 1,198
  violations after every attempt, while the same database without the ECO's changes routes clean (scratch sessions,
  `runs/r21_r22_branch_pads.rst`), and so do the ECO's own changes routed afresh in one call. After a DRT-1231 stop
  the router did not converge again in that session (a free site beside each changed cell did not avoid the stop);
  the next step is to route the retry in a new session on the saved database. r21 reached the route stage in 41 minutes on this machine,
  with no other run beside it, and r22's route stage took 37 minutes.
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
CI passed in clean clones of ef05534, 30e8a09, 0b14fd3, 11770f6, 36c868c, c46b86f, 493dd09, ff0dc54 and b246108 on
the build machine, in about 11 to 17 minutes.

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
