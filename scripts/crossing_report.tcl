# Clock pairs and asynchronous crossings of the dcu block in functional mode, one corner per session

set corner $::env(CROSSING_CORNER)
set rows_file [open $::env(CROSSING_ROWS) w]

# Corner
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
define_corners $corner
read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__${corner}.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty -corner $corner $sram_libs/${sram}_TT_1p8V_25C.lib
}

# Design, parasitics and constraints
read_db $::env(CROSSING_DB)
# The parasitics are read as sign-off reads them (flow/parasitics.tcl), before the SDC so that the port budgets
# take their reference register with the wires in view, and again after it.
source flow/parasitics.tcl
plain_names
read_flat_spef $::env(CROSSING_SPEF)
source flow/checks.tcl
source flow/clock_arrivals.tcl
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/dcu_func.sdc
read_constraints
read_flat_spef $::env(CROSSING_SPEF)

# The SDC sets video_clocks to clock objects in this scope, so the names get a variable of their own.
set video_names {clk_fetch clk_pair clk_quad}

# Registers by clock
# In func every register has one clock, so each instance maps to the one tree that clocks it.
set clock_of [dict create]
set clock_pin_of [dict create]
set sinks [clock_sinks]
dict for {clock pins} $sinks {
  foreach pin $pins {
    set inst [get_full_name [get_cells -of_objects $pin]]
    dict set clock_of $inst $clock
    dict set clock_pin_of $inst $pin
  }
}

# Instance of a pin, or an empty string for a port
proc instance_of {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc launch_pin {path_end} {
  return [get_property [lindex [get_property $path_end points] 0] pin]
}

# Synchronizers
# Every dcu_sync found in the design hierarchy. The second stage is named after the wrapper's output and sits one
# level up, so members are matched by the instance path prefix.
set syncs {}
foreach module_inst [[ord::get_db_block] getModInsts] {
  if {[string match {dcu_sync$*} [[$module_inst getMaster] getName]]} {
    lappend syncs [string map {\\ {}} [$module_inst getHierarchicalName]]
  }
}
if {![llength $syncs]} {
  error "no dcu_sync instance in [ord::get_db_block]"
}
puts $rows_file [join [list syncs {*}[lsort $syncs]] \t]

proc sync_of {inst} {
  foreach sync $::syncs {
    if {[string first $sync/ $inst] == 0} {
      return $sync
    }
  }
  return ""
}

# Clock pairs among the video clocks
# The arrival difference is taken between every capturing register and each launching register in its fan-in, and
# the mean difference between the means of those two sets of registers. Clock gate enables count for slack only,
# since a gate's clock pin sits a level above the registers.
foreach launch $video_names {
  foreach capture $video_names {
    if {$launch eq $capture} continue
    # Only paths launched by registers count, not the ports timed against a video clock. OpenSTA frees the path
    # ends of one search at the next, so each is turned into plain figures at once.
    set launch_pins [dict get $sinks $launch]
    set setup_ends [lmap path_end [find_timing_paths -from $launch_pins -to [get_clocks $capture] \
                                     -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      list [$path_end pin] [[$path_end target_clk_path] pin] [sta::time_sta_ui [$path_end slack]]
    }]
    set hold_slacks [lmap path_end [find_timing_paths -from $launch_pins -to [get_clocks $capture] \
                                      -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
      sta::time_sta_ui [$path_end slack]
    }]
    if {![llength $setup_ends]} {
      puts $rows_file [join [list pair $launch $capture 0 0 0 - - - - -] \t]
      continue
    }

    set capture_times [dict create]
    set launch_times [dict create]
    set worst 0.0
    foreach setup_end $setup_ends {
      lassign $setup_end endpoint capture_pin
      if {![dict exists $clock_of [instance_of $capture_pin]]} continue
      set capture_late [clock_arrival $capture_pin $corner]
      set capture_early [get_property $capture_pin arrival_min_rise]
      dict set capture_times [get_full_name $capture_pin] $capture_late
      foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
        set inst [instance_of $start]
        if {![dict exists $clock_of $inst] || [dict get $clock_of $inst] ne $launch} continue
        set launch_late [clock_arrival $start $corner]
        set launch_early [get_property $start arrival_min_rise]
        dict set launch_times [get_full_name $start] $launch_late
        foreach delta [list [expr {$capture_late - $launch_late}] [expr {$capture_early - $launch_early}]] {
          if {abs($delta) > abs($worst)} {
            set worst $delta
          }
        }
      }
    }
    set capture_mean [expr {[tcl::mathop::+ {*}[dict values $capture_times]] / [dict size $capture_times]}]
    set launch_mean [expr {[tcl::mathop::+ {*}[dict values $launch_times]] / [dict size $launch_times]}]
    set setup_slack [tcl::mathfunc::min {*}[lmap setup_end $setup_ends {lindex $setup_end 2}]]
    puts $rows_file [join [list pair $launch $capture [llength $setup_ends] [dict size $launch_times] \
                             [dict size $capture_times] [format %.4f [expr {$capture_mean - $launch_mean}]] \
                             [format %.4f $worst] [format %.4f $setup_slack] \
                             [format %.4f [tcl::mathfunc::min {*}$hold_slacks]] [llength $hold_slacks]] \t]
  }
}

