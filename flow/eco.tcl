# Timing ECO on the routed database for one mode at one corner: repair on extracted parasitics, then a route of the
# block afresh on the new guides
#
# The functional session at the slow corner repairs setup, and the others hold and removal, each in a session with its
# corner alone, as sign-off times it. Shift needs its slow session too, because routing took 0.24 ns from the removal
# slack of the scan-mode reset paths at the slow corner in run r05. Three closing sessions at the slow corner check
# what the last route left against the SDC's limits and repair only what is over them.

set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(REPORTS_DIR)
set views_dir $::env(VIEWS_DIR)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
source $::env(FLOW_DIR)/electrical.tcl
source $::env(FLOW_DIR)/diodes.tcl

set cell_corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__${cell_corner}.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty -corner $corner $views_dir/${sram}_TT_1p8V_25C.lib
}
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Names as flow/extract.tcl left them before it wrote the SPEF
source $::env(FLOW_DIR)/parasitics.tcl
plain_names
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]

# Parasitics and constraints
# The SPEF from flow/extract.tcl names nets with slashes in them, so it is read with another divider. It is read
# before the SDC too, because at_mean_arrival picks its reference register from the arrivals it sees: read after the
# SDC alone, the reference came from unloaded wires and the scan_in ports started 0.10 ns earlier than in sign-off
# (r12, func at ss). It is read again after the SDC, because a load set there does not reach a net's reduced model
# once an arrival has been asked for.
proc read_parasitics {} {
  read_flat_spef $::env(SPEF)
}

read_parasitics
set ::clock_tree_built 1
set ::env(SDC_FILE) [dict get {func constraints/dcu_func.sdc shift constraints/dcu_shift.sdc} $mode]
read_constraints
read_parasitics
utl::report "parasitics from $::env(SPEF)"

# A run's name is mode_corner, with _close1 to _close3 for the closing sessions (Makefile, ECO_RUNS)
set run $::env(RUN)
set closing [string match *_close* $run]
set stage $::env(STAGE_NAME)_$run
set check [expr {$mode eq "func" && $corner eq "slow" ? "max" : "min"}]
set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
utl::report "worst [dict get {max setup min hold} $check] slack before the ECO: [format %.3f $slack] ns"
report_clock_slack $corner $reports/${stage}_slack_before.rpt
report_clock_hold $corner $reports/${stage}_hold_before.rpt

