# Global route, with the antennas left to the detailed route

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
# The mark before it (FLW-0501) tells the stage check (scripts/rule_drops.py) where the route that the detailed route
# follows begins.
utl::info FLW 501 "final global route"
global_route -congestion_iterations 100 -congestion_report_file $reports/${stage}_congestion.rpt -verbose

# No repair on route parasitics
# Setup repair here found nothing to do in runs r29, r31 and r32, and the incremental route after it took over an hour
# in r31, dropping the wide rule from clock trunk nets one at a time. Setup is repaired after the tree and in the ECO,
# and hold after this stage, one mode and one corner a session. repair_design on route parasitics made no progress
# here in 22 minutes (57,507 nets left at its first step), so the electrical figures are only reported at this stage.

# Antennas
# Antennas are repaired after detailed routing only (flow/detail_route.tcl, flow/diodes.tcl). Repaired here, with
# about 3,400 diodes placed beside the gates that they protect, the antenna rounds' incremental reroutes dropped the
# wide rule from clock trunk nets (run r33's record), one of them stopped on GRT-0183, an OpenROAD router bug, and a
# fresh route with the diodes in place moved the trees by up to 0.14 ns against the clock tree stage's trial routes,
# which have no diodes, and dropped the rule from a root net (run r34). On r34's clock tree database, the same route
# without them dropped no rule and met the stage check (run r35's record).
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
