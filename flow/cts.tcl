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
# The three video clock gates and the ring mux sit together in the middle of the core, where the pin trunk ends and
# every tree starts, and are fixed there. The rest of the clock unit (gate enables, phase counters, reset
# synchronizers) is moved beside them, so that no enable runs far. The forwarded-clock flop and its mux go to the
# pixel output registers instead.
set core [$block getCoreArea]
set unit_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
set unit_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]
set clock_unit {}
foreach name {u_clocks/u_fetch_gate/u_cell u_clocks/u_pair_gate/u_cell u_clocks/u_quad_gate/u_cell u_clocks/u_ring_mux/u_cell} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 20 "no clock unit cell $name"
  }
  lappend clock_unit $inst
}
set forward_cells [lmap inst [$block getInsts] {
  expr {[regexp {^u_clocks/(forward_clock|u_forward_mux/)} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $forward_cells] != 2} {
  utl::error FLW 21 "expected the forwarded-clock flop and its mux, found [llength $forward_cells] cells"
}

# The ring mux drives the trunk of its tree, and the forward mux the clk_pair_out pin.
replace_cell u_clocks/u_ring_mux/u_cell sky130_fd_sc_hd__mux2_8
replace_cell u_clocks/u_forward_mux/u_cell sky130_fd_sc_hd__mux2_8
set index 0
foreach inst $clock_unit {
  $inst setLocation [expr {round(($unit_x + 12.0 * $index) * $units)}] [expr {round($unit_y * $units)}]
  incr index
}
foreach inst [$block getInsts] {
  if {[string match u_clocks/* [$inst getName]] && [lsearch -exact $clock_unit $inst] < 0
      && [lsearch -exact $forward_cells $inst] < 0} {
    $inst setLocation [expr {round(($unit_x + 6.0 * ($index % 8)) * $units)}] \
      [expr {round(($unit_y - 2.72 * (2 + $index / 8)) * $units)}]
    incr index
  }
}

# Forwarded clock
# The flop and its mux go beside the register of pix_data[0], so that the flop's clk_fetch leaf is the one nearest the
# pixel output registers, and the forwarded clock and the pixel outputs run the same wire buffers to their pins.
set inst [net_driver [[$block findBTerm {pix_data[0]}] getNet]]
while {$inst ne "NULL" && [$inst findITerm CLK] eq "NULL"} {
  set inst [net_driver [[$inst findITerm A] getNet]]
}
if {$inst eq "NULL"} {
  utl::error FLW 23 "no register drives pix_data\[0\]"
}
lassign [location_um $inst] pixel_x pixel_y
foreach cell $forward_cells {
  $cell setLocation [expr {round(($pixel_x - 8.0 * [lsearch -exact $forward_cells $cell]) * $units)}] \
    [expr {round(($pixel_y + 5.44) * $units)}]
}
detailed_placement
foreach cell [concat $clock_unit $forward_cells] {
  $cell setPlacementStatus FIRM
}
utl::report "forwarded clock beside [$inst getName] at [format {%.1f %.1f} $pixel_x $pixel_y]"

# Trunks from the pins
# The clk_fetch and clk_ring pins are on the south edge, so their nets run about 0.9 mm to the clock unit, on the wide
# rule. Each gets one clkbuf_16 at the pin. Without one, the clk_ring pin drove 228 fF against its driver's 199 fF
# limit in run r12. Release 1.0 had a second buffer half way on clk_fetch, which kept the far end's slew under 150 ps
# at tt for the divider flops there. The gates' and the muxes' clock inputs carry no such limit, and one buffer saved
# 0.21 ns on every video tree at ss on the first 1.1 placement (clk_fetch's latest register 3.37 ns against 3.17 ns),
# for a slew of 0.23 ns at tt at the gates on placement parasitics.
foreach {port load} {clk_fetch u_clocks/u_fetch_gate/u_cell/CLK clk_ring u_clocks/u_ring_mux/u_cell/A0} {
  set load_pin [[$block findInst [file dirname $load]] findITerm [file tail $load]]
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}] [expr {[$core yMin] / double($units) + 5}]]
  insert_buffer -net [get_nets [[$load_pin getNet] getName]] -buffer_cell $clock_buffer -location $pin_location \
    -buffer_name ${port}_pin_buffer -net_name ${port}_trunk
}

detailed_placement

# Trees
# Every register and macro clock pin sits four clock cells below its clock gate or mux in the clock unit: a root
# buffer beside the unit, a trunk buffer for its part of the die, a branch buffer, and right above it either a leaf
# buffer or a clock gate. A clock gate whose registers spread wider than one leaf is cloned, one copy for each leaf,
# with the same enables. The kit's gate drives like a clkbuf_4, so a gate that drove a buffer tree of its own was a
# level deeper and 0.9 ns slow, and its registers had to be padded against the ungated ones. Leaves and branches are
# found by splitting the sinks at the median of their longer spread until each group is small enough. Leaf and
# branch buffers go to the centre of what they drive. Each trunk buffer goes half way from the unit to its branches,
# and at most 400 um. Without the root buffers, the unit drove the trunks itself: the long trunk nets spread the
# branches' arrivals by 0.75 ns at ss, a third of the way out the clk_fetch net reached 0.90 ns of slew, and with the
# trunks held within 200 um, the trunk nets reached 0.94 ns. Three branches a trunk instead of five, for shorter
# trunk nets, made the latest registers 0.1 ns later on the first 1.1 placement, since the roots then drove more.
# Leaf loads follow sign-off's clock-pin slew limit at tt (150 ps), read on r17's routed and extracted block: a copy
# of the clock gate (sdlclkp_4) reached 0.120 ns at most with 3 to 5 registers, 0.135 ns with 6 to 8 and 0.213 ns
# with 12 to 14 (166 of its 213 leaves over), a clkbuf_16 leaf 0.131 ns with 18 to 20, and a clkbuf_8 leaf 0.124 ns
# with up to 8 and 0.193 ns with 18 to 20. With copies of up to 8 registers on r17's placement, the placement
# estimate still gave 0.164 ns at tt on 8-register copies (32 pins over), so the copies take 6. The gates' leaves
# are then about a third more, so the trees get up to 16 trunks (12 in r17, whose trunk nets with 8 to 10 branches
# reached 0.60 to 0.68 ns of slew at ss and spread the trunk outputs' arrivals by 0.43 ns within a clock).
set leaf_sinks 20
set leaf_span 200.0
set small_leaf_sinks 8
set gate_sinks 6
set gate_span 120.0
set leaves_per_branch 6
set branch_span 300.0
set branches_per_trunk 5
set trunks_per_tree 16
set trunks_per_root 4
set trunk_reach 400.0

proc pin_location {iterm} {
  set box [$iterm getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Items are {x y payload}. They are cut into as few groups of at most $limit as will do, each group's items a
# little apart, and groups wider than $span in half perimeter are cut again.
proc split_groups {items limit {span 1e9} {count 0}} {
  if {$count == 0} {
    set count [expr {([llength $items] + $limit - 1) / $limit}]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1} {
    if {$width + $height <= $span || [llength $items] < 2} {
      return [list $items]
    }
    set count 2
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $count)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span $first] \
    [split_groups [lrange $sorted $cut end] $limit $span [expr {$count - $first}]]]
}

# A clock buffer at a location, its output on a net of its own; returns {x y input}
proc add_clock_buffer {name master location} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $inst setLocation [expr {round([lindex $location 0] * $units)}] [expr {round([lindex $location 1] * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect $net
  return [list {*}$location [$inst findITerm A]]
}

proc drive {net children} {
  foreach child $children {
    set iterm [lindex $child 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Leaf buffers over a list of clock pins; returns the leaf inputs as {x y input}
proc add_leaves {prefix pins} {
  global leaf_sinks leaf_span small_leaf_sinks
  set items [lmap pin $pins { list {*}[pin_location $pin] $pin }]
  set leaves {}
  foreach group [split_groups $items $leaf_sinks $leaf_span] {
    set master [expr {[llength $group] > $small_leaf_sinks ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
    set leaf [add_clock_buffer ${prefix}_leaf_[llength $leaves] $master [centre $group]]
    drive [[[[lindex $leaf 2] getInst] findITerm X] getNet] $group
    lappend leaves $leaf
  }
  return $leaves
}

# Branch buffers over a list of nodes {x y input}; returns their inputs. Given a location, each buffer goes half way
# from there to the centre of its nodes, and at most $trunk_reach from it.
proc add_branches {prefix nodes size span {location ""}} {
  global trunk_reach
  set branches {}
  foreach group [split_groups $nodes $size $span] {
    set at [centre $group]
    if {$location ne ""} {
      set dx [expr {[lindex $at 0] - [lindex $location 0]}]
      set dy [expr {[lindex $at 1] - [lindex $location 1]}]
      set fraction [expr {min(0.5, $trunk_reach / max(1.0, abs($dx) + abs($dy)))}]
      set at [list [expr {[lindex $location 0] + $fraction * $dx}] [expr {[lindex $location 1] + $fraction * $dy}]]
    }
    set branch [add_clock_buffer ${prefix}_[llength $branches] sky130_fd_sc_hd__clkbuf_16 $at]
    drive [[[[lindex $branch 2] getInst] findITerm X] getNet] $group
    lappend branches $branch
  }
  return $branches
}

proc move_to {inst location} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round([lindex $location 0] * $units)}] [expr {round([lindex $location 1] * $units)}]
}

# One copy of a clock gate for each leaf of its registers; returns the gate inputs as {x y input}
proc clone_gate {gate} {
  global gate_sinks gate_span
  set block [ord::get_db_block]
  set gated [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list {*}[pin_location $iterm] $iterm]
    }
  }
  set leaves {}
  foreach group [split_groups $items $gate_sinks $gate_span] {
    if {![llength $leaves]} {
      set copy $gate
      set net $gated
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_[llength $leaves]]
      set net [odb::dbNet_create $block [$gated getName]_copy_[llength $leaves]]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      $copy setPlacementStatus PLACED
    }
    move_to $copy [centre $group]
    drive $net $group
    lappend leaves [list {*}[centre $group] [$copy findITerm CLK]]
  }
  return $leaves
}

proc build_tree {name root_net} {
  set block [ord::get_db_block]
  set net [$block findNet $root_net]
  set plain {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend plain $iterm
    }
  }
  set leaves [add_leaves clock_${name} $plain]
  set copies 0
  foreach gate $gates {
    set gate_leaves [clone_gate $gate]
    incr copies [expr {[llength $gate_leaves] - 1}]
    lappend leaves {*}$gate_leaves
  }
  global leaves_per_branch branch_span branches_per_trunk trunks_per_tree trunks_per_root
  set branches [add_branches clock_${name}_branch $leaves $leaves_per_branch $branch_span]
  set trunk_size [expr {max($branches_per_trunk, ([llength $branches] + $trunks_per_tree - 1) / $trunks_per_tree)}]
  set mux [location_um [net_driver $net]]
  set trunks [add_branches clock_${name}_trunk $branches $trunk_size 1e9 $mux]
  set roots {}
  foreach group [split_groups $trunks $trunks_per_root] {
    set root [add_clock_buffer clock_${name}_root_[llength $roots] sky130_fd_sc_hd__clkbuf_16 $mux]
    drive [[[[lindex $root 2] getInst] findITerm X] getNet] $group
    lappend roots $root
  }
  drive $net $roots
  utl::report "$root_net: [llength $plain] ungated sinks, [llength $gates] gates and $copies copies,\
    [llength $leaves] leaves, [llength $branches] branches, [llength $trunks] trunks"
}

foreach {name root_net} {fetch clk_fetch_g pair clk_pair quad clk_quad ring clk_ring_g} {
  build_tree $name $root_net
}

detailed_placement
set_propagated_clock [all_clocks]

# Trunk nets within the slew limit
# A trunk whose far branches see more than 0.7 ns of slew at ss moves 150 um further toward its branches. That
# shortens its own net and lengthens its root buffer's, so it moves only while the root's net stays under 0.6 ns.
proc pin_slew {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}

for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clock_*_trunk_* [$inst getName]]} continue
    if {[pin_slew [$inst findITerm A]] > 0.6} continue
    set worst 0.0
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [pin_slew $iterm])}]
        lappend loads [list {*}[pin_location $iterm] $iterm]
      }
    }
    if {$worst <= 0.7} continue
    set from [location_um $inst]
    set to [centre $loads]
    set distance [distance_um $from $to]
    set step [expr {min(1.0, 150.0 / max(1.0, $distance))}]
    move_to $inst [list [expr {[lindex $from 0] + $step * ([lindex $to 0] - [lindex $from 0])}] \
      [expr {[lindex $from 1] + $step * ([lindex $to 1] - [lindex $from 1])}]]
    incr moved
  }
  utl::report "trunk round $round: $moved trunks moved toward their branches"
  if {!$moved} break
}
detailed_placement
estimate_parasitics -placement
report_clock_latencies $reports/4_1_cts_latency_built.rpt slow

# Leaf and branch sizes
# Branches differ in wire and leaves in load, so a buffer whose registers arrive more than the margin from their
# clock's mean is resized: a late leaf buffer to clkbuf_16, an early leaf buffer to clkbuf_8, the smallest size whose
# registers still meet the clock slew limit (up to 8 registers, as the leaves above), and an early branch buffer down
# to clkbuf_4. The gates' copies keep their size, since the kit has no stronger one. Splitting late buffers in two
# instead loaded their trunks and spread the arrivals further (3 ns at ss).
proc balance_buffers {margin} {
  global small_leaf_sinks
  set arrivals [dict create]
  set means [dict create]
  dict for {clock pins} [clock_sinks] {
    set times {}
    foreach pin $pins {
      set time [clock_arrival $pin slow]
      if {$time eq ""} continue
      lappend times $time
      set leaf [net_driver [[sta::sta_to_db_pin $pin] getNet]]
      if {$leaf eq "NULL"} continue
      dict lappend arrivals $leaf [list $clock $time]
      set input [$leaf findITerm [expr {[$leaf findITerm A] ne "NULL" ? "A" : "CLK"}]]
      set branch [net_driver [$input getNet]]
      if {$branch ne "NULL" && [string match clock_*_branch_* [$branch getName]]} {
        dict lappend arrivals $branch [list $clock $time]
      }
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set resized 0
  dict for {inst entries} $arrivals {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__clkbuf_* $master]} continue
    set clock [lindex $entries 0 0]
    set times [lmap entry $entries { lindex $entry 1 }]
    set gap [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means $clock]}]
    if {$gap > $margin && [string match *_leaf_* [$inst getName]] && $master ne "sky130_fd_sc_hd__clkbuf_16"} {
      replace_cell [$inst getName] sky130_fd_sc_hd__clkbuf_16
      incr resized
    } elseif {$gap < -$margin && $master eq "sky130_fd_sc_hd__clkbuf_16"
              && (![string match *_leaf_* [$inst getName]] || [llength $entries] <= $small_leaf_sinks)} {
      replace_cell [$inst getName] sky130_fd_sc_hd__clkbuf_8
      incr resized
    } elseif {$gap < -$margin && $master eq "sky130_fd_sc_hd__clkbuf_8" && [string match *_branch_* [$inst getName]]} {
      replace_cell [$inst getName] sky130_fd_sc_hd__clkbuf_4
      incr resized
    }
  }
  estimate_parasitics -placement
  return $resized
}

foreach round {0 1 2} {
  utl::report "sizing round $round: [balance_buffers 0.12] buffers resized"
}
detailed_placement
estimate_parasitics -placement
report_clock_latencies $reports/4_1_cts_latency_sized.rpt slow

# Pads
# The trunk and branch wires differ in length: on r19's placement the branch outputs of clk_fetch spread by 0.72 ns
# at ss after the sizing above, and letting early branches shrink to clkbuf_1 left the skew at 0.845 ns. So early
# branches and leaves get clkbuf_1 pads ahead of their input, beside it. 0.27 ns is the median delay of such a pad at
# ss on r21's placement (0.15 to 0.41 ns over 313 pads; a pad that drives the branch takes more than one that drives
# another pad). The pads are placed after the trunk rule below, on a trial global route (see there). Release 1.0 and
# r30 to r32 padded here on placement parasitics, which see no detour; on r33's placement a pad placed that way sat
# on the latest clk_fetch path after routing, 0.36 ns of it, and kept the global route stage's insertion over its
# limit.
set pad_step 0.27

# The branch above the forwarded-clock flop gets no pads: a pad there would delay clk_pair_out against the pixel
# outputs, whose hold at the pin has no margin to spare.
set forward_leaf [net_driver [[[$block findInst [[lindex $forward_cells 0] getName]] findITerm CLK] getNet]]
if {$forward_leaf eq "NULL" || [$forward_leaf findITerm A] eq "NULL"} {
  utl::error FLW 24 "the forwarded-clock flop hangs on no leaf buffer"
}
set unpadded_branches [list [net_driver [[$forward_leaf findITerm A] getNet]]]
set branch_pads 0

# Ring tree in scan shift
# In scan shift every gate is open and the ring mux passes the clk_fetch pin trunk, so the ring tree must match the
# video trees from the trunk's end. Its depth is taken from the mux input and theirs from the gates' clock pins, and
# the ring mux's test input gets clkbuf_1 cells ahead of it, about 0.2 ns each at the slow corner, for what it lacks
# against the video trees' average. Padded to the deepest video tree on the first 1.1 placement, the ring's latest
# register in shift came 0.03 ns later than every video register.
# The functional clocks stay as they are. The kit's delay cells are left out here, since the gate-level simulation
# gives them 100 ps and one of them made clk_ring late against the other trees in test mode on run r05's final netlist.
estimate_parasitics -placement
set latencies [clock_latencies slow]
set depths [dict create]
foreach {clock start} {clk_fetch u_fetch_gate/u_cell/CLK clk_pair u_pair_gate/u_cell/CLK clk_quad u_quad_gate/u_cell/CLK
                       clk_ring u_ring_mux/u_cell/A0} {
  dict set depths $clock [expr {[lindex [dict get $latencies $clock] 2] - [clock_arrival [get_pins u_clocks/$start] slow]}]
}
set target [expr {([dict get $depths clk_fetch] + [dict get $depths clk_pair] + [dict get $depths clk_quad]) / 3.0}]
utl::report "tree depths from the trunk's end (slow, mean): $depths"
set input [[$block findInst u_clocks/u_ring_mux/u_cell] findITerm A1]
set location [location_um [$input getInst]]
set count [expr {round(([dict get $depths clk_ring] - $target) / -0.2)}]
for {set stage 0} {$stage < $count} {incr stage} {
  set feed [$input getNet]
  set buffer [add_clock_buffer test_clock_padding_$stage sky130_fd_sc_hd__clkbuf_1 \
    [list [lindex $location 0] [expr {[lindex $location 1] + 3.0 * ($stage + 1)}]]]
  $input disconnect
  [lindex $buffer 2] connect $feed
  $input connect [[[[lindex $buffer 2] getInst] findITerm X] getNet]
}
utl::report "clk_ring: $count padding buffers ahead of the test input"

detailed_placement
global_connect
estimate_parasitics -placement
report_clock_latencies $reports/4_1_cts_latency_balanced.rpt slow

# Electrical repair
# The clock gate copies load the enable and scan enable nets of their originals across the die, and each copy sits
# at its leaf, away from its enable logic. As in placement, the repair frees test_mode and scan_en from their case
# analysis, which would otherwise keep it off those nets.
set held_ports [get_ports {test_mode scan_en}]
unset_case_analysis $held_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $held_ports
detailed_placement

# Setup repair with the tree in place
# Port budgets follow the tree, so the SDC is read again now that it is built. Hold is repaired after this stage, one
# mode and one corner a session: with both corners loaded, the divided and forwarded clocks get the slow corner's
# latency at the fast one too, and hold repair here chased misses that are not there.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
# The clock unit and the forwarded-clock cells keep their sizes from here on, or the balance above would shift.
set_dont_touch [get_cells {u_clocks/u_*_gate/u_cell u_clocks/u_*_mux/u_cell u_clocks/forward_clock*}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
detailed_placement
check_legal
estimate_parasitics -placement

# Wide trunks
# The pin trunks and the nets of the gates, muxes, root buffers and trunk buffers are routed at twice the width on met3
# and met4, at the normal spacing. Twice the spacing as well (release 1.0's rule) stalled the global route of run r31,
# which dropped the rule from one trunk net after another for over an hour round the walker. On the normal rule
# altogether (run r32) two trunk nets detoured round that area at twice their placement length and their branches saw
# 0.87 ns of slew at ss (routed insertion up to 4.07 ns, skew up to 1.23 ns). With the wide width at the normal
# spacing, a scratch route of r30's placement gave 3.24 to 3.49 ns and skew up to 0.68 ns (run r32's record).
# Branch nets stay on the normal rule: there are about 230 of them, each within 300 um, and with
# them on the wide rule the global route of run r14 was still in overflow after 150 extra iterations. The nets from
# the branch pads to their branches, a few um each, stay on it too. A clock net is
# one reached from the clock ports or the clock unit's mux outputs through clock cells alone. The cell types by themselves also took in 125 data nets between the clkbuf_2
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

create_ndr -name clock_trunk -width {met3:met4 0.6} -spacing {met3:met4 0.3}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || ![dict exists $clock_nets [$net getName]]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    if {"clk_fetch" ni [lmap bterm [$net getBTerms] { $bterm getName }]} continue
  } elseif {![regexp {clkbuf|clkdlybuf|dlclkp} [[$driver getMaster] getName]]
      && ![string match u_clocks/u_*_mux/u_cell [$driver getName]]} {
    continue
  } elseif {[regexp {^clock_(.*_branch_|branch_pad_)} [$driver getName]]} {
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

# Pads on trial global routes
# Placement parasitics see no detour. In run r32's scratch route the latest branches ran through the crowded middle of
# the core and came 0.1 to 0.4 ns later than their estimate, while the early ones, on straight wires, did not move, so
# the skew and the arrival difference between the video clocks grew past 0.6 ns. So the block is routed here as the
# global route stage routes it, and early branches and leaves get pads on that route's parasitics. The three video
# clocks share one target, the latest branch mean among them, since every pair of them has crossings and the arrival
# difference counts across them. clk_ring keeps its own. Each pad counts for the median pad delay, but the count is
# capped by the slowest one, 0.41 ns at ss on r21's placement, so that no padded register comes later than the latest
# register of the video clocks, and the insertion stays as it is. That cap left some branches of one leaf 0.5 ns
# early after one round (run r33's record), so the route and the pads are done twice, the second round on the first
# round's pads. The forwarded-clock flop's branch and its leaves stay unpadded, as above. The stage after this one
# routes the block anew.
source $::env(FLOW_DIR)/routing_setup.tcl
routing_setup

# A pad chain ahead of an input pin, beside its cell; returns the number of pads
proc add_pads {input prefix count} {
  lassign [location_um [$input getInst]] x y
  for {set k 0} {$k < $count} {incr k} {
    set feed [$input getNet]
    set pad [add_clock_buffer ${prefix}_$::branch_pads sky130_fd_sc_hd__clkbuf_1 \
      [list [expr {$x - 3.0 * ($k + 1)}] [expr {$y + 2.72}]]]
    incr ::branch_pads
    $input disconnect
    [lindex $pad 2] connect $feed
    $input connect [[[[lindex $pad 2] getInst] findITerm X] getNet]
  }
  return $count
}

# Pads on the trial route's arrivals, at two levels from one timing: each branch by its registers' mean,
# and then each leaf cell (leaf buffer or clock gate copy) by what its own registers still lack after its branch's
# pads. Within one branch a gate copy with six registers came 0.2 ns later than a clkbuf_8 leaf with two (run r33's
# first trial), so branch pads alone left early leaves under branches whose mean was already on target.
proc pad_routed {step cap_step} {
  set video {clk_fetch clk_pair clk_quad}
  set leaves [dict create]
  set branch_of [dict create]
  dict for {clock pins} [clock_sinks] {
    foreach pin $pins {
      set time [clock_arrival $pin slow]
      if {$time eq ""} continue
      set leaf [net_driver [[sta::sta_to_db_pin $pin] getNet]]
      if {$leaf eq "NULL"} continue
      set input [$leaf findITerm [expr {[$leaf findITerm A] ne "NULL" ? "A" : "CLK"}]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      set branch [net_driver [$input getNet]]
      if {$branch eq "NULL" || ![string match clock_*_branch_* [$branch getName]]} continue
      dict lappend leaves $leaf [list $clock $time]
      dict set branch_of $leaf $branch
    }
  }
  set branches [dict create]
  set target [dict create]
  set cap [dict create]
  dict for {leaf entries} $leaves {
    dict lappend branches [dict get $branch_of $leaf] {*}$entries
  }
  set figures [dict create]
  dict for {inst entries} [dict merge $branches $leaves] {
    set clock [lindex $entries 0 0]
    set times [lmap entry $entries { lindex $entry 1 }]
    set group [expr {$clock in $video ? "video" : $clock}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set high [tcl::mathfunc::max {*}$times]
    dict set figures $inst [list $group $mean $high]
    if {[dict exists $branches $inst]} {
      if {![dict exists $target $group] || $mean > [dict get $target $group]} {
        dict set target $group $mean
      }
      if {![dict exists $cap $group] || $high > [dict get $cap $group]} {
        dict set cap $group $high
      }
    }
  }
  set branch_pads 0
  set leaf_pads 0
  set counts [dict create]
  dict for {branch entries} $branches {
    set count 0
    if {$branch ni $::unpadded_branches} {
      lassign [dict get $figures $branch] group mean high
      set count [expr {max(0, min(int(round(([dict get $target $group] - $mean) / $step)),
                                  int(floor(([dict get $cap $group] - $high) / $cap_step))))}]
    }
    dict set counts $branch $count
    incr branch_pads [add_pads [$branch findITerm A] clock_branch_pad $count]
  }
  dict for {leaf entries} $leaves {
    set branch [dict get $branch_of $leaf]
    if {$branch in $::unpadded_branches} continue
    lassign [dict get $figures $leaf] group mean high
    set before [dict get $counts $branch]
    set count [expr {min(int(round(([dict get $target $group] - $mean - $step * $before) / $step)),
                         int(floor(([dict get $cap $group] - $high - $cap_step * $before) / $cap_step)))}]
    if {$count > 0} {
      incr leaf_pads [add_pads [$leaf findITerm [expr {[$leaf findITerm A] ne "NULL" ? "A" : "CLK"}]] \
                        clock_leaf_pad $count]
    }
  }
  utl::report [format "video target %.3f ns, cap %.3f ns: %d pads ahead of branches, %d ahead of leaves" \
                 [dict get $target video] [dict get $cap video] $branch_pads $leaf_pads]
}

foreach round {0 1} {
  global_route -congestion_iterations 100 -congestion_report_file $reports/4_1_cts_trial_congestion_$round.rpt
  estimate_parasitics -global_routing
  report_clock_latencies $reports/4_1_cts_latency_trial_route_$round.rpt slow
  utl::report "trial route $round:"
  pad_routed $pad_step 0.41
  detailed_placement
  check_legal
}
estimate_parasitics -placement

global_connect
check_supplies

# Reports
set stage 4_1_cts
report_clock_latencies $reports/${stage}_latency.rpt slow
report_clock_slack slow $reports/${stage}_slack_slow.rpt
report_clock_slack fast $reports/${stage}_slack_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
# The divided clocks are high for half a clk_fetch period, and the SRAM macros launch read data at the falling edge.
report_check_types -min_pulse_width -violators > $reports/${stage}_pulse_width.rpt
report_utilization $reports/${stage}_area.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/${stage}_paths.rpt
