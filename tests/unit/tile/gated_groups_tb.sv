// Unit testbench of the tile's clock-gated register groups, with a stand-in for the spine
module tb;
  import fabric_pkg::*;
  import gated_check_pkg::*;

  localparam int LANES = ACCEPT_LANES;
  localparam int RING = 64;
  localparam int TABLE_BITS = MASK_BITS + PRIORITY_BITS + LABEL_BITS;
  localparam int COUNTERS = 4;
  localparam int SCAN_CYCLES = 12;

  typedef struct packed {
    logic [BEATS_PER_CELL-1:0][BEAT_BITS-1:0] beats;
    logic [LABEL_BITS-1:0]                    label;
  } egress_cell_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Tile pins
  logic                            scan_en = 1'b0;
  logic [TILE_CHAINS-1:0]          scan_in = '0;
  logic [TILE_CHAINS-1:0]          scan_out;
  logic                            ingress_valid = 1'b0;
  logic                            ingress_ready;
  logic [BEAT_BITS-1:0]            ingress_data = '0;
  logic [GROUP_BITS-1:0]           ingress_group = '0;
  logic                            ingress_reset;
  logic                            egress_valid;
  logic                            egress_ready = 1'b0;
  logic [BEAT_BITS-1:0]            egress_data;
  logic [LABEL_BITS-1:0]           egress_label;
  logic                            egress_reset;
  logic                            slot_start = 1'b0;
  logic                            reserve_valid;
  logic [MASK_BITS-1:0]            reserve_mask;
  logic [PRIORITY_BITS-1:0]        reserve_priority;
  logic                            acknowledge_valid = 1'b0;
  logic [MASK_BITS-1:0]            acknowledge_mask = '0;
  logic [FLIT_BITS-1:0]            uplink_data;
  logic [FLIT_BITS*LANES-1:0]      lane_data = '0;
  logic [LANES-1:0]                lane_ready;
  logic                            config_valid = 1'b0;
  logic                            config_write = 1'b0;
  logic [CONFIG_ADDRESS_BITS-1:0]  config_address = '0;
  logic [CONFIG_DATA_BITS-1:0]     config_write_data = '0;
  logic                            config_read_valid;
  logic [CONFIG_DATA_BITS-1:0]     config_read_data;

  port_tile dut (.*);

  // Bench state
  int  cycle = 0;
  int  spine_phase = 0;
  bit  slots_on = 1;
  bit  slot_running = 0;
  bit  checking = 0;
  int  ingress_rate = 0;
  int  lane_rate = 0;
  int  egress_rate = 100;
  int  ack_rate = 50;

  logic [TABLE_BITS-1:0] table_model [GROUPS];
  int  group_choice[$];

  // Counters as seen at the pins
  int  model_count [COUNTERS];
  int  accepted_by_group [GROUPS];

  // Network stand-in
  bit                   tag_seen = 0;
  logic [MASK_BITS-1:0] tag_mask;
  logic [LANES-1:0]     ready_sample = '0;
  logic [FLIT_BITS-1:0] lane_ring [LANES][RING];
  bit                   planned_valid [LANES];
  egress_cell_t         planned [LANES];
  egress_cell_t         egress_expected[$];
  int                   egress_beat = 0;
  int                   cells_out = 0;

  // Ingress driver
  bit                                       driving = 0;
  logic [BEATS_PER_CELL-1:0][BEAT_BITS-1:0] drive_beats;
  logic [GROUP_BITS-1:0]                    drive_group;
  int                                       drive_beat = 0;

  function automatic void check(bit condition, string message);
    if (!record(condition)) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [FLIT_BITS-1:0] payload_flit(egress_cell_t item, int flit);
    return item.beats[(flit - 1) / FLITS_PER_BEAT][((flit - 1) % FLITS_PER_BEAT) * FLIT_BITS +: FLIT_BITS];
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    return {$urandom, $urandom};
  endfunction

  function automatic void clear_stand_in();
    tag_seen = 0;
    driving = 0;
    drive_beat = 0;
    egress_beat = 0;
    egress_expected.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      planned_valid[lane] = 0;
      for (int index = 0; index < RING; index++) begin
        lane_ring[lane][index] = '0;
      end
    end
    for (int index = 0; index < COUNTERS; index++) begin
      model_count[index] = 0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      accepted_by_group[group] = 0;
    end
  endfunction

  initial begin
    clear_stand_in();
  end

  // Stand-in for the spine and the stream neighbours. Outputs are sampled at the edge
  // that ends their cycle and inputs are driven for the next cycle.
  always @(posedge clk) begin
    int next_phase;
    cycle++;

    if (!rst_n || !slots_on) begin
      slot_running = 0;
      spine_phase = 10;
      slot_start <= 1'b0;
      acknowledge_valid <= 1'b0;
      acknowledge_mask <= '0;
      lane_data <= '0;
      ingress_valid <= 1'b0;
      egress_ready <= 1'b0;
    end else begin
      if (spine_phase == 0) begin
        slot_running = 1;
      end

      // Tag at phase 2, acknowledged at phase 14 with a random part of its mask
      if (slot_running && spine_phase == TAG_PHASE) begin
        tag_seen = reserve_valid;
        tag_mask = reserve_mask;
      end
      acknowledge_valid <= 1'b0;
      acknowledge_mask <= '0;
      if (slot_running && spine_phase == ACKNOWLEDGE_PHASE - 1 && tag_seen) begin
        logic [MASK_BITS-1:0] delivered;
        delivered = ($urandom % 100) < ack_rate ? tag_mask & MASK_BITS'($urandom) : '0;
        acknowledge_valid <= 1'b1;
        acknowledge_mask <= delivered;
        if (delivered == '0) begin
          model_count[3]++;
        end
        tag_seen = 0;
      end

      // Cells granted at the phase-8 sample arrive with their header at phase 7 next slot
      if (slot_running && spine_phase == LANE_READY_PHASE) begin
        ready_sample = lane_ready;
        for (int lane = 0; lane < LANES; lane++) begin
          if (ready_sample[lane] && ($urandom % 100) < lane_rate) begin
            egress_cell_t item;
            for (int beat = 0; beat < BEATS_PER_CELL; beat++) begin
              item.beats[beat] = random_beat();
            end
            item.label = LABEL_BITS'($urandom);
            planned_valid[lane] = 1;
            planned[lane] = item;
            lane_ring[lane][(cycle + 17) % RING] = {1'b1, {(FLIT_BITS-1-LABEL_BITS){1'b0}}, item.label};
            for (int flit = 1; flit <= PAYLOAD_FLITS; flit++) begin
              lane_ring[lane][(cycle + 17 + flit) % RING] = payload_flit(item, flit);
            end
          end
        end
      end
      if (slot_running && spine_phase == LANE_HEADER_PHASE) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (planned_valid[lane]) begin
            egress_expected.push_back(planned[lane]);
            planned_valid[lane] = 0;
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_data[lane*FLIT_BITS +: FLIT_BITS] <= lane_ring[lane][(cycle + 1) % RING];
        lane_ring[lane][(cycle + 1) % RING] = '0;
      end

      // Ingress
      if (ingress_valid && ingress_ready) begin
        drive_beat++;
        if (drive_beat == BEATS_PER_CELL) begin
          model_count[0]++;
          accepted_by_group[drive_group]++;
          driving = 0;
          drive_beat = 0;
        end
      end
      if (!driving && group_choice.size() > 0 && ($urandom % 100) < ingress_rate) begin
        driving = 1;
        drive_beat = 0;
        for (int beat = 0; beat < BEATS_PER_CELL; beat++) begin
          drive_beats[beat] = random_beat();
        end
        drive_group = GROUP_BITS'(group_choice[$urandom % group_choice.size()]);
      end
      if (driving) begin
        ingress_valid <= 1'b1;
        ingress_data <= drive_beats[drive_beat];
        ingress_group <= drive_beat == 0 ? drive_group : GROUP_BITS'($urandom);
      end else begin
        ingress_valid <= 1'b0;
        ingress_data <= random_beat();
      end

      // Egress: every cell leaves with its own label
      if (egress_valid && egress_ready) begin
        if (egress_expected.size() == 0) begin
          check(0, "egress beat without a cell");
        end else begin
          check(egress_data == egress_expected[0].beats[egress_beat],
                $sformatf("egress beat %0d data %h, expected %h", egress_beat, egress_data,
                          egress_expected[0].beats[egress_beat]));
          check(egress_label == egress_expected[0].label,
                $sformatf("egress label %h, expected %h", egress_label, egress_expected[0].label));
          egress_beat++;
          if (egress_beat == BEATS_PER_CELL) begin
            void'(egress_expected.pop_front());
            egress_beat = 0;
            model_count[1]++;
            cells_out++;
          end
        end
      end
      egress_ready <= ($urandom % 100) < egress_rate;

      next_phase = (spine_phase + 1) % SLOT_CYCLES;
      spine_phase = next_phase;
      slot_start <= next_phase == 0;
    end
  end

  // Gated groups, each judged against its enable as the clock gating rules define it
  logic [SLOT_CYCLES-1:0] phase;
  logic                   acknowledge_now;
  logic [MASK_BITS-1:0]   delivered;
  logic                   take_head;

  assign phase = dut.phase;
  assign acknowledge_now = phase[ACKNOWLEDGE_PHASE + 1] && dut.u_head_of_line.tag_sent;
  assign delivered = dut.u_head_of_line.acknowledge_valid_q
                   ? dut.u_head_of_line.acknowledge_mask_q & dut.u_head_of_line.remaining : '0;
  assign take_head = dut.u_head_of_line.prefetch_valid && !dut.u_head_of_line.head_valid
                     && dut.u_head_of_line.prefetch_view[MASK_BITS-1:0] != '0;

  for (genvar bank = 0; bank < OUTPUT_BANKS; bank++) begin : g_bank
    logic label_pop;
    logic label_start;
    logic label_back_valid;
    logic label_front_valid;
    logic [LABEL_BITS-1:0] label_at_read;

    assign label_pop = dut.u_output_queue.label_pop[bank];
    assign label_start = dut.u_output_queue.label_start[bank];
    assign label_back_valid = dut.u_output_queue.label_back_valid[bank];
    assign label_front_valid = dut.u_output_queue.label_front_valid[bank];
    assign label_at_read = dut.u_output_queue.labels[bank][dut.u_output_queue.read_cell_pointer[bank][5:0]];

    for (genvar entry = 0; entry < BANK_CELLS; entry++) begin : g_label
      gated_register_check #(.WIDTH(LABEL_BITS), .NAME($sformatf("label %0d.%0d", bank, entry))) u_check (
        .clk       (clk),
        .active    (checking),
        .scan_en   (scan_en),
        .enable    (dut.u_output_queue.allocate[bank] && dut.u_output_queue.allocate_pointer[bank] == 6'(entry)),
        .d         (dut.u_output_queue.allocate_label[bank]),
        .q         (dut.u_output_queue.g_bank[bank].g_label[entry].stored),
        .gated_clk (dut.u_output_queue.g_bank[bank].g_label[entry].label_clk)
      );
    end

    for (genvar word = 0; word < BEATS_PER_CELL; word++) begin : g_word
      gated_register_check #(.WIDTH(BEAT_BITS), .NAME($sformatf("buffer %0d.%0d", bank, word))) u_check (
        .clk       (clk),
        .active    (checking),
        .scan_en   (scan_en),
        .enable    (dut.u_output_queue.capture_valid[bank] && dut.u_output_queue.capture_word[bank] == 2'(word)),
        .d         (dut.u_output_queue.bank_read_data[bank]),
        .q         (dut.u_output_queue.g_bank[bank].g_buffer_word[word].stored),
        .gated_clk (dut.u_output_queue.g_bank[bank].g_buffer_word[word].word_clk)
      );
    end

    gated_register_check #(.WIDTH(LABEL_BITS), .NAME($sformatf("label_front %0d", bank))) u_front_check (
      .clk       (clk),
      .active    (checking),
      .scan_en   (scan_en),
      .enable    ((label_pop && label_back_valid) || (label_start && (label_pop || !label_front_valid))),
      .d         ((label_pop && label_back_valid) ? dut.u_output_queue.label_back[bank] : label_at_read),
      .q         (dut.u_output_queue.label_front[bank]),
      .gated_clk (dut.u_output_queue.g_bank[bank].front_clk)
    );

    gated_register_check #(.WIDTH(LABEL_BITS), .NAME($sformatf("label_back %0d", bank))) u_back_check (
      .clk       (clk),
      .active    (checking),
      .scan_en   (scan_en),
      .enable    (label_start && label_front_valid && !(label_pop && !label_back_valid)),
      .d         (label_at_read),
      .q         (dut.u_output_queue.label_back[bank]),
      .gated_clk (dut.u_output_queue.g_bank[bank].back_clk)
    );
  end

  // The word load is high in the cycles of phases 12, 16, 2 and 6
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gated_register_check #(.WIDTH(BEAT_BITS), .NAME($sformatf("lane word %0d", lane))) u_check (
      .clk       (clk),
      .active    (checking),
      .scan_en   (scan_en),
      .enable    (phase[12] || phase[16] || phase[2] || phase[6]),
      .d         ({dut.g_lane[lane].u_lane_receiver.lane_q, dut.g_lane[lane].u_lane_receiver.staging}),
      .q         (dut.g_lane[lane].u_lane_receiver.word),
      .gated_clk (dut.g_lane[lane].u_lane_receiver.word_clk)
    );
  end

  gated_register_check #(.WIDTH(BEAT_BITS), .NAME("payload_beat")) u_beat_check (
    .clk       (clk),
    .active    (checking),
    .scan_en   (scan_en),
    .enable    (dut.u_input_queue.capture_valid),
    .d         (dut.u_input_queue.bank_read_data[dut.u_input_queue.capture_bank]),
    .q         (dut.u_input_queue.payload_beat),
    .gated_clk (dut.u_input_queue.beat_clk)
  );

  gated_register_check #(.WIDTH(PRIORITY_BITS + LABEL_BITS), .NAME("head fields")) u_head_check (
    .clk       (clk),
    .active    (checking),
    .scan_en   (scan_en),
    .enable    (take_head || !rst_n),
    .d         (rst_n ? dut.u_head_of_line.prefetch_view[MASK_BITS +: PRIORITY_BITS + LABEL_BITS] : '0),
    .q         ({dut.u_head_of_line.head_label, dut.u_head_of_line.head_priority}),
    .gated_clk (dut.u_head_of_line.head_clk)
  );

  gated_register_check #(.WIDTH(MASK_BITS), .NAME("remaining")) u_remaining_check (
    .clk       (clk),
    .active    (checking),
    .scan_en   (scan_en),
    .enable    (take_head || acknowledge_now || !rst_n),
    .d         (!rst_n ? '0 : take_head ? dut.u_head_of_line.prefetch_view[MASK_BITS-1:0]
                                        : dut.u_head_of_line.remaining & ~delivered),
    .q         (dut.u_head_of_line.remaining),
    .gated_clk (dut.u_head_of_line.remaining_clk)
  );

  gated_register_check #(.WIDTH(7 + LABEL_BITS), .NAME("payload entry and label")) u_payload_check (
    .clk       (clk),
    .active    (checking),
    .scan_en   (scan_en),
    .enable    ((acknowledge_now && delivered != '0) || !rst_n),
    .d         (rst_n ? {dut.u_head_of_line.head_pointer[6:0], dut.u_head_of_line.head_label} : '0),
    .q         ({dut.u_head_of_line.payload_entry, dut.u_head_of_line.payload_label}),
    .gated_clk (dut.u_head_of_line.payload_clk)
  );

  // With its gate open a counter clears to the event in flight or advances by one,
  // which is release 1.1's next value whenever the enable is high
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic event_q;
    logic clear;

    assign event_q = dut.u_port_counters.event_q[index];
    assign clear = dut.u_port_counters.clear[index];

    gated_register_check #(.WIDTH(CONFIG_DATA_BITS), .NAME($sformatf("counter %0d", index))) u_check (
      .clk       (clk),
      .active    (checking),
      .scan_en   (scan_en),
      .enable    (event_q || clear || !rst_n),
      .d         (!rst_n ? '0 : clear ? CONFIG_DATA_BITS'(event_q) : dut.u_port_counters.count[index] + 1'b1),
      .q         (dut.u_port_counters.count[index]),
      .gated_clk (dut.u_port_counters.g_counter[index].count_clk)
    );
  end

  // Every gated register that has a reset, concatenated
  function automatic logic [4*CONFIG_DATA_BITS+MASK_BITS+PRIORITY_BITS+2*LABEL_BITS+7-1:0] reset_groups();
    return {dut.u_port_counters.count, dut.u_head_of_line.remaining, dut.u_head_of_line.head_priority,
            dut.u_head_of_line.head_label, dut.u_head_of_line.payload_entry, dut.u_head_of_line.payload_label};
  endfunction

  // Config bus
  task automatic config_access(input bit write, input int address, input logic [31:0] data,
                               output logic [31:0] result);
    int wait_cycles;
    @(posedge clk);
    config_valid <= 1'b1;
    config_write <= write;
    config_address <= CONFIG_ADDRESS_BITS'(address);
    config_write_data <= data;
    @(posedge clk);
    config_valid <= 1'b0;
    wait_cycles = 0;
    while (!config_read_valid && wait_cycles < 50) begin
      @(posedge clk);
      wait_cycles++;
    end
    check(config_read_valid, $sformatf("no config answer for word %h", address));
    result = config_read_data;
  endtask

  task automatic table_write(input int group, input logic [MASK_BITS-1:0] mask,
                             input logic [PRIORITY_BITS-1:0] priority_value,
                             input logic [LABEL_BITS-1:0] label);
    logic [31:0] result;
    table_model[group] = {label, priority_value, mask};
    config_access(1, group, 32'(table_model[group]), result);
  endtask

  task automatic counters_check(input string step);
    logic [31:0] result;
    model_count[2] = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (table_model[group][MASK_BITS-1:0] == '0) begin
        model_count[2] += accepted_by_group[group];
      end
    end
    for (int index = 0; index < COUNTERS; index++) begin
      config_access(0, COUNTER_BASE + index, '0, result);
      check(result == 32'(model_count[index]),
            $sformatf("%s: counter %0d reads %0d, expected %0d", step, index, result, model_count[index]));
    end
  endtask

  task automatic counter_clear(input int index);
    logic [31:0] result;
    config_access(1, COUNTER_BASE + index, '1, result);
    model_count[index] = 0;
    if (index == 2) begin
      for (int group = 0; group < GROUPS; group++) begin
        accepted_by_group[group] = 0;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int limit;
    ingress_rate = 0;
    lane_rate = 0;
    egress_rate = 100;
    ack_rate = 100;
    limit = 0;
    while ((driving || egress_expected.size() > 0 || dut.u_head_of_line.head_valid
            || dut.u_head_of_line.prefetch_valid || dut.u_input_queue.fill_pointer != dut.u_head_of_line.free_pointer)
           && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    wait_cycles(3 * SLOT_CYCLES);
    check(egress_expected.size() == 0 && !dut.u_head_of_line.head_valid, "queues not drained");
  endtask

  // Reset from whatever state the tile holds, checked at its end. The reset and scan
  // enable change at the falling edge, because a bench write at the rising edge races
  // the gated clocks in Verilator.
  task automatic tile_reset(input int length, input string step);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    clear_stand_in();
    check(reset_groups() === '0, $sformatf("%s: gated registers %h after reset", step, reset_groups()));
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic set_scan(input logic value);
    @(negedge clk);
    scan_en = value;
  endtask

  // Test sequence
  initial begin
    logic [31:0] result;
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Power-up reset from the start state that the simulator gives
    wait_cycles(1);
    tile_reset(3, "power-up");
    checking = 1;
    wait_cycles(5);

    $display("tables and enable");
    table_write(0, 8'b0000_0001, 1, 10'h101);
    table_write(1, 8'b1010_0101, 3, 10'h303);
    table_write(2, 8'b1111_1111, 7, 10'h3ff);
    table_write(3, 8'b0000_0000, 0, 10'h004);
    table_write(4, 8'b0110_0000, 5, 10'h155);
    config_access(1, COUNTER_BASE + 4, 32'd1, result);

    $display("traffic");
    group_choice = '{0, 1, 2, 3, 4};
    ingress_rate = 70;
    lane_rate = 90;
    egress_rate = 80;
    ack_rate = 60;
    wait_cycles(150 * SLOT_CYCLES);
    drain();
    counters_check("after traffic");

    $display("counter clears");
    counter_clear(1);
    counter_clear(3);
    counters_check("after two clears");

    // Clears in the middle of traffic are judged by the gate checks alone
    $display("clears under traffic");
    ingress_rate = 100;
    lane_rate = 90;
    ack_rate = 40;
    for (int step = 0; step < 24; step++) begin
      wait_cycles($urandom_range(30, 5));
      counter_clear(step % COUNTERS);
    end
    drain();
    for (int index = 0; index < COUNTERS; index++) begin
      counter_clear(index);
    end
    counters_check("after clears under traffic");

    $display("traffic, then reset in mid-cell");
    ingress_rate = 100;
    lane_rate = 70;
    egress_rate = 50;
    ack_rate = 70;
    wait_cycles(40 * SLOT_CYCLES + $urandom_range(SLOT_CYCLES - 1, 0));
    tile_reset(2, "reset under traffic");

    // Scan shift: slots stopped, so no functional enable is high, and every gate must open
    $display("scan shift");
    slots_on = 0;
    wait_cycles(4);
    check(!dut.word_load && dut.u_input_queue.capture_valid == 1'b0 && dut.u_output_queue.allocate == '0
          && dut.u_output_queue.capture_valid == '0 && dut.u_port_counters.event_q == '0,
          "a functional enable is high before scan shift");
    set_scan(1'b1);
    wait_cycles(SCAN_CYCLES);
    check(dut.u_port_counters.count[0] >= 32'(SCAN_CYCLES - 1), "counter 0 did not shift");
    set_scan(1'b0);
    wait_cycles(2);
    tile_reset(2, "reset after scan");
    slots_on = 1;
    wait_cycles(2 * SLOT_CYCLES);

    closing = 1;
    wait_cycles(3);
    checking = 0;
    $display("%0d cells out, %0d groups checked, %0d not covered", cells_out, groups, groups_uncovered);
    check(groups_uncovered == 0, "gated groups without loads, holds or scan loads");
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "gated_groups_tb failed");
    end
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "time-out");
  end

endmodule
