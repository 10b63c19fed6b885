--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -60,9 +60,10 @@
     end
   end
 
-  // Address check, one cycle after capture. The counters follow the last group word.
+  // Address check, one cycle after capture. The counters follow the last group word,
+  // and the port control word follows the counters.
   assign word = address[9:2];
-  assign word_exists = word < CONFIG_ADDRESS_BITS'(COUNTER_BASE + COUNTERS);
+  assign word_exists = word <= CONFIG_ADDRESS_BITS'(COUNTER_BASE + COUNTERS);
   a_counters_follow_groups: assert property (@(posedge clk) GROUPS == COUNTER_BASE);
 
   assign bad_access = address[15:13] != 3'b000 || address[1:0] != 2'b00 || size != WORD_SIZE || !word_exists;
--- a/rtl/config_target.sv
+++ b/rtl/config_target.sv
@@ -1,8 +1,9 @@
 // Config target.
-// A request is registered at the pins and answered exactly once: counter and unmapped
-// words at once, group entries after the table access, which waits for a cycle without
-// a head read. A write is answered when it is done, with zero data, and a write to a
-// counter clears it.
+// A request is registered at the pins and answered exactly once: counter, control and
+// unmapped words at once, group entries after the table access, which waits for a cycle
+// without a head read. A write is answered when it is done, with zero data, and a write
+// to a counter clears it. The control word holds the port enable, which the tile's reset
+// clears and which takes effect in the cycle in which the write is answered.
 module config_target
   import fabric_pkg::*;
 #(
@@ -33,11 +34,15 @@
 
   // Counters
   input  logic [COUNTERS-1:0][CONFIG_DATA_BITS-1:0] counter_value,
-  output logic [COUNTERS-1:0]                       counter_clear
+  output logic [COUNTERS-1:0]                       counter_clear,
+
+  // Port control
+  output logic                                      port_enable
 );
 
   localparam int COUNTER_WORD = COUNTER_BASE / COUNTERS;
   localparam int COUNTER_BITS = $clog2(COUNTERS);
+  localparam int CONTROL_WORD = COUNTER_BASE + COUNTERS;
 
   logic                           request_valid;
   logic                           request_write;
@@ -46,6 +51,7 @@
   logic                           table_read_capture;
   logic                           table_word;
   logic                           counter_word;
+  logic                           control_word;
   logic                           answer_now;
   logic [CONFIG_DATA_BITS-1:0]    counter_data;
 
@@ -74,6 +80,7 @@
   assign table_word = request_address[CONFIG_ADDRESS_BITS-1:GROUP_BITS] == '0;
   assign counter_word = request_address[CONFIG_ADDRESS_BITS-1:COUNTER_BITS]
                      == (CONFIG_ADDRESS_BITS-COUNTER_BITS)'(COUNTER_WORD);
+  assign control_word = request_address == CONFIG_ADDRESS_BITS'(CONTROL_WORD);
 
   // Group table access
   assign table_write = request_write;
@@ -103,6 +110,15 @@
   assign counter_data = (counter_word && !request_write)
                       ? counter_value[request_address[COUNTER_BITS-1:0]] : '0;
 
+  // Port control
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      port_enable <= 1'b0;
+    end else if (request_valid && request_write && control_word) begin
+      port_enable <= request_data[0];
+    end
+  end
+
   // Answer
   assign answer_now = (request_valid && !table_word) || (table_granted && request_write);
 
@@ -114,6 +130,8 @@
       config_read_valid <= answer_now || table_read_capture;
       if (table_read_capture) begin
         config_read_data <= CONFIG_DATA_BITS'(table_read_data);
+      end else if (request_valid && control_word && !request_write) begin
+        config_read_data <= CONFIG_DATA_BITS'(port_enable);
       end else if (request_valid && !table_word) begin
         config_read_data <= counter_data;
       end else begin
--- a/rtl/ingress_port.sv
+++ b/rtl/ingress_port.sv
@@ -3,7 +3,9 @@
 // fourth beat from reset on starts a cell. The ready register is computed one cycle
 // ahead for the beat that will be offered next: it drops when no input queue entry is
 // free for a new cell, or when that beat's bank is read for payload in the cycle in
-// which the beat would be written.
+// which the beat would be written. While the port enable is low no first beat is taken,
+// and the enable gates the ready output as the reset does, so a change shows at the pin
+// in the cycle in which the enable register changes.
 module ingress_port
   import fabric_pkg::*;
 #(
@@ -18,6 +20,9 @@
   input  logic [BEAT_BITS-1:0]  ingress_data,
   input  logic [GROUP_BITS-1:0] ingress_group,
 
+  // Port control
+  input  logic                  port_enable,
+
   // Input queue state
   input  logic [1:0]            bank_read_soon,
   input  logic [ENTRY_BITS:0]   free_pointer,
@@ -35,6 +40,7 @@
   logic                queue_full;
   logic                ready_if_idle;
   logic                ready_if_taken;
+  logic                cell_open;
   logic                accept;
 
   // Entries taken by cells whose first beat is in
@@ -47,8 +53,11 @@
   assign ready_if_taken = !bank_read_soon[!next_index[0]]
                        && (next_index != 2'd3 || !queue_full);
 
+  // A cell that has begun goes on to its fourth beat whatever the enable does
+  assign cell_open = port_enable || next_index != 2'd0;
+
   // The late valid only selects between the two precomputed values
-  assign accept = ingress_valid && ready_q;
+  assign accept = ingress_valid && ready_q && cell_open;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -76,7 +85,7 @@
     beat_group <= ingress_group;
   end
 
-  // Ready falls in the very cycle in which the tile enters reset
-  assign ingress_ready = ready_q && rst_n;
+  // Ready falls in the very cycle in which the tile enters reset or the enable falls
+  assign ingress_ready = ready_q && cell_open && rst_n;
 
 endmodule
--- a/rtl/port_tile.sv
+++ b/rtl/port_tile.sv
@@ -100,6 +100,7 @@
   logic [COUNTERS-1:0]                     event_pulse;
   logic [COUNTERS-1:0]                     counter_clear;
   logic [COUNTERS-1:0][CONFIG_DATA_BITS-1:0] counter_value;
+  logic                                    port_enable;
 
   // Slot phase
   always_ff @(posedge clk) begin
@@ -130,6 +131,7 @@
     .ingress_ready  (ingress_ready),
     .ingress_data   (ingress_data),
     .ingress_group  (ingress_group),
+    .port_enable    (port_enable),
     .bank_read_soon (bank_read_soon),
     .free_pointer   (free_pointer),
     .beat_valid     (beat_valid),
@@ -226,7 +228,8 @@
     .table_granted     (table_granted),
     .table_read_data   (table_read_data),
     .counter_value     (counter_value),
-    .counter_clear     (counter_clear)
+    .counter_clear     (counter_clear),
+    .port_enable       (port_enable)
   );
 
   port_counters u_port_counters (