# Slew and capacitance are repaired in both slow sessions, on the extraction (flow/electrical.tcl): the functional
# one repairs what the route left, and the shift one what the functional session's own route left. Only slew and
# capacitance decide whether it runs, since counting fanout violations crashed OpenSTA on this database
# (sta::CheckFanouts, run r05).
# The slow sessions repair every pin over 0.62 ns, not only those over the SDC's 0.75, and aim at 0.57: a session
# that changes cells routes the block afresh, and a fresh route moves the slew of pins that no repair touched. In run
# r22, resumed at 535d74d, with the repair of pins over 0.75, the last route left 33 pins at ss between 0.75 and
# 0.79 ns. In run r24, with pins over 0.70 repaired to 0.65, it left 17 pins over 0.70 and 2 over 0.75 (0.79 ns at
# u_ring/u_registers/_5345_/Y, a nand3_1 with one load 108 um away), so a fresh route raised some slews by at least
# 13%; r24's final extraction at ss has 757 pins over 0.65 and 2,295 over 0.60. A pin at 0.62 needs 21% to pass
# 0.75.
# A closing session changes the block only if the route before it left a pin over the SDC's limits or a negative
# slack in its check, and then repairs only the pins over the SDC's limits, to 0.57 ns, so that its fresh route
# starts from as few changed cells as it can. There are three, alternating the modes, so that a route made by one is
# checked by the next; the last one's figures before any change are the ECO's last timing on the extraction that
# sign-off reads.
set electrical_at_limit [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::report "electrical violations at the SDC's limits before the ECO: $electrical_at_limit"
if {$corner eq "slow" && !$closing} {
  set_max_transition 0.62 [current_design]
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::report "electrical violations before the ECO: $electrical"
if {$corner ne "slow" || ($closing && $electrical_at_limit == 0)} {
  set electrical 0
}

# Detailed route
# A cell placed beside an untouched one can leave that cell's pin without an access point (DRT-1231), which stops the
# router. A second detailed_route in the same session then routes the whole block again over the wires that are
# still there; in run r07 that took a hold session from 27,075 violations to 0 in 12 minutes, and in r05's ECO test
# it stalled at 1,171 shorts. So the first incremental route in a session that leaves violations takes up every
# signal wire and routes the block afresh on the guides; since run r22 the first route of an ECO session is that fresh
# one (see below), and the incremental route serves the antenna rounds. DRT-1231 takes up only the wires of the nets on the cell
# whose pin has no access point, and routes again, as the sign-off command's closing help advises for ECOs on sky130hd.
# Violations left after that take up every signal net whose guides cross a window around a violation, with new
# guides from an incremental global route. In run r08 taking up only the nets that the violations name gave the same
# 161 violations five times over, beside the supply vias above the south SRAM row, so each attempt widens the window
# (0, 5, 15, 30 um), up to six attempts in all. The fresh route runs at most once in a session. In run r09 the
# widened windows (up to 7,537 nets) gave the same 161 too, so something fixed at their sites blocks them, which no
# retry here removes; that placement also no longer routed globally without overflow, along the north edge.
set ::routed_afresh 0

proc destroy_all_wires {} {
  set ::routed_afresh 1
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return $destroyed
}

# Every incremental global route names its congestion report: in run r09 one without a name wrote its report into
# the working folder under a name of unprintable bytes.

# Signal nets whose guides cross the box of a violation in the router's report, widened by margin_um on each side
proc nets_near_violations {drc_file margin_um} {
  set block [ord::get_db_block]
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set scale [$block getDbUnitsPerMicron]
  set channel [open $drc_file]
  set text [read $channel]
  close $channel
  set windows {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline \
    {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend windows [list [expr {round($x0 * $scale) - $margin}] [expr {round($y0 * $scale) - $margin}] \
      [expr {round($x1 * $scale) + $margin}] [expr {round($y1 * $scale) + $margin}]]
  }
  if {![llength $windows]} {
    utl::error FLW 47 "no violation box in $drc_file"
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set hit 0
      foreach window $windows {
        lassign $window a b c d
        if {[$box xMax] >= $a && [$box xMin] <= $c && [$box yMax] >= $b && [$box yMin] <= $d} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

proc route_changed {drc_file log_stem} {
  set block [ord::get_db_block]
  set widths {0 5 15 30}
  set widening 0
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    set log ${log_stem}_$attempt.log
    set options [list -output_drc $drc_file -verbose 1]
    set failed [catch {tee -quiet -file $log [list detailed_route {*}$options]} message]
    if {$failed && $message ne "DRT-1231"} {
      utl::error FLW 41 "detailed route stopped with $message, log $log"
    }
    set nets {}
    if {$failed} {
      set channel [open $log]
      set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
      close $channel
      if {![llength $pins]} {
        utl::error FLW 45 "DRT-1231 without a pin name in $log"
      }
      foreach {line pin} $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
          }
        }
      }
      set cause "pins without access point"
    } else {
      set violations [drt::detailed_route_num_drvs]
      utl::report "detailed route attempt $attempt: $violations violations, log $log"
      if {$violations == 0} {
        return 0
      }
      set channel [open $drc_file]
      foreach {line sources} [regexp -all -inline {srcs: ([^\n]*)} [read $channel]] {
        foreach source [split $sources " "] {
          if {[string match net:* $source]} {
            lappend nets [string range $source 4 end]
          }
        }
      }
      close $channel
      set cause "$violations violations"
    }
    if {$attempt == 5} {
      if {$failed} {
        utl::error FLW 44 "detailed route still stops with DRT-1231 after $attempt attempts"
      }
      break
    }
    # Pins without access point: those nets lose their wires and are routed again, as below. Violations: the first
    # time, every net is routed afresh.
    if {!$::routed_afresh && !$failed} {
      utl::warn FLW 46 "$cause after attempt $attempt: every signal net routed afresh, [destroy_all_wires] nets"
      continue
    }
    if {!$failed} {
      set width [lindex $widths [expr {min($widening, [llength $widths] - 1)}]]
      incr widening
      lappend nets {*}[nets_near_violations $drc_file $width]
      set cause "$cause, window $width um"
    }
    global_route -start_incremental
    set destroyed [destroy_wires $nets]
    utl::warn FLW 43 "$cause after attempt $attempt: [llength $destroyed] nets routed again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_retry_congestion.rpt
    if {![llength $destroyed]} break
  }
  return [drt::detailed_route_num_drvs]
}

# Extra diodes on nets that keep an antenna violation
# repair_antennas adds no diode to a net that has one (GRT-0243). In run r19's ECO, and in the scratch ECO on its
# route, r_data_chain282 kept a met1 side-area ratio of 834 against 400 at u_fifo1/write_data[90]$_DFF_P_/D through
# every round, with one diode on it. So after two rounds each gate pin still over the rule gets count more diodes
# beside its cell, which the legalizer places with every other cell locked; those nets lose their wires and get new
# guides.
proc add_diodes {report count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  check_antennas -report_file $report
  set channel [open $report]
  set net ""
  set pin ""
  set pins [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match "*(VIOLATED)*" $line]} {
      dict set pins $pin $net
    }
  }
  close $channel
  if {![dict size $pins]} {
    utl::error FLW 62 "antenna violations but no violating pin in $report"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set nets {}
  dict for {pin net_name} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ ""} $pin]]
    }
    if {$iterm eq "NULL"} {
      utl::error FLW 63 "no pin $pin in the database"
    }
    set net [$iterm getNet]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      incr ::extra_diodes
      set diode [odb::dbInst_create $block $master eco_antenna_diode_$::extra_diodes]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
    }
    lappend nets [$net getName]
    utl::report "$count diodes added on [$net getName] at $pin"
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_legal
  global_route -start_incremental
  destroy_wires $nets
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_diode_congestion.rpt
}
set ::extra_diodes 0

