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

# Pads over the latest unpadded register
# The tree stage pads early branches and leaves on trial routes, and its second round can pad a leaf under a padded
# branch that this route then makes the latest of the block. In run r42 every video register over 3.25 ns at ss sat
# behind a branch pad and a leaf pad (213 registers under 39 leaves, up to 3.476 ns), while no register without a pad
# came later than 3.196 ns (clk_ring: 2.880 ns against 2.736 ns). So on this route's parasitics a leaf whose registers
# come later than the latest register of its clocks without pads gives up leaf pads, counted at 0.30 ns each (a leaf
# pad and the slower edge it gives the leaf), until it no longer does. The same holds for the ring mux's test input:
# in scan shift the ring tree hangs on the clk_fetch trunk through its pads, and in r42 its latest register came
# 0.52 ns after the functional one, 3.394 ns at this stage.
# Its arrival in shift is the functional one moved by the difference between the mux's two inputs, and its pads are
# counted at 0.20 ns each. All of this is judged on the final route, since the first route above, with more of met3
# kept back, put the latest register without pads 0.13 ns later. The block is routed once more from scratch after each
# pass that changed something.

proc input_driver {inst} {
  set input [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return [list NULL NULL]
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $input [$iterm getInst]]
    }
  }
  return [list $input NULL]
}

# Removes the pad that drives an input pin and returns 1, or returns 0 when the driver is no such pad
proc remove_pad {input pattern} {
  set pad NULL
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq "NULL" || ![string match $pattern [$pad getName]]} {
    return 0
  }
  set feed [[$pad findITerm A] getNet]
  set padded_net [$input getNet]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $pad
  if {[llength [$padded_net getITerms]] == 0} {
    odb::dbNet_destroy $padded_net
  }
  return 1
}

# Two passes, each judged on the route before it, since every route moves the latest registers a little: in trial T6
# the latest register without pads came 0.11 ns later after one pass, and a second pass met the stage's limits (T7).
set late_pads 0
foreach pass {0 1} {
  estimate_parasitics -global_routing
  set leaf_late [dict create]
  set unpadded_latest [dict create video 0.0 clk_ring 0.0]
  dict for {clock pins} [clock_sinks] {
    if {$clock ni {clk_fetch clk_pair clk_quad clk_ring}} continue
    set group [expr {$clock eq "clk_ring" ? "clk_ring" : "video"}]
    foreach pin $pins {
      set time [clock_arrival $pin slow]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$time eq "" || $net eq "NULL"} continue
      set leaf NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set leaf [$iterm getInst]
        }
      }
      if {$leaf eq "NULL"} continue
      set padded 0
      set node $leaf
      for {set level 0} {$level < 8 && $node ne "NULL"} {incr level} {
        set node [lindex [input_driver $node] 1]
        if {$node ne "NULL" && [string match clock_*_pad_* [$node getName]]} {
          set padded 1
        }
      }
      if {!$padded && $time > [dict get $unpadded_latest $group]} {
        dict set unpadded_latest $group $time
      }
      if {![dict exists $leaf_late $leaf] || $time > [lindex [dict get $leaf_late $leaf] 1]} {
        dict set leaf_late $leaf [list $group $time]
      }
    }
  }

  # The ring's latest register once its leaves have given up their pads, for the shift estimate below
  set removed 0
  set ring_latest 0.0
  dict for {leaf figures} $leaf_late {
    lassign $figures group time
    set excess [expr {$time - [dict get $unpadded_latest $group]}]
    set input [lindex [input_driver $leaf] 0]
    for {set k 0} {$excess > 0.02 && $k < int(ceil(($excess - 0.02) / 0.30))} {incr k} {
      if {![remove_pad $input clock_l*_pad_*]} break
      set time [expr {$time - 0.30}]
      incr removed
    }
    dict set leaf_late $leaf [list $group $time]
    if {$group eq "clk_ring"} {
      set ring_latest [expr {max($ring_latest, $time)}]
    }
  }

  # Early leaves
  # A leaf whose latest register comes more than 0.40 ns before the latest video register, after the removals above,
  # gets one pad where the slowest pad's 0.41 ns still keeps it within that register, so that the stage's skew limit is
  # met with 0.05 ns to spare. On run r42's placement, after the removals, the earliest were clock gate copies of the
  # CRC regions 0.5 ns before the latest register, which the tree stage had left unpadded because of that 0.41 ns on its
  # trial route. Padding every leaf that came 0.41 ns before the latest register as it was before the removals (762
  # leaves on r42's placement) made the route and the trees later, up to 3.41 ns. The forwarded-clock flop's branch
  # stays unpadded, as at the tree stage.
  set forward_flop [sta::sta_to_db_inst [lindex [get_cells u_clocks/forward_clock*] 0]]
  set forward_branch NULL
  foreach iterm [[[$forward_flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set forward_branch [lindex [input_driver [$iterm getInst]] 1]
    }
  }
  set video_latest 0.0
  dict for {leaf figures} $leaf_late {
    lassign $figures group time
    if {$group eq "video"} {
      set video_latest [expr {max($video_latest, $time)}]
    }
  }
  set added 0
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  dict for {leaf figures} $leaf_late {
    lassign $figures group time
    if {$group ne "video" || $time > $video_latest - 0.40 || $time + 0.41 > $video_latest} continue
    lassign [input_driver $leaf] input feeder
    if {$input eq "NULL" || $feeder eq "NULL" || $feeder eq $forward_branch} continue
    set box [$leaf getBBox]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1] clock_late_pad_$late_pads]
    set padded_net [odb::dbNet_create $block clock_late_pad_${late_pads}_out]
    $pad setLocation [expr {[$box xMin] - round(3.0 * $units)}] [expr {[$box yMin] + round(2.72 * $units)}]
    $pad setPlacementStatus PLACED
    set feed [$input getNet]
    $input disconnect
    [$pad findITerm A] connect $feed
    [$pad findITerm X] connect $padded_net
    $input connect $padded_net
    incr added
    incr late_pads
  }
  if {$added > 0} {
    detailed_placement
    check_legal
  }

  set ring_mux [[ord::get_db_block] findInst u_clocks/u_ring_mux/u_cell]
  set ring_shift [expr {$ring_latest - [clock_arrival [get_pins u_clocks/u_ring_mux/u_cell/A0] slow]
                        + [clock_arrival [get_pins u_clocks/u_ring_mux/u_cell/A1] slow]}]
  set test_removed 0
  set excess [expr {$ring_shift - [dict get $unpadded_latest video]}]
  unset_dont_touch [get_cells u_clocks/u_ring_mux/u_cell]
  for {set k 0} {$excess > 0.02 && $k < int(ceil(($excess - 0.02) / 0.20))} {incr k} {
    if {![remove_pad [$ring_mux findITerm A1] test_clock_padding_*]} break
    incr test_removed
  }
  set_dont_touch [get_cells u_clocks/u_ring_mux/u_cell]
  utl::report [format "pass %d: latest register without pads %.3f ns (video), %.3f ns (clk_ring): %d leaf pads\
    removed, %d added to early leaves; clk_ring in shift %.3f ns: %d test input pads removed" \
    $pass [dict get $unpadded_latest video] [dict get $unpadded_latest clk_ring] $removed $added $ring_shift \
    $test_removed]
  if {$removed + $added + $test_removed == 0} break
  global_route -congestion_iterations 100 -congestion_report_file $reports/${stage}_congestion.rpt -verbose
}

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
