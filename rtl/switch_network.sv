// Five-stage multicast Balanced Gamma network between the spine sides of the stations.
// Tags enter once per slot and are routed by S0 and S1 in one cycle, then ranked and
// assigned in two cycles each by S2, S3 and S4. The delivered destinations return through
// two acknowledgment registers, and in the next slot the payload follows the ownership
// that the reservation left in every element, one register per stage after S1.
module switch_network
  import fabric_pkg::*;
#(
  parameter int LANES = ACCEPT_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [PHASE_BITS-1:0] phase,
  input  logic [ROTATION_BITS-1:0] rotation,
  input  logic [PORTS-1:0] reserve_valid,
  input  logic [PORTS-1:0][MASK_BITS-1:0] reserve_mask,
  input  logic [PORTS-1:0][PRIORITY_BITS-1:0] reserve_priority,
  input  logic [PORTS-1:0][FLIT_BITS-1:0] uplink_data,
  input  logic [PORTS-1:0][LANES-1:0] lane_ready,
  output logic [PORTS-1:0] acknowledge_valid,
  output logic [PORTS-1:0][MASK_BITS-1:0] acknowledge_mask,
  output logic [PORTS-1:0][LANES-1:0][FLIT_BITS-1:0] lane_data
);

  // Schedule in tile pin phases. Step 0 is S0 and S1 together, steps 1 to 3 are S2 to S4.
  localparam int STEPS = 4;
  localparam int INPUT_TAG_PHASE = TAG_PHASE + STATIONS_TO_SPINE + 1;
  localparam int LAST_RESERVE_PHASE = INPUT_TAG_PHASE + 2 * (STEPS - 1);
  localparam int ACKNOWLEDGE_LOAD_PHASE = LAST_RESERVE_PHASE + 1;
  localparam int RETURN_LOAD_PHASE = LAST_RESERVE_PHASE + 2;
  localparam int ACKNOWLEDGE_PIN_PHASE = LAST_RESERVE_PHASE + 3 + STATIONS_TO_TILE;
  localparam int INPUT_IDLE_PHASE = UPLINK_HEADER_PHASE + SLOT_CYCLES - 1 + STATIONS_TO_SPINE + 1;
  localparam int LANE_PIN_PHASE = UPLINK_HEADER_PHASE + STATIONS_TO_SPINE + 1 + STEPS + STATIONS_TO_TILE;
  localparam int LANE_READY_DELAY = LAST_RESERVE_PHASE - LANE_READY_PHASE - STATIONS_TO_SPINE;

  localparam int ELEMENTS = PORTS;
  localparam int SIDE_BITS = 2;

  // A strobe register holding at phase P is loaded in the cycle before.
  function automatic logic [PHASE_BITS-1:0] load_phase(input int held_phase);
    return PHASE_BITS'((held_phase + SLOT_CYCLES - 1) % SLOT_CYCLES);
  endfunction

  // Same pair numbering as in switch_element
  function automatic int pair_index(input int low, input int high);
    return low * (7 - low) / 2 + high - low - 1;
  endfunction

  // Strobes
  logic [STEPS-1:0] reserve_strobe;
  logic [STEPS-1:0] idle_strobe;
  logic acknowledge_strobe;
  logic return_strobe;

  for (genvar step = 0; step < STEPS; step++) begin : g_strobe
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserve_strobe[step] <= 1'b0;
        idle_strobe[step] <= 1'b0;
      end else begin
        reserve_strobe[step] <= phase == load_phase(INPUT_TAG_PHASE + 2 * step);
        idle_strobe[step] <= phase == load_phase(INPUT_IDLE_PHASE + step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_strobe <= 1'b0;
      return_strobe <= 1'b0;
    end else begin
      acknowledge_strobe <= phase == load_phase(ACKNOWLEDGE_LOAD_PHASE);
      return_strobe <= phase == load_phase(RETURN_LOAD_PHASE);
    end
  end

  // Input order on equal priority, from one rotation digit per 4x4 stage
  logic [STEPS-2:0][5:0] tie_order;

  for (genvar stage = 0; stage < STEPS - 1; stage++) begin : g_tie
    logic [1:0] digit;

    assign digit = rotation[2*stage +: 2];

    for (genvar i = 0; i < 4; i++) begin : g_low
      for (genvar j = i + 1; j < 4; j++) begin : g_high
        logic [1:0] low_place;
        logic [1:0] high_place;

        assign low_place = 2'(i) - digit;
        assign high_place = 2'(j) - digit;
        assign tie_order[stage][pair_index(i, j)] = low_place < high_place;
      end
    end
  end

  // Network input register
  logic [PORTS-1:0] input_valid;
  logic [PORTS-1:0][MASK_BITS-1:0] input_mask;
  logic [PORTS-1:0][PRIORITY_BITS-1:0] input_priority;
  logic [PORTS-1:0][FLIT_BITS-1:0] input_flit;
  logic [PORTS-1:0] sent;

  for (genvar p = 0; p < PORTS; p++) begin : g_input
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        input_valid[p] <= 1'b0;
        input_mask[p] <= '0;
      end else begin
        input_valid[p] <= reserve_valid[p];
        input_mask[p] <= reserve_valid[p] ? reserve_mask[p] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    input_priority <= reserve_priority;
    input_flit <= uplink_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else if (reserve_strobe[0]) begin
      sent <= input_valid;
    end
  end

  // Links between the stages, indexed by element and then by input or output
  logic [ELEMENTS-1:0][1:0][3:0] s0_mask;
  logic [ELEMENTS-1:0][1:0][PRIORITY_BITS-1:0] s0_priority;
  logic [ELEMENTS-1:0][1:0][FLIT_BITS-1:0] s0_flit;
  logic [ELEMENTS-1:0][1:0][3:0] s0_delivered;
  logic [ELEMENTS-1:0][MASK_BITS-1:0] s0_acknowledge;
  logic [ELEMENTS-1:0][1:0][3:0] s1_in_mask;
  logic [ELEMENTS-1:0][1:0][PRIORITY_BITS-1:0] s1_in_priority;
  logic [ELEMENTS-1:0][1:0][FLIT_BITS-1:0] s1_in_flit;
  logic [ELEMENTS-1:0][1:0][3:0] s1_acknowledge;
  logic [ELEMENTS-1:0][3:0][2:0] s1_mask;
  logic [ELEMENTS-1:0][3:0][PRIORITY_BITS-1:0] s1_priority;
  logic [ELEMENTS-1:0][3:0][FLIT_BITS-1:0] s1_flit;
  logic [ELEMENTS-1:0][3:0][SIDE_BITS-1:0] s1_delivered;
  logic [ELEMENTS-1:0][3:0][2:0] s2_in_mask;
  logic [ELEMENTS-1:0][3:0][PRIORITY_BITS-1:0] s2_in_priority;
  logic [ELEMENTS-1:0][3:0][FLIT_BITS-1:0] s2_in_flit;
  logic [ELEMENTS-1:0][3:0][SIDE_BITS-1:0] s2_acknowledge;
  logic [ELEMENTS-1:0][3:0][2:0] s2_mask;
  logic [ELEMENTS-1:0][3:0][PRIORITY_BITS-1:0] s2_priority;
  logic [ELEMENTS-1:0][3:0][FLIT_BITS-1:0] s2_flit;
  logic [ELEMENTS-1:0][3:0][SIDE_BITS-1:0] s2_delivered;
  logic [ELEMENTS-1:0][3:0][2:0] s3_in_mask;
  logic [ELEMENTS-1:0][3:0][PRIORITY_BITS-1:0] s3_in_priority;
  logic [ELEMENTS-1:0][3:0][FLIT_BITS-1:0] s3_in_flit;
  logic [ELEMENTS-1:0][3:0][SIDE_BITS-1:0] s3_acknowledge;
  logic [ELEMENTS-1:0][3:0][SIDE_BITS-1:0] s3_returned;
  logic [ELEMENTS-1:0][3:0][1:0] s3_mask;
  logic [ELEMENTS-1:0][3:0][PRIORITY_BITS-1:0] s3_priority;
  logic [ELEMENTS-1:0][3:0][FLIT_BITS-1:0] s3_flit;
  logic [ELEMENTS-1:0][3:0][SIDE_BITS-1:0] s3_delivered;
  logic [ELEMENTS-1:0][3:0][1:0] s4_in_mask;
  logic [ELEMENTS-1:0][3:0][PRIORITY_BITS-1:0] s4_in_priority;
  logic [ELEMENTS-1:0][3:0][FLIT_BITS-1:0] s4_in_flit;
  logic [ELEMENTS-1:0][3:0] s4_free;
  logic [ELEMENTS-1:0][3:0][SIDE_BITS-1:0] s4_acknowledge;
  logic [ELEMENTS-1:0][3:0][FLIT_BITS-1:0] s4_flit;

  // S0: split on d2. Up goes to S1 k input 0, down to S1 k+4 input 1.
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_s0
    localparam int CROSS = (e + 4) % ELEMENTS;

    assign s0_delivered[e][0] = s1_acknowledge[e][0];
    assign s0_delivered[e][1] = s1_acknowledge[CROSS][1];

    expansion_element #(
      .INPUTS(1),
      .MASK_IN_BITS(MASK_BITS),
      .OUTPUT_REGISTER(1'b0)
    ) u_element (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .reserve_strobe(reserve_strobe[0]),
      .idle_strobe(idle_strobe[0]),
      .tag_mask(input_mask[e]),
      .tag_priority(input_priority[e]),
      .link_mask(s0_mask[e]),
      .link_priority(s0_priority[e]),
      .delivered(s0_delivered[e]),
      .acknowledge(s0_acknowledge[e]),
      .flit_in(input_flit[e]),
      .flit_out(s0_flit[e])
    );
  end

  // S1: split on d1. Outputs 0 and 1 go to S2 k inputs 0 and 1, outputs 2 and 3 to
  // S2 k+4 inputs 2 and 3.
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_s1
    localparam int CROSS = (e + 4) % ELEMENTS;

    assign s1_in_mask[e][0] = s0_mask[e][0];
    assign s1_in_mask[e][1] = s0_mask[CROSS][1];
    assign s1_in_priority[e][0] = s0_priority[e][0];
    assign s1_in_priority[e][1] = s0_priority[CROSS][1];
    assign s1_in_flit[e][0] = s0_flit[e][0];
    assign s1_in_flit[e][1] = s0_flit[CROSS][1];

    for (genvar o = 0; o < 4; o++) begin : g_return
      localparam int TARGET = (o < 2) ? e : CROSS;

      assign s1_delivered[e][o] = s2_acknowledge[TARGET][o];
    end

    expansion_element #(
      .INPUTS(2),
      .MASK_IN_BITS(4),
      .OUTPUT_REGISTER(1'b1)
    ) u_element (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .reserve_strobe(reserve_strobe[0]),
      .idle_strobe(idle_strobe[0]),
      .tag_mask(s1_in_mask[e]),
      .tag_priority(s1_in_priority[e]),
      .link_mask(s1_mask[e]),
      .link_priority(s1_priority[e]),
      .delivered(s1_delivered[e]),
      .acknowledge(s1_acknowledge[e]),
      .flit_in(s1_in_flit[e]),
      .flit_out(s1_flit[e])
    );
  end

  // S2: split on d2. Element a b c sends output 0 to S3 0 b c, 1 to S3 0 !b c,
  // 2 to S3 1 b c and 3 to S3 1 !b c.
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_s2
    localparam int A = e / 4;
    localparam int B = (e / 2) % 2;
    localparam int C = e % 2;
    localparam int CROSS = (e + 4) % ELEMENTS;

    for (genvar j = 0; j < 4; j++) begin : g_input
      localparam int SOURCE = (j < 2) ? e : CROSS;

      assign s2_in_mask[e][j] = s1_mask[SOURCE][j];
      assign s2_in_priority[e][j] = s1_priority[SOURCE][j];
      assign s2_in_flit[e][j] = s1_flit[SOURCE][j];
    end

    for (genvar o = 0; o < 4; o++) begin : g_return
      localparam int ALTERNATE = o % 2;
      localparam int TARGET = (o / 2) * 4 + (B ^ ALTERNATE) * 2 + C;

      assign s2_delivered[e][o] = s3_returned[TARGET][ALTERNATE * 2 + A];
    end

    switch_element #(
      .STAGE(2)
    ) u_element (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .reserve_strobe(reserve_strobe[1]),
      .idle_strobe(idle_strobe[1]),
      .tie_order(tie_order[0]),
      .tag_mask(s2_in_mask[e]),
      .tag_priority(s2_in_priority[e]),
      .link_free(4'b1111),
      .link_mask(s2_mask[e]),
      .link_priority(s2_priority[e]),
      .delivered(s2_delivered[e]),
      .acknowledge(s2_acknowledge[e]),
      .flit_in(s2_in_flit[e]),
      .flit_out(s2_flit[e])
    );
  end

  // S3: split on d1. Element x b c takes inputs 0 and 1 from S2 0 b c and 1 b c, inputs
  // 2 and 3 from S2 0 !b c and 1 !b c. It sends output 0 to S4 x 0 c, 1 to S4 x 0 !c,
  // 2 to S4 x 1 c and 3 to S4 x 1 !c.
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_s3
    localparam int X = e / 4;
    localparam int B = (e / 2) % 2;
    localparam int C = e % 2;

    for (genvar j = 0; j < 4; j++) begin : g_input
      localparam int ALTERNATE = j / 2;
      localparam int SOURCE = (j % 2) * 4 + (B ^ ALTERNATE) * 2 + C;
      localparam int LINK = X * 2 + ALTERNATE;

      assign s3_in_mask[e][j] = s2_mask[SOURCE][LINK];
      assign s3_in_priority[e][j] = s2_priority[SOURCE][LINK];
      assign s3_in_flit[e][j] = s2_flit[SOURCE][LINK];
    end

    for (genvar o = 0; o < 4; o++) begin : g_return
      localparam int ALTERNATE = o % 2;
      localparam int TARGET = X * 4 + (o / 2) * 2 + (C ^ ALTERNATE);

      assign s3_delivered[e][o] = s4_acknowledge[TARGET][ALTERNATE * 2 + B];
    end

    switch_element #(
      .STAGE(3)
    ) u_element (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .reserve_strobe(reserve_strobe[2]),
      .idle_strobe(idle_strobe[2]),
      .tie_order(tie_order[1]),
      .tag_mask(s3_in_mask[e]),
      .tag_priority(s3_in_priority[e]),
      .link_free(4'b1111),
      .link_mask(s3_mask[e]),
      .link_priority(s3_priority[e]),
      .delivered(s3_delivered[e]),
      .acknowledge(s3_acknowledge[e]),
      .flit_in(s3_in_flit[e]),
      .flit_out(s3_flit[e])
    );
  end

  // Acknowledgment register between S4 and S2, zero outside its cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_returned <= '0;
    end else if (acknowledge_strobe) begin
      s3_returned <= s3_acknowledge;
    end else begin
      s3_returned <= '0;
    end
  end

  // lane_ready as it was at the tile pins in its phase
  logic [LANE_READY_DELAY:0][PORTS-1:0][LANES-1:0] lane_ready_pipe;

  assign lane_ready_pipe[0] = lane_ready;

  for (genvar d = 1; d <= LANE_READY_DELAY; d++) begin : g_lane_ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_ready_pipe[d] <= '0;
      end else begin
        lane_ready_pipe[d] <= lane_ready_pipe[d-1];
      end
    end
  end

  // S4: split on d0. Element x y z takes inputs 0 and 1 from S3 x 0 z and x 1 z, inputs
  // 2 and 3 from S3 x 0 !z and x 1 !z. Outputs 0 and 1 go to port x y 0 on lanes z and
  // 2+z, outputs 2 and 3 to port x y 1. A lane that does not exist is never free.
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_s4
    localparam int X = e / 4;
    localparam int Y = (e / 2) % 2;
    localparam int Z = e % 2;
    localparam logic [3:0] LINKS = {2 + Z < LANES, Z < LANES, 2 + Z < LANES, Z < LANES};

    logic [3:0][1:0] unused_mask;
    logic [3:0][PRIORITY_BITS-1:0] unused_priority;

    for (genvar j = 0; j < 4; j++) begin : g_input
      localparam int ALTERNATE = j / 2;
      localparam int SOURCE = X * 4 + (j % 2) * 2 + (Z ^ ALTERNATE);
      localparam int LINK = Y * 2 + ALTERNATE;

      assign s4_in_mask[e][j] = s3_mask[SOURCE][LINK];
      assign s4_in_priority[e][j] = s3_priority[SOURCE][LINK];
      assign s4_in_flit[e][j] = s3_flit[SOURCE][LINK];
    end

    for (genvar o = 0; o < 4; o++) begin : g_output
      localparam int PORT = (e / 2) * 2 + o / 2;
      localparam int LANE = (o % 2) * 2 + Z;

      if (LANE < LANES) begin : g_lane
        assign s4_free[e][o] = lane_ready_pipe[LANE_READY_DELAY][PORT][LANE];
        assign lane_data[PORT][LANE] = s4_flit[e][o];
      end else begin : g_missing
        logic [FLIT_BITS-1:0] unused_flit;

        assign s4_free[e][o] = 1'b0;
        assign unused_flit = s4_flit[e][o];
      end
    end

    // The delivered mask of an output is its port's bit.
    switch_element #(
      .STAGE(4),
      .LINKS(LINKS)
    ) u_element (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .reserve_strobe(reserve_strobe[3]),
      .idle_strobe(idle_strobe[3]),
      .tie_order(tie_order[2]),
      .tag_mask(s4_in_mask[e]),
      .tag_priority(s4_in_priority[e]),
      .link_free(s4_free[e]),
      .link_mask(unused_mask),
      .link_priority(unused_priority),
      .delivered({2'b10, 2'b10, 2'b01, 2'b01}),
      .acknowledge(s4_acknowledge[e]),
      .flit_in(s4_in_flit[e]),
      .flit_out(s4_flit[e])
    );
  end

  // Acknowledgment register at the network input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_valid <= '0;
      acknowledge_mask <= '0;
    end else begin
      acknowledge_valid <= return_strobe ? sent : '0;
      acknowledge_mask <= s0_acknowledge;
    end
  end

  // The tile pin phases that the pipeline fixes
  a_acknowledge_phase: assert property (
    @(posedge clk) ACKNOWLEDGE_PIN_PHASE % SLOT_CYCLES == ACKNOWLEDGE_PHASE
  );
  a_lane_phase: assert property (
    @(posedge clk) LANE_PIN_PHASE % SLOT_CYCLES == LANE_HEADER_PHASE
  );
  a_lane_ready_delay: assert property (
    @(posedge clk) LANE_READY_DELAY >= 0
  );

endmodule
