# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# The layout flow exports SCAN_ENABLE_FREE=1 and leaves scan_en free, so that it also times
# the shift paths and repairs their hold. Sign-off holds scan_en by case analysis in each mode.
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
    # functional mode: scan flops take their data input and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} else {
    # No mode times scan_en's setup against the 833 ps clock, because it is 0 in func and shift runs
    # at 10 ns, so the layout flow leaves its setup paths to the shift mode. At 833 ps its paths to the
    # far corner miss by about 100 ps, and repairing them would cost cells on paths that do not exist.
    set_false_path -setup -from [get_ports scan_en]
}

# environment
# The hand-off timing views are written without the driving cell, because a view counts it
# into every arc and the level above has its own drivers.
if {![info exists ::env(VIEW_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [get_ports {row_data[*] row_valid row_period_start}]
set_load 5 [get_ports {pl_ready hreadyout hresp hrdata[*] scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl

# payload and rows
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 350 [get_ports {pl_data[*] pl_valid}]
set_input_delay {*}$core -min 0 [get_ports {pl_data[*] pl_valid}]
set_output_delay {*}$core -max 350 [get_ports pl_ready]
set_output_delay {*}$core -min 0 [get_ports pl_ready]
set_output_delay {*}$core -max 500 [get_ports {row_data[*] row_valid row_period_start}]
set_output_delay {*}$core -min 0 [get_ports {row_data[*] row_valid row_period_start}]

# ahb-lite
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan ports
# chains 0 to 10 are clocked by clk and chain 11 by hclk
set core_scan [expr {0.4 * [get_property [get_clocks clk] period]}]
set fabric_scan [expr {0.4 * [get_property [get_clocks hclk] period]}]
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max $core_scan $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $fabric_scan [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max $fabric_scan [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[11]}]

# core reset
set_input_delay 0 -clock clk [get_ports rst_n]
# rst_n is asynchronous and only the first stage of the core reset synchronizer reads it,
# so its wire is bounded to one clk period instead of a timed path
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer resolves any arrival, so the asynchronous reset has no hold check
set_false_path -hold -from [get_ports rst_n]

# crossings between clk and hclk
# the clocks are asynchronous and every crossing ends in a synchronizer or in held handshake data,
# so each is bounded to one clk period without clock latency
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the same bound from the fabric to the core
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
