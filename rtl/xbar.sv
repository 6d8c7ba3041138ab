module xbar #(
  parameter int MIDDLE_SWITCHES = 12
) (
  input  logic         xclk,
  input  logic         xrst_n,
  input  logic [511:0] in_data,
  input  logic         in_barrier,
  output logic [511:0] out_data,
  output logic         cfg_clk_phase,
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         pt_clk,
  input  logic [319:0] pt_in,
  output logic [319:0] pt_out,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int M            = MIDDLE_SWITCHES;
  localparam int SELECT_WIDTH = $clog2(M);
  localparam int MIDDLE_BASE  = 12 * M;
  localparam int EGRESS_BASE  = 20 * M;
  localparam int ENABLE_BASE  = 20 * M + 32 * SELECT_WIDTH;

  // marker copies by region
  localparam int MARKER_INGRESS   = 0;
  localparam int MARKER_MIDDLE    = 1;
  localparam int MARKER_EGRESS    = 2;
  localparam int MARKER_SEQUENCER = 3;

  logic         x_reset;
  logic         divider_reset;
  logic         cfg_clk;
  logic         cfg_phase;
  logic         cfg_axi_reset;
  logic         cfg_axi_reset_async;
  logic         cfg_core_reset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         x_reset_async;
  logic         divider_reset_async;
  logic         cfg_core_reset_async;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [47:0]  group_offset;
  logic [63:0]  port_delay;
  logic [5:0]   marker_delay;
  logic [3:0]   marker;
  logic         swap_ok;
  logic         shadow_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [495:0] fetch_payload;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [31:0][15:0]         read_words;
  logic [31:0][15:0]         delayed_words;
  logic [3:0][M-1:0][15:0]   ingress_words;
  logic [M-1:0][3:0][15:0]   middle_words;
  logic [3:0][M-1:0][15:0]   egress_inputs;
  logic [3:0][7:0][15:0]     egress_words;

  // resets
  xbar_reset_sync u_x_reset (
    .clk(xclk),
    .reset_in_n(xrst_n),
    .reset_async(x_reset_async),
    .reset(x_reset)
  );

  // the divider stops only while both resets are asserted
  xbar_reset_sync u_divider_reset (
    .clk(xclk),
    .reset_in_n(xrst_n | axi_aresetn),
    .reset_async(divider_reset_async),
    .reset(divider_reset)
  );

  xbar_reset_sync u_cfg_core_reset (
    .clk(cfg_clk),
    .reset_in_n(xrst_n),
    .reset_async(cfg_core_reset_async),
    .reset(cfg_core_reset)
  );

  xbar_reset_sync u_cfg_axi_reset (
    .clk(cfg_clk),
    .reset_in_n(axi_aresetn),
    .reset_async(cfg_axi_reset_async),
    .reset(cfg_axi_reset)
  );

  // clocks
  xbar_clock_gen u_clock_gen (
    .xclk(xclk),
    .test_mode(test_mode),
    .divider_reset(divider_reset),
    .cfg_clk(cfg_clk),
    .cfg_clk_phase(cfg_clk_phase),
    .cfg_phase(cfg_phase)
  );

  // registers, context store and sequencer
  xbar_control #(
    .MIDDLE_SWITCHES(M)
  ) u_control (
    .xclk(xclk),
    .cfg_clk(cfg_clk),
    .cfg_phase(cfg_phase),
    .x_reset(x_reset),
    .cfg_axi_reset(cfg_axi_reset),
    .cfg_axi_reset_async(cfg_axi_reset_async),
    .cfg_core_reset(cfg_core_reset),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .group_offset(group_offset),
    .port_delay(port_delay),
    .marker_delay(marker_delay),
    .marker(marker[MARKER_SEQUENCER]),
    .swap_ok(swap_ok),
    .shadow_load(shadow_load),
    .fetch_payload(fetch_payload)
  );

  // barrier marker
  xbar_marker #(
    .COPIES(4)
  ) u_marker (
    .clk(xclk),
    .reset(x_reset),
    .in_barrier(in_barrier),
    .marker_delay(marker_delay),
    .marker(marker)
  );

  // deskew
  for (genvar g = 0; g < 8; g++) begin : g_deskew
    xbar_deskew_group u_group (
      .clk(xclk),
      .reset(x_reset),
      .in_data(in_data[64*g +: 64]),
      .group_offset(group_offset[6*g +: 6]),
      .read_data(read_words[4*g +: 4])
    );
  end

  for (genvar p = 0; p < 32; p++) begin : g_delay
    xbar_port_delay u_delay (
      .clk(xclk),
      .read_data(read_words[p]),
      .port_delay(port_delay[2*p +: 2]),
      .word(delayed_words[p])
    );
  end

  // ingress
  for (genvar i = 0; i < 4; i++) begin : g_ingress
    xbar_ingress_switch #(
      .MIDDLE_SWITCHES(M)
    ) u_switch (
      .clk(xclk),
      .reset(x_reset),
      .scan_en(scan_en),
      .shadow_load(shadow_load),
      .swap_ok(swap_ok),
      .marker(marker[MARKER_INGRESS]),
      .payload(fetch_payload[3*M*i +: 3*M]),
      .port_words(delayed_words[8*i +: 8]),
      .middle_words(ingress_words[i])
    );
  end

  // middle
  for (genvar j = 0; j < M; j++) begin : g_middle
    xbar_middle_switch u_switch (
      .clk(xclk),
      .reset(x_reset),
      .scan_en(scan_en),
      .shadow_load(shadow_load),
      .swap_ok(swap_ok),
      .marker(marker[MARKER_MIDDLE]),
      .payload(fetch_payload[MIDDLE_BASE + 8*j +: 8]),
      .ingress_words({ingress_words[3][j], ingress_words[2][j], ingress_words[1][j], ingress_words[0][j]}),
      .egress_words(middle_words[j])
    );

    for (genvar k = 0; k < 4; k++) begin : g_egress_input
      assign egress_inputs[k][j] = middle_words[j][k];
    end
  end

  // egress and output ports
  for (genvar k = 0; k < 4; k++) begin : g_egress
    xbar_egress_switch #(
      .MIDDLE_SWITCHES(M)
    ) u_switch (
      .clk(xclk),
      .reset(x_reset),
      .scan_en(scan_en),
      .shadow_load(shadow_load),
      .swap_ok(swap_ok),
      .marker(marker[MARKER_EGRESS]),
      .payload(fetch_payload[EGRESS_BASE + 8*SELECT_WIDTH*k +: 8*SELECT_WIDTH]),
      .middle_words(egress_inputs[k]),
      .port_words(egress_words[k])
    );

    xbar_output_stage u_output (
      .clk(xclk),
      .reset(x_reset),
      .scan_en(scan_en),
      .shadow_load(shadow_load),
      .swap_ok(swap_ok),
      .marker(marker[MARKER_EGRESS]),
      .payload(fetch_payload[ENABLE_BASE + 8*k +: 8]),
      .egress_words(egress_words[k]),
      .out_data(out_data[128*k +: 128])
    );
  end

  // pass-through
  xbar_passthrough u_passthrough (
    .pt_clk(pt_clk),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

  // stitched after synthesis
  assign scan_out = '0;

endmodule
