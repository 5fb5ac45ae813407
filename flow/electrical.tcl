# Slew and capacitance repair on extracted parasitics, for the ECO's slow session
#
# Why not repair_design: on run r19's routed block at ss the extraction gave 595 slew and 6 capacitance pins, and the
# placement estimate none, even with the wire resistance raised to what the extraction shows (1.7 ohm per um of
# half-perimeter on two-pin nets, against the platform's 0.89); the global route's estimate stops the repair on a
# routed block (RSZ-0074, runs r18 and r19). The worst nets are long: ring input data that a buf_16 drives over 1 mm
# of half-perimeter, which the router laid as 5.6 kohm and 0.50 pF. So this repair reads each violation from the
# extracted parasitics, where the figure is sign-off's, and changes only those nets:
# 1. A cell driver is upsized within its family, to the smallest size that brings its loads under the target. The
#    net keeps its extracted parasitics, so the effect is timed at once.
# 2. Loads still over the target get a chain of repeaters from the driver to their centre, one every spacing_um of
#    Manhattan distance, the last one beside them. A capacitance violation on a cell, or an input port's net over the
#    target, gets one buffer beside the driver that takes every load instead.
# New nets have no extraction, so they are timed on the placement estimate with the wire resistance and capacitance
# that r19's extraction gave per um of half-perimeter, and the next pass repairs what that shows. The route that
# follows is judged by the next session's extraction and by sign-off.

# Extracted figures per um of half-perimeter on r19's routed block at ss (two-pin nets of 50 to 1,000 um: median
# resistance 1.69 to 1.79 ohm, capacitance 0.19 to 0.21 fF), in the Liberty's units (kohm, pF).
proc set_extracted_wire_rc {corner} {
  set_wire_rc -signal -resistance 1.75e-3 -capacitance 0.21e-3 -corner $corner
}

# Pins that report_check_types lists as violating, for -max_slew or -max_capacitance
proc violating_pins {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -verbose
  set text [sta::redirect_string_end]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^Pin (\S+)} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc term_xy {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver and loads of a database net: {kind name x y} for each, kind cell, macro or port
proc net_terms {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    set entry [list $kind [$iterm getName] {*}[term_xy $iterm]]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $entry
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend loads $entry
    }
  }
  foreach bterm [$net getBTerms] {
    set entry [list port [$bterm getName] {*}[term_xy $bterm]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $entry
    } else {
      lappend loads $entry
    }
  }
  return [list $driver $loads]
}

proc term_slew {entry} {
  lassign $entry kind name
  set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
  return [get_property $object slew_max]
}

proc loads_over {loads target} {
  set over {}
  foreach load $loads {
    if {[term_slew $load] > $target} {
      lappend over $load
    }
  }
  return $over
}

# Larger sizes of a cell's family that are free to use, smallest first
proc larger_sizes {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> family size]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if {[get_property $cell dont_use] || ![regexp "^${family}_(\\d+)\$" $name -> other] || $other <= $size} continue
    lappend sizes [list $other $name]
  }
  set names {}
  foreach pair [lsort -integer -index 0 -unique $sizes] {
    lappend names [lindex $pair 1]
  }
  return $names
}

set ::electrical_buffers 0
set ::electrical_verbose 0
set ::electrical_nets {}

proc new_buffer {cell net loads x y} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  incr ::electrical_buffers
  set name eco_slew_buf_$::electrical_buffers
  set pins {}
  set ports {}
  foreach load $loads {
    lappend pins [lindex $load 1]
  }
  insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [get_pins $pins] \
    -location [list [expr {$x / $scale}] [expr {$y / $scale}]] -buffer_name $name -net_name eco_slew_net_$::electrical_buffers
  # insert_buffer may number the names it is given, so the buffer is found from its first load
  set new_net [get_nets -of_objects [get_pins [lindex $pins 0]]]
  set driver [get_pins -of_objects $new_net -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 61 "no single driver on [get_full_name $new_net] after a buffer was inserted"
  }
  lappend ::electrical_nets [get_full_name $net] [get_full_name $new_net]
  return [get_full_name [get_cells -of_objects $driver]]
}

