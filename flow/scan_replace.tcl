# Swap the flops of the dcu block for their scan twins

set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
set cells_in [dict create]
foreach inst [$block getInsts] {
  set parent [file dirname [$inst getName]]
  dict lappend cells_in $parent $inst
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Flops left out of the chains
# The forwarded-clock flop generates clk_pair_out, so it must never carry chain data in shift. Synthesis keeps the
# register name as the start of the flop's name.
set excluded [dict create]
foreach inst $flops {
  if {[string match u_clocks/forward_clock* [$inst getName]]} {
    dict set excluded [$inst getName] "forwarded clock"
  }
}
if {[dict size $excluded] != 1} {
  utl::error FLW 202 "found [dict size $excluded] forwarded-clock flops u_clocks/forward_clock*, expected 1"
}

# A dcu_sync is a hierarchy level with two flops, the first driving only the second. Its first stage stays a plain
# flop, so that no chain captures into or ends on a metastable stage.
dict for {parent insts} $cells_in {
  set pair {}
  foreach inst $insts {
    if {[regexp {^sky130_fd_sc_hd__df} [[$inst getMaster] getName]]} {
      lappend pair $inst
    }
  }
  if {[llength $pair] != 2} {
    continue
  }
  foreach first $pair second [lreverse $pair] {
    set net [[$first findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    if {[[$second findITerm D] getNet] eq $net} {
      dict set excluded [$first getName] synchronizer
    }
  }
}

# Swap
# odb swaps a master only for one with the same pins, so each flop is rebuilt under its own name with the twin's
# master and the same connections. SCE goes to scan_en now. Until the chains are stitched, SCD takes the flop's own
# Q, because an open SCD would be an unconstrained endpoint.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $excluded $name]} {
    continue
  }
  regsub {__(e?df)} [[$inst getMaster] getName] {__s\1} twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 201 "$name ([[$inst getMaster] getName]) has no scan twin $twin_name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_replaced"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set output [[$scan_flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_flop findITerm Q] connect $output
  }
  [$scan_flop findITerm SCD] connect $output
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

# Report
set report [open $::env(REPORTS_DIR)/scan_replace.rpt w]
puts $report "flops [llength $flops], swapped $swapped, kept [dict size $excluded]"
dict for {name reason} $excluded {
  puts $report "kept $reason $name"
}
close $report
utl::report "scan_replace: [llength $flops] flops, $swapped swapped, [dict size $excluded] kept plain"
