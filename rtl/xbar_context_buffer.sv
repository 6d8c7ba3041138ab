module xbar_context_buffer (
  input  logic         cfg_clk,
  input  logic         scan_en,

  input  logic         buffer_write,
  input  logic [3:0]   write_word,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strobe,
  input  logic         read_capture,
  input  logic [511:0] memory_read_data,
  input  logic [3:0]   read_word,

  output logic [31:0]  read_data,
  output logic [511:0] buffer_data
);

  logic [31:0] words [16];

  for (genvar w = 0; w < 16; w++) begin : g_word
    logic load;
    logic gated_clk;
    logic [31:0] word;
    logic [31:0] merged;
    logic [31:0] next_word;

    assign load = read_capture || (buffer_write && write_word == 4'(w));

    xbar_icg u_gate (
      .clk(cfg_clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign merged[8*b +: 8] = write_strobe[b] ? write_data[8*b +: 8] : word[8*b +: 8];
    end

    assign next_word = read_capture ? memory_read_data[32*w +: 32] : merged;

    // not reset: the image stays across every reset
    always_ff @(posedge gated_clk) begin
      word <= next_word;
    end

    assign buffer_data[32*w +: 32] = word;
    assign words[w] = word;
  end

  assign read_data = words[read_word];

endmodule