# One net: returns what was done (resized, buffered or nothing)
proc repair_electrical_net {name target spacing_um cap_violation} {
  set block [ord::get_db_block]
  set net [sta::sta_to_db_net [get_nets $name]]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    utl::report "electrical: $name left, [expr {$net eq "NULL" ? "not in the database" : "a [$net getSigType] net"}]"
    return nothing
  }
  lassign [net_terms $net] driver loads
  if {![llength $driver] || ![llength $loads]} {
    return nothing
  }
  # Output ports keep their nets: the port's load is the SoC's
  set cell_loads {}
  foreach load $loads {
    if {[lindex $load 0] ne "port"} {
      lappend cell_loads $load
    }
  }
  set loads $cell_loads
  lassign $driver kind driver_name dx dy
  set action nothing
  set over [loads_over $loads $target]
  if {$kind eq "cell" && ([llength $over] || $cap_violation)} {
    set inst [$block findInst [string range $driver_name 0 [expr {[string last / $driver_name] - 1}]]]
    set original [[$inst getMaster] getName]
    foreach size [larger_sizes $original] {
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$size]
      set action resized
      set over [loads_over $loads $target]
      if {![llength $over] && !$cap_violation} break
    }
  }
  set cell sky130_fd_sc_hd__buf_8
  set net_name $name
  # Not for a macro's pin: the legalizer moves a buffer placed on it out of the macro, up to 225 um away in a scratch
  # ECO on r19's route, and the pin then drove the wire to it (21 SRAM read-data pins over their capacitance limit).
  if {$kind ne "macro" && ($cap_violation || ($kind eq "port" && [llength $over]))} {
    new_buffer $cell [get_nets $name] $loads $dx $dy
    return buffered
  }
  if {![llength $over]} {
    return $action
  }
  if {$::electrical_verbose} {
    utl::report "electrical: $name from $driver_name ([llength $over] of [llength $loads] loads over, worst\
      [format %.3f [term_slew [lindex $over 0]]] ns)"
  }
  # Chain from the driver to the centre of the loads over the target
  set px 0
  set py 0
  foreach load $over {
    set px [expr {$px + [lindex $load 2]}]
    set py [expr {$py + [lindex $load 3]}]
  }
  set px [expr {$px / [llength $over]}]
  set py [expr {$py / [llength $over]}]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set distance [expr {(abs($px - $dx) + abs($py - $dy)) / $scale}]
  set count [expr {max(1, int(ceil($distance / $spacing_um)))}]
  set next_loads $over
  for {set k $count} {$k >= 1} {incr k -1} {
    set x [expr {round($dx + ($px - $dx) * $k / double($count))}]
    set y [expr {round($dy + ($py - $dy) * $k / double($count))}]
    set buffer [new_buffer $cell [get_nets $name] $next_loads $x $y]
    set next_loads [list [list cell $buffer/A $x $y]]
  }
  return buffered
}

# Passes over every violating net, each followed by a fresh estimate of the nets that buffers split or made
proc repair_electrical_extracted {corner {target 0.70} {spacing_um 300} {passes 3}} {
  set_extracted_wire_rc $corner
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set slew_pins [violating_pins max_slew]
    set cap_pins [violating_pins max_capacitance]
    utl::report "electrical pass $pass: [llength $slew_pins] slew and [llength $cap_pins] capacitance pins"
    if {![llength $slew_pins] && ![llength $cap_pins]} break
    set nets [dict create]
    foreach pin $slew_pins {
      set object [get_pins -quiet $pin]
      if {![llength $object]} {
        set object [get_ports $pin]
      }
      dict set nets [get_full_name [get_nets -of_objects $object]] 0
    }
    foreach pin $cap_pins {
      set object [get_pins -quiet $pin]
      if {![llength $object]} {
        set object [get_ports $pin]
      }
      dict set nets [get_full_name [get_nets -of_objects $object]] 1
    }
    set counts [dict create nothing 0 resized 0 buffered 0]
    set ::electrical_verbose [expr {$pass == $passes}]
    dict for {name cap} $nets {
      dict incr counts [repair_electrical_net $name $target $spacing_um $cap]
    }
    utl::report "electrical pass $pass: [dict size $nets] nets, [dict get $counts resized] resized only,\
      [dict get $counts buffered] buffered, [dict get $counts nothing] left as they were;\
      $::electrical_buffers buffers in all"
    # The nets that buffers split lose their extraction for the estimate; the rest keep it.
    foreach name [lsort -unique $::electrical_nets] {
      est::estimate_parasitic_net [get_nets $name]
    }
    set ::electrical_nets {}
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::report "electrical after the repair: $slew slew and $cap capacitance pins, new nets on the placement estimate"
}
