module xbar_sequencer (
  input  logic         xclk,
  input  logic         x_reset,

  input  logic         run,
  input  logic         run_set,
  input  logic         run_clear,
  input  logic [7:0]   start_context,
  input  logic         marker,

  input  logic [7:0]   fetch_successor_field,
  input  logic         parity_good,
  output logic         fetch,
  output logic [7:0]   fetch_address,

  output logic         swap_ok,
  output logic         shadow_load,
  output logic         shadow_valid,
  output logic         active_valid,
  output logic [7:0]   active_context,
  output logic [7:0]   shadow_context,
  output logic         parity_event,
  output logic         missed_event
);

  logic fetch_start;
  logic fetch_successor;
  logic fetch_repeat;
  logic run_next;
  logic swap;
  logic shadow_valid_next;
  logic [7:0] shadow_successor;
  logic [7:0] active_successor;

  assign run_next = (run || run_set) && !run_clear;
  assign swap = marker && swap_ok;
  assign missed_event = marker && run && !swap_ok;

  // fetch requests, taken by the memories at the next edge
  always_ff @(posedge xclk) begin
    if (x_reset) begin
      fetch_start <= 1'b0;
      fetch_successor <= 1'b0;
      fetch_repeat <= 1'b0;
    end else begin
      fetch_start <= run_set;
      fetch_successor <= swap;
      fetch_repeat <= missed_event;
    end
  end

  // the active successor feeds the address straight from its flops; this loop is one cycle by design
  assign fetch = run && (fetch_start || fetch_successor || fetch_repeat);

  always_comb begin
    if (fetch_start)
      fetch_address = start_context;
    else if (fetch_successor)
      fetch_address = active_successor;
    else
      fetch_address = shadow_context;
  end

  always_ff @(posedge xclk) begin
    if (x_reset) begin
      shadow_load <= 1'b0;
      shadow_context <= '0;
    end else begin
      shadow_load <= fetch;
      if (fetch)
        shadow_context <= fetch_address;
    end
  end

  // shadow state; swap_ok is a separate copy of shadow_valid for the datapath's swap enables
  assign parity_event = shadow_load && !parity_good;

  always_comb begin
    if (!run_next || swap || fetch)
      shadow_valid_next = 1'b0;
    else if (shadow_load)
      shadow_valid_next = parity_good;
    else
      shadow_valid_next = shadow_valid;
  end

  always_ff @(posedge xclk) begin
    if (x_reset) begin
      shadow_valid <= 1'b0;
      swap_ok <= 1'b0;
    end else begin
      shadow_valid <= shadow_valid_next;
      swap_ok <= shadow_valid_next;
    end
  end

  always_ff @(posedge xclk) begin
    if (shadow_load)
      shadow_successor <= fetch_successor_field;
  end

  // active set
  always_ff @(posedge xclk) begin
    if (swap)
      active_successor <= shadow_successor;
  end

  always_ff @(posedge xclk) begin
    if (x_reset) begin
      active_valid <= 1'b0;
      active_context <= '0;
    end else if (swap) begin
      active_valid <= 1'b1;
      active_context <= shadow_context;
    end
  end

endmodule
