--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,6 +23,15 @@
 unknown control output, and the two-cycle AHB ERROR response. The bench
 starts judging outputs only after the power-up reset has acted.
 
+Every test sets ENABLE (bit 0 of word 0x44) at every port once it has written
+its groups, and again after every reset. A monitor keeps its own copy of each
+port's ENABLE and beat count in every run. The copy is cleared while the tile
+is in reset, and a write to word 0x44 that ends with OKAY in cycle K changes
+it from cycle K-3. The run fails if ``ingress<p>_ready`` is high ahead of a
+first beat in any cycle in which the copy is 0, and every read of word 0x44
+must return the copy. The power-up reset is followed by a read of word 0x44
+in the first cycle after ``rst_n`` rises, which must wait and then read zero.
+
 Runs
 ====
 
@@ -62,6 +71,10 @@
                   OKAY, transfers to another slave with wait states, ERROR for
                   sizes 0, 1 and 3, misaligned addresses, bits 15:13 and unused
                   words, and counters counted, read and cleared one at a time.
+                  Word 0x44 reads zero after reset and returns only bit 0 of
+                  random writes. Words 0x45, 0xFF and one between them give
+                  ERROR, and so do byte and halfword writes to word 0x44,
+                  which must leave it unchanged.
                   Then all eight inputs send 300 cells of equal priority into
                   one port. Every blocked-slot counter must pass 256 and match
                   the model at the rotation that the slot count gives, and each
@@ -74,12 +87,16 @@
                   every port, a cell half-way on both streams and an AHB write
                   waiting in its data phase. The neighbours drop partial cells
                   while ``ingress<p>_reset`` and ``egress<p>_reset`` are high.
-                  An AHB write goes out in the first cycle after ``rst_n``
-                  rises and beats are offered throughout. The tiles must enter
-                  reset ``RESET_PIPE_DEPTH`` cycles after ``rst_n`` falls and
-                  leave it two cycles later than that after it rises. The
-                  in-flight write may end in ERROR, but an OKAY must have
-                  written the entry.
+                  An access to word 0x44 of one port goes out in the first
+                  cycle after ``rst_n`` rises (a read after the first reset,
+                  which must return zero, and a write after the second), with
+                  a group write and the other access behind it, and beats are
+                  offered throughout. The tiles must enter reset
+                  ``RESET_PIPE_DEPTH`` cycles after ``rst_n`` falls and leave
+                  it two cycles later than that after it rises. The in-flight
+                  write may end in ERROR, but an OKAY must have written the
+                  entry. The other ports must take no beat for three slots,
+                  and each must take beats once its ENABLE is set again.
 ``table_write``   The head of every port blocked at one full output queue
                   while cells of its group wait behind it. At each port the
                   group is rewritten between writes to the group that differs
@@ -93,10 +110,28 @@
                   Each cell must take one version of its own group, versions
                   must not go back in cell order, and a cell whose first beat
                   was taken after a write completed must take that write.
+``enable``        The port enable. Writes to word 0x44 are placed so that
+                  their OKAY ends in a chosen cycle K. At port 0 a clear meets
+                  a stream of back-to-back cells at each of its beats, and at
+                  every other port at one of them. A first beat offered in
+                  cycle K-3 must wait, one taken in K-4 and any cell begun
+                  before K-3 must complete and be delivered, and the waiting
+                  first beat must be taken exactly in cycle K-3 of the next
+                  set. At idle ports ``ingress_ready`` must follow a clear and
+                  a set from cycle K-3 exactly, and a first beat offered from
+                  K-3, K-4 or K-5 after a set must be taken in K-3. Then
+                  ENABLE is cleared while eight inputs queue cells for one
+                  port, and every cell already taken must be delivered with
+                  the counters equal to the bench's counts. Last, ENABLE is
+                  cleared, set and cleared at every port while egress is held
+                  and every input queue refuses. After the release the queues
+                  drain and no port takes a cell until ENABLE is set again.
 ================  ==============================================================
 
 The latency testbench, ``latency_tb``, is not part of sign-off and probes the
-tile pins and the SRAM macro pins. It measures the reservation round trip at
+tile pins and the SRAM macro pins. It sets ENABLE at every port after writing
+the tables, and checks that every port is closed before and ready after. It
+measures the reservation round trip at
 every port (the acknowledgment pin cycle plus one), the interval to the retried
 tag of a cell that needs a second slot, which must be 18 cycles with the
 acknowledged destinations removed, and the payload latency from the input
--- a/tb/fabric_plane_tb.sv
+++ b/tb/fabric_plane_tb.sv
@@ -10,6 +10,7 @@
   localparam int WATCHDOG_CYCLES = 80000;
   localparam int PACE_BURST = 0;
   localparam int PACE_LINE = 1;
+  localparam int PACE_TIMED = 2;
   localparam int INJECT_PHASE = TAG_PHASE + 1;
 
   // Ports of the plane
@@ -317,6 +318,7 @@
   int longest_refusal [PORTS];
   bit window_open;
   int window_beats [PORTS];
+  longint release_cycle [PORTS];
 
   function automatic int new_cell(int port, int group);
     queued_cell_t entry;
@@ -373,7 +375,13 @@
             void'(new_cell(p, generate_groups[p][random.below(generate_groups[p].size())]));
           end
           if (pending[p].size() != 0) begin
-            if (pace[p] == PACE_LINE ? credit[p] > 0 : !random.chance(gap_percent[p])) begin
+            bit start;
+            case (pace[p])
+              PACE_LINE: start = credit[p] > 0;
+              PACE_TIMED: start = cycle + 1 >= release_cycle[p];
+              default: start = !random.chance(gap_percent[p]);
+            endcase
+            if (start) begin
               driving_cell[p] = pending[p].pop_front();
               driving[p] = 1;
               driving_beat[p] = 0;
@@ -381,7 +389,7 @@
               present = 1;
             end
           end
-        end else if (pace[p] == PACE_LINE || !random.chance(gap_percent[p])) begin
+        end else if (pace[p] != PACE_BURST || !random.chance(gap_percent[p])) begin
           present = 1;
         end
       end
@@ -460,6 +468,7 @@
     bit [15:0] address;
     bit [31:0] write_data;
     int other_waits;
+    longint earliest_cycle;
   } ahb_request_t;
 
   typedef struct {
@@ -467,6 +476,7 @@
     bit error;
     bit [31:0] read_data;
     int wait_cycles;
+    longint end_cycle;
   } ahb_response_t;
 
   ahb_request_t ahb_requests [$];
@@ -479,6 +489,7 @@
   logic ahb_data_ours;
   int ahb_other_wait;
   int ahb_wait_count;
