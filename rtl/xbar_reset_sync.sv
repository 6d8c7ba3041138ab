module xbar_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_async,
  output logic reset
);

  logic [1:0] sync_q;
  logic       reset_q;

  // asserted at once, released on clk
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n)
      sync_q <= 2'b11;
    else
      sync_q <= {sync_q[0], 1'b0};
  end

  // fully synchronous copy
  always_ff @(posedge clk) begin
    reset_q <= sync_q[1];
  end

  assign reset_async = sync_q[1];
  assign reset = reset_q;

endmodule
