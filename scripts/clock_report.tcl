# Clock tree figures of the dcu block, one corner and one mode per session

set database $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set skew_target 0.6
set insertion_target 3.5
if {[info exists ::env(CLOCK_INSERTION_LIMIT)] && $::env(CLOCK_INSERTION_LIMIT) ne ""} {
  set insertion_target $::env(CLOCK_INSERTION_LIMIT)
  if {![string is double -strict $insertion_target]} {
    error "insertion limit $insertion_target is not a number"
  }
}
set arrival_target 0.6
# An earlier stage is judged on tighter limits, which leave room for what the route adds (the flow's global route
# stage check; the plan's Insertion budget gives them and their source).
foreach {name variable} {CLOCK_SKEW_LIMIT skew_target CLOCK_ARRIVAL_LIMIT arrival_target} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![string is double -strict $::env($name)]} {
      error "$name $::env($name) is not a number"
    }
    set $variable $::env($name)
  }
}
set pixel_pin_count 51
set failures {}

# Corner
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
switch $corner {
  ss_100C_1v60 { read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib }
  ff_n40C_1v95 { read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib }
  default { error "unknown corner $corner" }
}
# The macros have a typical view only, which the SDC derates.
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $sram_libs/${sram}_TT_1p8V_25C.lib
}

# Design and parasitics
read_db $database
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  # Read as sign-off reads its SPEF (flow/parasitics.tcl): with the slash a part of the flat names
  source flow/parasitics.tcl
  plain_names
  read_flat_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_routing"} {
  # The global route's guides are kept in the database and give the wires of every routed net.
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} elseif {![info exists ::env(CLOCK_PARASITICS)] || $::env(CLOCK_PARASITICS) in {"" placement}} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  error "unknown parasitics $::env(CLOCK_PARASITICS)"
}

# Constraints
# The SDC is read as before the tree, so its port delays count from the clock edge rather than from a register's
# clock pin. In shift mode an input delay referred to a clock pin on scan_en, which also opens the clock gates, makes
# OpenSTA's search from the registers run without end. Paths between registers are judged here, and the pixel
# outputs, whose delays refer to clk_pair_out itself and not to a register.
read_sdc constraints/dcu_$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_flat_spef $::env(CLOCK_SPEF)
}

# Tree of each clock net
# A sink belongs to the tree of the root that it traces back to through buffers, inverters and clock gates. The video
# trees start at their clock gates and clk_ring's at its test mux. The depth counts the buffers and inverters on the
# way, so a sink of depth 0 hangs on its root without a tree.
set block [ord::get_db_block]
set trees [dict create]
foreach {domain root output} {clk_fetch u_fetch_gate GCLK clk_pair u_pair_gate GCLK clk_quad u_quad_gate GCLK
                              clk_ring u_ring_mux X} {
  set inst [$block findInst u_clocks/$root/u_cell]
  if {$inst eq "NULL" || [$inst findITerm $output] eq "NULL" || [[$inst findITerm $output] getNet] eq "NULL"} {
    error "no clock root u_clocks/$root/u_cell/$output for $domain"
  }
  dict set trees [[[$inst findITerm $output] getNet] getName] [list $domain 0]
}
foreach port {clk_fetch clk_ring} {
  dict set trees [[[$block findBTerm $port] getNet] getName] [list pin 0]
}

proc tree_of {net} {
  global trees
  set name [$net getName]
  if {[dict exists $trees $name]} {
    return [dict get $trees $name]
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "clock net $name has no driver"
  }
  set master [[$driver getMaster] getName]
  if {[regexp {__s?dlclkp} $master]} {
    set found [tree_of [[$driver findITerm CLK] getNet]]
  } else {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      error "clock net $name is driven by [$driver getName] ($master), which is neither a buffer nor a clock gate"
    }
    lassign [tree_of [lindex $inputs 0]] tree depth
    set found [list $tree [expr {$depth + 1}]]
  }
  dict set trees $name $found
  return $found
}

# Sinks
# Every register and macro clock pin counts, the forwarded-clock flop among the clk_fetch sinks. The arrivals of the
# generated clocks include their source latency, so every insertion is measured from the clock pin.
set domains {clk_fetch clk_pair clk_quad clk_ring}
foreach domain $domains {
  set sinks($domain) {}
  set capture_cells($domain) [dict create]
}
set arrival_late [dict create]
set arrival_early [dict create]
set unbuffered 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  lassign [tree_of [[sta::sta_to_db_pin $pin] getNet]] domain depth
  if {$domain eq "pin"} {
    lappend failures "$name is clocked from a clock pin ahead of the trees"
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    lappend failures "no clock arrival at $name"
    continue
  }
  if {$depth == 0} {
    incr unbuffered
  }
  dict set arrival_late $name $late
  dict set arrival_early $name $early
  dict set domain_of $name $domain
  lappend sinks($domain) $pin
  set cell [get_cells -of_objects $pin]
  dict set capture_cells($domain) [get_full_name $cell] $cell
}
if {$unbuffered} {
  lappend failures "$unbuffered sinks hang on a clock root without a clock tree"
}

