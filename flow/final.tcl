# Final database with its DEF and netlist

global_connect
check_macros
check_supplies
check_legal

set results $::env(RESULTS_DIR)
set block [ord::get_db_block]

# Net names
# A net may not share its name with an instance: Verilog keeps both in one name space, and a SPEF reader takes the
# net's internal nodes for the instance's pins and drops them. The clock tree stage gives each leaf padding buffer
# and its output net one name (branch_padding_N), which in run r11 stopped sign-off's reading of the final netlist
# and cost those nets their parasitics in every extracted SPEF. Such nets get a suffix here, ahead of the DEF, the
# netlist and every extraction of the final database.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  for {set count 1} {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {incr count} {
    set new ${name}_net$count
  }
  $net rename $new
  incr renamed
}
utl::report "$renamed nets renamed apart from the instances of the same name"

# Routing obstructions would stream as blockage shapes, and nothing routes after this stage.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

write_def $results/6_final.def

# Netlist
# Fill and tap cells have no function and stay out of it. Antenna diodes stay in, since LVS sees them.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/6_final.v
