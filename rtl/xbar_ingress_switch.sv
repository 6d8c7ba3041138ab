module xbar_ingress_switch #(
  parameter int MIDDLE_SWITCHES = 12
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             shadow_load,
  input  logic                             swap_ok,
  input  logic                             marker,
  input  logic [3*MIDDLE_SWITCHES-1:0]     payload,
  input  logic [7:0][15:0]                 port_words,
  output logic [MIDDLE_SWITCHES-1:0][15:0] middle_words
);

  logic [MIDDLE_SWITCHES-1:0][2:0]  select;
  logic [MIDDLE_SWITCHES-1:0][15:0] ing_q;

  xbar_config_slice #(
    .WIDTH(3 * MIDDLE_SWITCHES),
    .ALIGN_STAGES(0),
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

  // 8:1 per middle switch
  always_ff @(posedge clk) begin
    for (int j = 0; j < MIDDLE_SWITCHES; j++)
      ing_q[j] <= port_words[select[j]];
  end

  assign middle_words = ing_q;

endmodule
