# Detailed route and antenna repair on the routed wires

global_connect
check_macros
check_supplies

set reports $::env(REPORTS_DIR)
set stage 5_3_route

if {![grt::have_routes]} {
  utl::error FLW 30 "the database has no global route"
}

# Route
# Signals and clocks stay on met1 to met4, as set at the floorplan and kept in the database, and met5 carries only the
# grid.
set route_options [list -output_drc $reports/${stage}_drc.rpt -output_maze $reports/${stage}_maze.log \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# Antennas
# Every round of diodes needs another detailed route, so the rounds are capped at three. The diodes are legalized
# with every other cell locked (flow/diodes.tcl); a diode that moves gets new guides from an incremental global
# route. The session keeps the global router's own layer adjustments, as r17 to r21 did here: with the global route
# stage's tighter ones set, repair_antennas stopped in its own reroute on a scratch copy of r21's build (GRT-0183,
# heap underflow during 3D maze routing, which the OpenROAD tracker lists as a router bug after diode insertion).
source $::env(FLOW_DIR)/diodes.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  place_diodes $reports/${stage}_diode_congestion_$round.rpt
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/${stage}_antennas.rpt

global_connect
check_supplies

# Reports
set channel [open $reports/${stage}_summary.rpt w]
puts $channel "router_violations [drt::detailed_route_num_drvs]"
puts $channel "antenna_violations [ant::antenna_violation_count]"
close $channel
report_utilization $reports/${stage}_area.rpt
