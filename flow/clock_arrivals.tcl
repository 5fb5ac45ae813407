# Clock arrival figures shared by the clock tree, routing and ECO stages

# Late arrival of the rising clock edge at a pin for one corner, or an empty string where no clock arrives
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock]} continue
    if {$path_corner ne $corner} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Clock pins of every register and macro, grouped by the clock that reaches them
proc clock_sinks {} {
  sta::worst_slack_cmd max
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $pin
    }
  }
  return $sinks
}

# {clock {count min mean max}} of the late arrivals at one corner
proc clock_latencies {corner} {
  set figures [dict create]
  dict for {clock pins} [clock_sinks] {
    set times {}
    foreach pin $pins {
      set time [clock_arrival $pin $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} continue
    dict set figures $clock [list [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  return $figures
}

proc report_clock_latencies {file corners} {
  set channel [open $file w]
  puts $channel [format "%-8s %-14s %8s %8s %8s %8s %8s" corner clock sinks min_ns mean_ns max_ns skew_ns]
  foreach corner $corners {
    dict for {clock figures} [clock_latencies $corner] {
      lassign $figures count low mean high
      puts $channel [format "%-8s %-14s %8d %8.3f %8.3f %8.3f %8.3f" $corner $clock $count $low $mean $high \
        [expr {$high - $low}]]
    }
  }
  close $channel
}

# Worst hold slack and its total for each capturing clock at one corner
proc report_clock_hold {corner file} {
  set groups {}
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
      set group "path delay"
    } elseif {[$end is_gated_clock]} {
      set group "clock gating"
    } elseif {[$end check_role] eq "removal"} {
      set group "removal"
    } else {
      set group [get_name [$end target_clk]]
    }
    dict lappend groups $group [sta::time_sta_ui [$end slack]]
  }
  set channel [open $file w]
  puts $channel [format "%-14s %10s %10s %10s %10s" group whs_ns ths_ns endpoints violating]
  foreach group [lsort [dict keys $groups]] {
    set slacks [dict get $groups $group]
    set violating [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
    set total [expr {[llength $violating] ? [tcl::mathop::+ {*}$violating] : 0.0}]
    puts $channel [format "%-14s %10.3f %10.3f %10d %10d" $group [tcl::mathfunc::min {*}$slacks] $total \
      [llength $slacks] [llength $violating]]
  }
  close $channel
}
