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
# 2. Loads still over the target get a chain of repeaters along a Manhattan path round the macros from the driver
#    towards their centre: the first beside the driver and one more every spacing_um after it. A capacitance violation on a cell, or an input
#    port's net over the target, gets one buffer beside the driver that takes every load instead.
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

# Driver and loads of a net: {kind name x y object} for each, kind cell, macro or port, object the timer's pin or
# port. The timer's objects are taken from the net itself, not looked up by name: a name with escaped brackets
# (u_fifo1/captured\[2\]$_DFF_P_) matches no pattern of get_pins, and in r22's ECO 24 loads were lost that way and
# the repair stopped (STA-2204).
proc net_terms {sta_net} {
  set net [sta::sta_to_db_net $sta_net]
  set objects [dict create]
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      dict set objects $iterm $pin
    }
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![dict exists $objects $iterm]} {
      utl::error FLW 64 "pin [$iterm getName] of net [$net getName] not found in the timer"
    }
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    set entry [list $kind [$iterm getName] {*}[term_xy $iterm] [dict get $objects $iterm]]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $entry
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend loads $entry
    }
  }
  foreach bterm [$net getBTerms] {
    set port [get_ports -quiet [$bterm getName]]
    if {[llength $port] != 1} {
      utl::error FLW 65 "port [$bterm getName] not found in the timer"
    }
    set entry [list port [$bterm getName] {*}[term_xy $bterm] $port]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $entry
    } else {
      lappend loads $entry
    }
  }
  return [list $driver $loads]
}

