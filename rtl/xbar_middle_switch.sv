module xbar_middle_switch (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                shadow_load,
  input  logic                swap_ok,
  input  logic                marker,
  input  logic [7:0]          payload,
  input  logic [3:0][15:0]    ingress_words,
  output logic [3:0][15:0]    egress_words
);

  logic [3:0][1:0]  select;
  logic [3:0][15:0] mid_q;

  xbar_config_slice #(
    .WIDTH(8),
    .ALIGN_STAGES(1),
    .RESET_ACTIVE(1'b0)
  ) u_config (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .shadow_load(shadow_load),
    .swap_ok(swap_ok),
    .marker(marker),
    .payload(payload),
    .select(select)
  );

  // 4:1 per egress switch
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      mid_q[k] <= ingress_words[select[k]];
  end

  assign egress_words = mid_q;

endmodule
