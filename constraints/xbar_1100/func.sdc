# functional mode of the 1.1 GHz grade; times in ps, loads in fF

# xclk
create_clock -name xclk -period 909 [get_ports xclk]

# cfg_clk
set cfg_clk_pin [get_pins -of_objects [get_nets cfg_clk] -filter "direction == output"]
# cfg_clk is defined where the divider's clock gate drives it, not on the divider flop, because
# a generated clock on a divider's own output stops the tree builder. The gate passes every
# second xclk pulse, so the clock is high for the first half of each second xclk cycle.
create_generated_clock -name cfg_clk -source [get_ports xclk] -edges {1 2 5} $cfg_clk_pin

# pt_clk
# pt_clk is asynchronous to xclk and cfg_clk, but no path joins the two groups: the pass-through
# pipeline and its scan chains are clocked by pt_clk alone. The clocks are kept related, with no
# clock group or false path, so that a stray path between the groups would be timed at the
# periods' closest edges and fail, where an asynchronous group would hide it. Sign-off's
# crossing check lists every path between the groups and must find none.
create_clock -name pt_clk -period 1111 [get_ports pt_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan shift is off in functional use
set_case_analysis 0 [get_ports scan_en]
# the divider's clock gate is not held open in functional use
set_case_analysis 0 [get_ports test_mode]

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

# datapath ports
set_input_delay {*}$xclk_arrival -max 400 [get_ports in_data*]
set_input_delay {*}$xclk_arrival -min 0 [get_ports in_data*]
set_input_delay {*}$xclk_arrival -max 550 [get_ports in_barrier]
set_input_delay {*}$xclk_arrival -min 0 [get_ports in_barrier]
set_output_delay {*}$xclk_arrival -max 450 [get_ports {out_data* cfg_clk_phase}]
set_output_delay {*}$xclk_arrival -min 0 [get_ports {out_data* cfg_clk_phase}]

# AXI4-Lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$cfg_clk_arrival -max 1000 $axi_inputs
set_input_delay {*}$cfg_clk_arrival -min 0 $axi_inputs
set_output_delay {*}$cfg_clk_arrival -max 1000 $axi_outputs
set_output_delay {*}$cfg_clk_arrival -min 0 $axi_outputs

# pass-through
set_input_delay {*}$pt_clk_arrival -max 500 [get_ports pt_in*]
set_input_delay {*}$pt_clk_arrival -min 0 [get_ports pt_in*]
set_output_delay {*}$pt_clk_arrival -max 500 [get_ports pt_out*]
set_output_delay {*}$pt_clk_arrival -min 0 [get_ports pt_out*]

# scan chain ends
# chains 14 and 15 hold the pass-through flops, the others the xclk and cfg_clk flops
set scan_xclk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set scan_xclk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$xclk_arrival -max 400 $scan_xclk_inputs
set_input_delay {*}$xclk_arrival -min 0 $scan_xclk_inputs
set_output_delay {*}$xclk_arrival -max 450 $scan_xclk_outputs
set_output_delay {*}$xclk_arrival -min 0 $scan_xclk_outputs
set_input_delay {*}$pt_clk_arrival -max 400 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$pt_clk_arrival -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$pt_clk_arrival -max 450 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$pt_clk_arrival -min 0 [get_ports {scan_out[14] scan_out[15]}]

# asynchronous resets
# xrst_n and axi_aresetn are asserted asynchronously and reach only the reset synchronizers,
# which release on their own clock. The bound keeps the assertion within one xclk cycle less
# the 400 ps that the chip spends ahead of the pin, so all synchronizers see it together.
set_max_delay 509 -ignore_clock_latency -from [get_ports {xrst_n axi_aresetn}]
# the synchronizers' first stages absorb any arrival time, so there is no hold requirement
set_false_path -hold -from [get_ports {xrst_n axi_aresetn}]