+  int control_writes_out [PORTS];
 
   assign ahb_hready = ahb_data_ours ? ahb_hreadyout : ahb_other_wait == 0;
 
@@ -505,7 +516,9 @@
         response.error = ahb_data_ours ? ahb_hresp : 1'b0;
         response.read_data = ahb_hrdata;
         response.wait_cycles = ahb_wait_count;
+        response.end_cycle = cycle;
         ahb_responses[ahb_data.number] = response;
+        if (ahb_data_ours) control_response(ahb_data, response);
       end
       ahb_data_valid = ahb_address_valid;
       ahb_data = ahb_address;
@@ -514,7 +527,7 @@
       ahb_other_wait <= ahb_address_valid && !ahb_address.select ? ahb_address.other_waits : 0;
       if (ahb_address_valid) ahb_hwdata <= ahb_address.write_data;
 
-      if (ahb_requests.size() != 0) begin
+      if (ahb_requests.size() != 0 && ahb_requests[0].earliest_cycle <= cycle) begin
         ahb_address = ahb_requests.pop_front();
         ahb_address_valid = 1;
         ahb_hsel <= ahb_address.select;
@@ -534,8 +547,10 @@
   end
 
   function automatic int ahb_post(bit select, bit [1:0] transfer, bit write, bit [2:0] size,
-                                  bit [15:0] address, bit [31:0] write_data, int other_waits = 0);
+                                  bit [15:0] address, bit [31:0] write_data, int other_waits = 0,
+                                  longint earliest_cycle = 0);
     ahb_request_t request;
+    int port;
     request.number = ahb_numbers++;
     request.select = select;
     request.transfer = transfer;
@@ -544,7 +559,9 @@
     request.address = address;
     request.write_data = write_data;
     request.other_waits = other_waits;
+    request.earliest_cycle = earliest_cycle;
     ahb_requests.push_back(request);
+    if (select && transfer[1] && write && control_access(address, size, port)) control_writes_out[port]++;
     return request.number;
   endfunction
 
@@ -628,6 +645,133 @@
     else fail("unknown read data");
 
   // ------------------------------------------------------------------
