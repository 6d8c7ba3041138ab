# scan shift mode of the 1.1 GHz grade; times in ps, loads in fF

# scan clocks
# pt_clk shifts only its own chains, so no path joins it to xclk or cfg_clk. The clocks are kept
# related, as in func, so that a stray path would be timed and fail rather than be hidden, and
# sign-off's crossing check must find no path between them.
create_clock -name xclk -period 10000 [get_ports xclk]
create_clock -name pt_clk -period 10000 [get_ports pt_clk]

# cfg_clk
# The open divider gate passes every xclk pulse, so cfg_clk is xclk at the scan rate. It is
# named so that the AXI4-Lite ports count from the mean arrival of the registers behind the
# gate, as in func, rather than from the earlier xclk registers.
set cfg_clk_pin [get_pins -of_objects [get_nets cfg_clk] -filter "direction == output"]
create_generated_clock -name cfg_clk -source [get_ports xclk] -divide_by 1 $cfg_clk_pin

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# test_mode holds the divider's clock gate open, so xclk reaches the cfg_clk tree
set_case_analysis 1 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set xclk_arrival [at_mean_arrival xclk]
set cfg_clk_arrival [at_mean_arrival cfg_clk]
set pt_clk_arrival [at_mean_arrival pt_clk]

# scan chain ends
# chains 0 to 12 hold the xclk flops, chain 13 the cfg_clk flops, chains 14 and 15 the pass-through flops
set scan_xclk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set scan_xclk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$xclk_arrival -max 400 $scan_xclk_inputs
set_input_delay {*}$xclk_arrival -min 0 $scan_xclk_inputs
set_output_delay {*}$xclk_arrival -max 450 $scan_xclk_outputs
set_output_delay {*}$xclk_arrival -min 0 $scan_xclk_outputs
set_input_delay {*}$cfg_clk_arrival -max 400 [get_ports {scan_in[13]}]
set_input_delay {*}$cfg_clk_arrival -min 0 [get_ports {scan_in[13]}]
set_output_delay {*}$cfg_clk_arrival -max 450 [get_ports {scan_out[13]}]
set_output_delay {*}$cfg_clk_arrival -min 0 [get_ports {scan_out[13]}]
set_input_delay {*}$pt_clk_arrival -max 400 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$pt_clk_arrival -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$pt_clk_arrival -max 450 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$pt_clk_arrival -min 0 [get_ports {scan_out[14] scan_out[15]}]

# functional ports at the scan rate
set xclk_inputs [get_ports {in_data* in_barrier}]
set xclk_outputs [get_ports {out_data* cfg_clk_phase}]
set_input_delay {*}$xclk_arrival -max 400 $xclk_inputs
set_input_delay {*}$xclk_arrival -min 0 $xclk_inputs
set_output_delay {*}$xclk_arrival -max 450 $xclk_outputs
set_output_delay {*}$xclk_arrival -min 0 $xclk_outputs
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$cfg_clk_arrival -max 400 $axi_inputs
set_input_delay {*}$cfg_clk_arrival -min 0 $axi_inputs
set_output_delay {*}$cfg_clk_arrival -max 450 $axi_outputs
set_output_delay {*}$cfg_clk_arrival -min 0 $axi_outputs
set_input_delay {*}$pt_clk_arrival -max 400 [get_ports pt_in*]
set_input_delay {*}$pt_clk_arrival -min 0 [get_ports pt_in*]
set_output_delay {*}$pt_clk_arrival -max 450 [get_ports pt_out*]
set_output_delay {*}$pt_clk_arrival -min 0 [get_ports pt_out*]

# asynchronous resets
# xrst_n and axi_aresetn are asserted asynchronously and reach only the reset synchronizers,
# which release on their own clock. The bound is the one of functional mode.
set_max_delay 509 -ignore_clock_latency -from [get_ports {xrst_n axi_aresetn}]
# the synchronizers' first stages absorb any arrival time, so there is no hold requirement
set_false_path -hold -from [get_ports {xrst_n axi_aresetn}]
