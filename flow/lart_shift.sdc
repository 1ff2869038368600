# lart scan shift mode (ps, fF)

# Clocks, both from the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode with the chains shifting
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Every port has 2.5 ns from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Core-domain ports, scan chains 0 to 7 and the core reset
set core_inputs [get_ports {rst_n req* arw* tf_req_ready tf_rsp_* scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]} -filter "direction == input"]
set core_outputs [get_ports {req*_ready res* tf_req_valid tf_req_addr* tf_req_id* scan_out[0] scan_out[1]
  scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB-domain ports, scan chain 8 and the APB reset
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[8]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$apb -max 2500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Crossings between clk and pclk
# The tester's two clocks are not balanced against each other, and in shift no chain
# crosses between them. The functional crossings are bounded as in functional mode.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# In scan mode rst_n and presetn bypass their synchronizers and reach registers of both
# clocks. The tester holds them for the whole of shift, so each is bounded to the shift
# cycle less its port budget and has no hold or removal check.
set_max_delay 7500 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
