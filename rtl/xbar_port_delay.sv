module xbar_port_delay (
  input  logic        clk,
  input  logic [15:0] read_data,
  input  logic [1:0]  port_delay,
  output logic [15:0] word
);

  logic [15:0] dly_q [4];

  always_ff @(posedge clk) begin
    dly_q[0] <= read_data;
    dly_q[1] <= dly_q[0];
    dly_q[2] <= dly_q[1];
    dly_q[3] <= dly_q[2];
  end

  assign word = dly_q[port_delay];

endmodule
