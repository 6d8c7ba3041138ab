--- a/rtl/xbar_control.sv
+++ b/rtl/xbar_control.sv
@@ -74,6 +74,7 @@
   logic [7:0] shadow_context;
   logic parity_event;
   logic missed_event;
+  logic swap_event;
 
   // cfg_clk side
   xbar_axi_slave u_axi_slave (
@@ -162,7 +163,8 @@
     .shadow_context(shadow_context),
     .parity_event(parity_event),
     .parity_index(shadow_context),
-    .missed_event(missed_event)
+    .missed_event(missed_event),
+    .swap_event(swap_event)
   );
 
   xbar_context_store u_context_store (
@@ -200,7 +202,8 @@
     .active_context(active_context),
     .shadow_context(shadow_context),
     .parity_event(parity_event),
-    .missed_event(missed_event)
+    .missed_event(missed_event),
+    .swap_event(swap_event)
   );
 
 endmodule
--- a/rtl/xbar_registers.sv
+++ b/rtl/xbar_registers.sv
@@ -40,7 +40,8 @@
   input  logic [7:0]  shadow_context,
   input  logic        parity_event,
   input  logic [7:0]  parity_index,
-  input  logic        missed_event
+  input  logic        missed_event,
+  input  logic        swap_event
 );
 
   localparam logic [9:0] WORD_CTRL = 10'h000;
@@ -52,10 +53,12 @@
   localparam logic [9:0] WORD_PARITY_STATUS = 10'h006;
   localparam logic [9:0] WORD_MISSED_COUNT = 10'h007;
   localparam logic [9:0] WORD_INFO = 10'h008;
+  localparam logic [9:0] WORD_SWAP_COUNT = 10'h009;
   localparam logic [9:0] WORD_PORT_DELAY_LO = 10'h018;
   localparam logic [9:0] WORD_PORT_DELAY_HI = 10'h019;
   localparam logic [5:0] GROUP_OFFSET_LIMIT = 6'd60;
   localparam logic [7:0] INFO_VALUE = 8'(MIDDLE_SWITCHES);
+  localparam logic [7:0] INFO_REVISION = 8'd1;
 
   logic core_reset_seen;
   logic command_enable;
@@ -63,6 +66,7 @@
   logic parity_error;
   logic [7:0] parity_error_index;
   logic [15:0] missed_count;
+  logic [15:0] swap_count;
 
   // command gate: after x_reset, wait for the cfg side to pass through its own reset
   always_ff @(posedge xclk) begin
@@ -91,6 +95,7 @@
   logic write_parity_status;
   logic write_missed_count;
   logic write_info;
+  logic write_swap_count;
   logic write_group_offset;
   logic write_port_delay_lo;
   logic write_port_delay_hi;
@@ -110,13 +115,14 @@
   assign write_parity_status = write_word == WORD_PARITY_STATUS;
   assign write_missed_count = write_word == WORD_MISSED_COUNT;
   assign write_info = write_word == WORD_INFO;
+  assign write_swap_count = write_word == WORD_SWAP_COUNT;
   assign write_group_offset = write_word[9:3] == 7'h02;
   assign write_port_delay_lo = write_word == WORD_PORT_DELAY_LO;
   assign write_port_delay_hi = write_word == WORD_PORT_DELAY_HI;
   assign write_buffer = write_word[9:4] == 6'h04;
   assign write_mapped = write_ctrl || write_status || write_start_context || write_marker_delay
                         || write_commit || write_read || write_parity_status || write_missed_count
-                        || write_info || write_group_offset || write_port_delay_lo
+                        || write_info || write_swap_count || write_group_offset || write_port_delay_lo
                         || write_port_delay_hi || write_buffer;
 
   assign write_group = write_word[2:0];
@@ -220,6 +226,17 @@
       missed_count <= '0;
   end
 
+  always_ff @(posedge xclk) begin
+    if (x_reset)
+      swap_count <= '0;
+    else if (swap_event && write_apply && write_swap_count)
+      swap_count <= 16'd1;
+    else if (swap_event && swap_count != 16'hffff)
+      swap_count <= swap_count + 16'd1;
+    else if (write_apply && write_swap_count)
+      swap_count <= '0;
+  end
+
   // read mux
   logic [9:0] read_word;
   logic [31:0] read_value;
@@ -264,8 +281,12 @@
       end
       WORD_MISSED_COUNT:
         read_value[15:0] = missed_count;
-      WORD_INFO:
+      WORD_INFO: begin
         read_value[7:0] = INFO_VALUE;
+        read_value[15:8] = INFO_REVISION;
+      end
+      WORD_SWAP_COUNT:
+        read_value[15:0] = swap_count;
       WORD_PORT_DELAY_LO:
         read_value = port_delay[31:0];
       WORD_PORT_DELAY_HI:
--- a/rtl/xbar_sequencer.sv
+++ b/rtl/xbar_sequencer.sv
@@ -20,7 +20,8 @@
   output logic [7:0]   active_context,
   output logic [7:0]   shadow_context,
   output logic         parity_event,
-  output logic         missed_event
+  output logic         missed_event,
+  output logic         swap_event
 );
 
   logic fetch_start;
@@ -35,6 +36,7 @@
   assign run_next = (run || run_set) && !run_clear;
   assign swap = marker && swap_ok;
   assign missed_event = marker && run && !swap_ok;
+  assign swap_event = swap;
 
   // fetch requests, taken by the memories at the next edge
   always_ff @(posedge xclk) begin
