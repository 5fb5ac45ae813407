# dcu scan mode (shift and capture)

source /opt/signoff/sdc.tcl

set shift_period 40.0

# clk_fetch
create_clock -name clk_fetch -period $shift_period [get_ports clk_fetch]
set_clock_uncertainty -setup 1.200 [get_clocks clk_fetch]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fetch]

# clk_pair_out
# The forward mux passes the forwarded-clock flop's own clk_fetch leaf here, so the pin is a clock and carries no
# output delay.
create_generated_clock -name clk_pair_out -source [get_pins u_clocks/u_forward_mux/u_cell/A1] -master_clock clk_fetch \
  -divide_by 1 [get_ports clk_pair_out]
set_clock_uncertainty -setup 1.200 [get_clocks clk_pair_out]
set_clock_uncertainty -hold 0.050 [get_clocks clk_pair_out]

# Mode
# Every clock gate is open through its test enable, the ring mux and the forward mux pass the clk_fetch pin and the
# reset synchronizers are bypassed, so all four trees and both reset pins belong to clk_fetch here. scan_en stays
# free so that shift and capture paths, the clk_ring crossings among them, are both timed for setup and hold.
set_case_analysis 1 [get_ports test_mode]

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

# clk_fetch: every port
set shift_outside [at_mean_arrival clk_fetch]
set shift_budget [expr {0.40 * $shift_period}]
set shift_inputs [get_ports -filter "direction == input" *]
set shift_inputs [lsearch -all -inline -not -exact $shift_inputs [get_ports clk_fetch]]
set_input_delay {*}$shift_outside -max $shift_budget $shift_inputs
set_input_delay {*}$shift_outside -min 0.000 $shift_inputs
set shift_outputs [lsearch -all -inline -not -exact [all_outputs] [get_ports clk_pair_out]]
set_output_delay {*}$shift_outside -max $shift_budget $shift_outputs
set_output_delay {*}$shift_outside -min 0.000 $shift_outputs
