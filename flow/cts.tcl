# Clock trees, their balance across the video clocks, and repair with propagated clocks

source $::env(FLOW_DIR)/clock_arrivals.tcl

# Cells added by repair are joined to the supplies before the check
global_connect
check_macros
check_supplies

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set clock_buffer sky130_fd_sc_hd__clkbuf_16

proc location_um {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc distance_um {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock unit
# The delay element, both dividers and the four test muxes sit together in the middle of the core, where every tree
# starts, and are fixed there. The rest of the clock unit (divider enables, phase counters, reset synchronizers) is
# moved beside them, so that no divider output runs far. The placer leaves them wherever their data pins pull.
set core [$block getCoreArea]
set unit_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
set unit_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]
set clock_unit {}
foreach pattern {u_clocks/u_delay_* u_clocks/u_*_divider/divided* u_clocks/u_*_mux/u_cell} {
  foreach inst [lsort [lmap inst [$block getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]] {
    lappend clock_unit $inst
  }
}
if {[llength $clock_unit] != 8} {
  utl::error FLW 20 "expected 8 clock unit cells, found [llength $clock_unit]"
}
set index 0
foreach inst $clock_unit {
  $inst setLocation [expr {round(($unit_x + 12.0 * ($index % 4)) * $units)}] \
    [expr {round(($unit_y + 2.72 * 2 * ($index / 4)) * $units)}]
  incr index
}
foreach inst [$block getInsts] {
  if {[string match u_clocks/* [$inst getName]] && [lsearch -exact $clock_unit $inst] < 0} {
    $inst setLocation [expr {round(($unit_x + 6.0 * ($index % 8)) * $units)}] \
      [expr {round(($unit_y - 2.72 * (2 + $index / 8)) * $units)}]
    incr index
  }
}
detailed_placement
foreach inst $clock_unit {
  $inst setPlacementStatus FIRM
}

# Trunk from the pin
# The clk_fetch pin is on the south edge, so its net runs about 0.9 mm to the clock unit. The wide upper metal is cheap
# next to a buffer's own delay, so the net gets one clock buffer for each millimetre, from the pin toward the unit.
set pin_box [[$block findBTerm clk_fetch] getBBox]
set pin_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}] [expr {[$core yMin] / double($units) + 5}]]
set unit_location [location_um [$block findInst u_clocks/u_delay_0]]
set trunk_length [distance_um $pin_location $unit_location]
set trunk_stages [expr {int(ceil($trunk_length / 1000.0))}]
set trunk_nets {}
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set fraction [expr {double($stage) / $trunk_stages}]
  set x [expr {[lindex $pin_location 0] + $fraction * ([lindex $unit_location 0] - [lindex $pin_location 0])}]
  set y [expr {[lindex $pin_location 1] + $fraction * ([lindex $unit_location 1] - [lindex $pin_location 1])}]
  set load_net [[[$block findInst u_clocks/u_delay_0] findITerm A] getNet]
  insert_buffer -net [get_nets [$load_net getName]] -buffer_cell $clock_buffer -location [list $x $y] \
    -buffer_name clock_trunk -net_name clk_fetch_trunk
}
set trunk_nets {}
foreach net [$block getNets] {
  if {[string match *clk_fetch_trunk* [$net getName]]} {
    lappend trunk_nets $net
  }
}
lappend trunk_nets [[[$block findInst u_clocks/u_delay_0] findITerm A] getNet]

# Macro clock pins
# The tree builder balances macros against registers by strings of delay buffers, several nanoseconds long here. The
# SRAM clock pins are taken off their nets for the build and put on the nearest leaf of their own clock after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match clk* [[$iterm getMTerm] getName]]} {
      if {[$iterm getNet] eq "NULL"} continue
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# Forwarded clock
# clk_pair_out is clk_pair used as data, and the pixel outputs are timed against it at the pin. Its buffer chain is
# taken off the root in the same way and hung on the leaf of the pixel output registers, so that the pin and those
# registers see one edge.
set forward_pin ""
set inst [net_driver [[$block findBTerm clk_pair_out] getNet]]
for {set depth 0} {$depth < 4 && $inst ne "NULL"} {incr depth} {
  set input [$inst findITerm A]
  if {[[$input getNet] getName] eq "clk_pair"} {
    set forward_pin $input
    break
  }
  set inst [net_driver [$input getNet]]
}
if {$forward_pin eq ""} {
  utl::error FLW 22 "no buffer chain from clk_pair to clk_pair_out"
}
$forward_pin disconnect

detailed_placement

# Trees
# One tree for each test mux output and one below each clock gate.
set root_nets {clk_fetch_g clk_pair clk_quad clk_ring_g}
set tree_nets $root_nets
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_buffer \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -apply_ndr none -repair_clock_nets -obstruction_aware

# Leaf nets of a tree: nets below its root, through clock buffers only, that reach a register
proc leaf_nets {root} {
  set leaves {}
  set queue [list [[ord::get_db_block] findNet $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} {
        # Dummy loads from the tree builder have no output net.
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[$iterm isClocked] && ![string match *dlclkp* [$master getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each macro clock pin gets a buffer of its own beside it, fed from the net that feeds the nearest leaf buffer of its
# clock, so that it sits at the leaves' depth. Hung on a leaf itself, a pin up to 860 um away slowed that leaf's edge
# to 569 ps at the typical corner in run r05.
set macro_buffer sky130_fd_sc_hd__clkbuf_8
set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set pin_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]]
  set nearest ""
  foreach net [leaf_nets $root] {
    set distance [distance_um $pin_location [location_um [net_driver $net]]]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 21 "clock $root has no leaf for [[$iterm getInst] getName]"
  }
  set feed [[[net_driver $nearest] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  $buffer setLocation [expr {round([lindex $pin_location 0] * $units)}] [expr {round([lindex $pin_location 1] * $units)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $iterm connect $net
  incr index
  utl::report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName], fed from [$feed getName],\
    [format %.0f $nearest_distance] um from the nearest leaf"
}

set inst [net_driver [[$block findBTerm {pix_data[0]}] getNet]]
while {$inst ne "NULL" && [$inst findITerm CLK] eq "NULL"} {
  set inst [net_driver [[$inst findITerm A] getNet]]
}
if {$inst eq "NULL"} {
  utl::error FLW 23 "no register drives pix_data\[0\]"
}
$forward_pin connect [[$inst findITerm CLK] getNet]
utl::report "clk_pair_out taken from [[[$inst findITerm CLK] getNet] getName], the clock of [$inst getName]"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latencies $reports/4_1_cts_latency_built.rpt slow

# Gated branches
# The tree builder does not balance the tree below a clock gate against the rest of its clock: whole gated branches,
# and the ungated registers of clk_ring, arrived 0.8 to 1.5 ns ahead of their clock's mean at the slow corner (run r05).
# Each branch that is early by more than the margin gets clock buffers ahead of its gate, the tree builder's register
# buffer or a macro's own buffer, about one for each 0.25 ns. Leaf buffers that still arrive early are then padded
# in the same way. Plain clock buffers are used, not the kit's delay cells, so
# that the gate-level simulation keeps the branches of one clock at equal delay.
proc branch_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      return [$driver findITerm CLK]
    }
    if {[regexp {^clkbuf_regs_|^macro_clock_buffer_} [$driver getName]]} {
      return [$driver findITerm A]
    }
    if {![regexp {clkbuf|clkdlybuf} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A leaf buffer that drives only registers is the root of its own leaf. Registers on a net that also drives clock
# buffers are split off onto a buffer of their own.
proc leaf_root {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {clkbuf|clkdlybuf|dlclkp} [[[$iterm getInst] getMaster] getName]]} {
      return $net
    }
  }
  return [$driver findITerm A]
}

proc early_branches {margin level} {
  estimate_parasitics -placement
  set early {}
  set roots [dict create]
  dict for {clock pins} [clock_sinks] {
    set branches [dict create]
    set times {}
    foreach pin $pins {
      set time [clock_arrival $pin slow]
      if {$time eq ""} continue
      lappend times $time
      set leaf [[sta::sta_to_db_pin $pin] getNet]
      if {![dict exists $roots $leaf]} {
        dict set roots $leaf [${level}_root $leaf]
      }
      set root [dict get $roots $leaf]
      if {$root ne ""} {
        dict lappend branches $root $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {root branch_times} $branches {
      set gap [expr {$mean - [tcl::mathop::+ {*}$branch_times] / [llength $branch_times]}]
      if {$gap > $margin} {
        lappend early [list $root $gap]
      }
    }
  }
  return $early
}

set branch_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set index 0
foreach {round level} {0 branch 1 branch 2 branch 3 branch 4 branch 5 branch 6 leaf 7 leaf 8 leaf} {
  set early [early_branches 0.15 $level]
  utl::report "round $round: [llength $early] early [dict get {branch branches leaf leaves} $level]"
  foreach entry $early {
    lassign $entry iterm gap
    if {[string match *dbNet* $iterm]} {
      set registers {}
      foreach load [$iterm getITerms] {
        if {[$load isInputSignal] && [$load isClocked]
            && ![regexp {clkbuf|clkdlybuf|dlclkp} [[[$load getInst] getMaster] getName]]} {
          lappend registers $load
        }
      }
      set location [location_um [[lindex $registers 0] getInst]]
      set size [expr {[llength $registers] <= 4 ? 2 : [llength $registers] <= 10 ? 4 : [llength $registers] <= 20 ? 8 : 16}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size] \
        branch_padding_$index]
      set net [odb::dbNet_create $block branch_padding_$index]
      $net setSigType CLOCK
      $buffer setLocation [expr {round([lindex $location 0] * $units)}] [expr {round([lindex $location 1] * $units)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $iterm
      [$buffer findITerm X] connect $net
      foreach load $registers {
        $load disconnect
        $load connect $net
      }
      incr index
      continue
    }
    set location [location_um [$iterm getInst]]
    for {set count 0} {$count < max(1, int($gap / 0.25))} {incr count} {
      set buffer [odb::dbInst_create $block $branch_buffer branch_padding_$index]
      set net [odb::dbNet_create $block branch_padding_$index]
      $net setSigType CLOCK
      $buffer setLocation [expr {round([lindex $location 0] * $units)}] [expr {round([lindex $location 1] * $units)}]
      $buffer setPlacementStatus PLACED
      set feed [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      $iterm connect $net
      incr index
    }
  }
  detailed_placement
}
estimate_parasitics -placement
utl::report "$index clock buffers ahead of early branches and leaves"
report_clock_latencies $reports/4_1_cts_latency_branches.rpt slow

# Balance of the trees below the test muxes
# In scan shift every mux passes the delayed pin, so the trees below them must match. A tree that arrives early gets
# clock buffers between its mux and its root, the larger where the smaller would overshoot the latest tree. The kit's
# delay cells are kept for the delay element alone: the gate-level simulation gives them 100 ps, and one of them as
# padding made clk_ring late against the other trees in test mode, so that a synchronizer caught its data one edge
# early on run r05's final netlist.
set muxes {clk_fetch u_fetch_mux clk_pair u_pair_mux clk_quad u_quad_mux clk_ring u_ring_mux}
set padding_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}

proc tree_depths {muxes} {
  estimate_parasitics -placement
  set latencies [clock_latencies slow]
  set depths [dict create]
  dict for {clock mux} $muxes {
    set root [clock_arrival [get_pins u_clocks/$mux/u_cell/X] slow]
    dict set depths $clock [expr {[lindex [dict get $latencies $clock] 2] - $root}]
  }
  return $depths
}

dict for {clock mux} $muxes {
  set mux_net [[[$block findInst u_clocks/$mux/u_cell] findITerm X] getNet]
  set mux_location [location_um [$block findInst u_clocks/$mux/u_cell]]
  insert_buffer -net [get_nets [$mux_net getName]] -buffer_cell $clock_buffer \
    -location [list [lindex $mux_location 0] [expr {[lindex $mux_location 1] + 3.0}]] \
    -buffer_name tree_root -net_name [$mux_net getName]_root
}
set depths [tree_depths $muxes]
set target [tcl::mathfunc::max {*}[dict values $depths]]
utl::report "tree depths below the muxes (slow, mean): $depths"
dict for {clock mux} $muxes {
  set mux_net [[[$block findInst u_clocks/$mux/u_cell] findITerm X] getNet]
  set mux_location [location_um [$block findInst u_clocks/$mux/u_cell]]
  for {set round 0} {$round < 8 && [dict get $depths $clock] < $target - 0.1} {incr round} {
    insert_buffer -net [get_nets [$mux_net getName]] -buffer_cell [lindex $padding_cells 0] \
      -location [list [lindex $mux_location 0] [expr {[lindex $mux_location 1] + 3.0 * ($round + 2)}]] \
      -buffer_name tree_padding -net_name [$mux_net getName]_padding
    set padding [net_driver [$block findNet [$mux_net getName]]]
    foreach cell $padding_cells {
      replace_cell [$padding getName] $cell
      set depths [tree_depths $muxes]
      if {[dict get $depths $clock] < $target + 0.05} break
    }
    set mux_net [[[$block findInst u_clocks/$mux/u_cell] findITerm X] getNet]
  }
}
utl::report "tree depths after padding: $depths"

# Delay element
# In the functional mode clk_fetch passes the delay element where the divided clocks pass a divider flop. The two
# cells of the element take the pair of sizes that brings the clk_fetch mux output nearest the mean of the divided
# ones at the slow corner.
detailed_placement
set delay_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1}

proc mux_offset {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set fetch [clock_arrival [get_pins u_clocks/u_fetch_mux/u_cell/X] slow]
  set divided [expr {([clock_arrival [get_pins u_clocks/u_pair_mux/u_cell/X] slow]
    + [clock_arrival [get_pins u_clocks/u_quad_mux/u_cell/X] slow]) / 2.0}]
  return [expr {$fetch - $divided}]
}

set best ""
foreach first $delay_cells {
  replace_cell u_clocks/u_delay_0 $first
  foreach second $delay_cells {
    replace_cell u_clocks/u_delay_1 $second
    set offset [mux_offset]
    if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
      set best [list $offset $first $second]
    }
  }
}
lassign $best offset first second
replace_cell u_clocks/u_delay_0 $first
replace_cell u_clocks/u_delay_1 $second
utl::report "delay element $first and $second, clk_fetch mux output [format %+.3f $offset] ns from the divided ones"

detailed_placement
global_connect
estimate_parasitics -placement
report_clock_latencies $reports/4_1_cts_latency_balanced.rpt slow

# Electrical repair
# The tree builder moves each clock gate to the middle of its registers, which leaves some enable nets long.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# Setup repair with the tree in place
# Port budgets follow the tree, so the SDC is read again now that it is built. Hold is repaired after this stage, one
# mode and one corner a session: with both corners loaded, the divided and forwarded clocks get the slow corner's
# latency at the fast one too, and hold repair here chased misses that are not there.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
# The clock unit, its padding and root buffers keep their sizes from here on, or the balance above would shift.
set_dont_touch [get_cells {u_clocks/u_delay_* u_clocks/u_*_divider/divided* u_clocks/u_*_mux/*}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
detailed_placement
check_legal
estimate_parasitics -placement

# Wide trunks
# Every clock net that reaches no register directly (the pin trunk and the upper levels of each tree) is routed at
# twice the width and spacing on met3 and met4. A clock net is one reached from the clock ports or the test muxes'
# outputs through clock cells alone. The cell types by themselves also took in 125 data nets between the clkbuf_2
# cells that repair_design strings along long wires (128 nets on the rule in run r07, 3 of them clock nets), and
# their wide spacing beside the SRAM rows gave 82 of the 161 route violations that no reroute removed in run r09.
set clock_nets [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk_fetch clk_ring} && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match u_clocks/u_*_mux/u_cell [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![regexp {clkbuf|clkdlybuf|dlclkp|clkinv} [[$load getMaster] getName]]
        && ![string match u_clocks/u_*_mux/u_cell [$load getName]]} continue
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
utl::report "[dict size $clock_nets] nets in the clock network"

create_ndr -name clock_trunk -width {met3:met4 0.6} -spacing {met3:met4 0.6}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || ![dict exists $clock_nets [$net getName]]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    if {"clk_fetch" ni [lmap bterm [$net getBTerms] { $bterm getName }]} continue
  } elseif {![regexp {clkbuf|clkdlybuf|dlclkp} [[$driver getMaster] getName]]
      && ![string match u_clocks/u_*_mux/u_cell [$driver getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![regexp {clkbuf|clkdlybuf|dlclkp} [[$load getMaster] getName]]
        && ![string match u_clocks/u_*_mux/u_cell [$load getName]]} {
      set loads -1
      break
    }
    incr loads
  }
  if {$loads <= 0} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
utl::report "$trunks clock trunk nets on the wide rule"

global_connect
check_supplies

# Reports
set stage 4_1_cts
report_clock_latencies $reports/${stage}_latency.rpt slow
report_clock_slack slow $reports/${stage}_slack_slow.rpt
report_clock_slack fast $reports/${stage}_slack_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_utilization $reports/${stage}_area.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/${stage}_paths.rpt
