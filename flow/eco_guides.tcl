# Guides for nets left without wires, ahead of an ECO session (Makefile, the ECO's session loop)
#
# When repair_antennas stops in its reroute (GRT-0183, flow/diodes.tcl), the nets that it had taken up keep neither
# wires nor guides, and no later route of that session connects them: in run r37's functional session at ss it left
# 158 nets so, and the next session's fresh route passed them by, since they had no guides. This runs in a process of
# its own before each ECO session's extraction and gives such nets alone new guides, on the final global route's
# layers and capacity (flow/global_route.tcl); the ECO session then sees them (flow/eco.tcl) and routes every signal
# net afresh, as a session that changed cells does.
#
# Why a process of its own, and why overflow is allowed here:
# - The global router of the session that stopped is not used for them again: after such a stop a fresh route in
#   the same session stopped on GRT-0172 (run r36, trial P2a).
# - After a global route of some nets alone, the incremental route that the ECO session starts crashed in the same
#   process (segmentation fault in GlobalRouter::addDirtyNet, run r38's records); in a new process it starts from the
#   guides in the database, these included.
# - The router counts the wires in the block as blockages, so around them it found overflow for these nets (GRT-0116
#   in r38's records; its resources on met1 to met4 were 23% short). The overflow is allowed, since the ECO session
#   takes up every signal wire before its detailed route. The wires stay here, because the session's extraction reads
#   them.

# flow/stage.tcl has read the constraints, so the router knows the clock nets.
source $::env(FLOW_DIR)/diodes.tcl

set stranded [unrouted_nets]
utl::report "[llength $stranded] nets without wires"
if {[llength $stranded]} {
  source $::env(FLOW_DIR)/routing_setup.tcl
  routing_setup
  set_global_routing_layer_adjustment met3 0.10
  foreach net $stranded {
    grt::add_net_to_route $net
  }
  global_route -congestion_iterations 100 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE_NAME)_guides_congestion.rpt
  set unguided {}
  foreach net $stranded {
    if {![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    utl::error FLW 72 "[llength $unguided] nets without wires got no guides, among them [lrange $unguided 0 9]"
  }
  utl::report "[llength $stranded] nets without wires have new guides"
}
