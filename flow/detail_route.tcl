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
# route. The session keeps the global router's own layer adjustments, as r17 to r21 did here. On the branch pad
# trial's global route (runs/r21_r22_branch_pads.rst) repair_antennas stopped in its own reroute with the global
# route stage's adjustments set and without them alike (GRT-0183), so they are not its cause; flow/diodes.tcl keeps
# the diodes placed before such a stop.
source $::env(FLOW_DIR)/diodes.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  place_diodes $reports/${stage}_diode_congestion_$round.rpt
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/${stage}_antennas.rpt

# Every net of two or more pins must have wires: the router reports no violation on a net that it passed by, and in
# run r35's scratch route 113 nets were left so after repair_antennas stopped in its reroute.
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  utl::error FLW 69 "[llength $unrouted] nets have no wire, among them\
    [lmap net [lrange $unrouted 0 9] { $net getName }]"
}

global_connect
check_supplies

# Reports
set channel [open $reports/${stage}_summary.rpt w]
puts $channel "router_violations [drt::detailed_route_num_drvs]"
puts $channel "antenna_violations [ant::antenna_violation_count]"
close $channel
report_utilization $reports/${stage}_area.rpt
