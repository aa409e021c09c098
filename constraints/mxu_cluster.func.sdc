# ==============================================================================
# mxu_cluster.func.sdc  -  cluster constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set core_period 666.67
set apb_period  10000
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period  [get_ports apb_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode holds scan shift and test mode off, so every clock gate
# follows its enable and both reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]

# Activations, from the router next to the notch
set act_in  [get_ports {act_valid act_data*}]
set act_out [get_ports act_ready]
set_input_delay  {*}$core_side -max 265 $act_in
set_input_delay  {*}$core_side -min 0   $act_in
set_output_delay {*}$core_side -max 265 $act_out
set_output_delay {*}$core_side -min 0   $act_out

# Weight loads, from the memory fabric across the die
set weights_in  [get_ports {wgt_valid wgt_data* wgt_tile* wgt_mem* wgt_addr*}]
set weights_out [get_ports wgt_ready]
set_input_delay  {*}$core_side -max 365 $weights_in
set_input_delay  {*}$core_side -min 0   $weights_in
set_output_delay {*}$core_side -max 365 $weights_out
set_output_delay {*}$core_side -min 0   $weights_out

# Results, to the router next to the notch
set results_in  [get_ports res_ready]
set results_out [get_ports {res_valid res_data* res_last}]
set_input_delay  {*}$core_side -max 265 $results_in
set_input_delay  {*}$core_side -min 0   $results_in
set_output_delay {*}$core_side -max 265 $results_out
set_output_delay {*}$core_side -min 0   $results_out

# Reset, test pins and chains 0 to 7, at 30% of the period
set core_share [expr {0.3 * $core_period}]
set core_misc_in  [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                              scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_misc_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_side -max $core_share $core_misc_in
set_input_delay  {*}$core_side -min 0           $core_misc_in
set_output_delay {*}$core_side -max $core_share $core_misc_out
set_output_delay {*}$core_side -min 0           $core_misc_out

# ------------------------------------------------------------------------------
# APB clock interfaces
# ------------------------------------------------------------------------------
set apb_side [at_mean_arrival apb_clk]

# APB port and its reset
set apb_in  [get_ports {apb_rst_n apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_side -max 4000 $apb_in
set_input_delay  {*}$apb_side -min 0    $apb_in
set_output_delay {*}$apb_side -max 4000 $apb_out
set_output_delay {*}$apb_side -min 0    $apb_out

# Chain 8, which holds the APB clock's flops alone
set apb_share [expr {0.3 * $apb_period}]
set_input_delay  {*}$apb_side -max $apb_share [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_side -min 0          [get_ports {scan_in[8]}]
set_output_delay {*}$apb_side -max $apb_share [get_ports {scan_out[8]}]
set_output_delay {*}$apb_side -min 0          [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------------
# Crossings between clk and apb_clk
# ------------------------------------------------------------------------------
# The two clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a register that waits for one. The receiving side reads
# held data no sooner than two of its own clock edges after the request or
# acknowledge that qualifies it reaches its synchronizer, which is 1333 ps in
# the core. Each path therefore gets 1300 ps, two core periods less an
# allowance for the clock skew between a synchronizer and the registers that
# it qualifies. Hold between the two clocks has no meaning and is cut.
set crossing 1300

# Request and reset-release echo into the core's synchronizers
set core_syncs [get_pins {*u_sync_req*meta_q*/D *u_sync_ready_echo*meta_q*/D}]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks apb_clk] -to $core_syncs
set_false_path -hold -from [get_clocks apb_clk] -to $core_syncs

# Address, write flag and data that the APB side holds while its request is
# high; the core reads them only after its request synchronizer has seen it.
set apb_holding [get_pins {*u_apb*addr_q*/CLK *u_apb*write_q*/CLK *u_apb*wdata_q*/CLK}]
set_max_delay $crossing -ignore_clock_latency -from $apb_holding -to [get_clocks clk]
set_false_path -hold -from $apb_holding -to [get_clocks clk]

# Acknowledge and core-ready into the APB side's synchronizers
set apb_syncs [get_pins {*u_sync_ack*meta_q*/D *u_sync_core_ready*meta_q*/D}]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks clk] -to $apb_syncs
set_false_path -hold -from [get_clocks clk] -to $apb_syncs

# Read data and error that the core holds with its acknowledge; the APB side
# samples them only after its acknowledge synchronizer has seen it.
set core_holding [get_pins {*u_regs*rdata_q*/CLK *u_regs*error_q*/CLK}]
set_max_delay $crossing -ignore_clock_latency -from $core_holding -to [get_clocks apb_clk]
set_false_path -hold -from $core_holding -to [get_clocks apb_clk]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only and take 10%. At this level they sit
# inside the tiles' views, so the derate applies only where their own views
# are loaded.
set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $memories]} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late  1.10 -cell_delay $memories
}
