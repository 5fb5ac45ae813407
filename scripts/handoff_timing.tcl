# Flat port timing and pins of the final database for scripts/handoff_check.py, functional mode at one corner

set corner $::env(HANDOFF_CORNER)
set rows [open $::env(HANDOFF_ROWS) w]

# Corner
set cell_corner [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
define_corners $corner
read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__${cell_corner}.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty -corner $corner $sram_libs/${sram}_TT_1p8V_25C.lib
}

# Design, parasitics and constraints
read_db $::env(HANDOFF_DB)
# The parasitics are read as sign-off reads them (flow/parasitics.tcl), before the SDC so that the port budgets
# take their reference register with the wires in view, and again after it.
source flow/parasitics.tcl
plain_names
read_flat_spef $::env(HANDOFF_SPEF)
source flow/checks.tcl
source flow/clock_arrivals.tcl
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/dcu_func.sdc
read_constraints
read_flat_spef $::env(HANDOFF_SPEF)

# Pins of the layout
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts $rows [join [list die [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] \
                      [expr {[$die yMax] / $units}]] \t]
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      puts $rows [join [list pin [$port getName] [$port getIoType] [$port getSigType] [[$box getTechLayer] getName] \
                          [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                          [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]] \t]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      puts $rows [join [list strap [$net getName] [$net getSigType] met5 \
                          [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                          [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]] \t]
    }
  }
}

# Port clocks
# The timing model can only refer to clocks whose source is an input port. Every other clock is inside the block.
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {![llength $port]} continue
    if {[get_property $port direction] eq "input"} {
      lappend port_clocks [get_name $clock]
    } else {
      puts $rows [join [list forwarded [get_full_name $port] [get_name $clock]] \t]
    }
  }
}
puts $rows [join [list port_clocks {*}$port_clocks] \t]

# Port timing as constrained, with the derates
# OpenSTA frees the path ends of one search at the next, so each search is reduced to figures at once. A path from a
# register names the clock of its launching register.
set launch_clock [dict create]
dict for {clock pins} [clock_sinks] {
  foreach pin $pins {
    dict set launch_clock [get_full_name [get_cells -of_objects $pin]] $clock
  }
}

proc port_ends {direction port delay} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set found {}
  foreach path_end [find_timing_paths $option $port -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    set first [lindex [get_property $path_end points] 0]
    set start [get_property $first pin]
    set launch "-"
    if {![llength [get_ports -quiet [get_full_name $start]]]} {
      set launch [dict get $::launch_clock [get_full_name [get_cells -of_objects $start]]]
    }
    lappend found [list [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] $launch [$path_end check_role] \
                     [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end data_arrival_time]] \
                     [get_property $first arrival] [sta::time_sta_ui [$path_end target_clk_delay]] \
                     [sta::time_sta_ui [$path_end margin]] [sta::time_sta_ui [$path_end source_clk_latency]] \
                     [$path_end is_path_delay]]
  }
  return $found
}

set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ni {input output} || $name in $port_clocks} continue
  lappend ports $port
}

foreach derated {1 0} {
  if {!$derated} {
    # The model is written without derates, since OpenSTA sets them aside while it builds one.
    unset_timing_derate
  }
  foreach port $ports {
    set direction [get_property $port direction]
    foreach delay {max min} {
      foreach end [port_ends $direction $port $delay] {
        puts $rows [join [list port $derated [get_full_name $port] $direction $delay {*}$end] \t]
      }
    }
  }

  # Clock insertion of the port clocks over every register that they clock, as the model has it
  foreach clock $port_clocks {
    set pins [lmap pin [all_registers -clock_pins] {
      expr {$clock in [lmap found [get_property $pin clocks] {get_name $found}] ? $pin : [continue]}
    }]
    set figures {}
    foreach edge {rise fall} time [lmap time [[get_clocks $clock] waveform] {sta::time_sta_ui $time}] {
      lappend figures [expr {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_$edge}]] - $time}]
      lappend figures [expr {[tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_$edge}]] - $time}]
    }
    puts $rows [join [list insertion $derated $clock [llength $pins] {*}$figures] \t]
  }
}
close $rows
