module xbar_output_stage (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             shadow_load,
  input  logic             swap_ok,
  input  logic             marker,
  input  logic [7:0]       payload,
  input  logic [7:0][15:0] egress_words,
  output logic [7:0][15:0] out_data
);

  logic [7:0]       enable;
  logic [7:0][15:0] out_q;

  xbar_config_slice #(
    .WIDTH(8),
    .ALIGN_STAGES(3),
    .RESET_ACTIVE(1'b1)
  ) u_config (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .shadow_load(shadow_load),
    .swap_ok(swap_ok),
    .marker(marker),
    .payload(payload),
    .select(enable)
  );

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      out_q <= '0;
    end else begin
      for (int p = 0; p < 8; p++)
        out_q[p] <= egress_words[p] & {16{enable[p]}};
    end
  end

  assign out_data = out_q;

endmodule
