# lart functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode is off and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Neighbours' drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# On-chip variation; the SRAM macros have only a typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Translation requests and their ready
set request_inputs [get_ports {req0_valid req0_thread req0_arn* req0_tag* req1_valid req1_thread req1_arn* req1_tag*}]
set_input_delay {*}$core -max 500 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 550 [get_ports {req0_ready req1_ready}]
set_output_delay {*}$core -min 0 [get_ports {req0_ready req1_ready}]

# Access-register and control-register writes
set_input_delay {*}$core -max 660 [get_ports arw*]
set_input_delay {*}$core -min 0 [get_ports arw*]

# Results
set_output_delay {*}$core -max 550 [get_ports res*]
set_output_delay {*}$core -min 0 [get_ports res*]

# Table fetch
set fetch_inputs [get_ports {tf_req_ready tf_rsp_*}]
set fetch_outputs [get_ports {tf_req_valid tf_req_addr* tf_req_id*}]
set_input_delay {*}$core -max 625 $fetch_inputs
set_input_delay {*}$core -min 0 $fetch_inputs
set_output_delay {*}$core -max 625 $fetch_outputs
set_output_delay {*}$core -min 0 $fetch_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains, chains 0 to 7 on clk and chain 8 on pclk. Their data means nothing in
# functional mode; they are timed like the request ports so that no endpoint is left
# unconstrained once the chains are stitched.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 500 $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_output_delay {*}$core -max 550 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# Resets
# rst_n and presetn assert asynchronously and reach only their reset synchronizers.
# Each is bounded to one period of its own clock instead of being timed against it.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer
# or is held stable under a toggle handshake, so it is bounded to one core period,
# which keeps the bits of a handshake word within one capture cycle of each other.
set_max_delay 1200 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1200 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
