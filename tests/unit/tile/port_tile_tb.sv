// Unit testbench of port_tile with a stand-in for the spine
module tb;
  import fabric_pkg::*;

  localparam int LANES = ACCEPT_LANES;
  localparam int RING = 64;
  localparam int TABLE_BITS = MASK_BITS + PRIORITY_BITS + LABEL_BITS;

  typedef struct packed {
    logic [BEATS_PER_CELL-1:0][BEAT_BITS-1:0] beats;
    logic [GROUP_BITS-1:0]                    group;
  } ingress_cell_t;

  typedef struct packed {
    logic [BEATS_PER_CELL-1:0][BEAT_BITS-1:0] beats;
    logic [LABEL_BITS-1:0]                    label;
  } egress_cell_t;

  // Ack modes of the stand-in
  localparam int ACK_RANDOM = 0;
  localparam int ACK_ALL = 1;
  localparam int ACK_NONE = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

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

  // Test state
  int  errors = 0;
  int  checks = 0;
  int  cycle = 0;
  bit  slot_running = 0;
  int  spine_phase = 0;

  // Stimulus settings
  int  ingress_rate = 0;
  int  lane_rate = 0;
  int  egress_rate = 100;
  int  ack_mode = ACK_RANDOM;
  int  group_choice[$];

  // Models
  logic [TABLE_BITS-1:0] table_model [GROUPS];
  ingress_cell_t input_model[$];
  egress_cell_t  egress_expected[$];
  int  model_accepted = 0;
  int  model_sent = 0;
  int  model_dropped = 0;
  int  model_blocked = 0;

  // Ingress driver
  bit            driving = 0;
  ingress_cell_t drive_cell;
  int            drive_beat = 0;
  int            cell_serial = 0;
  int            pause_beat = -1;

  // Head of line model
  bit                       head_bound = 0;
  ingress_cell_t            head_cell;
  logic [MASK_BITS-1:0]     head_remaining;
  logic [PRIORITY_BITS-1:0] head_priority;
  logic [LABEL_BITS-1:0]    head_label;

  // A config write racing a cell to the head may apply to it or not
  bit                    race_active = 0;
  logic [GROUP_BITS-1:0] race_group;
  logic [TABLE_BITS-1:0] race_old_entry;
  int                    race_took_old = 0;
  int                    race_took_new = 0;

  // Network stand-in
  bit                   tag_seen = 0;
  logic [MASK_BITS-1:0] tag_mask;
  logic [LANES-1:0]     ready_sample = '0;
  logic [FLIT_BITS-1:0] lane_ring [LANES][RING];
  bit                   planned_valid [LANES];
  egress_cell_t         planned [LANES];
  bit                   payload_next_valid = 0;
  egress_cell_t         payload_next;
  bit                   loop_next = 0;
  bit                   payload_valid = 0;
  egress_cell_t         payload;
  bit                   loop_current = 0;

  // Egress checker
  int egress_beat = 0;
  int egress_words = 0;
  int accepted_beats = 0;
  bit lane_ready_watch = 0;
  int lane_ready_drops = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic logic [FLIT_BITS-1:0] header_flit(logic [LABEL_BITS-1:0] label);
    return {1'b1, {(FLIT_BITS-1-LABEL_BITS){1'b0}}, label};
  endfunction

  function automatic logic [FLIT_BITS-1:0] payload_flit(egress_cell_t item, int flit);
    return item.beats[(flit - 1) / FLITS_PER_BEAT][((flit - 1) % FLITS_PER_BEAT) * FLIT_BITS +: FLIT_BITS];
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    return {$urandom, $urandom};
  endfunction

  // Head of line model: the oldest cell with a non-empty mask, cells with an empty one
  // are dropped on the way
  function automatic void bind_head();
    while (!head_bound && input_model.size() > 0) begin
      ingress_cell_t item;
      logic [TABLE_BITS-1:0] entry;
      item = input_model.pop_front();
      entry = table_model[item.group];
      if (entry[MASK_BITS-1:0] == '0) begin
        model_dropped++;
      end else begin
        head_bound = 1;
        head_cell = item;
        head_remaining = entry[MASK_BITS-1:0];
        head_priority = entry[MASK_BITS +: PRIORITY_BITS];
        head_label = entry[MASK_BITS + PRIORITY_BITS +: LABEL_BITS];
      end
    end
  endfunction

  function automatic void clear_models();
    input_model.delete();
    egress_expected.delete();
    head_bound = 0;
    model_accepted = 0;
    model_sent = 0;
    model_dropped = 0;
    model_blocked = 0;
    driving = 0;
    drive_beat = 0;
    egress_beat = 0;
    tag_seen = 0;
    payload_next_valid = 0;
    payload_valid = 0;
    loop_next = 0;
    loop_current = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      planned_valid[lane] = 0;
      for (int index = 0; index < RING; index++) begin
        lane_ring[lane][index] = '0;
      end
    end
  endfunction

  initial begin
    clear_models();
  end

  // Stand-in for the spine and the stream neighbours. Outputs are sampled at the edge
  // that ends their cycle and inputs are driven for the next cycle.
  always @(posedge clk) begin
    int next_phase;
    bit offer;
    cycle++;

    // Control outputs are known from the first reset edge on
    if (cycle > 1) begin
      check(!$isunknown({ingress_ready, ingress_reset, egress_valid, egress_reset, reserve_valid,
                         reserve_mask, reserve_priority, uplink_data, lane_ready,
                         config_read_valid, config_read_data, scan_out}),
            "control output unknown");
    end

    if (!rst_n) begin
      check(!ingress_ready && !egress_valid, "ready or valid high while in reset");
      check(ingress_reset && egress_reset, "stream reset outputs low while in reset");
      slot_running = 0;
      monitor_enable <= 1'b0;
      spine_phase = 10;
      slot_start <= 1'b0;
      acknowledge_valid <= 1'b0;
      acknowledge_mask <= '0;
      lane_data <= '0;
      ingress_valid <= 1'b0;
      egress_ready <= 1'b0;
    end else begin
      check(!ingress_reset && !egress_reset, "stream reset outputs high out of reset");
      if (spine_phase == 0) begin
        slot_running = 1;
      end

      // Tag at phase 2
      if (slot_running && spine_phase == TAG_PHASE) begin
        tag_seen = reserve_valid;
        tag_mask = reserve_mask;
        if (reserve_valid) begin
          bind_head();
          if (race_active && head_bound && head_cell.group == race_group) begin
            if (reserve_mask == race_old_entry[MASK_BITS-1:0]) begin
              head_remaining = race_old_entry[MASK_BITS-1:0];
              head_priority = race_old_entry[MASK_BITS +: PRIORITY_BITS];
              head_label = race_old_entry[MASK_BITS + PRIORITY_BITS +: LABEL_BITS];
              race_took_old++;
            end else begin
              race_took_new++;
            end
            race_active = 0;
          end
          check(head_bound, "tag without a cell");
          check(reserve_mask == head_remaining,
                $sformatf("tag mask %b, expected %b", reserve_mask, head_remaining));
          check(reserve_priority == head_priority,
                $sformatf("tag priority %0d, expected %0d", reserve_priority, head_priority));
        end
      end else begin
        check(!reserve_valid && reserve_mask == '0 && reserve_priority == '0,
              "tag pins busy outside phase 2");
      end

      // Lane ready at phase 8 governs this slot's grants
      if (slot_running && spine_phase == LANE_READY_PHASE) begin
        ready_sample = lane_ready;
        if (lane_ready_watch && lane_ready != '1) begin
          lane_ready_drops++;
        end
        for (int lane = 1; lane < LANES; lane++) begin
          if (ready_sample[lane] && ($urandom % 100) < lane_rate) begin
            egress_cell_t item;
            for (int beat = 0; beat < BEATS_PER_CELL; beat++) begin
              item.beats[beat] = random_beat();
            end
            item.label = LABEL_BITS'($urandom);
            planned_valid[lane] = 1;
            planned[lane] = item;
            // Header at phase 7 of the next slot, then 16 flits
            lane_ring[lane][(cycle + 17) % RING] = header_flit(item.label);
            for (int flit = 1; flit <= PAYLOAD_FLITS; flit++) begin
              lane_ring[lane][(cycle + 17 + flit) % RING] = payload_flit(item, flit);
            end
          end
        end
      end

      // Acknowledgment for phase 14
      acknowledge_valid <= 1'b0;
      acknowledge_mask <= '0;
      if (slot_running && spine_phase == ACKNOWLEDGE_PHASE - 1 && tag_seen) begin
        logic [MASK_BITS-1:0] delivered;
        case (ack_mode)
          ACK_ALL: delivered = tag_mask;
          ACK_NONE: delivered = '0;
          default: delivered = tag_mask & MASK_BITS'($urandom);
        endcase
        if (!ready_sample[0]) begin
          delivered[0] = 1'b0;
        end
        acknowledge_valid <= 1'b1;
        acknowledge_mask <= delivered;
        if (delivered == '0) begin
          model_blocked++;
        end else begin
          payload_next_valid = 1;
          payload_next.beats = head_cell.beats;
          payload_next.label = head_label;
          loop_next = delivered[0];
          if (delivered[0]) begin
            planned_valid[0] = 1;
            planned[0] = payload_next;
          end
        end
        head_remaining = head_remaining & ~delivered;
        if (head_remaining == '0) begin
          head_bound = 0;
        end
        tag_seen = 0;
      end

      // Uplink: header at phase 0, flits 1 to 16, zero at 17
      if (spine_phase == 0) begin
        payload_valid = payload_next_valid;
        payload = payload_next;
        loop_current = loop_next;
        payload_next_valid = 0;
        loop_next = 0;
      end
      begin
        logic [FLIT_BITS-1:0] expected;
        expected = '0;
        if (payload_valid && spine_phase == 0) begin
          expected = header_flit(payload.label);
        end else if (payload_valid && spine_phase <= PAYLOAD_FLITS) begin
          expected = payload_flit(payload, spine_phase);
        end
        check(uplink_data == expected,
              $sformatf("uplink %h at phase %0d, expected %h", uplink_data, spine_phase, expected));
      end
      // The loopback lane sees the uplink seven cycles later, as from the network
      if (loop_current) begin
        lane_ring[0][(cycle + LANE_HEADER_PHASE) % RING] = uplink_data;
      end

      // Cells arriving in this slot join the egress order at their header, in lane order
      if (slot_running && spine_phase == LANE_HEADER_PHASE) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (planned_valid[lane]) begin
            egress_expected.push_back(planned[lane]);
            planned_valid[lane] = 0;
          end
        end
      end

      // Lane pins for the next cycle
      for (int lane = 0; lane < LANES; lane++) begin
        lane_data[lane*FLIT_BITS +: FLIT_BITS] <= lane_ring[lane][(cycle + 1) % RING];
        lane_ring[lane][(cycle + 1) % RING] = '0;
      end

      // Ingress: a cell's first beat carries the group
      if (ingress_valid && ingress_ready) begin
        accepted_beats++;
        drive_beat++;
        if (drive_beat == BEATS_PER_CELL) begin
          input_model.push_back(drive_cell);
          model_accepted++;
          driving = 0;
          drive_beat = 0;
        end
      end
      if (!driving && group_choice.size() > 0 && ($urandom % 100) < ingress_rate) begin
        driving = 1;
        drive_beat = 0;
        cell_serial++;
        for (int beat = 0; beat < BEATS_PER_CELL; beat++) begin
          drive_cell.beats[beat] = {32'(cell_serial), 30'($urandom), 2'(beat)};
        end
        drive_cell.group = GROUP_BITS'(group_choice[$urandom % group_choice.size()]);
      end
      // A paused cell offers its next beat from the cycle after the enable falls
      if (driving && drive_beat == pause_beat) begin
        offer = !dut.port_enable;
      end else begin
        offer = driving && (ingress_valid || ($urandom % 100) < 80);
      end
      if (offer) begin
        ingress_valid <= 1'b1;
        ingress_data <= drive_cell.beats[drive_beat];
        ingress_group <= drive_beat == 0 ? drive_cell.group : GROUP_BITS'($urandom);
      end else begin
        ingress_valid <= 1'b0;
        ingress_data <= random_beat();
      end

      // Egress
      if (egress_valid && egress_ready) begin
        egress_words++;
        if (egress_expected.size() == 0) begin
          fail("egress beat without a cell");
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
            model_sent++;
          end
        end
      end
      egress_ready <= ($urandom % 100) < egress_rate;

      // Slot timer, with a copy for the monitors that is stable across the edge
      next_phase = (spine_phase + 1) % SLOT_CYCLES;
      spine_phase = next_phase;
      pin_phase <= next_phase;
      monitor_enable <= slot_running;
      slot_start <= next_phase == 0;
    end
  end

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
    config_write_data <= 32'($urandom);
    wait_cycles = 0;
    while (!config_read_valid) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 50) begin
        fail($sformatf("no config answer for word %h", address));
        break;
      end
    end
    result = config_read_data;
    @(posedge clk);
    check(!config_read_valid, "second config answer");
  endtask

  task automatic table_write(input int group, input logic [MASK_BITS-1:0] mask,
                             input logic [PRIORITY_BITS-1:0] priority_value,
                             input logic [LABEL_BITS-1:0] label);
    logic [31:0] result;
    logic [TABLE_BITS-1:0] entry;
    entry = {label, priority_value, mask};
    config_access(1, group, 32'(entry) | 32'hfe00_0000, result);
    check(result == '0, "write answered with data");
    table_model[group] = entry;
  endtask

  task automatic table_check(input int group);
    logic [31:0] result;
    config_access(0, group, '0, result);
    check(result == 32'(table_model[group]),
          $sformatf("group %0d reads %h, expected %h", group, result, table_model[group]));
  endtask

  task automatic counter_check(input int index, input int expected);
    logic [31:0] result;
    config_access(0, COUNTER_BASE + index, '0, result);
    check(result == 32'(expected),
          $sformatf("counter %0d reads %0d, expected %0d", index, result, expected));
  endtask

  // Port control word: ENABLE in bit 0, the other bits ignored and read as zero
  task automatic control_write(input logic enable);
    logic [31:0] result;
    config_access(1, COUNTER_BASE + 4, {31'($urandom), enable}, result);
    check(result == '0, "control write answered with data");
    config_access(0, COUNTER_BASE + 4, '0, result);
    check(result == 32'(enable), $sformatf("control word reads %h, expected %0d", result, enable));
  endtask

  task automatic counters_check();
    counter_check(0, model_accepted);
    counter_check(1, model_sent);
    counter_check(2, model_dropped);
    counter_check(3, model_blocked);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_slot_phase(input int wanted);
    do begin
      @(posedge clk);
    end while (!(slot_running && spine_phase == wanted));
  endtask

  // Stop the stimulus and wait until every queue is empty
  task automatic drain();
    int limit;
    ingress_rate = 0;
    lane_rate = 0;
    egress_rate = 100;
    ack_mode = ACK_ALL;
    limit = 0;
    while ((driving || input_model.size() > 0 || head_bound || egress_expected.size() > 0
            || payload_next_valid || payload_valid) && limit < 20000) begin
      bind_head();
      @(posedge clk);
      limit++;
    end
    wait_cycles(60);
    bind_head();
    check(!head_bound && egress_expected.size() == 0 && input_model.size() == 0,
          "queues not drained");
  endtask

  // The reset changes at the falling edge, because a bench write at the rising edge
  // races the counters' gated clocks in Verilator
  task automatic tile_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    clear_models();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Test sequence
  initial begin
    logic [31:0] result;
    int accepted_before_enable;
    int cells_before;
    int beats_before;
    int sent_before;
    int cells_at_set;
    int limit;

    tile_reset(5);
    wait_cycles(5);

    // Group table: unicast to this port, multicast, an empty mask and a high priority
    table_write(0, 8'b0000_0001, 1, 10'h101);
    table_write(1, 8'b0000_0011, 2, 10'h202);
    table_write(2, 8'b1010_0101, 3, 10'h303);
    table_write(3, 8'b1111_1111, 7, 10'h3ff);
    table_write(4, 8'b0000_0000, 0, 10'h004);
    table_write(5, 8'b0110_0000, 5, 10'h155);
    table_write(6, 8'b1000_0001, 4, 10'h2aa);
    for (int group = 0; group < 7; group++) begin
      table_check(group);
    end
    counters_check();

    // The port takes cells once it is enabled, after its groups are written
    config_access(0, COUNTER_BASE + 4, '0, result);
    check(result == '0, "control word set after reset");
    control_write(0);
    control_write(1);

    // Random load with partial acknowledgments and light backpressure
    $display("random load");
    group_choice = '{0, 1, 2, 3, 4, 5, 6};
    ingress_rate = 60;
    lane_rate = 50;
    egress_rate = 70;
    ack_mode = ACK_RANDOM;
    for (int step = 0; step < 40; step++) begin
      wait_cycles(40);
      // Config accesses to idle groups while head reads go on
      table_write(40 + step % 8, MASK_BITS'($urandom), PRIORITY_BITS'($urandom),
                  LABEL_BITS'($urandom));
      table_check(40 + step % 8);
    end
    drain();
    counters_check();

    // Four cells per slot into the output queue with egress always ready
    $display("full load");
    group_choice = '{0};
    ingress_rate = 100;
    lane_rate = 100;
    egress_rate = 100;
    ack_mode = ACK_ALL;
    wait_cycles(40 * SLOT_CYCLES);
    wait_slot_phase(0);
    egress_words = 0;
    accepted_beats = 0;
    lane_ready_watch = 1;
    lane_ready_drops = 0;
    wait_cycles(100 * SLOT_CYCLES);
    lane_ready_watch = 0;
    $display("full load: %0d egress words and %0d ingress beats in 100 slots, lane_ready low in %0d slots",
             egress_words, accepted_beats, lane_ready_drops);
    check(egress_words >= 100 * BEATS_PER_CELL * LANES - 16, "egress below the lanes' rate");
    check(accepted_beats >= 100 * 4 - 4, "ingress below one cell per slot");
    check(lane_ready_drops == 0, "lane_ready dropped under full load");

    // Egress stopped: the banks fill until lane_ready holds the lanes back
    $display("egress backpressure");
    egress_rate = 0;
    ack_mode = ACK_RANDOM;
    group_choice = '{0, 1, 6};
    wait_cycles(300 * SLOT_CYCLES);
    check(lane_ready == '0, "lane_ready high with every bank full");
    egress_rate = 30;
    wait_cycles(40 * SLOT_CYCLES);
    drain();
    counters_check();

    // Counter clear
    config_access(1, COUNTER_BASE + 1, 32'hffff_ffff, result);
    check(result == '0, "counter write answered with data");
    model_sent = 0;
    counters_check();

    // A write to the group of the prefetched cell applies to it
    $display("prefetched group write");
    ack_mode = ACK_NONE;
    table_write(7, 8'b0000_0001, 1, 10'h077);
    table_write(8, 8'b0000_0001, 2, 10'h088);
    send_cell(7);
    send_cell(8);
    wait_cycles(4 * SLOT_CYCLES);
    table_write(8, 8'b0001_0001, 6, 10'h1a8);
    ack_mode = ACK_ALL;
    drain();
    counters_check();

    // A write racing a cell to an empty head applies to it or not, never in part
    $display("group write racing the head");
    for (int delay = 0; delay < 24; delay++) begin
      table_write(9, 8'b0000_0001, 3, 10'h099);
      race_group = 9;
      race_old_entry = table_model[9];
      race_active = 1;
      fork
        send_cell(9);
        begin
          wait_cycles(delay);
          table_write(9, 8'b0000_0011, 5, 10'h199);
        end
      join
      drain();
    end
    race_active = 0;
    $display("racing write: taken %0d times, missed %0d times", race_took_new, race_took_old);
    counters_check();

    // Enable cleared after one, two and three beats of a cell
    $display("enable cleared in mid-cell");
    ack_mode = ACK_ALL;
    group_choice = '{0};
    for (int beat = 1; beat < BEATS_PER_CELL; beat++) begin
      cells_before = model_accepted;
      sent_before = model_sent;
      pause_beat = beat;
      ingress_rate = 100;
      while (!driving) begin
        @(posedge clk);
      end
      ingress_rate = 0;
      while (drive_beat != beat) begin
        @(posedge clk);
      end

      // The started cell takes its other beats with the enable clear
      control_write(0);
      limit = 0;
      while (model_accepted == cells_before && limit < 2 * SLOT_CYCLES) begin
        @(posedge clk);
        limit++;
      end
      check(model_accepted == cells_before + 1,
            $sformatf("cell stopped after beat %0d when the enable was cleared", beat));
      pause_beat = -1;

      // No first beat is taken until the enable is set again
      beats_before = accepted_beats;
      ingress_rate = 100;
      wait_cycles(2 * SLOT_CYCLES);
      ingress_rate = 0;
      check(driving && accepted_beats == beats_before, "port took a new cell with the enable clear");
      cells_at_set = model_accepted;
      control_write(1);
      drain();
      check(model_accepted == cells_at_set + 1, "no cell taken after the enable was set again");
      check(model_sent - sent_before == model_accepted - cells_before,
            $sformatf("%0d cells sent of %0d taken", model_sent - sent_before,
                      model_accepted - cells_before));
      counters_check();
    end

    // Reset in mid-cell on both streams
    $display("reset in mid-cell");
    group_choice = '{0, 1, 3};
    ingress_rate = 100;
    lane_rate = 80;
    egress_rate = 50;
    ack_mode = ACK_RANDOM;
    wait_cycles(30 * SLOT_CYCLES);
    while (!(driving && drive_beat == 2 && egress_beat == 1)) begin
      @(posedge clk);
    end
    tile_reset(3);
    wait_cycles(2);

    // Reset clears the enable, so the beats offered now wait until it is set again
    accepted_before_enable = accepted_beats;
    wait_cycles(2 * SLOT_CYCLES);
    check(driving && accepted_beats == accepted_before_enable, "port took beats after reset before it was enabled");
    config_access(0, COUNTER_BASE + 4, '0, result);
    check(result == '0, "control word set after reset");
    control_write(1);
    wait_cycles(30 * SLOT_CYCLES);
    drain();
    counters_check();
    for (int group = 0; group < 9; group++) begin
      table_check(group);
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("tile: 1 passed, 0 failed");
    end else begin
      $display("tile: 0 passed, 1 failed");
    end
    $finish;
  end

  // One cell of the given group, returning when its last beat is in
  task automatic send_cell(input int group);
    int accepted_before;
    accepted_before = model_accepted;
    group_choice.delete();
    group_choice.push_back(group);
    ingress_rate = 100;
    while (!driving) begin
      @(posedge clk);
    end
    ingress_rate = 0;
    while (model_accepted == accepted_before) begin
      @(posedge clk);
    end
  endtask

  // SRAM access phases at the wrapper pins
  int pin_phase = 0;
  bit monitor_enable = 0;
  int input_reads = 0;
  int output_writes = 0;
  int capture_bypass = 0;
  int prefetch_bypass = 0;

  always @(posedge clk) begin
    if (rst_n && monitor_enable) begin
      if (dut.u_input_queue.g_bank[0].u_sram.chip_enable
          && !dut.u_input_queue.g_bank[0].u_sram.write_enable) begin
        input_reads++;
        check(pin_phase == 16 || pin_phase == 6, "input queue bank 0 read out of phase");
      end
      if (dut.u_input_queue.g_bank[1].u_sram.chip_enable
          && !dut.u_input_queue.g_bank[1].u_sram.write_enable) begin
        input_reads++;
        check(pin_phase == 2 || pin_phase == 10, "input queue bank 1 read out of phase");
      end
      if (dut.u_output_queue.g_bank[0].u_sram.write_enable
          || dut.u_output_queue.g_bank[1].u_sram.write_enable
          || dut.u_output_queue.g_bank[2].u_sram.write_enable
          || dut.u_output_queue.g_bank[3].u_sram.write_enable) begin
        output_writes++;
        check(pin_phase == 14 || pin_phase == 0 || pin_phase == 4 || pin_phase == 8,
              "output queue write out of phase");
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (dut.u_output_queue.allocate[bank]) begin
          check(dut.u_output_queue.used[bank] < 64, "granted copy found its bank full");
        end
        if (dut.u_output_queue.capture_valid[bank]) begin
          check(!dut.u_output_queue.full[bank][dut.u_output_queue.capture_word[bank]],
                "egress buffer word taken twice");
        end
      end
      check(9'(dut.u_output_queue.order_write_pointer - dut.u_output_queue.order_read_pointer) <= 9'd256,
            "order queue overflow");
      check(!(dut.u_input_queue.g_bank[0].write_enable && dut.u_input_queue.g_bank[0].read_enable),
            "ingress write in a payload read cycle of bank 0");
      check(!(dut.u_input_queue.g_bank[1].write_enable && dut.u_input_queue.g_bank[1].read_enable),
            "ingress write in a payload read cycle of bank 1");
      if (dut.u_head_of_line.table_valid && dut.u_head_of_line.table_write_valid
          && dut.u_head_of_line.table_write_group == dut.u_head_of_line.table_group) begin
        capture_bypass++;
      end
      if (dut.u_head_of_line.prefetch_valid && dut.u_head_of_line.table_write_valid
          && dut.u_head_of_line.table_write_group == dut.u_head_of_line.prefetch_group) begin
        prefetch_bypass++;
      end
    end
  end

  final begin
    $display("coverage: %0d input queue reads, %0d output queue write cycles", input_reads,
             output_writes);
    $display("coverage: config write bypassed %0d table reads in flight and %0d prefetched entries",
             capture_bypass, prefetch_bypass);
  end

  // Give up on a hang
  initial begin
    #4000000;
    $fatal(1, "time-out");
  end

endmodule
