# Global placement

check_macros
check_supplies

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# R data registers, fixed beside their ports and macro pins for the placer
source $::env(FLOW_DIR)/data_paths.tcl
set data_registers [data_paths::place_registers [get_ports m_axi_rdata*]]

# Pin channel beside the translation macro
# The translation macro's port 0 pins (its write data, read data and most of its address) face south, onto a band 163
# um high above plane 1's west macro, whose read port faces north onto the same band; plane 1's write data reaches
# the south edge of that row through the channel east of it. In the global route of r30's placement (run r33's
# record) the overflow that the router took 23 iterations to clear, and during which it dropped the wide rule from
# nine clock trunk nets, lay in that band and at its mouth, where the walker's cells sat at 12% and 27% density. A
# partial blockage there, at 25%, keeps the placer's cells down to a few percent and leaves the band to the wires. It is
# made soft after global placement, since legalization treats a partial blockage as a hard one.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set translation [[$block findInst u_tlb/u_sram/u_macro] getBBox]
set west_plane1 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_fifo1/* [$inst getName]]} {
    set box [$inst getBBox]
    if {$west_plane1 eq "" || [$box xMin] < [$west_plane1 xMin]} {
      set west_plane1 $box
    }
  }
}
if {$west_plane1 eq "" || [$west_plane1 yMax] >= [$translation yMin]} {
  utl::error FLW 31 "no band between the translation macro and plane 1's west macro"
}
set pin_channel [odb::dbBlockage_create $block [$translation xMin] [$west_plane1 yMax] \
  [expr {[$translation xMax] + 70 * $units}] [$translation yMin]]
$pin_channel setMaxDensity 25.0
utl::report [format "partial blockage at 25%% over %.1f %.1f %.1f %.1f um" [expr {[$translation xMin] / double($units)}] \
  [expr {[$west_plane1 yMax] / double($units)}] [expr {[$translation xMax] / double($units) + 70}] \
  [expr {[$translation yMin] / double($units)}]]

# The band on the translation macro's north side, up to plane 0's west macro, is the same: the macro's read port
# (port 1's read data) faces north onto it, and plane 0's west macro's read port faces south onto it. With the bands
# below in place, a three-iteration probe of the global route on the placed block still found 15 of its 36 gcells
# of overflow there (run r33's record).
set west_plane0 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_fifo0/* [$inst getName]]} {
    set box [$inst getBBox]
    if {$west_plane0 eq "" || [$box xMin] < [$west_plane0 xMin]} {
      set west_plane0 $box
    }
  }
}
if {$west_plane0 eq "" || [$west_plane0 yMin] <= [$translation yMax]} {
  utl::error FLW 32 "no band between the translation macro and plane 0's west macro"
}
set north_channel [odb::dbBlockage_create $block [$translation xMin] [$translation yMax] \
  [expr {[$translation xMax] + 70 * $units}] [$west_plane0 yMin]]
$north_channel setMaxDensity 25.0

# Pin bands of the FIFO macros
# Each FIFO macro's read port faces the middle band (plane 1's north edge, plane 0's south edge), and the router cells
# at those edges hold one track or a few. With the pin channel clear, the overflow left after three iterations of the
# global route lay at those edges (28 gcells), and while the router cleared it after the antenna rounds it dropped the
# wide rule from a clock trunk net that ran 100 um above plane 1's third macro, where the cells stood at 49% (run
# r33's record). So the 100 um band along each of those edges is held to 25% as well.
set pin_bands [list $pin_channel $north_channel]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_fifo* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[string match u_fifo1/* [$inst getName]]} {
    set band [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + 100 * $units}]]
  } else {
    set band [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - 100 * $units}] [$box xMax] [$box yMin]]
  }
  $band setMaxDensity 25.0
  lappend pin_bands $band
}
utl::report "[expr {[llength $pin_bands] - 2}] pin bands at 25% along the FIFO macros' read ports"

# The target density stays near the floorplan's utilization, so that logic spreads over the free core instead of
# packing beside the macros. It is raised only where the scan flops have pushed utilization past it.
set utilization [dict get [design_utilization] utilization_pct]
set density [expr {max($::env(PLACE_DENSITY), $utilization / 100.0 + 0.05)}]
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven -skip_io
foreach band $pin_bands {
  $band setSoft
}

# Cells are legalized here already, so that the scan stitch and the checks after this stage see them on rows and
# out of the macro halos.
foreach inst $data_registers {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_legal

estimate_parasitics -placement
check_constraints
report_clock_slack slow $::env(REPORTS_DIR)/3_1_global_place_slack.rpt
