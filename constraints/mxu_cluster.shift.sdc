# ==============================================================================
# mxu_cluster.shift.sdc  -  cluster constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set core_period 10000
set apb_period  10000
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period  [get_ports apb_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode holds scan enable and test mode on, which opens every clock gate
# through its test enable and drives both resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------
# Every port in shift takes 30% of its clock's period.
source /opt/signoff/sdc.tcl
set core_side  [at_mean_arrival clk]
set core_share [expr {0.3 * $core_period}]

set core_in  [get_ports {act_valid act_data* wgt_valid wgt_data* wgt_tile* wgt_mem* wgt_addr*
                         res_ready rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2]
                         scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {act_ready wgt_ready res_valid res_data* res_last scan_out[0] scan_out[1]
                         scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_side -max $core_share $core_in
set_input_delay  {*}$core_side -min 0           $core_in
set_output_delay {*}$core_side -max $core_share $core_out
set_output_delay {*}$core_side -min 0           $core_out

# ------------------------------------------------------------------------------
# APB clock interfaces
# ------------------------------------------------------------------------------
set apb_side  [at_mean_arrival apb_clk]
set apb_share [expr {0.3 * $apb_period}]

set apb_in  [get_ports {apb_rst_n apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in[8]}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[8]}]
set_input_delay  {*}$apb_side -max $apb_share $apb_in
set_input_delay  {*}$apb_side -min 0          $apb_in
set_output_delay {*}$apb_side -max $apb_share $apb_out
set_output_delay {*}$apb_side -min 0          $apb_out

# ------------------------------------------------------------------------------
# Crossings between clk and apb_clk
# ------------------------------------------------------------------------------
# The functional bounds hold in shift too: no chain mixes the two clocks, and
# the paths between them are the same synchronizers and holding registers.
# Each gets 1300 ps, two core periods of the functional mode less the skew
# allowance, and hold between the clocks is cut.
set crossing 1300

# Request and reset-release echo into the core's synchronizers
set core_syncs [get_pins {*u_sync_req*meta_q*/D *u_sync_ready_echo*meta_q*/D}]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks apb_clk] -to $core_syncs
set_false_path -hold -from [get_clocks apb_clk] -to $core_syncs

# Address, write flag and data held by the APB side for the core
set apb_holding [get_pins {*u_apb*addr_q*/CLK *u_apb*write_q*/CLK *u_apb*wdata_q*/CLK}]
set_max_delay $crossing -ignore_clock_latency -from $apb_holding -to [get_clocks clk]
set_false_path -hold -from $apb_holding -to [get_clocks clk]

# Acknowledge and core-ready into the APB side's synchronizers
set apb_syncs [get_pins {*u_sync_ack*meta_q*/D *u_sync_core_ready*meta_q*/D}]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks clk] -to $apb_syncs
set_false_path -hold -from [get_clocks clk] -to $apb_syncs

# Read data and error held by the core for the APB side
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

# The memories have a typical view only and take 10%, wherever their own
# views are loaded.
set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $memories]} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late  1.10 -cell_delay $memories
}
