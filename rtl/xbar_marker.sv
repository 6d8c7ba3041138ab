module xbar_marker #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              in_barrier,
  input  logic [5:0]        marker_delay,
  output logic [COPIES-1:0] marker
);

  logic        pin_q;
  logic [63:0] shift_q;
  logic        delayed;

  // pin register
  always_ff @(posedge clk) begin
    if (reset)
      pin_q <= 1'b0;
    else
      pin_q <= in_barrier;
  end

  // delay line
  always_ff @(posedge clk) begin
    if (reset)
      shift_q <= '0;
    else
      shift_q <= {shift_q[62:0], pin_q};
  end

  assign delayed = shift_q[marker_delay];

  // Each copy drives the swap enables of one region only. The copies are logically equal,
  // so the keep sits on the process as well, because a keep on the variable alone does not
  // stop synthesis from merging them.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *) logic copy_q;

    (* keep *) always_ff @(posedge clk) begin
      if (reset)
        copy_q <= 1'b0;
      else
        copy_q <= delayed;
    end

    assign marker[c] = copy_q;
  end

endmodule
