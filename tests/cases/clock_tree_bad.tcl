# Bad clock tree for scripts/clock_report.tcl: eight delay cells put ahead of one walker flop of clk_quad and eight
# ahead of the forwarded-clock flop, which makes clk_pair_out late and the pixel pins' hold negative

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]

proc delay_clock {flop label} {
  global block delay_master
  set clock_pin [$flop findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  for {set index 0} {$index < 8} {incr index} {
    set cell [odb::dbInst_create $block $delay_master "clock_delay_${label}_$index"]
    $cell setLocation {*}[$flop getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_delay_${label}_net_$index"]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
  }
  $clock_pin connect $net
  utl::report "clock_tree_bad: [$flop getName] delayed by eight clkdlybuf4s50_1"
}

set walker ""
set forward ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$walker eq "" && [string match u_walker/* $name]
      && [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    set walker $inst
  }
  if {[string match u_clocks/forward_clock* $name]} {
    set forward $inst
  }
}
if {$walker eq "" || $forward eq ""} {
  utl::error FLW 902 "no walker scan flop or no forwarded-clock flop in $::env(GOOD_DB)"
}

delay_clock $walker bad
# The clock tree stage marks the forwarded-clock flop dont_touch.
$forward setDoNotTouch 0
delay_clock $forward forward
global_connect

write_db $::env(BAD_DB)