+  // Port enable, as the bench expects it from the AHB writes
+  // ------------------------------------------------------------------
+
+  localparam int CONTROL_WORD = COUNTER_BASE + 4;
+  localparam int ENABLE_LEAD = 3;
+
+  typedef struct {
+    int port;
+    bit write;
+    bit error;
+    bit [31:0] data;
+    longint end_cycle;
+  } control_event_t;
+
+  control_event_t control_events [$];
+  bit enable_expected [PORTS];
+  int ingress_beat [PORTS];
+  longint closed_ready_cycle [PORTS];
+  bit closed_beat_taken [PORTS];
+  bit closed_reported [PORTS];
+  longint open_ready_cycle [PORTS];
+  logic ready_level [PORTS];
+  longint ready_level_cycle [PORTS];
+  int follow_offset [PORTS];
+  bit beat_logging;
+  longint beat_cycles [PORTS][$];
+
+  function automatic bit control_access(bit [15:0] address, bit [2:0] size, output int port);
+    port = int'(address[12:10]);
+    return address[15:13] == 3'b000 && address[1:0] == 2'b00 && size == 3'd2 && address[9:2] == 8'(CONTROL_WORD);
+  endfunction
+
+  function automatic void control_response(ahb_request_t request, ahb_response_t response);
+    control_event_t entry;
+    if (!request.transfer[1] || !control_access(request.address, request.size, entry.port)) return;
+    entry.write = request.write;
+    entry.error = response.error;
+    entry.data = request.write ? request.write_data : response.read_data;
+    entry.end_cycle = response.end_cycle;
+    control_events.push_back(entry);
+  endfunction
+
+  function automatic void report_closed(int port, string reason);
+    string taken = "";
+    if (closed_reported[port]) return;
+    closed_reported[port] = 1;
+    if (closed_beat_taken[port]) taken = " (beat taken)";
+    fail($sformatf("port %0d: ingress_ready high ahead of a first beat in cycle %0d%s while ENABLE is 0, %s", port,
+                   closed_ready_cycle[port], taken, reason));
+  endfunction
+
+  // A write takes effect in cycle K-3, where K ends it with OKAY. Every rule is judged by cycle
+  // number, so it does not matter whether this runs before or after the AHB master at edge K.
+  function automatic void apply_control(control_event_t entry);
+    int p = entry.port;
+    longint first_cycle = entry.end_cycle - ENABLE_LEAD;
+    bit value = entry.data[0];
+
+    if (entry.write) control_writes_out[p]--;
+    if (entry.error) begin
+      if (closed_ready_cycle[p] >= 0 && control_writes_out[p] == 0) report_closed(p, "the write to word 0x44 got ERROR");
+      return;
+    end
+    if (!entry.write) begin
+      if (entry.data !== 32'(enable_expected[p]))
+        fail($sformatf("port %0d: word 0x44 reads %08h in cycle %0d, ENABLE is %0d", p, entry.data, entry.end_cycle,
+                       enable_expected[p]));
+      return;
+    end
+
+    follow_offset[p] = ready_level[p] === value ? int'(ready_level_cycle[p] - entry.end_cycle) : 1000;
+    if (value) begin
+      if (closed_ready_cycle[p] >= 0 && closed_ready_cycle[p] < first_cycle)
+        report_closed(p, $sformatf("set by the write that ends in cycle %0d", entry.end_cycle));
+      closed_ready_cycle[p] = -1;
+      closed_reported[p] = 0;
+    end else begin
+      if (enable_expected[p] && open_ready_cycle[p] >= first_cycle)
+        fail($sformatf("port %0d: ingress_ready high ahead of a first beat in cycle %0d, after the clear that ends in cycle %0d",
+                       p, open_ready_cycle[p], entry.end_cycle));
+      if (closed_ready_cycle[p] >= 0 && control_writes_out[p] == 0) report_closed(p, "cleared again");
+    end
+    enable_expected[p] = value;
+  endfunction
+
+  // Beat count and ready ahead of a first beat at the pins. A tile reset clears ENABLE.
+  always @(posedge clk) begin
+    for (int p = 0; p < PORTS; p++) begin
+      if (!checking || ingress_reset[p] !== 1'b0) begin
+        if (checking && closed_ready_cycle[p] >= 0) report_closed(p, "a reset came first");
+        enable_expected[p] = 0;
+        ingress_beat[p] = 0;
+        closed_ready_cycle[p] = -1;
+        closed_reported[p] = 0;
+        open_ready_cycle[p] = -1;
+        ready_level[p] = 1'b0;
+        ready_level_cycle[p] = cycle;
+      end else begin
+        if (ingress_ready[p] !== ready_level[p]) begin
+          ready_level[p] = ingress_ready[p];
+          ready_level_cycle[p] = cycle;
+        end
+        if (ingress_beat[p] == 0 && ingress_ready[p] === 1'b1) begin
+          open_ready_cycle[p] = cycle;
+          if (!enable_expected[p] && closed_ready_cycle[p] < 0) begin
+            closed_ready_cycle[p] = cycle;
+            closed_beat_taken[p] = ingress_valid[p] === 1'b1;
+            if (control_writes_out[p] == 0) report_closed(p, "no write to word 0x44 is under way");
+          end
+        end
+        if (ingress_valid[p] && ingress_ready[p]) begin
+          ingress_beat[p] = (ingress_beat[p] + 1) % BEATS_PER_CELL;
+          if (beat_logging) beat_cycles[p].push_back(cycle);
+        end
+      end
+    end
+    while (control_events.size() != 0) apply_control(control_events.pop_front());
+  end
+
+  function automatic void check_enable_settled();
+    for (int p = 0; p < PORTS; p++) begin
+      if (closed_ready_cycle[p] >= 0) report_closed(p, "at the end of the test");
+      if (control_writes_out[p] != 0) fail($sformatf("port %0d: %0d writes to word 0x44 never answered", p, control_writes_out[p]));
+    end
+  endfunction
+
+  // ------------------------------------------------------------------
   // Common steps
   // ------------------------------------------------------------------
 
@@ -776,6 +920,55 @@
     end
   endtask
 
+  // Bits 31:1 of the control word are written as ones, which the tile must ignore
+  function automatic bit [31:0] control_data(bit value);
+    return {31'h7FFF_FFFF, value};
+  endfunction
+
+  task automatic set_enable(int port, bit value, output ahb_response_t response);
+    ahb_access(1'b1, config_address(port, CONTROL_WORD), control_data(value), response);
+    if (response.error) fail($sformatf("write of ENABLE %0d at port %0d got ERROR", value, port));
+  endtask
+
+  task automatic enable_ports();
+    ahb_response_t response;
+    for (int p = 0; p < PORTS; p++) set_enable(p, 1'b1, response);
+  endtask
+
+  // Cycles from a transfer's address phase to the end of its OKAY, for the control word
+  int control_latency;
+
+  task automatic measure_control_latency(int port);
+    ahb_response_t response;
+    longint address_cycle = cycle + 4;
+    int number = ahb_post(1'b1, 2'b10, 1'b1, 3'd2, config_address(port, CONTROL_WORD),
+                          control_data(enable_expected[port]), 0, address_cycle - 1);
+    ahb_wait(number, response);
+    control_latency = int'(response.end_cycle - address_cycle);
+    $display("enable: a write to word 0x44 ends with OKAY %0d cycles after its address phase", control_latency);
+  endtask
+
+  // A write to word 0x44 placed so that its OKAY ends in the given cycle
+  task automatic set_enable_at(int port, bit value, longint end_cycle);
+    ahb_response_t response;
+    int number;
+    if (end_cycle - control_latency - 1 <= cycle) fail("bench placed a control write in the past");
+    number = ahb_post(1'b1, 2'b10, 1'b1, 3'd2, config_address(port, CONTROL_WORD), control_data(value), 0,
+                      end_cycle - control_latency - 1);
+    ahb_wait(number, response);
+    if (response.error) fail($sformatf("write of ENABLE %0d at port %0d got ERROR", value, port));
+    if (response.end_cycle != end_cycle)
+      fail($sformatf("port %0d: write of ENABLE %0d ended in cycle %0d, planned for %0d", port, value, response.end_cycle,
+                     end_cycle));
+  endtask
+
+  // The next cycle at least `after` cycles ahead that has the given phase of the bench's slot grid
+  function automatic longint cycle_at_phase(int phase, int after);
+    longint target = cycle + after;
+    while (int'((target - grid_anchor) % SLOT_CYCLES) != phase) target++;
+    return target;
+  endfunction
+
   task automatic clear_counters();
     ahb_response_t response;
     for (int p = 0; p < PORTS; p++) begin
@@ -841,6 +1034,7 @@
         model.write_group(p, g, latest_word(p, g));
       end
     end
+    enable_ports();
 
     // One permutation per slot, checked in the model as it is queued
     for (int k = 0; k < total_slots; k++) begin
@@ -909,6 +1103,7 @@
         write_group(p, g, group_word(mask, random.below(8), fresh_label()));
       end
     end
+    enable_ports();
     for (int p = 0; p < PORTS; p++) begin
       for (int c = 0; c < CELLS_PER_PORT; c++) void'(new_cell(p, random.below(GROUPS_USED)));
     end
@@ -943,6 +1138,7 @@
         end
       end
     end
+    enable_ports();
     set_streams(PACE_BURST, 0, 100);
 
     for (int round = 0; round < ROUNDS + EQUAL_ROUNDS; round++) begin
@@ -1029,6 +1225,7 @@
       write_group(p, 0, group_word(8'(1 << target), 0, fresh_label()));
       credit[p] = 0;
     end
+    enable_ports();
     set_streams(PACE_LINE, 0, 100);
     foreach (sources[i]) begin
       generate_groups[sources[i]].push_back(0);
@@ -1069,6 +1266,7 @@
       write_group(p, 2, group_word(8'((1 << target_a) | (1 << target_b)), random.below(8), fresh_label()));
       generate_groups[p] = '{0, 1, 2};
     end
+    enable_ports();
     set_streams(PACE_BURST, 5, 0);
     generate_on = '1;
 
@@ -1094,6 +1292,7 @@
   task automatic test_ahb();
     ahb_response_t response;
     bit [31:0] value;
+    bit [31:0] bad_access_value;
     bit [20:0] words [PORTS][4];
     int numbers [$];
     bit [31:0] expected [$];
@@ -1174,6 +1373,38 @@
       if (value[20:0] != expected[3][20:0]) fail("a refused access changed port 3 group 13");
     end
 
+    // Port control word: ENABLE in bit 0, bits 31:1 ignored and read as zero, nothing above it
+    for (int p = 0; p < PORTS; p++) begin
+      read_word(p, CONTROL_WORD, value);
+      if (value != 0) fail($sformatf("port %0d: word 0x44 reads %08h after reset", p, value));
+      for (int i = 0; i < 4; i++) begin
+        bit [31:0] data = random.next();
+        data[0] = i[0] ^ p[0];
+        ahb_access(1'b1, config_address(p, CONTROL_WORD), data, response);
+        if (response.error) fail($sformatf("port %0d: write of %08h to word 0x44 got ERROR", p, data));
+        read_word(p, CONTROL_WORD, value);
+        if (value != 32'(data[0])) fail($sformatf("port %0d: word 0x44 reads %08h after a write of %08h", p, value, data));
+      end
+    end
+    begin
+      int port = random.below(PORTS);
+      bit [7:0] high_words [$] = '{8'h45, 8'h46 + 8'(random.below(8'hB9)), 8'hFF};
+      read_word(port, CONTROL_WORD, value);
+      foreach (high_words[i]) begin
+        for (int write = 0; write < 2; write++) begin
+          ahb_access(write[0], config_address(port, high_words[i]), ~value, response);
+          if (!response.error) fail($sformatf("%s of port %0d word %02h got OKAY", write ? "write" : "read", port, high_words[i]));
+        end
+      end
+      for (int size = 0; size < 2; size++) begin
+        ahb_access(1'b1, config_address(port, CONTROL_WORD), ~value, response, 3'(size));
+        if (!response.error) fail($sformatf("write of size %0d to word 0x44 got OKAY", size));
+      end
+      read_word(port, CONTROL_WORD, bad_access_value);
+      if (bad_access_value != value) fail($sformatf("port %0d: a refused access changed word 0x44 to %08h", port, bad_access_value));
+    end
+    enable_ports();
+
     // Counters count, read and clear
     for (int p = 0; p < PORTS; p++) begin
       write_group(p, 20, group_word(8'(1 << ((p + 3) % PORTS)), 1, fresh_label()));
@@ -1255,6 +1486,7 @@
       write_group(p, 8, group_word(8'(1 << ((p + 1) % PORTS)), 0, fresh_label()));
       write_group(p, 9, group_word(8'(random.below(255) + 1), 3, fresh_label()));
     end
+    enable_ports();
     set_streams(PACE_BURST, 10, 90);
     for (int p = 0; p < PORTS; p++) begin
       for (int c = 0; c < 30; c++) void'(new_cell(p, c % 3 == 0 ? 7 : 8 + random.below(2)));
@@ -1277,6 +1509,10 @@
     int number;
     int placed = 0;
     int first_number;
+    int group_number;
+    int second_number;
+    int control_port;
+    int closed_beats [PORTS];
 
     for (int p = 0; p < PORTS; p++) begin
       for (int g = 0; g < 4; g++) write_group(p, g, group_word(8'(random.below(255) + 1), random.below(8), fresh_label()));
@@ -1284,6 +1520,7 @@
     end
     old_word = group_word(8'h5A, 2, fresh_label());
     write_group(3, 40, old_word);
+    enable_ports();
 
     for (int round = 0; round < 2; round++) begin
       set_streams(PACE_BURST, 10, 70);
@@ -1312,11 +1549,16 @@
       end
       if (!placed) fail("could not place the reset in mid-write and mid-cell");
 
-      // Reset, then an AHB access and a first beat in the first cycle after it
+      // Reset, then an access to word 0x44 and a first beat in the first cycle after it. Round 0
+      // reads the word first and sets it behind a group write, round 1 does the reverse.
       apply_reset(round == 0 ? 12 : 1);
-      first_number = ahb_post(1'b1, 2'b10, 1'b1, 3'd2, config_address(6, 41), 32'(group_word(8'h0F, 1, 77)));
+      control_port = random.below(PORTS);
+      first_number = ahb_post(1'b1, 2'b10, round[0], 3'd2, config_address(control_port, CONTROL_WORD), control_data(1));
+      group_number = ahb_post(1'b1, 2'b10, 1'b1, 3'd2, config_address(6, 41), 32'(group_word(8'h0F, 1, 77)));
+      second_number = ahb_post(1'b1, 2'b10, !round[0], 3'd2, config_address(control_port, CONTROL_WORD), control_data(1));
       wait_tiles_out();
       check_reset_timing();
+      for (int p = 0; p < PORTS; p++) closed_beats[p] = accepted_beats[p];
 
       ahb_wait(number, response);
       read_word(3, 40, value);
@@ -1325,9 +1567,35 @@
       if (value[20:0] != new_word && value[20:0] != old_word) fail("in-flight write left a corrupt entry");
       old_word = value[20:0];
       ahb_wait(first_number, response);
-      if (response.error) fail("access in the first cycle after reset got ERROR");
+      if (response.error) fail("access to word 0x44 in the first cycle after reset got ERROR");
+      if (round == 0 && response.read_data != 0) fail($sformatf("word 0x44 reads %08h after reset", response.read_data));
+      ahb_wait(group_number, response);
+      if (response.error) fail("group write behind the first access after reset got ERROR");
+      ahb_wait(second_number, response);
+      if (response.error) fail("second access to word 0x44 after reset got ERROR");
+      if (round == 1 && response.read_data != 1) fail($sformatf("word 0x44 reads %08h after it was set", response.read_data));
       read_word(6, 41, value);
-      if (value[20:0] != group_word(8'h0F, 1, 77)) fail("write in the first cycle after reset was lost");
+      if (value[20:0] != group_word(8'h0F, 1, 77)) fail("write behind the first access after reset was lost");
+
+      // The other ports stay closed with beats offered, until each is set in turn
+      repeat (3 * SLOT_CYCLES) @(posedge clk);
+      for (int p = 0; p < PORTS; p++) begin
+        if (p != control_port && accepted_beats[p] != closed_beats[p])
+          fail($sformatf("port %0d took %0d beats after reset with ENABLE clear", p, accepted_beats[p] - closed_beats[p]));
+        if (p != control_port && !ingress_valid[p]) fail($sformatf("port %0d: no beat offered while closed", p));
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        int waited = 0;
+        if (p == control_port) continue;
+        closed_beats[p] = accepted_beats[p];
+        set_enable(p, 1'b1, response);
+        while (accepted_beats[p] == closed_beats[p] && waited < 4 * SLOT_CYCLES) begin
+          @(posedge clk);
+          waited++;
+        end
+        if (accepted_beats[p] == closed_beats[p]) fail($sformatf("port %0d takes no beat after ENABLE is set", p));
+      end
+      $display("reset round %0d: port %0d set first, the others after %0d closed cycles", round, control_port, 3 * SLOT_CYCLES);
 
       repeat (400) @(posedge clk);
       generate_on = '0;
@@ -1363,6 +1631,7 @@
       generate_groups[p] = '{10};
       arrived[p] = last_serial[p][port_a[p]];
     end
+    enable_ports();
     set_streams(PACE_BURST, 0, 100);
     ready_percent[port_b] = 0;
     generate_on = '1;
@@ -1429,6 +1698,229 @@
     check_counters(0);
   endtask
 
+  // Cells whose last beat is in and whose copies are not all out
+  function automatic int backlog(int port);
+    int count = 0;
+    foreach (cells[id]) begin
+      if (cells[id].source == port && cells[id].complete && !cells[id].zero_mask && !cells[id].done
+          && !cells[id].lost && !cells[id].flushed) count++;
+    end
+    return count;
+  endfunction
+
+  task automatic wait_delivered(int limit_cycles);
+    int waited = 0;
+    while (outstanding != 0 && waited < limit_cycles) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (outstanding != 0) fail($sformatf("%0d cells still undelivered after %0d cycles", outstanding, waited));
+  endtask
+
+  // Cells whose first beat is in will complete, so they count as taken
+  function automatic int cells_begun(int port);
+    return accepted_cells[port] + (driving[port] && driving_beat[port] != 0 ? 1 : 0);
+  endfunction
+
+  function automatic int fewest_cells();
+    int fewest = accepted_cells[0];
+    for (int p = 1; p < PORTS; p++) if (accepted_cells[p] < fewest) fewest = accepted_cells[p];
+    return fewest;
+  endfunction
+
+  function automatic int beats_between(int port, longint first, longint last);
+    int count = 0;
+    foreach (beat_cycles[port][i]) if (beat_cycles[port][i] >= first && beat_cycles[port][i] <= last) count++;
+    return count;
+  endfunction
+
+  // Timed writes to word 0x44 end at phase 8 of the bench's slot grid. A stream that starts up to
+  // ten cycles earlier into an empty input queue then meets no payload read, so every beat is taken
+  // in the cycle in which it is offered until ENABLE stops the next cell.
+  localparam int ENABLE_PHASE = 8;
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;
+
+  // A clear whose cycle K-3 falls `shift` cycles after the first beat of a back-to-back stream of
+  // three cells, then a set. Cells begun before K-3 complete, the first beat offered from K-3 on
+  // waits on the bus and is taken in cycle K-3 of the set.
+
+  task automatic clear_on_stream(int port, int shift);
+    longint clear_end = cycle_at_phase(ENABLE_PHASE, 2 * SLOT_CYCLES);
+    longint set_end;
+    int expected = BEATS_PER_CELL * ((shift + BEATS_PER_CELL - 1) / BEATS_PER_CELL);
+    int taken;
+
+    for (int c = 0; c < 3; c++) void'(new_cell(port, c % 2));
+    beat_cycles[port].delete();
+    beat_logging = 1;
+    release_cycle[port] = clear_end - ENABLE_LEAD - shift;
+    set_enable_at(port, 1'b0, clear_end);
+    wait_delivered(6 * SLOT_CYCLES);
+    repeat (2 * SLOT_CYCLES) @(posedge clk);
+    taken = beats_between(port, 0, NEVER);
+    if (taken != expected || beats_between(port, clear_end - ENABLE_LEAD, clear_end - ENABLE_LEAD) != (shift % 4 != 0))
+      fail($sformatf("port %0d: stream %0d cycles ahead of a clear took %0d beats, %0d in cycle K-3; expected %0d and %0d",
+                     port, shift, taken, beats_between(port, clear_end - ENABLE_LEAD, clear_end - ENABLE_LEAD), expected,
+                     shift % 4 != 0));
+    if (!ingress_valid[port]) fail($sformatf("port %0d: no first beat waits while closed", port));
+
+    set_end = cycle_at_phase(ENABLE_PHASE, SLOT_CYCLES);
+    set_enable_at(port, 1'b1, set_end);
+    repeat (2) @(posedge clk);
+    if (beats_between(port, clear_end + 1, set_end - ENABLE_LEAD - 1) != 0
+        || beats_between(port, set_end - ENABLE_LEAD, set_end - ENABLE_LEAD) != 1)
+      fail($sformatf("port %0d: the waiting first beat was not taken in cycle K-3 of the set", port));
+    beat_logging = 0;
+    for (int i = 0; i < 4 * SLOT_CYCLES && (driving[port] || pending[port].size() != 0); i++) @(posedge clk);
+    if (driving[port] || pending[port].size() != 0) fail($sformatf("port %0d: cells still wait after the set", port));
+    wait_delivered(6 * SLOT_CYCLES);
+    release_cycle[port] = NEVER;
+    $display("enable: port %0d, clear with a stream %0d cycles ahead of K-3: %0d beats taken, first beat waits for the set",
+             port, shift, taken);
+  endtask
+
+  // Port enable hazards
+  task automatic test_enable();
+    ahb_response_t response;
+    int set_offsets [PORTS];
+    int clear_offsets [PORTS];
+    int offered_offsets [PORTS];
+    int begun [PORTS];
+    int queued [PORTS];
+    int target;
+    bit [PORTS-1:0] full;
+    int waited;
+    int blocked_cells;
+    string offsets;
+    string waiting;
+
+    // Group 0 goes two ports on, group 1 to all, group 2 nowhere
+    for (int p = 0; p < PORTS; p++) begin
+      write_group(p, 0, group_word(8'(1 << ((p + 2) % PORTS)), random.below(8), fresh_label()));
+      write_group(p, 1, group_word(8'hFF, random.below(8), fresh_label()));
+      write_group(p, 2, group_word(8'h00, random.below(8), fresh_label()));
+    end
+
+    // Set at idle ports: ready rises in cycle K-3
+    for (int p = 0; p < PORTS; p++) begin
+      set_enable(p, 1'b1, response);
+      repeat (2) @(posedge clk);
+      set_offsets[p] = follow_offset[p];
+    end
+    measure_control_latency(0);
+
+    // Clears on every beat of a stream at port 0, the tile that the tile's own sign-off mutates,
+    // and on one beat at each other port
+    set_streams(PACE_TIMED, 0, 100);
+    for (int p = 0; p < PORTS; p++) release_cycle[p] = NEVER;
+    for (int shift = 0; shift < 8; shift++) clear_on_stream(0, shift);
+    for (int p = 1; p < PORTS; p++) clear_on_stream(p, p);
+
+    // Clear at idle ports, then a set with a first beat offered from K-3, K-4 or K-5
+    for (int p = 0; p < PORTS; p++) begin
+      longint end_cycle = cycle_at_phase(ENABLE_PHASE, 2 * SLOT_CYCLES);
+      set_enable_at(p, 1'b0, end_cycle);
+      repeat (2) @(posedge clk);
+      clear_offsets[p] = follow_offset[p];
+      void'(new_cell(p, 1));
+      end_cycle = cycle_at_phase(ENABLE_PHASE, 2 * SLOT_CYCLES);
+      release_cycle[p] = end_cycle - ENABLE_LEAD - p % 3;
+      beat_cycles[p].delete();
+      beat_logging = 1;
+      set_enable_at(p, 1'b1, end_cycle);
+      repeat (2) @(posedge clk);
+      beat_logging = 0;
+      if (beat_cycles[p].size() == 0 || beat_cycles[p][0] != end_cycle - ENABLE_LEAD)
+        fail($sformatf("port %0d: first beat offered from K-%0d after a set taken in cycle %0d, K is %0d", p,
+                       ENABLE_LEAD + p % 3, beat_cycles[p].size() == 0 ? -1 : beat_cycles[p][0], end_cycle));
+      offered_offsets[p] = follow_offset[p];
+      release_cycle[p] = NEVER;
+      wait_delivered(6 * SLOT_CYCLES);
+    end
+    offsets = "";
+    for (int p = 0; p < PORTS; p++) begin
+      offsets = {offsets, $sformatf(" %0d/%0d/%0d", clear_offsets[p], set_offsets[p], offered_offsets[p])};
+      if (clear_offsets[p] != -ENABLE_LEAD || set_offsets[p] != -ENABLE_LEAD || offered_offsets[p] != -ENABLE_LEAD)
+        fail($sformatf("port %0d: ingress_ready follows word 0x44 from cycle K%0d after a clear and K%0d, K%0d after a set, not K-%0d",
+                       p, clear_offsets[p], set_offsets[p], offered_offsets[p], ENABLE_LEAD));
+    end
+    $display("enable: first cycle in which ingress_ready follows word 0x44, from K (clear/set/set with a beat offered) at ports 0 to 7:%s",
+             offsets);
+    check_counters(0);
+
+    // Cleared with cells queued and one at the head: eight ports into one, so queues build
+    target = random.below(PORTS);
+    for (int p = 0; p < PORTS; p++) begin
+      write_group(p, 3, group_word(8'(1 << target), random.below(8), fresh_label()));
+      for (int c = 0; c < 40; c++) void'(new_cell(p, c % 5 == 4 ? 2 : 3));
+    end
+    set_streams(PACE_BURST, 0, 100);
+    waited = 0;
+    while (fewest_cells() < 8 && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    waiting = "";
+    for (int p = 0; p < PORTS; p++) begin
+      set_enable(p, 1'b0, response);
+      queued[p] = backlog(p);
+      begun[p] = cells_begun(p);
+      waiting = {waiting, $sformatf(" %0d", queued[p])};
+      if (queued[p] < 2) fail($sformatf("port %0d: only %0d cells waiting when ENABLE was cleared", p, queued[p]));
+    end
+    $display("enable: cleared at ports 0 to 7 with%s cells waiting for port %0d", waiting, target);
+    wait_delivered(8000);
+    for (int p = 0; p < PORTS; p++) begin
+      if (accepted_cells[p] != begun[p]) fail($sformatf("port %0d took %0d cells after its clear", p, accepted_cells[p] - begun[p]));
+    end
+    check_counters(0);
+    enable_ports();
+    wait_drained(8000);
+    check_counters(0);
+
+    // Set and cleared while blocked: egress held until every input queue refuses
+    target = random.below(PORTS);
+    for (int p = 0; p < PORTS; p++) begin
+      write_group(p, 4, group_word(8'(1 << target), random.below(8), fresh_label()));
+      generate_groups[p] = '{4};
+    end
+    set_streams(PACE_BURST, 0, 100);
+    ready_percent[target] = 0;
+    generate_on = '1;
+    full = '0;
+    waited = 0;
+    while (full != '1 && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+      for (int p = 0; p < PORTS; p++) if (refused_run[p] > 60) full[p] = 1;
+    end
+    if (full != '1) fail($sformatf("input queues never filled (%b)", full));
+    for (int p = 0; p < PORTS; p++) begin
+      set_enable(p, 1'b0, response);
+      set_enable(p, 1'b1, response);
+      set_enable(p, 1'b0, response);
+      if (refused_run[p] < 60) fail($sformatf("port %0d stopped refusing while blocked", p));
+      begun[p] = cells_begun(p);
+    end
+
+    // Released while closed: the queues drain, and no port takes a cell
+    blocked_cells = outstanding;
+    ready_percent[target] = 100;
+    wait_delivered(10000);
+    repeat (SLOT_CYCLES) @(posedge clk);
+    for (int p = 0; p < PORTS; p++) begin
+      if (accepted_cells[p] != begun[p]) fail($sformatf("port %0d took %0d cells while closed", p, accepted_cells[p] - begun[p]));
+    end
+    $display("enable: every input refused after %0d cycles, %0d cells delivered after release with the ports closed", waited,
+             blocked_cells);
+    enable_ports();
+    repeat (4 * SLOT_CYCLES) @(posedge clk);
+    generate_on = '0;
+    wait_drained(4000);
+    final_check();
+    check_counters(0);
+  endtask
+
   // ------------------------------------------------------------------
   // Sequence
   // ------------------------------------------------------------------
@@ -1448,6 +1940,8 @@
     label_next = 0;
     driving = '0;
     generate_on = '0;
+    beat_logging = 0;
+    control_latency = 0;
     reset_enter_cycles = -1;
     reset_leave_cycles = -1;
     for (int p = 0; p < PORTS; p++) begin
@@ -1471,6 +1965,17 @@
       ingress_data[p] = '0;
       ingress_group[p] = '0;
       egress_ready[p] = 1'b0;
+      release_cycle[p] = 0;
+      control_writes_out[p] = 0;
+      enable_expected[p] = 0;
+      ingress_beat[p] = 0;
+      closed_ready_cycle[p] = -1;
+      closed_beat_taken[p] = 0;
+      closed_reported[p] = 0;
+      open_ready_cycle[p] = -1;
+      ready_level[p] = 1'b0;
+      ready_level_cycle[p] = 0;
+      follow_offset[p] = 1000;
     end
     scan_en = 1'b0;
     scan_in = '0;
@@ -1480,7 +1985,8 @@
     random = new(seed);
     $display("test %s, seed %0d, period %.3f ns, ACCEPT_LANES %0d", test_name, seed, period_ns, ACCEPT_LANES);
 
-    // Power-up reset; outputs are judged only once it has acted
+    // Power-up reset; outputs are judged only once it has acted. Word 0x44 is read in the
+    // first cycle after it, and must wait and then read zero.
     rst_n = 1'b0;
     reset_fall_cycle = 0;
     repeat (8) @(posedge clk);
@@ -1489,8 +1995,16 @@
     #(period_ns * 0.6);
     rst_n = 1'b1;
     reset_rise_cycle = cycle;
-    wait_tiles_out();
-    check_reset_timing(0);
+    begin
+      ahb_response_t response;
+      int number = ahb_post(1'b1, 2'b10, 1'b0, 3'd2, config_address(seed % PORTS, CONTROL_WORD), 32'd0);
+      wait_tiles_out();
+      check_reset_timing(0);
+      ahb_wait(number, response);
+      if (response.error || response.read_data != 0)
+        fail($sformatf("word 0x44 read in the first cycle after power-up: %s, %08h", response.error ? "ERROR" : "OKAY",
+                       response.read_data));
+    end
     repeat (4) @(posedge clk);
 
     case (test_name)
@@ -1503,8 +2017,10 @@
       "zero_mask": test_zero_mask();
       "reset": test_reset();
       "table_write": test_table_write();
+      "enable": test_enable();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    check_enable_settled();
     $display("test %s ended at cycle %0d, %.1f ns", test_name, cycle, $realtime);
     finish_bench();
   end
--- a/tb/latency_tb.sv
+++ b/tb/latency_tb.sv
@@ -261,23 +261,27 @@
   end
 
   // A plain AHB-Lite write, one at a time
-  task automatic write_group(int port, int group, bit [7:0] mask, int level);
+  task automatic write_word(int port, int word, bit [31:0] data);
     @(posedge clk);
     ahb_hsel <= 1'b1;
     ahb_htrans <= 2'b10;
     ahb_hwrite <= 1'b1;
-    ahb_haddr <= 16'((port << 10) | (group << 2));
+    ahb_haddr <= 16'((port << 10) | (word << 2));
     @(posedge clk);
     ahb_hsel <= 1'b0;
     ahb_htrans <= 2'b00;
     ahb_data_phase <= 1'b1;
-    ahb_hwdata <= {11'd0, 10'((port << 6) | group), 3'(level), mask};
+    ahb_hwdata <= data;
     @(posedge clk);
     while (ahb_hreadyout !== 1'b1) @(posedge clk);
-    if (ahb_hresp) fail("group write got ERROR");
+    if (ahb_hresp) fail($sformatf("write to port %0d word %02h got ERROR", port, word));
     ahb_data_phase <= 1'b0;
   endtask
 
+  task automatic write_group(int port, int group, bit [7:0] mask, int level);
+    write_word(port, group, {11'd0, 10'((port << 6) | group), 3'(level), mask});
+  endtask
+
   task automatic wait_delivered(int copies, int limit);
     int waited = 0;
     while (delivered < copies && waited < limit) begin
@@ -350,6 +354,11 @@
       for (int t = 0; t < PORTS; t++) write_group(p, t, 8'(1 << t), (p + t) % 8);
       write_group(p, 8, 8'hFF, 0);
     end
+
+    // Port enable, word 0x44, once the tables are written; the ports are closed until then
+    if (ingress_ready !== '0) fail($sformatf("ingress_ready %b before the ports are enabled", ingress_ready));
+    for (int p = 0; p < PORTS; p++) write_word(p, COUNTER_BASE + 4, 32'd1);
+    if (ingress_ready !== '1) fail($sformatf("ingress_ready %b at idle ports once enabled", ingress_ready));
     measuring = 1;
 
     // Light load: one broadcast cell at a time covers every pair
--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -7,7 +7,7 @@
   localparam int RESET_CYCLES = 16;
   // Two synchronizer stages, the reset pipeline and one cycle for the gated output registers
   localparam int SETTLE_CYCLES = 2 + RESET_PIPE_DEPTH + 1;
-  localparam int RUN_CYCLES = 4 * SLOT_CYCLES;
+  localparam int RUN_CYCLES = 8 * SLOT_CYCLES;
 
   logic clk;
   logic rst_n;
@@ -17,6 +17,10 @@
   logic [PORTS-1:0] egress_reset;
   logic [BEAT_BITS-1:0] egress_data [PORTS];
   logic [LABEL_BITS-1:0] egress_label [PORTS];
+  logic ahb_hsel;
+  logic [15:0] ahb_haddr;
+  logic [1:0] ahb_htrans;
+  logic [31:0] ahb_hwdata;
   logic ahb_hready;
   logic ahb_hreadyout;
   logic ahb_hresp;
@@ -46,12 +50,12 @@
     `RESET_X_PORT(5)
     `RESET_X_PORT(6)
     `RESET_X_PORT(7)
-    .ahb_hsel      (1'b0),
-    .ahb_haddr     (16'd0),
-    .ahb_htrans    (2'b00),
-    .ahb_hwrite    (1'b0),
+    .ahb_hsel      (ahb_hsel),
+    .ahb_haddr     (ahb_haddr),
+    .ahb_htrans    (ahb_htrans),
+    .ahb_hwrite    (1'b1),
     .ahb_hsize     (3'd2),
-    .ahb_hwdata    (32'd0),
+    .ahb_hwdata    (ahb_hwdata),
     .ahb_hready    (ahb_hready),
     .ahb_hreadyout (ahb_hreadyout),
     .ahb_hresp     (ahb_hresp),
@@ -86,16 +90,53 @@
   int errors;
   int first_known;
 
+  // ENABLE is written at every port after reset, so that ingress_ready shows its ready register
+  // and not only the cleared enable. One write at a time, each with its own data phase.
+  bit hready_unknown;
+  bit data_phase;
+  int enabled_ports;
+  int enable_errors;
+
+  always_comb ahb_hready = hready_unknown ? 1'bx : data_phase ? ahb_hreadyout : 1'b1;
+
+  task automatic bus_step(int cycle);
+    if (ahb_hsel && ahb_hready === 1'b1) begin
+      ahb_hsel = 1'b0;
+      ahb_htrans = 2'b00;
+      ahb_hwdata = 32'd1;
+      data_phase = 1'b1;
+    end else if (data_phase && ahb_hreadyout === 1'b1) begin
+      data_phase = 1'b0;
+      if (ahb_hresp !== 1'b0) begin
+        $display("RESET write of ENABLE at port %0d got %b", enabled_ports, ahb_hresp);
+        enable_errors++;
+      end
+      enabled_ports++;
+    end
+    if (!data_phase && !ahb_hsel && cycle > RESET_CYCLES && enabled_ports < PORTS) begin
+      ahb_hsel = 1'b1;
+      ahb_htrans = 2'b10;
+      ahb_haddr = 16'((enabled_ports << 10) | ((COUNTER_BASE + 4) << 2));
+    end
+  endtask
+
   initial begin
     string injected;
     errors = 0;
     first_known = -1;
+    enabled_ports = 0;
+    enable_errors = 0;
+    data_phase = 1'b0;
+    ahb_hsel = 1'b0;
+    ahb_haddr = 16'd0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = 32'd0;
 
     // An interconnect drives hready high while no transfer is under way. A fault case leaves it unknown.
-    ahb_hready = 1'b1;
+    hready_unknown = 1'b0;
     if ($value$plusargs("inject_x=%s", injected)) begin
       if (injected != "ahb_hready") $fatal(1, "unknown injection %s", injected);
-      ahb_hready = 1'bx;
+      hready_unknown = 1'b1;
       $display("RESET injected X on %s", injected);
     end
 
@@ -104,6 +145,7 @@
       @(posedge clk);
       #0.2;
       if (cycle == RESET_CYCLES) rst_n = 1'b1;
+      bus_step(cycle);
       if (first_known < 0 && !$isunknown(controls)) first_known = cycle;
       if (cycle >= SETTLE_CYCLES && $isunknown(controls)) begin
         if (errors < 10) $display("cycle %0d%s: unknown:%s", cycle, rst_n ? "" : " (in reset)", unknown_names());
@@ -115,11 +157,17 @@
              first_known, SETTLE_CYCLES, RESET_CYCLES + RUN_CYCLES - 1, errors);
     $display("RESET at the end: ingress_ready %b, ingress_reset %b, egress_valid %b, egress_reset %b, hreadyout %b, hresp %b",
              ingress_ready, ingress_reset, egress_valid, egress_reset, ahb_hreadyout, ahb_hresp);
-    if (errors == 0 && first_known >= 0) begin
+    $display("RESET port enable written at %0d of %0d ports", enabled_ports, PORTS);
+    if (enabled_ports != PORTS || ingress_ready !== '1) begin
+      $display("RESET enabled ports not all ready");
+      enable_errors++;
+    end
+    if (errors == 0 && enable_errors == 0 && first_known >= 0) begin
       $display("RESET PASS");
     end else begin
       $display("RESET FAIL");
-      $error("control outputs unknown after reset");
+      if (errors != 0 || first_known < 0) $error("control outputs unknown after reset");
+      if (enable_errors != 0) $error("ports not ready once enabled");
     end
     $finish;
   end
--- a/tests/unit/spine/ahb_slave_tb.sv
+++ b/tests/unit/spine/ahb_slave_tb.sv
@@ -129,12 +129,13 @@
       .clk(clk), .rst_n(tile_rst_n), .d(answer_bus[s]), .q(answer_bus[s+1]));
   end
 
-  // Tile responders: group words and counters, answer after a set delay
+  // Tile responders: group words, counters and the control word, answer after a set delay
   int errors = 0;
   int answer_delay = 2;
   int requests_seen = 0;
   logic [20:0] group_word [PORTS][GROUPS];
   logic [31:0] counter [PORTS][4];
+  logic control [PORTS];
 
   for (genvar p = 0; p < PORTS; p++) begin : g_tile
     int countdown;
@@ -145,6 +146,7 @@
       tile_answer_data[p] <= 32'hDEAD_0000 + 32'(p);
       if (!tile_rst_n) begin
         countdown = 0;
+        control[p] = 1'b0;
         if (tile_valid && tile_port == 3'(p)) begin
           $error("port %0d: request while the tile is in reset", p);
           errors++;
@@ -166,6 +168,11 @@
             if (tile_write) begin
               counter[p][tile_address[1:0]] = 32'h0;
             end
+          end else if (tile_address == 8'h44) begin
+            answer = tile_write ? 32'h0 : 32'(control[p]);
+            if (tile_write) begin
+              control[p] = tile_data[0];
+            end
           end else begin
             $error("port %0d: request for word %h", p, tile_address);
             errors++;
@@ -397,11 +404,22 @@
     expect_error(1'b0, 16'h0401, 3'd2);
     expect_error(1'b1, 16'h2000, 3'd2);
     expect_error(1'b0, 16'hE004, 3'd2);
-    expect_error(1'b0, 16'h0110, 3'd2);
+    expect_error(1'b0, 16'h0114, 3'd2);
     expect_error(1'b1, 16'h1FFC, 3'd2);
-    expect_error(1'b0, 16'h0D10, 3'd2);
+    expect_error(1'b0, 16'h0D14, 3'd2);
+    expect_error(1'b1, 16'h0D14, 3'd2);
+    expect_error(1'b1, 16'h0D18, 3'd2);
+    expect_error(1'b1, 16'h0D10, 3'd1);
     read_word(3, 'h42, 32'h1000_0000 + 32'(3 * 16 + 2));
 
+    // The port control word, the last word that exists
+    read_word(3, 'h44, 32'h0);
+    write_word(3, 'h44, 32'hFFFF_FFFF);
+    read_word(3, 'h44, 32'h1);
+    access(1'b0, 16'h0D10, 3'd2, '0, 1'b0, 1'b1, 32'h1);
+    write_word(0, 'h44, 32'h0000_0001);
+    read_word(0, 'h44, 32'h1);
+
     // Back to back: the second address phase sits in the last data cycle of the first
     answer_delay = 1;
     @(negedge clk);
--- a/tests/unit/tile/port_tile_tb.sv
+++ b/tests/unit/tile/port_tile_tb.sv
@@ -462,6 +462,15 @@
           $sformatf("counter %0d reads %0d, expected %0d", index, result, expected));
   endtask
 
+  // Port control word: ENABLE in bit 0, the other bits ignored and read as zero
+  task automatic control_write(input logic enable);
+    logic [31:0] result;
+    config_access(1, COUNTER_BASE + 4, {31'($urandom), enable}, result);
+    check(result == '0, "control write answered with data");
+    config_access(0, COUNTER_BASE + 4, '0, result);
+    check(result == 32'(enable), $sformatf("control word reads %h, expected %0d", result, enable));
+  endtask
+
   task automatic counters_check();
     counter_check(0, model_accepted);
     counter_check(1, model_sent);
@@ -509,6 +518,7 @@
   // Test sequence
   initial begin
     logic [31:0] result;
+    int accepted_before_enable;
 
     tile_reset(5);
     wait_cycles(5);
@@ -526,6 +536,12 @@
     end
     counters_check();
 
+    // The port takes cells once it is enabled, after its groups are written
+    config_access(0, COUNTER_BASE + 4, '0, result);
+    check(result == '0, "control word set after reset");
+    control_write(0);
+    control_write(1);
+
     // Random load with partial acknowledgments and light backpressure
     $display("random load");
     group_choice = '{0, 1, 2, 3, 4, 5, 6};
@@ -628,6 +644,14 @@
     end
     tile_reset(3);
     wait_cycles(2);
+
+    // Reset clears the enable, so the beats offered now wait until it is set again
+    accepted_before_enable = accepted_beats;
+    wait_cycles(2 * SLOT_CYCLES);
+    check(driving && accepted_beats == accepted_before_enable, "port took beats after reset before it was enabled");
+    config_access(0, COUNTER_BASE + 4, '0, result);
+    check(result == '0, "control word set after reset");
+    control_write(1);
     wait_cycles(30 * SLOT_CYCLES);
     drain();
     counters_check();
