module xbar_deskew_group (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] in_data,
  input  logic [5:0]  group_offset,
  output logic [63:0] read_data
);

  logic [63:0] in_q;
  logic [5:0]  wptr;
  logic [5:0]  read_address;

  // port registers
  always_ff @(posedge clk) begin
    in_q <= in_data;
  end

  // write pointer
  always_ff @(posedge clk) begin
    if (reset)
      wptr <= '0;
    else
      wptr <= wptr + 6'd1;
  end

  // The pointer has moved on by one since the write, so the word written G + 1 edges
  // before this read sits at wptr - 1 - G.
  assign read_address = wptr - 6'd1 - group_offset;

  xbar_regfile_64x64 u_buffer (
    .wclk(clk),
    .rclk(clk),
    .write_enable(1'b1),
    .write_address(wptr),
    .write_data(in_q),
    .read_enable(1'b1),
    .read_address(read_address),
    .read_data(read_data)
  );

endmodule
