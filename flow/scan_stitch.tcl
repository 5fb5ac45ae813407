# Scan chains of the dcu block, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set domains {clk_fetch clk_pair clk_quad clk_ring}

# Clock roots
# The video trees start at the three clock gates and clk_ring's at its test mux, and the cell names its domain.
set roots [dict create]
foreach {domain root} {clk_fetch u_fetch_gate/u_cell clk_pair u_pair_gate/u_cell clk_quad u_quad_gate/u_cell
                       clk_ring u_ring_mux/u_cell} {
  set inst [$block findInst u_clocks/$root]
  set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [expr {$domain eq "clk_ring" ? "X" : "GCLK"}]]}]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 301 "no clock root for $domain: u_clocks/$root is missing or its output is open"
  }
  dict set roots [[$pin getNet] getName] [list $domain 0]
}

# Walk from a clock net back through buffers, inverters and clock gates to its root, and return the domain and
# whether the clock arrives inverted.
proc clock_root {net} {
  global roots
  set name [$net getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 302 "clock net $name has no driving cell before a clock root"
  }
  set master [[$driver getMaster] getName]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {[regexp {__s?dlclkp} $master]} {
    set root [clock_root [dict get $inputs CLK]]
  } elseif {[llength $inputs] == 2} {
    set root [clock_root [lindex $inputs 1]]
    if {[regexp {__(clk)?inv} $master]} {
      lset root 1 [expr {1 - [lindex $root 1]}]
    }
  } else {
    utl::error FLW 303 "clock net $name is driven by [$driver getName] ($master), which is not a buffer or gate"
  }
  dict set roots $name $root
  return $root
}

# Scan flops by domain
# Every flop of the block takes the rising edge. A falling-edge flop would need its own place in the chain, so it
# stops the stage rather than being stitched blindly.
foreach domain $domains {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 304 "[$inst getName] has no rising-edge clock"
  }
  lassign [clock_root [$clock_pin getNet]] domain inverted
  if {$inverted} {
    utl::error FLW 309 "[$inst getName] is clocked through an odd number of inverters"
  }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $inst $x $y]
}

# Chains per domain
# Each domain gets one chain, and the rest go one at a time to the domain whose chains are longest.
set total 0
foreach domain $domains {
  if {[llength $flops($domain)] == 0} {
    utl::error FLW 305 "no scan flops in $domain"
  }
  set chains($domain) 1
  incr total
}
while {$total < $chain_count} {
  set longest [lindex $domains 0]
  foreach domain $domains {
    if {[llength $flops($domain)] / double($chains($domain)) > [llength $flops($longest)] / double($chains($longest))} {
      set longest $domain
    }
  }
  incr chains($longest)
  incr total
}

# Order by location
# A domain's flops are cut into vertical strips, one per chain. Each chain runs north through the west half of its
# strip and back south through the east half, in bands that alternate direction, so that both ends are near the
# scan pins on the south edge.
set band [expr {30 * [$block getDbUnitsPerMicron]}]
proc serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    set row [expr {[lindex $flop 2] / $band}]
    set x [expr {$row % 2 == ($upward ? 0 : 1) ? [lindex $flop 1] : -[lindex $flop 1]}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $x $flop]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set chain_list {}
foreach domain $domains {
  set by_x [lsort -index 1 -integer $flops($domain)]
  set count [llength $by_x]
  for {set strip 0} {$strip < $chains($domain)} {incr strip} {
    set members [lrange $by_x [expr {$strip * $count / $chains($domain)}] \
                   [expr {($strip + 1) * $count / $chains($domain) - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $band 1] \
                 [serpentine [lrange $members $half end] $band 0]]
    lappend chain_list [list $domain $order]
  }
}

# Stitch
# The RTL leaves scan_in unused and ties scan_out low through synthesis buffers. Each chain port gets a net of its
# own, and the tie and buffers left with nothing to drive are removed.
proc tie_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {[regexp {__conb_} [[$cell getMaster] getName]]} {
      return 1
    }
    set inputs {}
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    return [expr {[llength $inputs] == 1 && [tie_source [lindex $inputs 0]]}]
  }
  return 0
}

proc remove_unused {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    $iterm disconnect
    set inputs {}
    set used 0
    foreach pin [$cell getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set used 1
      } elseif {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    if {!$used} {
      odb::dbInst_destroy $cell
      foreach input $inputs {
        remove_unused $input
      }
    }
  }
  odb::dbNet_destroy $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old_net [$port getNet]
  if {$old_net ne "NULL" && [$port getIoType] eq "INPUT"} {
    if {[llength [$old_net getITerms]]} {
      utl::error FLW 306 "port $name already drives [[[lindex [$old_net getITerms] 0] getInst] getName]"
    }
    return $old_net
  }
  if {$old_net ne "NULL"} {
    if {![tie_source $old_net]} {
      utl::error FLW 308 "port $name is driven by logic, not by a tie"
    }
    $port disconnect
    remove_unused $old_net
  }
  set net_name $name
  if {[$block findNet $net_name] ne "NULL"} {
    set net_name "${name}_chain"
  }
  set net [odb::dbNet_create $block $net_name]
  $port connect $net
  return $net
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "# scan chains of the dcu block, written by flow/scan_stitch.tcl; position 0 is next to scan_in"
puts $chain_file "chain\tdomain\tposition\tinstance\tmaster"
set index 0
foreach chain $chain_list {
  lassign $chain domain order
  set net [port_net "scan_in\[$index\]"]
  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_pin [$inst findITerm SCD]
    if {[$scan_pin getNet] ne [[$inst findITerm Q] getNet]} {
      utl::error FLW 307 "[$inst getName] is already stitched"
    }
    $scan_pin disconnect
    $scan_pin connect $net
    set net [[$inst findITerm Q] getNet]
    puts $chain_file "$index\t$domain\t$position\t[$inst getName]\t[[$inst getMaster] getName]"
    incr position
  }

  # A buffer beside the last flop drives scan_out.
  set port_net [port_net "scan_out\[$index\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[[lindex $order end 0] getLocation]
  $buffer setPlacementStatus PLACED
  utl::report "scan_stitch: chain $index, $domain, [llength $order] flops"
  incr index
}
close $chain_file
global_connect
