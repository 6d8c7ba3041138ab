module xbar_clock_gen (
  input  logic xclk,
  input  logic test_mode,
  input  logic divider_reset,
  output logic cfg_clk,
  output logic cfg_clk_phase,
  output logic cfg_phase
);

  logic divider_q;
  (* keep *) logic phase_port_q;
  (* keep *) logic phase_q;

  // divide by two
  always_ff @(posedge xclk) begin
    if (divider_reset)
      divider_q <= 1'b0;
    else
      divider_q <= ~divider_q;
  end

  // The phase flops toggle in step with the divider rather than sampling its output, so the
  // divider output stays a pure clock net and carries no data load.
  (* keep *) always_ff @(posedge xclk) begin
    if (divider_reset)
      phase_port_q <= 1'b0;
    else
      phase_port_q <= ~phase_port_q;
  end

  (* keep *) always_ff @(posedge xclk) begin
    if (divider_reset)
      phase_q <= 1'b0;
    else
      phase_q <= ~phase_q;
  end

  xbar_clock_mux u_test_mux (
    .functional_clock(divider_q),
    .test_clock(xclk),
    .test_mode(test_mode),
    .clock(cfg_clk)
  );

  assign cfg_clk_phase = phase_port_q;
  assign cfg_phase = phase_q;

endmodule
