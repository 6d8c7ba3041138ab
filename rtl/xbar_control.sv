module xbar_control #(
  parameter int MIDDLE_SWITCHES = 12
) (
  input  logic         xclk,
  input  logic         cfg_clk,
  input  logic         cfg_phase,
  input  logic         x_reset,
  input  logic         cfg_axi_reset,
  input  logic         cfg_axi_reset_async,
  input  logic         cfg_core_reset,
  input  logic         scan_en,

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

  output logic [47:0]  group_offset,
  output logic [63:0]  port_delay,
  output logic [5:0]   marker_delay,
  input  logic         marker,
  output logic         swap_ok,
  output logic         shadow_load,
  output logic [495:0] fetch_payload
);

  localparam int SELECT_WIDTH = $clog2(MIDDLE_SWITCHES);
  localparam int SUCCESSOR_FIRST = 20 * MIDDLE_SWITCHES + 32 * SELECT_WIDTH + 32;

  logic command_open;
  logic command_done;
  logic command_error;
  logic buffer_write;
  logic [31:0] register_read_data;
  logic register_read_error;
  logic write_pending;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [11:2] read_address;
  logic [31:0] buffer_read_data;
  logic [511:0] buffer_data;

  logic context_commit;
  logic context_read;
  logic [7:0] context_index;
  logic context_granted;
  logic read_capture;
  logic [511:0] memory_read_data;
  logic parity_good;

  logic run;
  logic run_set;
  logic run_clear;
  logic [7:0] start_context;
  logic fetch;
  logic [7:0] fetch_address;
  logic shadow_valid;
  logic active_valid;
  logic [7:0] active_context;
  logic [7:0] shadow_context;
  logic parity_event;
  logic missed_event;

  // cfg_clk side
  xbar_axi_slave u_axi_slave (
    .cfg_clk(cfg_clk),
    .cfg_axi_reset(cfg_axi_reset),
    .cfg_axi_reset_async(cfg_axi_reset_async),
    .cfg_core_reset(cfg_core_reset),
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
    .command_open(command_open),
    .command_done(command_done),
    .command_error(command_error),
    .register_read_data(register_read_data),
    .register_read_error(register_read_error),
    .write_pending(write_pending),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_address(read_address)
  );

  xbar_context_buffer u_context_buffer (
    .cfg_clk(cfg_clk),
    .scan_en(scan_en),
    .buffer_write(buffer_write),
    .write_word(write_address[5:2]),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_capture(read_capture),
    .memory_read_data(memory_read_data),
    .read_word(read_address[5:2]),
    .read_data(buffer_read_data),
    .buffer_data(buffer_data)
  );

  // xclk side
  xbar_registers #(
    .MIDDLE_SWITCHES(MIDDLE_SWITCHES)
  ) u_registers (
    .xclk(xclk),
    .x_reset(x_reset),
    .cfg_phase(cfg_phase),
    .cfg_axi_reset(cfg_axi_reset),
    .cfg_core_reset(cfg_core_reset),
    .write_pending(write_pending),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_address(read_address),
    .buffer_read_data(buffer_read_data),
    .command_open(command_open),
    .command_done(command_done),
    .command_error(command_error),
    .buffer_write(buffer_write),
    .register_read_data(register_read_data),
    .register_read_error(register_read_error),
    .context_commit(context_commit),
    .context_read(context_read),
    .context_index(context_index),
    .context_granted(context_granted),
    .run(run),
    .run_set(run_set),
    .run_clear(run_clear),
    .start_context(start_context),
    .marker_delay(marker_delay),
    .group_offset(group_offset),
    .port_delay(port_delay),
    .shadow_valid(shadow_valid),
    .active_valid(active_valid),
    .active_context(active_context),
    .shadow_context(shadow_context),
    .parity_event(parity_event),
    .parity_index(shadow_context),
    .missed_event(missed_event)
  );

  xbar_context_store u_context_store (
    .xclk(xclk),
    .x_reset(x_reset),
    .fetch(fetch),
    .fetch_address(fetch_address),
    .context_commit(context_commit),
    .context_read(context_read),
    .context_index(context_index),
    .buffer_data(buffer_data),
    .context_granted(context_granted),
    .read_capture(read_capture),
    .memory_read_data(memory_read_data),
    .fetch_payload(fetch_payload),
    .parity_good(parity_good)
  );

  xbar_sequencer u_sequencer (
    .xclk(xclk),
    .x_reset(x_reset),
    .run(run),
    .run_set(run_set),
    .run_clear(run_clear),
    .start_context(start_context),
    .marker(marker),
    .fetch_successor_field(fetch_payload[SUCCESSOR_FIRST +: 8]),
    .parity_good(parity_good),
    .fetch(fetch),
    .fetch_address(fetch_address),
    .swap_ok(swap_ok),
    .shadow_load(shadow_load),
    .shadow_valid(shadow_valid),
    .active_valid(active_valid),
    .active_context(active_context),
    .shadow_context(shadow_context),
    .parity_event(parity_event),
    .missed_event(missed_event)
  );

endmodule
