# dcu functional mode

source /opt/signoff/sdc.tcl

set fetch_period 11.337
set pair_period [expr {2 * $fetch_period}]
set ring_period 40.0

# clk_fetch
create_clock -name clk_fetch -period $fetch_period [get_ports clk_fetch]
set_clock_uncertainty -setup 0.341 [get_clocks clk_fetch]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fetch]

# clk_pair
# The clk_pair gate passes every second clk_fetch pulse, so the clock is high for half a clk_fetch period and rises
# with clk_fetch edges 1, 5, 9 and so on. No register or latch uses its falling edge.
create_generated_clock -name clk_pair -source [get_ports clk_fetch] -edges {1 2 5} \
  [get_pins u_clocks/u_pair_gate/u_cell/GCLK]
set_clock_uncertainty -setup 0.681 [get_clocks clk_pair]
set_clock_uncertainty -hold 0.050 [get_clocks clk_pair]

# clk_quad
# Every fourth clk_fetch pulse, on edges where the clk_pair gate is open too.
create_generated_clock -name clk_quad -source [get_ports clk_fetch] -edges {1 2 9} \
  [get_pins u_clocks/u_quad_gate/u_cell/GCLK]
set_clock_uncertainty -setup 1.361 [get_clocks clk_quad]
set_clock_uncertainty -hold 0.050 [get_clocks clk_quad]

# clk_pair_out
# The pixel clock forwarded to the LVDS transmitter. A flop on the clk_fetch tree, loaded from the clk_pair gate's
# enable, rises at every clk_pair edge and falls one clk_fetch edge later. The pixel outputs are timed against it at
# the pin, and its latency comes out of the transmitter's budget.
set forward_clock_pin [get_pins -filter "direction == input" u_clocks/forward_clock*/CLK]
create_generated_clock -name clk_pair_out -source $forward_clock_pin -master_clock clk_fetch -divide_by 2 \
  [get_ports clk_pair_out]
set_clock_uncertainty -setup 0.681 [get_clocks clk_pair_out]
set_clock_uncertainty -hold 0.050 [get_clocks clk_pair_out]

# clk_ring
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 1.200 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.050 [get_clocks clk_ring]

# Mode
# The gates follow their enables, the ring mux passes clk_ring and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# The case analysis already blocks the muxes' test inputs for timing, but clk_fetch still reached the ring
# registers in the timer's clock network and check_setup saw two clocks there. Cut those arcs by name as well, on the
# forward mux too, whose test input is a clk_fetch leaf.
set_disable_timing -from A1 -to X [get_cells {u_clocks/u_ring_mux/u_cell u_clocks/u_forward_mux/u_cell}]
# Scan shift is off, so scan flops take their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Ports and derates
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays get 10% either way and their setup and hold
# times 10% more.
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
  set_timing_derate -cell_check -late 1.10 [get_lib_cells */$sram]
}

# Slew
# The SRAM views limit address and mask pins to 0.04 ns, which no cell of the kit meets. The flow reads a copy of
# the views without that limit, and this design-wide limit holds those pins along with every other.
set_max_transition 0.750 [current_design]

# clk_fetch: AXI4 read master (north)
set fetch_outside [at_mean_arrival clk_fetch]
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$fetch_outside -max 7.400 $axi_inputs
set_input_delay {*}$fetch_outside -min 0.000 $axi_inputs
set_output_delay {*}$fetch_outside -max 7.400 $axi_outputs
set_output_delay {*}$fetch_outside -min 0.000 $axi_outputs

set scan_budget [expr {0.40 * $fetch_period}]
set_output_delay {*}$fetch_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$fetch_outside -min 0.000 [get_ports scan_out*]

# clk_pair: faults (west)
set pair_outside [at_mean_arrival clk_pair]
set_output_delay {*}$pair_outside -max [expr {0.50 * $pair_period}] [get_ports fault_*]
set_output_delay {*}$pair_outside -min 0.000 [get_ports fault_*]

# clk_pair_out: pixel pair, DE and syncs (east), timed at the forwarded clock's pin
set_output_delay -clock clk_pair_out -max [expr {0.45 * $pair_period}] [get_ports pix_*]
set_output_delay -clock clk_pair_out -min 0.000 [get_ports pix_*]

# clk_ring: register ring (west)
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.000 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.000 [get_ports ring_out_*]

# Scan ports (south)
# Each scan input is timed against the clock of the chain that it feeds, so that no scan input path crosses between
# clk_ring and the video clocks. A scan input that feeds no register yet (before the scan stitch) counts on clk_fetch.
set scan_budget [expr {0.40 * $fetch_period}]
set_input_delay {*}$fetch_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$fetch_outside -min 0.000 [get_ports scan_en]
foreach port [get_ports scan_in*] {
  set chain_clock clk_fetch
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set clock_pin [[$pin instance] find_pin CLK]
    if {$clock_pin ne "NULL" && [lsearch -exact [get_property $clock_pin clocks] [get_clocks clk_ring]] >= 0} {
      set chain_clock clk_ring
    }
  }
  if {$chain_clock eq "clk_ring"} {
    set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $port
    set_input_delay {*}$ring_outside -min 0.000 $port
  } else {
    set_input_delay {*}$fetch_outside -max $scan_budget $port
    set_input_delay {*}$fetch_outside -min 0.000 $port
  }
}

# Crossings and asynchronous inputs
set video_clocks [get_clocks {clk_fetch clk_pair clk_quad}]

# clk_ring is asynchronous to the video clocks. Every crossing carries held data qualified by a two-flop
# synchronized toggle, so its setup is bounded to one fetch period and hold is not checked. The bound also covers
# the scan_out ports of the two clk_ring chains, timed against clk_fetch, which carry chain data only in scan shift.
set_max_delay 11.300 -ignore_clock_latency -from [get_clocks clk_ring] -to $video_clocks
set_false_path -hold -from [get_clocks clk_ring] -to $video_clocks

# The same bound and reason hold for status and toggles from the video clocks into clk_ring.
set_max_delay 11.300 -ignore_clock_latency -from $video_clocks -to [get_clocks clk_ring]
set_false_path -hold -from $video_clocks -to [get_clocks clk_ring]

# Both resets are asserted asynchronously and released through two-flop synchronizers, so their paths are bounded
# like a crossing and get no hold check.
set_input_delay -clock clk_fetch 0.000 [get_ports rst_video_n]
set_input_delay -clock clk_ring 0.000 [get_ports rst_ring_n]
set_max_delay 11.300 -ignore_clock_latency -from [get_ports {rst_video_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_video_n rst_ring_n}]
