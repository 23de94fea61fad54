# scan shift mode, times in ps and loads in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# shift: every scan flop takes its scan input, and the resets come from the pins
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so their own delays carry twice the margin
set macro_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk]
set apb_ref [at_mean_arrival pclk]

# core side: stream ports and 16 core chains
set core_inputs [get_ports {cand_valid cand_data[*] tok_ready clen_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {cand_ready tok_valid tok_data[*] clen_valid clen_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_ref -max 2500 $core_inputs
set_input_delay {*}$core_ref -min 0 $core_inputs
set_output_delay {*}$core_ref -max 2500 $core_outputs
set_output_delay {*}$core_ref -min 0 $core_outputs

# APB side: bus and the APB chain
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*] scan_in[16]}]
set apb_outputs [get_ports {pready prdata[*] pslverr scan_out[16]}]
set_input_delay {*}$apb_ref -max 2500 $apb_inputs
set_input_delay {*}$apb_ref -min 0 $apb_inputs
set_output_delay {*}$apb_ref -max 2500 $apb_outputs
set_output_delay {*}$apb_ref -min 0 $apb_outputs

# the chains never cross between clk and pclk. The functional crossings keep their
# synchronizers in shift, so they take the same bound as in functional mode, without hold.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn stay asynchronous in shift. They reach the registers through the
# synchronizers' bypass and also the APB domain's copy of the core reset, so they take the
# bound of a crossing, and no hold check, as in functional mode. cand_ready and pready are
# gated by the synchronizers' clocked stage, so no path runs from either pin to an output.
set_input_delay {*}$core_ref 0 [get_ports rst_n]
set_input_delay {*}$apb_ref 0 [get_ports presetn]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
