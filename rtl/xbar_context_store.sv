module xbar_context_store (
  input  logic         xclk,
  input  logic         x_reset,

  input  logic         fetch,
  input  logic [7:0]   fetch_address,
  input  logic         context_commit,
  input  logic         context_read,
  input  logic [7:0]   context_index,
  input  logic [511:0] buffer_data,

  output logic         context_granted,
  output logic         read_capture,
  output logic [511:0] memory_read_data,
  output logic [495:0] fetch_payload,
  output logic         parity_good
);

  logic memory_enable;
  logic memory_write;
  logic [7:0] memory_address;

  // port arbitration: a fetch always wins, and a losing commit or read retries at the next mid edge
  assign context_granted = !fetch;
  assign memory_enable = fetch || context_commit || context_read;
  assign memory_write = !fetch && context_commit;
  assign memory_address = fetch ? fetch_address : context_index;

  always_ff @(posedge xclk) begin
    if (x_reset)
      read_capture <= 1'b0;
    else
      read_capture <= !fetch && context_read;
  end

  for (genvar i = 0; i < 4; i++) begin : g_memory
    xbar_ram_256x128 u_memory (
      .clk(xclk),
      .enable(memory_enable),
      .write_enable(memory_write),
      .address(memory_address),
      .write_data(buffer_data[128*i +: 128]),
      .read_data(memory_read_data[128*i +: 128])
    );
  end

  // payload and parity
  logic [15:0] word_parity;

  for (genvar w = 0; w < 16; w++) begin : g_word
    assign fetch_payload[31*w +: 31] = memory_read_data[32*w +: 31];
    assign word_parity[w] = ^memory_read_data[32*w +: 32];
  end

  assign parity_good = word_parity == 16'h0000;

endmodule
