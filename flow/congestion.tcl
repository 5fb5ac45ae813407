# Global route congestion of a database as a table of gcells, with the macro outlines, for flow/congestion_picture.py
#
# The heat map is filled only in a session with the GUI, so this runs under 'openroad -gui' with an offscreen display.

read_db $::env(CONGESTION_DB)
# The layers and capacity of the global route stage's final route: routing_setup's, with 10% of met3 kept back
# (flow/global_route.tcl).
source flow/routing_setup.tcl
routing_setup
set_global_routing_layer_adjustment met3 0.10
global_route -congestion_iterations 50
gui::dump_heatmap Routing $::env(CONGESTION_CSV)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $::env(MACRO_BOXES) w]
puts $channel "name,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $channel [format "%s,%.2f,%.2f,%.2f,%.2f" [$inst getName] [expr {[$box xMin] / double($units)}] \
    [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
set die [$block getDieArea]
puts $channel [format "die,0,0,%.2f,%.2f" [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
close $channel
