// Unit testbench of the network's clock-gated ownership and flit registers
module tb;
  import fabric_pkg::*;
  import gated_check_pkg::*;

  localparam int LANES = ACCEPT_LANES;
  localparam int SLOTS = 400;
  localparam int SPINE_BITS = FLIT_BITS + PRIORITY_BITS + MASK_BITS + 1 + LANES;
  localparam int TILE_BITS = FLIT_BITS * LANES + MASK_BITS + 1;
  localparam int QUIET_SLOTS = 3;
  localparam int SCAN_CYCLES = 16;
  localparam logic [PHASE_BITS-1:0] NO_PHASE = '1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic hold_phase = 1'b0;

  always #5 clk = !clk;

  // Tile pins
  logic [PORTS-1:0] pin_reserve_valid = '0;
  logic [PORTS-1:0][MASK_BITS-1:0] pin_reserve_mask = '0;
  logic [PORTS-1:0][PRIORITY_BITS-1:0] pin_reserve_priority = '0;
  logic [PORTS-1:0][FLIT_BITS-1:0] pin_uplink = '0;
  logic [PORTS-1:0][LANES-1:0] pin_lane_ready = '0;
  logic [PORTS-1:0] pin_acknowledge_valid;
  logic [PORTS-1:0][MASK_BITS-1:0] pin_acknowledge_mask;
  logic [PORTS-1:0][LANES-1:0][FLIT_BITS-1:0] pin_lane_data;
  logic [PORTS-1:0] pin_slot_start;

  // Spine side
  logic [PHASE_BITS-1:0] timer_phase;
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
    .phase(timer_phase),
    .rotation(rotation),
    .slot_start(slot_start)
  );

  // A phase that matches no strobe keeps every ownership gate shut for the scan test
  assign phase = hold_phase ? NO_PHASE : timer_phase;

  switch_network #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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

  // Stations as in the plane
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [SPINE_BITS-1:0] spine_bus;
    logic [TILE_BITS-1:0] tile_bus;

    assign {uplink_data[p], reserve_priority[p], reserve_mask[p], reserve_valid[p], lane_ready[p]} = spine_bus;
    assign {pin_lane_data[p], pin_acknowledge_mask[p], pin_acknowledge_valid[p]} = tile_bus;

    bus_station #(.WIDTH(SPINE_BITS), .CONTROL_BITS(LANES + 1)) u_to_spine (
      .clk(clk), .rst_n(rst_n),
      .d({pin_uplink[p], pin_reserve_priority[p], pin_reserve_mask[p], pin_reserve_valid[p], pin_lane_ready[p]}),
      .q(spine_bus));
    bus_station #(.WIDTH(TILE_BITS), .CONTROL_BITS(1)) u_to_tile (
      .clk(clk), .rst_n(rst_n), .d({lane_data[p], acknowledge_mask[p], acknowledge_valid[p]}), .q(tile_bus));
    bus_station #(.WIDTH(1), .CONTROL_BITS(1)) u_start (
      .clk(clk), .rst_n(rst_n), .d(slot_start), .q(pin_slot_start[p]));
  end

  // Gated groups of every registered element, judged against their enables
  bit checking = 0;

  for (genvar e = 0; e < PORTS; e++) begin : g_s1
    for (genvar o = 0; o < 4; o++) begin : g_link
      gated_register_check #(.WIDTH(FLIT_BITS), .NAME($sformatf("S1 %0d flit %0d", e, o))) u_check (
        .clk       (clk),
        .active    (checking),
        .scan_en   (scan_en),
        .enable    ((|dut.g_s1[e].u_element.payload_owner[o]) || !rst_n),
        .d         (rst_n ? dut.g_s1[e].u_element.flit_next[o] : '0),
        .q         (dut.g_s1[e].u_element.flit_out[o]),
        .gated_clk (dut.g_s1[e].u_element.g_registered.g_flit[o].flit_clk)
      );
    end
  end

  `define ELEMENT_CHECKS(STAGE_BLOCK, STEP, NAME_TEXT) \
    for (genvar e = 0; e < PORTS; e++) begin : STAGE_BLOCK \
      logic [3:0][3:0] payload_owner; \
      for (genvar o = 0; o < 4; o++) begin : g_link \
        assign payload_owner[o] = dut.STAGE_BLOCK[e].u_element.g_link[o].g_present.payload_owner; \
        gated_register_check #(.WIDTH(FLIT_BITS), .NAME($sformatf("%s %0d flit %0d", NAME_TEXT, e, o))) u_check ( \
          .clk       (clk), \
          .active    (checking), \
          .scan_en   (scan_en), \
          .enable    ((|payload_owner[o]) || !rst_n), \
          .d         (rst_n ? dut.STAGE_BLOCK[e].u_element.g_link[o].g_present.flit_next : '0), \
          .q         (dut.STAGE_BLOCK[e].u_element.flit_out[o]), \
          .gated_clk (dut.STAGE_BLOCK[e].u_element.g_link[o].g_present.flit_clk) \
        ); \
      end \
      gated_register_check #(.WIDTH(16), .NAME($sformatf("%s %0d reserved owners", NAME_TEXT, e))) u_reserved_check ( \
        .clk       (clk), \
        .active    (checking), \
        .scan_en   (scan_en), \
        .enable    (dut.reserve_strobe[STEP] || !rst_n), \
        .d         (rst_n ? dut.STAGE_BLOCK[e].u_element.grant : '0), \
        .q         (dut.STAGE_BLOCK[e].u_element.reserved_owner), \
        .gated_clk (dut.STAGE_BLOCK[e].u_element.reserve_clk) \
      ); \
      gated_register_check #(.WIDTH(16), .NAME($sformatf("%s %0d payload owners", NAME_TEXT, e))) u_payload_check ( \
        .clk       (clk), \
        .active    (checking), \
        .scan_en   (scan_en), \
        .enable    (dut.idle_strobe[STEP] || !rst_n), \
        .d         (rst_n ? dut.STAGE_BLOCK[e].u_element.reserved_owner : '0), \
        .q         (payload_owner), \
        .gated_clk (dut.STAGE_BLOCK[e].u_element.payload_clk) \
      ); \
    end

  `ELEMENT_CHECKS(g_s2, 1, "S2")
  `ELEMENT_CHECKS(g_s3, 2, "S3")
  `ELEMENT_CHECKS(g_s4, 3, "S4")

  `undef ELEMENT_CHECKS

  // Every gated register of the network and every S4 output, each zero or not
  logic [PORTS-1:0] s1_clear;
  logic [PORTS-1:0] s2_clear;
  logic [PORTS-1:0] s3_clear;
  logic [PORTS-1:0] s4_clear;

  for (genvar e = 0; e < PORTS; e++) begin : g_clear
    assign s1_clear[e] = dut.g_s1[e].u_element.flit_out === '0;
    assign s2_clear[e] = dut.g_s2[e].u_element.flit_out === '0 && dut.g_s2[e].u_element.reserved_owner === '0
                         && g_s2[e].payload_owner === '0;
    assign s3_clear[e] = dut.g_s3[e].u_element.flit_out === '0 && dut.g_s3[e].u_element.reserved_owner === '0
                         && g_s3[e].payload_owner === '0;
    assign s4_clear[e] = dut.g_s4[e].u_element.flit_out === '0 && dut.g_s4[e].u_element.reserved_owner === '0
                         && g_s4[e].payload_owner === '0;
  end

  function automatic void check(bit condition, string message);
    if (!record(condition)) begin
      $error("%0t: %s", $time, message);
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

  // Acknowledgments seen at the pins, by reservation slot
  logic [PORTS-1:0][MASK_BITS-1:0] seen_acknowledge [SLOTS];
  int  lane_source [PORTS][LANES];
  int  cycle_phase = -1;
  int  cycle_slot = -1;
  int  first_slot = 0;
  bit  tags_on = 0;
  bit  noise_on = 0;
  bit  lanes_checked = 0;
  bit  quiet = 0;
  int  copies = 0;
  int  stale_cycles = 0;

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      seen_acknowledge[slot] = '0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || hold_phase) begin
      cycle_phase = -1;
    end else begin
      if (pin_slot_start[0]) begin
        cycle_phase = 0;
        cycle_slot++;
      end else if (cycle_phase >= 0) begin
        cycle_phase = (cycle_phase + 1) % SLOT_CYCLES;
      end
      if (cycle_phase >= 0 && cycle_slot < SLOTS) begin
        check_cycle(cycle_slot, cycle_phase);
        drive_cycle(cycle_phase == SLOT_CYCLES - 1 ? cycle_slot + 1 : cycle_slot, (cycle_phase + 1) % SLOT_CYCLES);
      end
    end
  end

  // After a reset no link carries a flit until the network has new owners
  always @(negedge clk) begin
    if (quiet) begin
      stale_cycles++;
      check(lane_data === '0, $sformatf("slot %0d: S4 output carries %h with no owner", cycle_slot, lane_data));
      check(s1_clear == '1 && s2_clear == '1 && s3_clear == '1 && s4_clear == '1,
            $sformatf("slot %0d: link registers not clear before new owners (%b %b %b %b)", cycle_slot,
                      s1_clear, s2_clear, s3_clear, s4_clear));
    end
  end

  task automatic drive_cycle(input int slot, input int pin_phase);
    for (int p = 0; p < PORTS; p++) begin
      if (pin_phase == TAG_PHASE && tags_on && slot < SLOTS) begin
        pin_reserve_valid[p] <= $urandom_range(3, 0) != 0;
        pin_reserve_mask[p] <= $urandom_range(1, 0) == 1 ? 8'(1 << $urandom_range(7, 0)) : 8'($urandom_range(255, 1));
        pin_reserve_priority[p] <= 3'($urandom);
      end else begin
        pin_reserve_valid[p] <= 1'b0;
        pin_reserve_mask[p] <= 8'($urandom);
        pin_reserve_priority[p] <= 3'($urandom);
      end
      pin_lane_ready[p] <= pin_phase == LANE_READY_PHASE ? LANES'($urandom | $urandom) : LANES'($urandom);

      if (noise_on) begin
        pin_uplink[p] <= 16'($urandom) | 16'h8000;
      end else if (slot >= first_slot + 1 && seen_acknowledge[slot-1][p] != '0) begin
        pin_uplink[p] <= payload_flit(p, slot - 1, (pin_phase - UPLINK_HEADER_PHASE + SLOT_CYCLES) % SLOT_CYCLES);
      end else begin
        pin_uplink[p] <= '0;
      end
    end
  endtask

  task automatic check_cycle(input int slot, input int pin_phase);
    int window_slot;
    int offset;
    if (pin_phase == ACKNOWLEDGE_PHASE) begin
      for (int p = 0; p < PORTS; p++) begin
        seen_acknowledge[slot][p] = pin_acknowledge_valid[p] ? pin_acknowledge_mask[p] : '0;
      end
    end
    if (!lanes_checked) begin
      return;
    end

    // A slot's payload runs from its header phase to the phase before it
    if (pin_phase >= LANE_HEADER_PHASE) begin
      window_slot = slot - 1;
      offset = pin_phase - LANE_HEADER_PHASE;
    end else begin
      window_slot = slot - 2;
      offset = pin_phase + SLOT_CYCLES - LANE_HEADER_PHASE;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (offset == 0) begin
        logic [PORTS-1:0] sources_expected;
        logic [PORTS-1:0] sources_seen;
        sources_expected = '0;
        sources_seen = '0;
        if (window_slot >= first_slot) begin
          for (int source = 0; source < PORTS; source++) begin
            sources_expected[source] = seen_acknowledge[window_slot][source][p];
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          logic [FLIT_BITS-1:0] header;
          header = pin_lane_data[p][lane];
          lane_source[p][lane] = -1;
          if (header != '0) begin
            int source;
            source = int'(header[2:0]);
            check(window_slot >= first_slot && header == payload_flit(source, window_slot, 0)
                  && sources_expected[source] && !sources_seen[source],
                  $sformatf("slot %0d port %0d lane %0d: header %h that no input sent", slot, p, lane, header));
            sources_seen[source] = 1'b1;
            lane_source[p][lane] = source;
            copies++;
          end
        end
        check(sources_seen == sources_expected,
              $sformatf("slot %0d port %0d: cells from %b, acknowledged %b", slot, p, sources_seen, sources_expected));
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [FLIT_BITS-1:0] expected;
          expected = lane_source[p][lane] >= 0 ? payload_flit(lane_source[p][lane], window_slot, offset) : '0;
          if (!record(pin_lane_data[p][lane] === expected)) begin
            $error("slot %0d phase %0d port %0d lane %0d: flit %h, expected %h", slot, pin_phase, p, lane,
                   pin_lane_data[p][lane], expected);
          end
        end
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_slots(input int count);
    int target;
    target = cycle_slot + count;
    while (cycle_slot < target) begin
      @(posedge clk);
    end
  endtask

  // Reset, checked at its end, then quiet slots with noise on the uplinks and no tags
  task automatic network_reset(input int length, input string step);
    lanes_checked = 0;
    tags_on = 0;
    @(negedge clk);
    rst_n = 1'b0;
    noise_on = 1;
    wait_cycles(1);
    quiet = 1;
    wait_cycles(length - 1);
    check(s1_clear == '1 && s2_clear == '1 && s3_clear == '1 && s4_clear == '1,
          $sformatf("%s: gated registers not zero at the end of reset (%b %b %b %b)", step, s1_clear, s2_clear,
                    s3_clear, s4_clear));
    @(negedge clk);
    rst_n = 1'b1;
    wait_slots(QUIET_SLOTS);
    noise_on = 0;
    first_slot = cycle_slot + 1;
    for (int p = 0; p < PORTS; p++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_source[p][lane] = -1;
      end
    end
    wait_slots(1);
    lanes_checked = 1;
    tags_on = 1;
    quiet = 0;
  endtask

  // Traffic until a given phase of the payload slot, as seen at the pins
  task automatic run_until(input int slots, input int stop_phase);
    wait_slots(slots);
    while (cycle_phase != stop_phase) begin
      @(posedge clk);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    wait_cycles(1);
    network_reset(4, "power-up");
    checking = 1;

    $display("traffic");
    run_until(60, 12);

    $display("reset in mid-payload");
    network_reset(3, "reset in mid-payload");
    run_until(60, 3);

    $display("short reset");
    network_reset(2, "short reset");
    run_until(40, 0);

    // Scan shift with no strobe and no owner, tags and noise at the inputs so that
    // every register has something new to load
    $display("scan shift");
    lanes_checked = 0;
    tags_on = 0;
    @(negedge clk);
    rst_n = 1'b0;
    hold_phase = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);
    check(dut.reserve_strobe == '0 && dut.idle_strobe == '0
          && s2_clear == '1 && s3_clear == '1 && s4_clear == '1 && s1_clear == '1,
          "a functional enable is high before scan shift");
    @(negedge clk);
    scan_en = 1'b1;
    for (int step = 0; step < SCAN_CYCLES; step++) begin
      for (int p = 0; p < PORTS; p++) begin
        pin_reserve_valid[p] <= 1'b1;
        pin_reserve_mask[p] <= 8'($urandom);
        pin_reserve_priority[p] <= 3'($urandom);
        pin_uplink[p] <= 16'($urandom);
        pin_lane_ready[p] <= '1;
      end
      wait_cycles(1);
    end
    check(!(s2_clear == '1 && s3_clear == '1 && s4_clear == '1), "nothing moved in scan shift");
    pin_reserve_valid <= '0;
    pin_uplink <= '0;
    @(negedge clk);
    scan_en = 1'b0;
    hold_phase = 1'b0;
    network_reset(3, "reset after scan");
    run_until(20, 0);

    closing = 1;
    wait_cycles(3);
    checking = 0;
    check(groups_uncovered == 0, "gated groups without loads, holds or scan loads");
    $display("%0d copies checked at the lanes, %0d quiet cycles, %0d groups checked, %0d not covered", copies,
             stale_cycles, groups, groups_uncovered);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "gated_links_tb failed");
    end
    $finish;
  end

  initial begin
    #(SLOTS * SLOT_CYCLES * 10);
    $fatal(1, "time-out");
  end

endmodule
