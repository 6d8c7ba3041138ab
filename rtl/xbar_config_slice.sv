module xbar_config_slice #(
  parameter int WIDTH        = 1,
  parameter int ALIGN_STAGES = 0,
  parameter bit RESET_ACTIVE = 1'b0
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             reset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             scan_en,
  input  logic             shadow_load,
  input  logic             swap_ok,
  input  logic             marker,
  input  logic [WIDTH-1:0] payload,
  output logic [WIDTH-1:0] select
);

  logic             shadow_clk;
  logic             active_clk;
  logic             swap;
  logic             active_enable;
  logic [WIDTH-1:0] active_next;
  logic [WIDTH-1:0] shadow_q;
  logic [WIDTH-1:0] active_q;

  // shadow
  xbar_icg u_shadow_gate (
    .clk(clk),
    .enable(shadow_load),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_q <= payload;
  end

  // active
  assign swap = marker & swap_ok;

  // The active gate stays closed through reset, so reset opens it where active must clear.
  if (RESET_ACTIVE) begin : g_reset
    assign active_enable = swap | reset;
    assign active_next = reset ? '0 : shadow_q;
  end else begin : g_no_reset
    assign active_enable = swap;
    assign active_next = shadow_q;
  end

  xbar_icg u_active_gate (
    .clk(clk),
    .enable(active_enable),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_q <= active_next;
  end

  // aligned copy
  if (ALIGN_STAGES == 0) begin : g_direct
    assign select = active_q;
  end else begin : g_aligned
    logic [WIDTH-1:0] aligned_q [ALIGN_STAGES];

    always_ff @(posedge clk) begin
      if (RESET_ACTIVE && reset) begin
        for (int s = 0; s < ALIGN_STAGES; s++)
          aligned_q[s] <= '0;
      end else begin
        aligned_q[0] <= active_q;
        for (int s = 1; s < ALIGN_STAGES; s++)
          aligned_q[s] <= aligned_q[s-1];
      end
    end

    assign select = aligned_q[ALIGN_STAGES-1];
  end

endmodule