# Nets left without wires
# A session that finds nets without wires at its start routes every signal net afresh, as a session that changed
# cells does. Those nets got new guides in a process of their own before this session (flow/eco_guides.tcl), and
# the stage after the ECO fails on any net still without wires (flow/fill.tcl).
set stranded [unrouted_nets]
set recover [expr {[llength $stranded] > 0}]
if {$recover} {
  utl::warn FLW 70 "[llength $stranded] nets have no wire at the session's start, among them\
    [lmap net [lrange $stranded 0 9] { $net getName }]; every signal net is routed afresh"
}

set changed {}
if {$slack < 0 || $electrical > 0 || $recover} {
  # Unchanged cells are locked around legalization, so that only new and resized cells move.
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # The incremental global route keeps the global route stage's layer adjustments.
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.15
  set_global_routing_layer_adjustment met4 0.10
  global_route -start_incremental
  # Slew and capacitance on the extraction (flow/electrical.tcl), where nets that its buffers make or split are timed
  # on the placement estimate one net at a time: a session-wide estimate followed by the SPEF gave those nets their
  # old extracted wire again, and estimating a single net after that stops with EST-0104. repair_design is not used:
  # the resizer does not see a SPEF's parasitics, and on its own estimates it found none (placement) of the 595 pins
  # that r19's extraction shows at ss, or stopped on the routed block (global route, RSZ-0074, runs r18 and r19).
  if {$electrical > 0} {
    repair_electrical_extracted $corner 0.57
  }
  if {$check eq "max"} {
    repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_utilization 70 -skip_buffer_removal
  } else {
    repair_timing -hold -hold_margin 0.02 -max_utilization 70
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::report "[llength $changed] cells added or resized"

  # Every net on a changed cell loses its wires, so the router connects it afresh.
  set rerouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  utl::report "$rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

  # Detailed route of every signal net afresh, on the guides of the global route and of its incremental run above
  # An incremental route of only the nets that lost their wires stopped in run r22's functional session at the slow
  # corner with DRT-1231 on a pin of a cell that the ECO had not touched (u_ring/u_video/status_crc[10]$_DFF_PN0_
  # RESET_B). After that stop, no detailed route in the same session converged: incremental, afresh, or with the
  # windows below, it stayed at about 1,198 violations. The same 255 changed cells, with every signal wire taken up
  # before the first detailed route of the session, routed with 0 violations in 16 minutes at 8 threads (the scratch
  # run recorded with r22). So the first route of a session that changed cells is the fresh one; the incremental
  # route is kept for the antenna rounds below, whose changes are diodes beside their gates.
  utl::report "every signal net routed afresh: [destroy_all_wires] nets"
  set violations [route_changed $reports/${stage}_drc.rpt $reports/${stage}_route]
  # Run r19's ECO left one net over the antenna rule after its third round, so a round is checked after each route,
  # up to six; from the third on, the nets still over get extra diodes (add_diodes).
  for {set round 0} {$round < 6 && [check_antennas]} {incr round} {
    if {$round < 2} {
      place_diodes $reports/${stage}_diode_congestion.rpt
    } else {
      add_diodes $reports/${stage}_antennas_left_$round.rpt 3
    }
    set violations [route_changed $reports/${stage}_drc.rpt $reports/${stage}_antenna_$round]
  }
  check_antennas -report_file $reports/${stage}_antennas.rpt
  global_connect
  check_supplies
}

set channel [open $reports/${stage}_summary.rpt w]
puts $channel "slack_before_ns [format %.3f $slack]"
puts $channel "electrical_violations_at_limit_before $electrical_at_limit"
puts $channel "electrical_violations_before $electrical"
puts $channel "nets_without_wires_at_start [llength $stranded]"
puts $channel "changed_cells [llength $changed]"
puts $channel "router_violations [expr {[llength $changed] || $recover ? $violations : 0}]"
close $channel

write_db $::env(STAGE_OUTPUT)
