module xbar_egress_switch #(
  parameter int MIDDLE_SWITCHES = 12,
  parameter int SELECT_WIDTH    = $clog2(MIDDLE_SWITCHES)
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             shadow_load,
  input  logic                             swap_ok,
  input  logic                             marker,
  input  logic [8*SELECT_WIDTH-1:0]        payload,
  input  logic [MIDDLE_SWITCHES-1:0][15:0] middle_words,
  output logic [7:0][15:0]                 port_words
);

  localparam int INPUTS = 2 ** SELECT_WIDTH;

  logic [7:0][SELECT_WIDTH-1:0] select;
  logic [INPUTS-1:0][15:0]      padded;
  logic [7:0][15:0]             egr_q;

  xbar_config_slice #(
    .WIDTH(8 * SELECT_WIDTH),
    .ALIGN_STAGES(2),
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

  // selects at or above MIDDLE_SWITCHES give zero
  for (genvar j = 0; j < INPUTS; j++) begin : g_pad
    if (j < MIDDLE_SWITCHES) begin : g_word
      assign padded[j] = middle_words[j];
    end else begin : g_zero
      assign padded[j] = '0;
    end
  end

  // M:1 per output port
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++)
      egr_q[p] <= padded[select[p]];
  end

  assign port_words = egr_q;

endmodule
