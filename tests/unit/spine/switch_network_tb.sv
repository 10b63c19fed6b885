// Self-checking testbench of switch_network, driven and checked at the tile pins
module switch_network_tb;
  import fabric_pkg::*;

  parameter int LANES = ACCEPT_LANES;

  localparam int SLOTS = 320;
  localparam int SPINE_BITS = FLIT_BITS + PRIORITY_BITS + MASK_BITS + 1 + LANES;
  localparam int TILE_BITS = FLIT_BITS * LANES + MASK_BITS + 1;

  // Cases by slot range
  localparam int PERMUTATION_END = 60;
  localparam int REACH_END = 100;
  localparam int BROADCAST_END = 120;
  localparam int PRIORITY_END = 160;
  localparam int LANE_READY_END = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Tile pins
  logic [PORTS-1:0] pin_reserve_valid;
  logic [PORTS-1:0][MASK_BITS-1:0] pin_reserve_mask;
  logic [PORTS-1:0][PRIORITY_BITS-1:0] pin_reserve_priority;
  logic [PORTS-1:0][FLIT_BITS-1:0] pin_uplink;
  logic [PORTS-1:0][LANES-1:0] pin_lane_ready;
  logic [PORTS-1:0] pin_acknowledge_valid;
  logic [PORTS-1:0][MASK_BITS-1:0] pin_acknowledge_mask;
  logic [PORTS-1:0][LANES-1:0][FLIT_BITS-1:0] pin_lane_data;
  logic [PORTS-1:0] pin_slot_start;

  // Spine side
  logic [PHASE_BITS-1:0] phase;
  logic [ROTATION_BITS-1:0] rotation;
  logic slot_start;
  logic [PORTS-1:0] reserve_valid;
  logic [PORTS-1:0][MASK_BITS-1:0] reserve_mask;
  logic [PORTS-1:0][PRIORITY_BITS-1:0] reserve_priority;
  logic [PORTS-1:0][FLIT_BITS-1:0] uplink_data;
  logic [PORTS-1:0][LANES-1:0] lane_ready;
  logic [PORTS-1:0] acknowledge_valid;
  logic [PORTS-1:0][MASK_BITS-1:0] acknowledge_mask;
  logic [PORTS-1:0][LANES-1:0][FLIT_BITS-1:0] lane_data;

  slot_timer u_timer (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .rotation(rotation),
    .slot_start(slot_start)
  );

  switch_network #(
    .LANES(LANES)
  ) u_network (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .phase(phase),
    .rotation(rotation),
    .reserve_valid(reserve_valid),
    .reserve_mask(reserve_mask),
    .reserve_priority(reserve_priority),
    .uplink_data(uplink_data),
    .lane_ready(lane_ready),
    .acknowledge_valid(acknowledge_valid),
    .acknowledge_mask(acknowledge_mask),
    .lane_data(lane_data)
  );

  // Stations as in the plane, one chain per port and direction
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [STATIONS_TO_SPINE:0][SPINE_BITS-1:0] spine_bus;
    logic [STATIONS_TO_TILE:0][TILE_BITS-1:0] tile_bus;
    logic [STATIONS_TO_TILE:0] start_bus;

    assign spine_bus[0] = {pin_uplink[p], pin_reserve_priority[p], pin_reserve_mask[p], pin_reserve_valid[p], pin_lane_ready[p]};
    assign {uplink_data[p], reserve_priority[p], reserve_mask[p], reserve_valid[p], lane_ready[p]} = spine_bus[STATIONS_TO_SPINE];
    assign tile_bus[0] = {lane_data[p], acknowledge_mask[p], acknowledge_valid[p]};
    assign {pin_lane_data[p], pin_acknowledge_mask[p], pin_acknowledge_valid[p]} = tile_bus[STATIONS_TO_TILE];
    assign start_bus[0] = slot_start;
    assign pin_slot_start[p] = start_bus[STATIONS_TO_TILE];

    for (genvar s = 0; s < STATIONS_TO_SPINE; s++) begin : g_spine
      bus_station #(.WIDTH(SPINE_BITS), .CONTROL_BITS(LANES + 1)) u_station (
        .clk(clk), .rst_n(rst_n), .d(spine_bus[s]), .q(spine_bus[s+1]));
    end

    for (genvar s = 0; s < STATIONS_TO_TILE; s++) begin : g_tile
      bus_station #(.WIDTH(TILE_BITS), .CONTROL_BITS(1)) u_station (
        .clk(clk), .rst_n(rst_n), .d(tile_bus[s]), .q(tile_bus[s+1]));
      bus_station #(.WIDTH(1), .CONTROL_BITS(1)) u_start_station (
        .clk(clk), .rst_n(rst_n), .d(start_bus[s]), .q(start_bus[s+1]));
    end
  end

  // Plan and expected results per slot
  logic [PORTS-1:0] plan_valid [SLOTS];
  logic [PORTS-1:0][MASK_BITS-1:0] plan_mask [SLOTS];
  logic [PORTS-1:0][PRIORITY_BITS-1:0] plan_priority [SLOTS];
  logic [PORTS-1:0][LANES-1:0] plan_ready [SLOTS];
  logic [PORTS-1:0][MASK_BITS-1:0] expected_delivered [SLOTS];
  int expected_source [SLOTS][PORTS][4];
  logic [PORTS-1:0][MASK_BITS-1:0] seen_acknowledge [SLOTS];

  int errors = 0;
  int delivered_copies = 0;
  int blocked_copies = 0;

  // Reference model: tags keep absolute port masks and their source

  typedef struct packed {
    logic valid;
    logic [2:0] source;
    logic [2:0] level;
    logic [7:0] mask;
  } tag_t;

  // Destination ports on the up side of each split bit
  localparam logic [7:0] UP_D2 = 8'h0F;
  localparam logic [7:0] UP_D1 = 8'h33;
  localparam logic [7:0] UP_D0 = 8'h55;

  function automatic tag_t part(input tag_t tag, input logic [7:0] keep);
    tag_t result;
    result = tag;
    result.mask = tag.mask & keep;
    result.valid = tag.valid && result.mask != 8'h00;
    return result;
  endfunction

  // One 4x4 element: rank, then each side hands out its free links in order
  function automatic void element(input tag_t in [4], input logic [7:0] up_ports, input int rotation_digit,
                                  input logic [3:0] free, output tag_t out [4]);
    int order [4];
    int side_taken;
    for (int o = 0; o < 4; o++) begin
      out[o] = '0;
    end
    for (int n = 0; n < 4; n++) begin
      order[n] = (rotation_digit + n) % 4;
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 3 - a; b++) begin
        if (in[order[b+1]].valid && (!in[order[b]].valid || in[order[b+1]].level > in[order[b]].level)) begin
          int swap;
          swap = order[b];
          order[b] = order[b+1];
          order[b+1] = swap;
        end
      end
    end
    for (int side = 0; side < 2; side++) begin
      logic [7:0] keep;
      keep = side == 0 ? up_ports : ~up_ports;
      side_taken = 0;
      for (int n = 0; n < 4; n++) begin
        tag_t copy;
        copy = part(in[order[n]], keep);
        if (copy.valid) begin
          while (side_taken < 2 && !free[2*side + side_taken]) begin
            side_taken++;
          end
          if (side_taken < 2) begin
            out[2*side + side_taken] = copy;
            side_taken++;
          end
        end
      end
    end
  endfunction

  function automatic void model_slot(input int slot, input int rotation_count);
    tag_t s1_in [8][2];
    tag_t s2_in [8][4];
    tag_t s3_in [8][4];
    tag_t s4_in [8][4];
    tag_t out [4];
    tag_t tag;
    for (int e = 0; e < 8; e++) begin
      tag.valid = plan_valid[slot][e] && plan_mask[slot][e] != 8'h00;
      tag.source = 3'(e);
      tag.level = plan_priority[slot][e];
      tag.mask = plan_mask[slot][e];
      s1_in[e][0] = part(tag, UP_D2);
      s1_in[(e + 4) % 8][1] = part(tag, ~UP_D2);
    end
    for (int e = 0; e < 8; e++) begin
      for (int side = 0; side < 2; side++) begin
        tag_t first_copy;
        tag_t second_copy;
        logic [7:0] keep;
        keep = side == 0 ? UP_D1 : ~UP_D1;
        first_copy = part(s1_in[e][0], keep);
        second_copy = part(s1_in[e][1], keep);
        out[2*side] = first_copy.valid ? first_copy : second_copy;
        out[2*side+1] = first_copy.valid ? second_copy : '0;
      end
      s2_in[e][0] = out[0];
      s2_in[e][1] = out[1];
      s2_in[(e + 4) % 8][2] = out[2];
      s2_in[(e + 4) % 8][3] = out[3];
    end
    for (int e = 0; e < 8; e++) begin
      int a;
      int b;
      int c;
      a = e / 4;
      b = (e / 2) % 2;
      c = e % 2;
      element(s2_in[e], UP_D2, rotation_count % 4, 4'b1111, out);
      for (int o = 0; o < 4; o++) begin
        int alternate;
        alternate = o % 2;
        s3_in[(o / 2) * 4 + (alternate != 0 ? 1 - b : b) * 2 + c][alternate * 2 + a] = out[o];
      end
    end
    for (int e = 0; e < 8; e++) begin
      int x;
      int b;
      int c;
      x = e / 4;
      b = (e / 2) % 2;
      c = e % 2;
      element(s3_in[e], UP_D1, (rotation_count / 4) % 4, 4'b1111, out);
      for (int o = 0; o < 4; o++) begin
        int alternate;
        alternate = o % 2;
        s4_in[x * 4 + (o / 2) * 2 + (alternate != 0 ? 1 - c : c)][alternate * 2 + b] = out[o];
      end
    end
    expected_delivered[slot] = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int lane = 0; lane < 4; lane++) begin
        expected_source[slot][p][lane] = -1;
      end
    end
    for (int e = 0; e < 8; e++) begin
      logic [3:0] free;
      for (int o = 0; o < 4; o++) begin
        int port;
        int lane;
        port = (e / 2) * 2 + o / 2;
        lane = (o % 2) * 2 + e % 2;
        free[o] = lane < LANES && plan_ready[slot][port][lane];
      end
      element(s4_in[e], UP_D0, (rotation_count / 16) % 4, free, out);
      for (int o = 0; o < 4; o++) begin
        if (out[o].valid) begin
          int port;
          int lane;
          port = (e / 2) * 2 + o / 2;
          lane = (o % 2) * 2 + e % 2;
          if (out[o].mask != 8'(1 << port)) begin
            $error("model: copy for ports %b reached port %0d", out[o].mask, port);
          end
          expected_delivered[slot][out[o].source][port] = 1'b1;
          expected_source[slot][port][lane] = int'(out[o].source);
        end
      end
    end
  endfunction

  // Payload of a source in the slot after its reservation
  function automatic logic [FLIT_BITS-1:0] payload_flit(input int source, input int slot, input int offset);
    if (offset == 0) begin
      return {1'b1, 5'b00000, 10'((slot % 128) * 8 + source)};
    end else if (offset <= PAYLOAD_FLITS) begin
      return {4'(offset - 1), 4'(slot), 5'(source * 3 + 1), 3'(source)};
    end
    return '0;
  endfunction

  // Plans
  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      int order [PORTS];
      logic [2:0] level;
      plan_valid[slot] = '0;
      plan_mask[slot] = '0;
      plan_priority[slot] = '0;
      plan_ready[slot] = '1;
      if (slot < PERMUTATION_END) begin
        // Every input sends one unicast tag, destinations a permutation
        for (int p = 0; p < PORTS; p++) begin
          order[p] = p;
        end
        for (int p = PORTS - 1; p > 0; p--) begin
          int pick;
          int swap;
          pick = $urandom_range(p, 0);
          swap = order[p];
          order[p] = order[pick];
          order[pick] = swap;
        end
        level = 3'($urandom_range(7, 0));
        for (int p = 0; p < PORTS; p++) begin
          plan_valid[slot][p] = 1'b1;
          plan_mask[slot][p] = 8'(1 << order[p]);
          plan_priority[slot][p] = level;
        end
      end else if (slot < REACH_END) begin
        // One multicast tag alone
        int source;
        source = $urandom_range(PORTS - 1, 0);
        plan_valid[slot][source] = 1'b1;
        plan_mask[slot][source] = 8'($urandom_range(255, 1));
        plan_priority[slot][source] = 3'($urandom_range(7, 0));
      end else if (slot < BROADCAST_END) begin
        // Broadcast from one input, then from several
        for (int p = 0; p < PORTS; p++) begin
          plan_valid[slot][p] = slot < BROADCAST_END - 10 ? p == (slot % PORTS) : $urandom_range(1, 0) == 1;
          plan_mask[slot][p] = 8'hFF;
          plan_priority[slot][p] = 3'($urandom_range(7, 0));
        end
      end else if (slot < PRIORITY_END) begin
        // Every input to one port, all priorities different
        for (int p = 0; p < PORTS; p++) begin
          order[p] = p;
        end
        for (int p = PORTS - 1; p > 0; p--) begin
          int pick;
          int swap;
          pick = $urandom_range(p, 0);
          swap = order[p];
          order[p] = order[pick];
          order[pick] = swap;
        end
        for (int p = 0; p < PORTS; p++) begin
          plan_valid[slot][p] = 1'b1;
          plan_mask[slot][p] = 8'(1 << (slot % PORTS));
          plan_priority[slot][p] = 3'(order[p]);
        end
      end else begin
        // Random traffic, with lanes that are not ready from LANE_READY_END on only
        for (int p = 0; p < PORTS; p++) begin
          plan_valid[slot][p] = $urandom_range(3, 0) != 0;
          plan_mask[slot][p] = $urandom_range(1, 0) == 1 ? 8'(1 << $urandom_range(7, 0)) : 8'($urandom_range(255, 0));
          plan_priority[slot][p] = 3'($urandom_range(7, 0));
          if (slot < LANE_READY_END) begin
            plan_ready[slot][p] = LANES'($urandom_range((1 << LANES) - 1, 0));
          end
        end
        // One port refuses everything
        if (slot < LANE_READY_END && slot % 4 == 0) begin
          plan_ready[slot][slot % PORTS] = '0;
        end
      end
    end
  end

  // Drive and check, phase by phase as seen at the tile pins
  int cycle_phase = -1;
  int cycle_slot = -1;

  always @(posedge clk) begin
    int next_phase;
    int next_slot;
    if (rst_n) begin
      // The cycle that ends now
      if (pin_slot_start[0]) begin
        if (cycle_phase >= 0 && cycle_phase != SLOT_CYCLES - 1) begin
          $error("slot_start at phase %0d", cycle_phase + 1);
          errors++;
        end
        cycle_phase = 0;
        cycle_slot++;
      end else if (cycle_phase >= 0) begin
        cycle_phase = (cycle_phase + 1) % SLOT_CYCLES;
        if (cycle_phase == 0) begin
          $error("slot_start missing");
          errors++;
          cycle_slot++;
        end
      end
      if (pin_slot_start != '0 && pin_slot_start != '1) begin
        $error("slot_start differs between tiles");
        errors++;
      end

      if (cycle_phase >= 0 && cycle_slot < SLOTS + 2) begin
        check_cycle(cycle_slot, cycle_phase);
      end

      // The cycle that starts now
      if (cycle_phase >= 0) begin
        next_phase = (cycle_phase + 1) % SLOT_CYCLES;
        next_slot = next_phase == 0 ? cycle_slot + 1 : cycle_slot;
        drive_cycle(next_slot, next_phase);
      end
    end
  end

  task automatic drive_cycle(input int slot, input int pin_phase);
    for (int p = 0; p < PORTS; p++) begin
      // Tags only in their phase, other phases carry noise without valid
      if (pin_phase == TAG_PHASE && slot < SLOTS) begin
        if (p == 0) begin
          model_slot(slot, (slot + 1) % 64);
        end
        pin_reserve_valid[p] <= plan_valid[slot][p];
        pin_reserve_mask[p] <= plan_mask[slot][p];
        pin_reserve_priority[p] <= plan_priority[slot][p];
      end else begin
        pin_reserve_valid[p] <= 1'b0;
        pin_reserve_mask[p] <= 8'($urandom);
        pin_reserve_priority[p] <= 3'($urandom);
      end

      // lane_ready counts in its phase only
      if (pin_phase == LANE_READY_PHASE && slot < SLOTS) begin
        pin_lane_ready[p] <= plan_ready[slot][p];
      end else begin
        pin_lane_ready[p] <= LANES'($urandom);
      end

      // Payload of the reservation of the slot before, when any copy was delivered
      if (slot >= 1 && slot <= SLOTS && seen_acknowledge[slot-1][p] != '0) begin
        pin_uplink[p] <= payload_flit(p, slot - 1, (pin_phase - UPLINK_HEADER_PHASE + SLOT_CYCLES) % SLOT_CYCLES);
      end else begin
        pin_uplink[p] <= '0;
      end
    end
  endtask

  task automatic check_cycle(input int slot, input int pin_phase);
    int window_slot;
    int offset;
    for (int p = 0; p < PORTS; p++) begin
      // Acknowledgment
      if (pin_phase == ACKNOWLEDGE_PHASE && slot < SLOTS) begin
        if (pin_acknowledge_valid[p] !== plan_valid[slot][p]) begin
          $error("slot %0d port %0d: acknowledge_valid %b, expected %b", slot, p, pin_acknowledge_valid[p], plan_valid[slot][p]);
          errors++;
        end
        if (pin_acknowledge_mask[p] !== (plan_valid[slot][p] ? expected_delivered[slot][p] : 8'h00)) begin
          $error("slot %0d port %0d: acknowledge_mask %b, expected %b", slot, p, pin_acknowledge_mask[p], expected_delivered[slot][p]);
          errors++;
        end
        seen_acknowledge[slot][p] = pin_acknowledge_mask[p];
        delivered_copies += $countones(expected_delivered[slot][p]);
        blocked_copies += $countones(plan_valid[slot][p] ? plan_mask[slot][p] & ~expected_delivered[slot][p] : 8'h00);
      end else if (pin_acknowledge_valid[p] !== 1'b0 || pin_acknowledge_mask[p] !== 8'h00) begin
        $error("slot %0d phase %0d port %0d: acknowledgment outside its phase", slot, pin_phase, p);
        errors++;
      end

      // Lanes: the window of a slot's payload runs from the header phase to the phase before it
      if (pin_phase >= LANE_HEADER_PHASE) begin
        window_slot = slot - 1;
        offset = pin_phase - LANE_HEADER_PHASE;
      end else begin
        window_slot = slot - 2;
        offset = pin_phase + SLOT_CYCLES - LANE_HEADER_PHASE;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        logic [FLIT_BITS-1:0] expected;
        expected = '0;
        if (window_slot >= 0 && window_slot < SLOTS && expected_source[window_slot][p][lane] >= 0) begin
          expected = payload_flit(expected_source[window_slot][p][lane], window_slot, offset);
        end
        if (pin_lane_data[p][lane] !== expected) begin
          $error("slot %0d phase %0d port %0d lane %0d: flit %h, expected %h", slot, pin_phase, p, lane, pin_lane_data[p][lane], expected);
          errors++;
        end
      end
    end

    // Properties that hold whatever the model says
    if (pin_phase == ACKNOWLEDGE_PHASE && slot < SLOTS) begin
      check_properties(slot);
    end
  endtask

  task automatic check_properties(input int slot);
    for (int p = 0; p < PORTS; p++) begin
      // Permutations, lone tags and lone broadcasts are delivered whole
      if (slot < BROADCAST_END - 10) begin
        if (plan_valid[slot][p] && pin_acknowledge_mask[p] !== plan_mask[slot][p]) begin
          $error("slot %0d port %0d: tag %b delivered only to %b", slot, p, plan_mask[slot][p], pin_acknowledge_mask[p]);
          errors++;
        end
      end
      if (slot >= BROADCAST_END && slot < PRIORITY_END && plan_priority[slot][p] == 3'd7 && pin_acknowledge_mask[p] !== plan_mask[slot][p]) begin
        $error("slot %0d port %0d: highest priority tag blocked", slot, p);
        errors++;
      end
      if (slot >= PRIORITY_END && slot < LANE_READY_END && slot % 4 == 0 && pin_acknowledge_mask[p][slot % PORTS]) begin
        $error("slot %0d port %0d: delivered to a port without ready lanes", slot, p);
        errors++;
      end
    end
  endtask

  // A run that hangs fails
  initial begin
    #((SLOTS + 20) * SLOT_CYCLES * 10);
    $error("switch_network_tb timed out");
    $finish;
  end

  // Reset, run, report
  initial begin
    pin_reserve_valid = '0;
    pin_reserve_mask = '0;
    pin_reserve_priority = '0;
    pin_uplink = '0;
    pin_lane_ready = '0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat ((SLOTS + 4) * SLOT_CYCLES) @(posedge clk);
    if (cycle_slot < SLOTS + 2) begin
      $error("only %0d slots ran", cycle_slot);
      errors++;
    end
    $display("switch_network_tb: lanes %0d, %0d slots, %0d copies delivered, %0d blocked, %0d errors",
             LANES, SLOTS, delivered_copies, blocked_copies, errors);
    if (errors != 0) begin
      $error("switch_network_tb FAILED");
    end else begin
      $display("switch_network_tb PASSED");
    end
    $finish;
  end

endmodule
