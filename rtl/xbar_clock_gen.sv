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

  // The gate passes every second xclk pulse, so cfg_clk rises in the same instant as xclk. A
  // divider flop driving the clock would rise after the xclk registers update, which breaks
  // zero-delay simulation of every xclk to cfg_clk path. test_mode opens the gate for scan.
  xbar_icg u_divider_gate (
    .clk(xclk),
    .enable(divider_q),
    .test_enable(test_mode),
    .gated_clk(cfg_clk)
  );

  // phase, high in the xclk cycle that starts at a cfg_clk edge
  (* keep *) always_ff @(posedge xclk) begin
    if (divider_reset)
      phase_port_q <= 1'b0;
    else
      phase_port_q <= divider_q;
  end

  (* keep *) always_ff @(posedge xclk) begin
    if (divider_reset)
      phase_q <= 1'b0;
    else
      phase_q <= divider_q;
  end

  assign cfg_clk_phase = phase_port_q;
  assign cfg_phase = phase_q;

endmodule
