# Global route with repair on route parasitics and antenna repair

source $::env(FLOW_DIR)/clock_arrivals.tcl

global_connect
check_macros
check_supplies

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports $::env(REPORTS_DIR)
set stage 5_1_grt

# Port budgets follow the tree, so the SDC is read again with the tree in view. This is its last reading in the session:
# OpenSTA can't replace an input delay that has a reference pin, so check_constraints, which reads it again, stays out.
set ::clock_tree_built 1
read_constraints

# Layers (flow/routing_setup.tcl)
source $::env(FLOW_DIR)/routing_setup.tcl
routing_setup

# Route
# Overflow stops the stage here, because detailed routing is run only on a congestion-free route. The extra
# iterations are 100: after 50, run r16 still had 6 gcells of overflow, each at a macro's pin edge with one track of
# capacity (plane 1's read data and the translation macro's), and r11 had needed 17.
global_route -congestion_iterations 100 -congestion_report_file $reports/${stage}_congestion.rpt -verbose

# No repair on route parasitics
# Setup repair here found nothing to do in runs r29, r31 and r32, and the incremental route after it took over an hour
# in r31, dropping the wide rule from clock trunk nets one at a time. Setup is repaired after the tree and in the ECO,
# and hold after this stage, one mode and one corner a session. repair_design on route parasitics made no progress
# here in 22 minutes (57,507 nets left at its first step), so the electrical figures are only reported at this stage.

# Antennas
# The margin covers the SRAM inputs, whose gate area is only the run-time view's estimate. Rounds are capped at three:
# the fourth of a first run (399 diodes) was still rerouting after 17 minutes, and the rounds after detailed routing
# take what is left.
# repair_antennas reroutes incrementally after placing its diodes, and that reroute can stop on GRT-0183 (heap
# underflow during 3D maze routing, an OpenROAD router bug; flow/diodes.tcl has the same case after detailed
# routing). It stopped there once in run r33's trials. The diodes that it placed are kept then and legalized, since
# the route below routes every net afresh. Its output goes to a log of its own, so that the stopped command leaves no
# error line in the stage's log, where the stage's recipe looks for one.
set antenna_log $reports/${stage}_repair_antennas.log
if {[catch {tee -quiet -file $antenna_log \
              [list repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30]} message]} {
  if {![string match *GRT-0183* $message]} {
    utl::error FLW 502 "repair_antennas stopped: $message, log $antenna_log"
  }
  utl::warn FLW 503 "repair_antennas stopped in its reroute ($message, log $antenna_log); its diodes are kept"
  detailed_placement
}
check_legal

# Fresh route with the diodes in place
# The antenna rounds reroute the nets that they touch incrementally, with few iterations, and on the first 1.1
# placement with the pin channel kept clear that was where the router dropped the wide rule (GRT-0273) from clock
# trunk nets: three in the first round, after a first route of 30 extra iterations with none dropped (run r33's
# record). The detailed route follows the guides of the last global route, so the block is routed once more from
# scratch here, with every diode placed. Only that route's lines, after the mark below (FLW-0501), count for the
# stage check (scripts/rule_drops.py). The rounds after detailed routing take what its new wires leave of the
# antenna violations.
#
# This route keeps back 10% of met3 instead of routing_setup's 15%. With the diodes in place, r34's final route had
# horizontal overflow of one track in gcells of 12 to 14 at the register ring east of the clock unit (x 1,700 to
# 2,000 um, y 700 to 900 um), where the ring's registers sit at 50% density with 253 of the diodes and the clock nets'
# only horizontal layer is met3; after 58 iterations the router dropped the wide rule from a root net there. The
# same route with this capacity (run r36's trial G1) kept every rule, while met3 carries about 25% of its capacity
# over the block. The trial routes of the tree stage and the first route above keep routing_setup's figure.
utl::info FLW 501 "final global route"
set_global_routing_layer_adjustment met3 0.10
global_route -congestion_iterations 100 -congestion_report_file $reports/${stage}_congestion.rpt -verbose
check_antennas -report_file $reports/${stage}_antennas.rpt

global_connect
check_supplies
estimate_parasitics -global_routing

# Reports
report_clock_latencies $reports/${stage}_latency.rpt slow
report_clock_slack slow $reports/${stage}_slack_slow.rpt
report_clock_slack fast $reports/${stage}_slack_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_utilization $reports/${stage}_area.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/${stage}_paths.rpt
