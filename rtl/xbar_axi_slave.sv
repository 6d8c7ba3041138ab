module xbar_axi_slave (
  input  logic        cfg_clk,
  input  logic        cfg_axi_reset,
  input  logic        cfg_axi_reset_async,
  input  logic        cfg_core_reset,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        command_open,
  input  logic        command_done,
  input  logic        command_error,
  input  logic [31:0] register_read_data,
  input  logic        register_read_error,

  output logic        write_pending,
  output logic [11:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [11:2] read_address
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic write_ready;
  logic read_ready;
  logic read_pending;
  logic write_response_valid;
  logic read_response_valid;
  logic idle;
  logic accept_open;
  logic write_offered;
  logic write_accept;
  logic read_accept;
  logic write_response_taken;
  logic read_response_taken;

  // handshake state
  assign idle = !(write_ready || read_ready || write_pending || read_pending
                  || write_response_valid || read_response_valid);
  assign accept_open = command_open && !cfg_core_reset;
  assign write_offered = axi_awvalid && axi_wvalid;

  // readies drop at once with either reset so that nothing is accepted while the logic behind is in reset
  assign write_accept = write_ready && !cfg_core_reset && axi_awvalid;
  assign read_accept = read_ready && !cfg_core_reset && axi_arvalid;
  assign write_response_taken = write_response_valid && axi_bready;
  assign read_response_taken = read_response_valid && axi_rready;

  always_ff @(posedge cfg_clk) begin
    if (cfg_axi_reset || cfg_core_reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= idle && accept_open && write_offered;
      read_ready <= idle && accept_open && !write_offered && axi_arvalid;
    end
  end

  // request hold
  always_ff @(posedge cfg_clk) begin
    if (write_accept) begin
      write_address <= axi_awaddr[11:2];
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_accept)
      read_address <= axi_araddr[11:2];
  end

  // write completion
  always_ff @(posedge cfg_clk) begin
    if (cfg_axi_reset)
      write_pending <= 1'b0;
    else if (write_accept)
      write_pending <= 1'b1;
    else if (cfg_core_reset || command_done)
      write_pending <= 1'b0;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_axi_reset) begin
      write_response_valid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
    end else if (write_pending && cfg_core_reset) begin
      write_response_valid <= 1'b1;
      axi_bresp <= RESPONSE_SLVERR;
    end else if (write_pending && command_done) begin
      write_response_valid <= 1'b1;
      axi_bresp <= command_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (write_response_taken) begin
      write_response_valid <= 1'b0;
    end
  end

  // read sample, two xclk cycles after acceptance
  always_ff @(posedge cfg_clk) begin
    if (cfg_axi_reset)
      read_pending <= 1'b0;
    else
      read_pending <= read_accept;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_axi_reset) begin
      read_response_valid <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
    end else if (read_pending) begin
      read_response_valid <= 1'b1;
      if (cfg_core_reset || !command_open || register_read_error)
        axi_rresp <= RESPONSE_SLVERR;
      else
        axi_rresp <= RESPONSE_OKAY;
    end else if (read_response_taken) begin
      read_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_pending) begin
      if (cfg_core_reset || !command_open || register_read_error)
        axi_rdata <= '0;
      else
        axi_rdata <= register_read_data;
    end
  end

  // outputs
  assign axi_awready = write_ready && !cfg_core_reset && !cfg_axi_reset_async;
  assign axi_wready = write_ready && !cfg_core_reset && !cfg_axi_reset_async;
  assign axi_arready = read_ready && !cfg_core_reset && !cfg_axi_reset_async;
  assign axi_bvalid = write_response_valid && !cfg_axi_reset_async;
  assign axi_rvalid = read_response_valid && !cfg_axi_reset_async;

endmodule