# Parasitics of the clock nets
# A net that the SPEF leaves out is timed as an ideal wire, so a tree with an unextracted net looks early and the
# report would pass on it: in run r35's scratch route, 13 clock nets that the detailed route had left without wires
# were missing from the extraction, and clk_pair's skew read 1.026 ns on it. With extracted parasitics every net of
# the trees must therefore be in the SPEF.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated [dict create]
  foreach line [split $annotation \n] {
    dict set unannotated [string trim $line] 1
  }
  set missing {}
  dict for {name tree} $trees {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]
          && [dict exists $unannotated [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
        lappend missing $name
      }
    }
  }
  if {[llength $missing]} {
    lappend failures "[llength $missing] clock nets have no parasitics in $::env(CLOCK_SPEF), among them\
                      [lrange [lsort $missing] 0 9]"
  }
}

# Skew and insertion per domain
# Skew is the spread of arrivals within one analysis, late against late and early against early, because the 5%
# derate between them is already paid in every slack. The forwarded-clock flop counts for insertion but not for skew:
# it generates clk_pair_out, takes data only from the gate enables, and its branch is left early on purpose, because
# the pixel pins' hold is checked against the clock that it launches.
puts "\nclock report, mode $mode, corner $corner, parasitics $parasitics"
puts "database $database"
puts [format "limits: insertion %.2f ns, skew %.2f ns, arrival difference %.2f ns\n" $insertion_target $skew_target \
        $arrival_target]
puts [format "%-10s %6s %13s %8s  %s" domain sinks insertion_ns skew_ns result]
set rows {}
foreach domain $domains {
  if {![llength $sinks($domain)]} {
    lappend failures "no sinks in $domain"
    continue
  }
  set lates [lmap pin $sinks($domain) {dict get $arrival_late [get_full_name $pin]}]
  set insertion [tcl::mathfunc::max {*}$lates]
  set registers [lmap pin $sinks($domain) {
    expr {[string match u_clocks/forward_clock* [get_full_name $pin]] ? [continue] : $pin}
  }]
  set lates [lmap pin $registers {dict get $arrival_late [get_full_name $pin]}]
  set earlies [lmap pin $registers {dict get $arrival_early [get_full_name $pin]}]
  set skew [expr {max([tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates],
                      [tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies])}]
  set result ok
  if {$insertion > $insertion_target || $skew > $skew_target} {
    set result MISS
    lappend failures [format "%s: insertion %.3f ns, skew %.3f ns" $domain $insertion $skew]
  }
  puts [format "%-10s %6d %13.3f %8.3f  %s" $domain [llength $sinks($domain)] $insertion $skew $result]
  lappend rows [list domain $mode $corner $domain [llength $sinks($domain)] $insertion $skew $result]
}

# Paths between the video trees
# In shift mode every tree carries clk_fetch, so paths are chosen by their registers rather than by clock name.
# OpenSTA frees the path ends of one search at the next, so each is turned into its endpoint, capturing clock pin and
# slack right away.
proc path_ends {launch capture delay} {
  global sinks capture_cells domain_of
  set ends {}
  foreach path_end [find_timing_paths -from $sinks($launch) -to [dict values $capture_cells($capture)] \
                      -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set clock_path [$path_end target_clk_path]
    if {$clock_path eq "NULL"} {
      continue
    }
    set clock_pin [get_full_name [$clock_path pin]]
    if {[dict exists $domain_of $clock_pin] && [dict get $domain_of $clock_pin] eq $capture} {
      lappend ends [list [$path_end pin] $clock_pin [sta::time_sta_ui [$path_end slack]]]
    }
  }
  return $ends
}

set empty [dict create]
puts ""
puts [format "%-10s %-10s %9s %16s %15s %14s  %s" launch capture endpoints arrival_diff_ns setup_slack_ns \
        hold_slack_ns result]
