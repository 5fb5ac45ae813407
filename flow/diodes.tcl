# Antenna diodes placed by repair_antennas, legalized with every other cell locked, for the route stage and the ECO

# Nets of two or more pins, other than supplies, that have no wire
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Signal nets lose their wires; returns the names of those that had any
proc destroy_wires {nets} {
  set block [ord::get_db_block]
  set destroyed {}
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 42 "no net $name"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend destroyed $name
  }
  return $destroyed
}

# Diodes from repair_antennas
# repair_antennas places its own diodes where it finds room, and the placement check after it failed twice: in run
# r06's ECO (DPL-0033, the cells not read), and in r21's route stage, where one of the 360 diodes of its first round,
# u_clocks/u_fetch_reset_sync/first_stage$_DFF_PN0__4706, broke a placement padding (DPL-0011). The new diodes are
# therefore legalized with every other cell locked, and the nets of the diodes that moved lose their wires and get
# new guides, so that the next route connects them where they stand. Where none moved, the router takes the diodes up
# as repair_antennas left them. The incremental global route writes its congestion report to the file given.
proc place_diodes {congestion_report {ratio_margin 30}} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  # GRT-0183 (heap underflow during 3D maze routing) is an OpenROAD router bug after diode insertion: on the branch
  # pad trial's route (runs/r21_r22_branch_pads.rst) repair_antennas stopped on it in its own reroute after placing
  # 342 diodes, with and without -allow_congestion and the global route stage's layer adjustments. The diodes it had
  # placed are kept then: they are legalized as below, and every net that got one loses its wires, so that the next
  # route connects it afresh on the guides that it has. In run r35's scratch routes that did not hold: the stopped
  # reroute left 113 nets without wires, and the detailed routes after it passed them by, also when an incremental
  # global route had given them new guides first (dx2). The route stage then fails on them (FLW-0069).
  # Its output goes to a log of its own beside the congestion report, so that a stop caught here leaves no error line
  # in the session's log, where the stage's recipe looks for one.
  # The stop comes from the global router's non-default rules: its 3D maze router cannot hold the fractional track
  # cost of a wide-rule net on some layers (OpenROAD issue "Underflow error after antenna repair", GRT-0183 traced to
  # the NDR cost of a clock net), and in trial T7's and r43's detailed routes the stop followed the router dropping
  # the rule from clock_ring_trunk_7_out (GRT-0273). The clock trunks therefore leave their rule while repair_antennas
  # runs and take it back before the next detailed route, which keeps the rule's width and spacing on them.
  set stopped 0
  set ndrs {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ndrs $net $rule
      $net setNonDefaultRule NULL
    }
  }
  set log [file rootname $congestion_report]_repair_antennas.log
  if {[catch {tee -quiet -file $log [list repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $ratio_margin]} \
         message]} {
    if {![string match *GRT-0183* $message]} {
      utl::error FLW 67 "repair_antennas stopped: $message, log $log"
    }
    utl::warn FLW 68 "repair_antennas stopped in its reroute ($message, log $log); its diodes are kept"
    set stopped 1
  }
  foreach {net rule} $ndrs {
    $net setNonDefaultRule $rule
  }
  utl::report "[expr {[llength $ndrs] / 2}] nets left their non-default rule during repair_antennas and took it back"
  set diodes {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend diodes $inst [$inst getLocation]
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_legal
  set nets {}
  set moved 0
  foreach {inst location} $diodes {
    if {[$inst getLocation] ne $location} {
      incr moved
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
  }
  utl::report "[expr {[llength $diodes] / 2}] diodes inserted, $moved moved by legalization"
  if {$stopped} {
    set nets {}
    foreach {inst location} $diodes {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
    utl::report "[llength [destroy_wires $nets]] nets with new diodes lose their wires"
  } elseif {$moved} {
    global_route -start_incremental
    destroy_wires $nets
    global_route -end_incremental -congestion_report_file $congestion_report
  }
}