# clk_ring against the video clocks, each direction
set ports_of [dict create]
foreach {from_clocks to_clocks} [list clk_ring $video_names $video_names clk_ring] {
  set path_ends [find_timing_paths -from [get_clocks $from_clocks] -to [get_clocks $to_clocks] -path_delay max \
                   -group_path_count 1000000 -endpoint_path_count 1]
  set by_clock [dict create]
  foreach path_end $path_ends {
    set start [launch_pin $path_end]
    set launch_inst [instance_of $start]
    set launch [expr {[dict exists $clock_of $launch_inst] ? [dict get $clock_of $launch_inst] : "port"}]
    if {$launch_inst eq ""} {
      dict set ports_of [get_name [$path_end target_clk]] [get_full_name $start] 1
    }
    set key [list $launch [get_name [$path_end target_clk]]]
    dict lappend by_clock $key [list [$path_end is_path_delay] [sta::time_sta_ui [$path_end slack]]]
  }
  dict for {key ends} $by_clock {
    set bounded [llength [lsearch -all -index 0 $ends 1]]
    set worst [tcl::mathfunc::min {*}[lmap item $ends {lindex $item 1}]]
    set ports [expr {[lindex $key 0] eq "port" ? [lsort [dict keys [dict get $ports_of [lindex $key 1]]]] : {}}]
    puts $rows_file [join [list direction {*}$key [llength $ends] $bounded [format %.4f $worst] \
                             [join $ports " "]] \t]
  }
}

# Crossing entries of the sign-off configuration
# A name is matched without its bit index and the synthesis suffix, with dots for the hierarchy as sign-off writes
# it. An entry whose names are ports starts from those ports.
proc base_name {name} {
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return [string map {/ .} $name]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [base_name $name]]} {
      return 1
    }
  }
  return 0
}

# Clock gate ahead of a register, through the buffers of its clock net
proc clock_gate_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[regexp {__s?dlclkp} [[$driver getMaster] getName]]} {
      # The gates at the roots of the video trees divide the clock and qualify no register's data.
      if {[string match u_clocks/u_*_gate/u_cell [$driver getName]]} {
        return ""
      }
      return $driver
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

# Synchronizers in the fan-in of a capturing register's data pin and of the enable of the clock gate ahead of it
proc qualifiers {endpoint} {
  set found {}
  set pins [list $endpoint]
  set gate [clock_gate_of [dict get $::clock_pin_of [instance_of $endpoint]]]
  if {$gate ne ""} {
    lappend pins [get_pins [string map {\\ {}} [$gate getName]]/GATE]
  }
  foreach pin $pins {
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
      set sync [sync_of [instance_of $start]]
      if {$sync ne "" && $sync ni $found} {
        lappend found $sync
      }
    }
  }
  return $found
}

set entries [open $::env(CROSSING_ENTRIES)]
while {[gets $entries line] >= 0} {
  lassign [split $line \t] index scheme from_names to_names
  set from_ports [lmap port [get_ports *] {expr {[matches [get_full_name $port] $from_names] ? $port : [continue]}}]
  set from_pins $from_ports
  dict for {inst pin} $clock_pin_of {
    if {[matches $inst $from_names]} {
      lappend from_pins $pin
    }
  }
  if {![llength $from_pins]} {
    puts $rows_file [join [list entry $index $scheme 0 0 0 0 - - "no register or port matches $from_names"] \t]
    continue
  }

  # Ends across clk_ring and the video clocks, or every end of a port
  set ends {}
  foreach path_end [find_timing_paths -from $from_pins -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set start_inst [instance_of [launch_pin $path_end]]
    set end_pin [$path_end pin]
    set end_inst [instance_of $end_pin]
    set target [$path_end target_clk]
    set target_name [expr {$target eq "NULL" ? "" : [get_name $target]}]
    if {[dict exists $clock_of $start_inst]
        && ([dict get $clock_of $start_inst] eq "clk_ring") == ($target_name eq "clk_ring")} continue
    set end_name [expr {$end_inst eq "" ? [get_full_name $end_pin] : $end_inst}]
    if {$to_names ne "" && ![matches $end_name $to_names]} continue
    lappend ends [list $end_pin $end_inst $target_name [$path_end is_path_delay] [sta::time_sta_ui [$path_end slack]]]
  }

  set clocked 0
  set bounded 0
  set slacks {}
  set end_syncs {}
  set outside {}
  set stopped {}
  foreach end $ends {
    lassign $end end_pin end_inst target_name path_delay slack
    if {$target_name eq ""} {
      lappend stopped [get_full_name $end_pin]
      continue
    }
    incr clocked
    incr bounded $path_delay
    lappend slacks $slack
    if {$end_inst eq ""} {
      continue
    }
    switch $scheme {
      synchroniser -
      reset {
        set sync [sync_of $end_inst]
        if {$sync eq ""} {
          lappend outside $end_inst
        } elseif {$sync ni $end_syncs} {
          lappend end_syncs $sync
        }
      }
      qualified {
        set found [qualifiers $end_pin]
        if {![llength $found]} {
          lappend outside $end_inst
        }
        foreach sync $found {
          if {$sync ni $end_syncs} {
            lappend end_syncs $sync
          }
        }
      }
    }
  }
  set worst [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "-"}]
  set problem ""
  if {![llength $ends]} {
    set problem "no crossing path from $from_names"
  } elseif {[llength $outside]} {
    set problem "[llength $outside] ends without a synchronizer, the first [lindex $outside 0]"
  }
  puts $rows_file [join [list entry $index $scheme [llength $ends] $clocked $bounded [llength $stopped] $worst \
                           [join [lsort $end_syncs] " "] $problem] \t]
}
close $entries
close $rows_file