foreach {launch capture} {clk_fetch clk_pair clk_pair clk_fetch clk_fetch clk_quad clk_quad clk_fetch
                          clk_pair clk_quad clk_quad clk_pair} {
  set setup_ends [path_ends $launch $capture max]
  set hold_ends [path_ends $launch $capture min]
  # A direction without paths is shown as none, and a pair without paths either way fails, since every pair of
  # video clocks has crossings.
  if {![llength $setup_ends] && ![llength $hold_ends]} {
    dict set empty $launch,$capture 1
    if {[dict exists $empty $capture,$launch]} {
      lappend failures "no timed path between $launch and $capture"
    }
    puts [format "%-10s %-10s %9d %16s %15s %14s  %s" $launch $capture 0 - - - none]
    lappend rows [list pair $mode $corner $launch $capture 0 - - - none]
    continue
  }
  if {![llength $setup_ends] || ![llength $hold_ends]} {
    lappend failures "$launch to $capture has [llength $setup_ends] setup and [llength $hold_ends] hold endpoints"
    puts [format "%-10s %-10s %9d %16s %15s %14s  %s" $launch $capture [llength $setup_ends] - - - MISS]
    lappend rows [list pair $mode $corner $launch $capture [llength $setup_ends] - - - MISS]
    continue
  }
  set setup_slack [tcl::mathfunc::min {*}[lmap path_end $setup_ends {lindex $path_end 2}]]
  set hold_slack [tcl::mathfunc::min {*}[lmap path_end $hold_ends {lindex $path_end 2}]]

  # The arrival difference is taken over every launching register in the fan-in of each capturing register, not
  # only over the worst path to it.
  set difference 0.0
  set signed 0.0
  foreach path_end $setup_ends {
    lassign $path_end endpoint capture_pin
    foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
      set launch_pin [get_full_name $start]
      if {![dict exists $domain_of $launch_pin] || [dict get $domain_of $launch_pin] ne $launch} {
        continue
      }
      foreach arrivals [list $arrival_late $arrival_early] {
        set delta [expr {[dict get $arrivals $capture_pin] - [dict get $arrivals $launch_pin]}]
        if {abs($delta) > $difference} {
          set difference [expr {abs($delta)}]
          set signed $delta
        }
      }
    }
  }

  set result ok
  if {$difference > $arrival_target || $setup_slack < 0 || $hold_slack < 0} {
    set result MISS
    lappend failures [format "%s to %s: arrival difference %.3f ns, setup slack %.3f ns, hold slack %.3f ns" \
                        $launch $capture $signed $setup_slack $hold_slack]
  }
  puts [format "%-10s %-10s %9d %16.3f %15.3f %14.3f  %s" $launch $capture [llength $setup_ends] $signed \
          $setup_slack $hold_slack $result]
  lappend rows [list pair $mode $corner $launch $capture [llength $setup_ends] $signed $setup_slack $hold_slack \
                  $result]
}

# Pixel pins
# In func the pixel outputs are timed against clk_pair_out at its pin. That clock runs through the forwarded-clock
# flop, so the common clock path ends at the pin trunk and their hold depends on the clk_fetch and clk_pair trees at
# the east edge. Every one of the 51 pins must have a hold check, and none may be negative.
if {$mode eq "func"} {
  set pixel_ports [get_ports -quiet pix_*]
  set pixel_slacks [dict create]
  if {[llength $pixel_ports]} {
    foreach path_end [find_timing_paths -to $pixel_ports -path_delay min -group_path_count 1000 \
                        -endpoint_path_count 1] {
      dict set pixel_slacks [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
    }
  }
  set result ok
  set worst -
  set worst_port -
  set negative 0
  if {[llength $pixel_ports] != $pixel_pin_count} {
    lappend failures "found [llength $pixel_ports] pixel ports pix_*, expected $pixel_pin_count"
    set result MISS
  }
  if {[dict size $pixel_slacks] != [llength $pixel_ports]} {
    lappend failures "[expr {[llength $pixel_ports] - [dict size $pixel_slacks]}] of [llength $pixel_ports] pixel\
                      pins have no hold check"
    set result MISS
  }
  dict for {port slack} $pixel_slacks {
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
      set worst_port $port
    }
    if {$slack < 0} {
      incr negative
    }
  }
  if {$negative} {
    set result MISS
    lappend failures [format "pixel pins: hold slack %.3f ns at %s, %d of %d pins negative" $worst $worst_port \
                        $negative [dict size $pixel_slacks]]
  }
  puts ""
  puts [format "%-12s %6s %6s %14s %-14s %9s  %s" outputs ports timed hold_slack_ns worst_port negative result]
  puts [format "%-12s %6d %6d %14s %-14s %9d  %s" pix_* [llength $pixel_ports] [dict size $pixel_slacks] \
          [expr {$worst eq "-" ? "-" : [format %.3f $worst]}] $worst_port $negative $result]
  lappend rows [list pins $mode $corner [llength $pixel_ports] [dict size $pixel_slacks] $worst $worst_port \
                  $negative $result]
}

# Rows for the summary
if {[info exists ::env(CLOCK_ROWS)]} {
  set rows_file [open $::env(CLOCK_ROWS) w]
  foreach row $rows {
    puts $rows_file [join $row "\t"]
  }
  close $rows_file
}

puts ""
foreach failure $failures {
  puts "MISS $failure"
}
if {[llength $failures]} {
  puts "clock report: [llength $failures] misses in mode $mode at $corner"
  exit 1
}
puts "clock report: every target met in mode $mode at $corner"
exit 0
