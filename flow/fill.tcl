# Filler cells in the rows and metal fill to the kit's density rules

global_connect
check_macros

# Every net of two or more pins must have wires when the ECO ends: an ECO session routes the nets that an earlier one
# left without wires (flow/eco.tcl), but the last session has no session after it.
source $::env(FLOW_DIR)/diodes.tcl
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  utl::error FLW 71 "[llength $unrouted] nets have no wire after the ECO, among them\
    [lmap net [lrange $unrouted 0 9] { $net getName }]"
}

# Filler cells
# Plain fill only: decap cells added after routing can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_legal
global_connect
check_supplies

# Metal fill
density_fill -rules $::env(PLATFORM_DIR)/fill.json

report_utilization $::env(REPORTS_DIR)/5_3_fill_area.rpt
