# Bad netlist for scripts/gate_enable_paths.py: a pixel output flop fed straight from the enable counter

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set counter ""
set data_flop ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$counter eq "" && [string match u_clocks/gate_count* $name]} {
    set counter $inst
  }
  if {$data_flop eq "" && [string match u_pixel_out/* $name]
      && [regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]]} {
    set data_flop $inst
  }
}
if {$counter eq "" || $data_flop eq ""} {
  utl::error FLW 901 "no u_clocks/gate_count* flop or no u_pixel_out flop in $::env(GOOD_DB)"
}

set data_pin [$data_flop findITerm D]
$data_pin disconnect
$data_pin connect [[$counter findITerm Q] getNet]
utl::report "gate_enable_bad: [$data_flop getName]/D fed from [$counter getName]"

write_db $::env(BAD_DB)
