module xbar_passthrough (
  input  logic         pt_clk,
  input  logic [319:0] pt_in,
  output logic [319:0] pt_out
);

  logic [319:0] stage1_q;
  logic [319:0] stage2_q;

  // north edge
  always_ff @(posedge pt_clk) begin
    stage1_q <= pt_in;
  end

  // south edge
  always_ff @(posedge pt_clk) begin
    stage2_q <= stage1_q;
  end

  assign pt_out = stage2_q;

endmodule
