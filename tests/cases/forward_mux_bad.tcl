# Bad forwarded clock for scripts/scan_shift.py: the select of the clock mux that drives clk_pair_out is tied low, so
# the port carries the functional clk_pair_out in test mode instead of the scan clock

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Back from the port through buffers to the mux
set net [[$block findBTerm clk_pair_out] getNet]
set mux ""
while {$mux eq ""} {
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    error "forward_mux_bad: net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match "sky130_fd_sc_hd__mux2_*" $master]} {
    set mux $inst
  } elseif {[regexp {^sky130_fd_sc_hd__(clk)?buf_} $master]} {
    set net [[$inst findITerm A] getNet]
  } else {
    error "forward_mux_bad: [$inst getName] ($master) between clk_pair_out and its mux"
  }
}

# Select tied low
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] forward_select_tie]
set low [odb::dbNet_create $block forward_select_low]
[$tie findITerm LO] connect $low
set select [$mux findITerm S]
$mux setDoNotTouch 0
[$select getNet] setDoNotTouch 0
$select disconnect
$select connect $low
utl::report "forward_mux_bad: select of [$mux getName] tied low"

write_db $::env(BAD_DB)
