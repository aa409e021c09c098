# ==============================================================================
# mxu_tile.shift.sdc  -  tile constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode holds scan enable and test mode on, which also opens every clock
# gate through its test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set share   [expr {$period / 2}]
set test    [expr {$period * 0.3}]

# Scan chain ends
set_input_delay  {*}$outside -max $test [get_ports scan_in*]
set_input_delay  {*}$outside -min 0     [get_ports scan_in*]
set_output_delay {*}$outside -max $test [get_ports scan_out*]
set_output_delay {*}$outside -min 0     [get_ports scan_out*]

# Broadcast
set broadcast [get_ports bc_*]
set_input_delay {*}$outside -max $share $broadcast
set_input_delay {*}$outside -min 0      $broadcast

# Weight load
set weights_in [get_ports wl_* -filter "direction == input"]
set_input_delay  {*}$outside -max $share $weights_in
set_input_delay  {*}$outside -min 0      $weights_in
set_output_delay {*}$outside -max $share [get_ports wl_credit]
set_output_delay {*}$outside -min 0      [get_ports wl_credit]

# Results
set_input_delay  {*}$outside -max $share [get_ports rs_*  -filter "direction == input"]
set_input_delay  {*}$outside -min 0      [get_ports rs_*  -filter "direction == input"]
set_output_delay {*}$outside -max $share [get_ports rs_*  -filter "direction == output"]
set_output_delay {*}$outside -min 0      [get_ports rs_*  -filter "direction == output"]

# Settings, wake and reset
set settings [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -max $share $settings
set_input_delay {*}$outside -min 0      $settings

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have a typical view only, so they take 10%.
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories
