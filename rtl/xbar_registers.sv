module xbar_registers #(
  parameter int MIDDLE_SWITCHES = 12
) (
  input  logic        xclk,
  input  logic        x_reset,
  input  logic        cfg_phase,
  input  logic        cfg_axi_reset,
  input  logic        cfg_core_reset,

  input  logic        write_pending,
  input  logic [11:2] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic [11:2] read_address,
  input  logic [31:0] buffer_read_data,

  output logic        command_open,
  output logic        command_done,
  output logic        command_error,
  output logic        buffer_write,
  output logic [31:0] register_read_data,
  output logic        register_read_error,

  output logic        context_commit,
  output logic        context_read,
  output logic [7:0]  context_index,
  input  logic        context_granted,

  output logic        run,
  output logic        run_set,
  output logic        run_clear,
  output logic [7:0]  start_context,
  output logic [5:0]  marker_delay,
  output logic [47:0] group_offset,
  output logic [63:0] port_delay,

  input  logic        shadow_valid,
  input  logic        active_valid,
  input  logic [7:0]  active_context,
  input  logic [7:0]  shadow_context,
  input  logic        parity_event,
  input  logic [7:0]  parity_index,
  input  logic        missed_event
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_START_CONTEXT = 10'h002;
  localparam logic [9:0] WORD_MARKER_DELAY = 10'h003;
  localparam logic [9:0] WORD_CTX_COMMIT = 10'h004;
  localparam logic [9:0] WORD_CTX_READ = 10'h005;
  localparam logic [9:0] WORD_PARITY_STATUS = 10'h006;
  localparam logic [9:0] WORD_MISSED_COUNT = 10'h007;
  localparam logic [9:0] WORD_INFO = 10'h008;
  localparam logic [9:0] WORD_PORT_DELAY_LO = 10'h018;
  localparam logic [9:0] WORD_PORT_DELAY_HI = 10'h019;
  localparam logic [5:0] GROUP_OFFSET_LIMIT = 6'd60;
  localparam logic [7:0] INFO_VALUE = 8'(MIDDLE_SWITCHES);

  logic core_reset_seen;
  logic command_enable;
  logic command_valid;
  logic parity_error;
  logic [7:0] parity_error_index;
  logic [15:0] missed_count;

  // command gate: after x_reset, wait for the cfg side to pass through its own reset
  always_ff @(posedge xclk) begin
    if (x_reset) begin
      core_reset_seen <= 1'b0;
      command_enable <= 1'b0;
    end else begin
      if (cfg_core_reset)
        core_reset_seen <= 1'b1;
      if (core_reset_seen && !cfg_core_reset)
        command_enable <= 1'b1;
    end
  end

  assign command_open = command_enable && !x_reset;
  assign command_valid = write_pending && cfg_phase && command_open && !cfg_axi_reset && !cfg_core_reset;

  // write decode
  logic [9:0] write_word;
  logic write_ctrl;
  logic write_status;
  logic write_start_context;
  logic write_marker_delay;
  logic write_commit;
  logic write_read;
  logic write_parity_status;
  logic write_missed_count;
  logic write_info;
  logic write_group_offset;
  logic write_port_delay_lo;
  logic write_port_delay_hi;
  logic write_buffer;
  logic write_mapped;
  logic [2:0] write_group;
  logic write_refused;
  logic write_apply;

  assign write_word = write_address[11:2];
  assign write_ctrl = write_word == WORD_CTRL;
  assign write_status = write_word == WORD_STATUS;
  assign write_start_context = write_word == WORD_START_CONTEXT;
  assign write_marker_delay = write_word == WORD_MARKER_DELAY;
  assign write_commit = write_word == WORD_CTX_COMMIT;
  assign write_read = write_word == WORD_CTX_READ;
  assign write_parity_status = write_word == WORD_PARITY_STATUS;
  assign write_missed_count = write_word == WORD_MISSED_COUNT;
  assign write_info = write_word == WORD_INFO;
  assign write_group_offset = write_word[9:3] == 7'h02;
  assign write_port_delay_lo = write_word == WORD_PORT_DELAY_LO;
  assign write_port_delay_hi = write_word == WORD_PORT_DELAY_HI;
  assign write_buffer = write_word[9:4] == 6'h04;
  assign write_mapped = write_ctrl || write_status || write_start_context || write_marker_delay
                        || write_commit || write_read || write_parity_status || write_missed_count
                        || write_info || write_group_offset || write_port_delay_lo
                        || write_port_delay_hi || write_buffer;

  assign write_group = write_word[2:0];

  // a stored offset never exceeds the limit, so only a strobed byte 0 can take it above
  assign write_refused = !write_mapped
                         || write_status
                         || write_info
                         || (write_group_offset && write_strobe[0] && (write_data[5:0] > GROUP_OFFSET_LIMIT))
                         || ((write_commit || write_read) && !write_strobe[0]);
  assign write_apply = command_valid && !write_refused;

  // context commands wait for a memory slot that no fetch uses
  assign context_commit = write_apply && write_commit;
  assign context_read = write_apply && write_read;
  assign context_index = write_data[7:0];

  always_ff @(posedge xclk) begin
    if (x_reset) begin
      command_done <= 1'b0;
      command_error <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      command_done <= command_valid && (!(context_commit || context_read) || context_granted);
      command_error <= command_valid && write_refused;
      buffer_write <= write_apply && write_buffer;
    end
  end

  // control
  assign run_set = write_apply && write_ctrl && write_strobe[0] && write_data[0] && !run;
  assign run_clear = write_apply && write_ctrl && write_strobe[0] && !write_data[0] && run;

  always_ff @(posedge xclk) begin
    if (x_reset)
      run <= 1'b0;
    else if (run_set)
      run <= 1'b1;
    else if (run_clear)
      run <= 1'b0;
  end

  always_ff @(posedge xclk) begin
    if (x_reset)
      start_context <= '0;
    else if (write_apply && write_start_context && write_strobe[0])
      start_context <= write_data[7:0];
  end

  always_ff @(posedge xclk) begin
    if (x_reset)
      marker_delay <= '0;
    else if (write_apply && write_marker_delay && write_strobe[0])
      marker_delay <= write_data[5:0];
  end

  // offsets
  for (genvar g = 0; g < 8; g++) begin : g_group_offset
    always_ff @(posedge xclk) begin
      if (x_reset)
        group_offset[6*g +: 6] <= '0;
      else if (write_apply && write_group_offset && write_strobe[0] && write_group == 3'(g))
        group_offset[6*g +: 6] <= write_data[5:0];
    end
  end

  always_ff @(posedge xclk) begin
    if (x_reset) begin
      port_delay <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (write_apply && write_port_delay_lo && write_strobe[b])
          port_delay[8*b +: 8] <= write_data[8*b +: 8];
        if (write_apply && write_port_delay_hi && write_strobe[b])
          port_delay[32 + 8*b +: 8] <= write_data[8*b +: 8];
      end
    end
  end

  // status registers: a hardware event in the cycle of a clear wins
  always_ff @(posedge xclk) begin
    if (x_reset) begin
      parity_error <= 1'b0;
      parity_error_index <= '0;
    end else if (parity_event) begin
      parity_error <= 1'b1;
      parity_error_index <= parity_index;
    end else if (write_apply && write_parity_status && write_strobe[3] && write_data[31]) begin
      parity_error <= 1'b0;
    end
  end

  always_ff @(posedge xclk) begin
    if (x_reset)
      missed_count <= '0;
    else if (missed_event && write_apply && write_missed_count)
      missed_count <= 16'd1;
    else if (missed_event && missed_count != 16'hffff)
      missed_count <= missed_count + 16'd1;
    else if (write_apply && write_missed_count)
      missed_count <= '0;
  end

  // read mux
  logic [9:0] read_word;
  logic [31:0] read_value;
  logic read_mapped;

  assign read_word = read_address[11:2];

  // group offset read select
  logic [5:0] read_offset;

  always_comb begin
    read_offset = '0;
    for (int g = 0; g < 8; g++) begin
      if (read_word[2:0] == 3'(g))
        read_offset = group_offset[6*g +: 6];
    end
  end

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_CTRL:
        read_value[0] = run;
      WORD_STATUS: begin
        read_value[0] = run;
        read_value[1] = shadow_valid;
        read_value[2] = active_valid;
        read_value[15:8] = active_context;
        read_value[23:16] = shadow_context;
      end
      WORD_START_CONTEXT:
        read_value[7:0] = start_context;
      WORD_MARKER_DELAY:
        read_value[5:0] = marker_delay;
      WORD_CTX_COMMIT,
      WORD_CTX_READ:
        read_value = '0;
      WORD_PARITY_STATUS: begin
        read_value[31] = parity_error;
        read_value[7:0] = parity_error_index;
      end
      WORD_MISSED_COUNT:
        read_value[15:0] = missed_count;
      WORD_INFO:
        read_value[7:0] = INFO_VALUE;
      WORD_PORT_DELAY_LO:
        read_value = port_delay[31:0];
      WORD_PORT_DELAY_HI:
        read_value = port_delay[63:32];
      default: begin
        if (read_word[9:3] == 7'h02)
          read_value[5:0] = read_offset;
        else if (read_word[9:4] == 6'h04)
          read_value = buffer_read_data;
        else
          read_mapped = 1'b0;
      end
    endcase
  end

  assign register_read_data = read_value;
  assign register_read_error = !read_mapped;

endmodule