proc term_slew {entry} {
  return [get_property [lindex $entry 4] slew_max]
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

# Repeater paths round the macros
# In a scratch ECO on r19's route a chain drawn straight from u_walker/_13240_ to its loads crossed the translation
# macro; the legalizer moved the repeater that fell inside it 206 um to the side, and the driver's wire to it took
# 1.8 ns. So a chain follows a Manhattan path from the driver to the loads, with each leg that crosses a macro (with
# a 10 um halo) replaced by a detour along the macro's nearer side, and the shorter of the two L shapes is taken. A
# point that still falls in a macro goes to the macro's nearest edge.
proc macro_boxes {} {
  set block [ord::get_db_block]
  set halo [expr {10 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# One axis-aligned leg from (x0, y0) to (x1, y1) as points, round the first macro it crosses
proc leg_points {x0 y0 x1 y1} {
  foreach box $::electrical_macros {
    lassign $box bx0 by0 bx1 by1
    if {$x0 == $x1} {
      set lo [expr {min($y0, $y1)}]
      set hi [expr {max($y0, $y1)}]
      if {$x0 > $bx0 && $x0 < $bx1 && $hi > $by0 && $lo < $by1} {
        set side [expr {$x0 - $bx0 < $bx1 - $x0 ? $bx0 : $bx1}]
        return [list [list $x0 $y0] [list $side $y0] [list $side $y1] [list $x1 $y1]]
      }
    } else {
      set lo [expr {min($x0, $x1)}]
      set hi [expr {max($x0, $x1)}]
      if {$y0 > $by0 && $y0 < $by1 && $hi > $bx0 && $lo < $bx1} {
        set side [expr {$y0 - $by0 < $by1 - $y0 ? $by0 : $by1}]
        return [list [list $x0 $y0] [list $x0 $side] [list $x1 $side] [list $x1 $y1]]
      }
    }
  }
  return [list [list $x0 $y0] [list $x1 $y1]]
}

proc path_length {path} {
  set length 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] ax ay
    lassign [lindex $path $i] bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  return $length
}

proc chain_path {dx dy px py} {
  set best {}
  foreach corner [list [list $px $dy] [list $dx $py]] {
    lassign $corner cx cy
    set path [leg_points $dx $dy $cx $cy]
    lappend path {*}[lrange [leg_points $cx $cy $px $py] 1 end]
    if {![llength $best] || [path_length $path] < [path_length $best]} {
      set best $path
    }
  }
  return $best
}

# The point at a fraction of the path's length from its start
proc path_point {path fraction} {
  set goal [expr {$fraction * [path_length $path]}]
  set walked 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] ax ay
    lassign [lindex $path $i] bx by
    set step [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$step > 0 && $walked + $step >= $goal} {
      set t [expr {($goal - $walked) / double($step)}]
      return [list [expr {round($ax + ($bx - $ax) * $t)}] [expr {round($ay + ($by - $ay) * $t)}]]
    }
    set walked [expr {$walked + $step}]
  }
  return [lindex $path end]
}

proc outside_macros {x y} {
  foreach box $::electrical_macros {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set moves [list [list [expr {$x - $bx0}] $bx0 $y] [list [expr {$bx1 - $x}] $bx1 $y] \
        [list [expr {$y - $by0}] $x $by0] [list [expr {$by1 - $y}] $x $by1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

set ::electrical_buffers 0
set ::electrical_verbose 0
set ::electrical_nets {}

proc new_buffer {cell net loads x y} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  incr ::electrical_buffers
  set name eco_slew_buf_$::electrical_buffers
  set pins [lmap load $loads { lindex $load 4 }]
  insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $pins \
    -location [list [expr {$x / $scale}] [expr {$y / $scale}]] -buffer_name $name -net_name eco_slew_net_$::electrical_buffers
  # insert_buffer may number the names it is given, so the buffer is found from its first load.
  set new_net [get_nets -of_objects [lindex $pins 0]]
  set driver [get_pins -of_objects $new_net -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 61 "no single driver on [get_full_name $new_net] after a buffer was inserted"
  }
  # It may also put the buffer in the net's hierarchy (u_fifo0/eco_slew_buf_365218 for eco_slew_buf_36).
  set buffer [get_cells -of_objects $driver]
  if {[get_full_name $new_net] eq [get_full_name $net] || ![string match *eco_slew_buf_* [get_full_name $buffer]]
      || [get_name [get_lib_cells -of_objects $buffer]] ne $cell} {
    utl::error FLW 66 "no buffer $name ahead of [get_full_name [lindex $pins 0]]: [get_full_name $buffer] drives it"
  }
  lappend ::electrical_nets [get_full_name $net] [get_full_name $new_net]
  return $buffer
}

# One net: returns what was done (resized, buffered or nothing)
proc repair_electrical_net {name target spacing_um cap_violation} {
  set block [ord::get_db_block]
  set net [sta::sta_to_db_net [get_nets $name]]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    utl::report "electrical: $name left, [expr {$net eq "NULL" ? "not in the database" : "a [$net getSigType] net"}]"
    return nothing
  }
  lassign [net_terms [get_nets $name]] driver loads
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
    set driver_cell [get_cells -of_objects [lindex $driver 4]]
    set inst [sta::sta_to_db_inst $driver_cell]
    set original [[$inst getMaster] getName]
    foreach size [larger_sizes $original] {
      replace_cell $driver_cell [get_lib_cells */$size]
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
  # Chain from the driver to the centre of the loads over the target: one repeater every spacing_um, the last one
  # beside the loads, and one more beside the driver when the driver is a logic cell or a buffer under buf_8.
  # Without that first one the driver kept up to spacing_um of wire: in a scratch ECO on run r24's route at f52ddef,
  # the only pins over 0.75 ns after the functional session's route at ss were on two such first legs, each from a
  # driver already at its family's largest size: u_ring/u_registers/_5167_ (nand3_4, 262 um to its repeater,
  # 0.84 ns) and u_walker/_13188_ (o21ai_4, 177 um, 0.79 ns), both under the target on the placement estimate. A
  # strong driver keeps its wire: at d6cd226, which put the first repeater beside every driver, the shift session
  # put a buf_8 beside the buf_16 load_slew4595 and left it all 51 loads of a scan enable net spread over 464 um,
  # which routed at 0.91 ns.
  set px 0
  set py 0
  foreach load $over {
    set px [expr {$px + [lindex $load 2]}]
    set py [expr {$py + [lindex $load 3]}]
  }
  set px [expr {$px / [llength $over]}]
  set py [expr {$py / [llength $over]}]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set path [chain_path $dx $dy [expr {round($px)}] [expr {round($py)}]]
  set distance [expr {[path_length $path] / $scale}]
  set count [expr {max(1, int(ceil($distance / $spacing_um)))}]
  set driver_master [expr {$kind eq "cell" ? [get_name [get_lib_cells -of_objects [get_cells -of_objects [lindex $driver 4]]]] : ""}]
  set first 1
  if {$kind eq "cell" && !([regexp {__(?:buf|clkbuf)_(\d+)$} $driver_master -> size] && $size >= 8)} {
    set first 0
  }
  set next_loads $over
  for {set k $count} {$k >= $first} {incr k -1} {
    lassign [outside_macros {*}[path_point $path [expr {double($k) / $count}]]] x y
    set buffer [new_buffer $cell [get_nets $name] $next_loads $x $y]
    set next_loads [list [list cell [get_full_name $buffer]/A $x $y [get_pins -of_objects $buffer -filter "direction == input"]]]
  }
  return buffered
}

# Passes over every violating net, each followed by a fresh estimate of the nets that buffers split or made
proc repair_electrical_extracted {corner {target 0.70} {spacing_um 300} {passes 3}} {
  set_extracted_wire_rc $corner
  set ::electrical_macros [macro_boxes]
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
