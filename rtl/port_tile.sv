// Port tile.
// One port's queues: ingress into the input queue, the head of line that reserves and
// sends one cell per slot over the uplink, the lanes into the output queue, and egress.
// Every schedule keys on a one-hot slot phase, which the registered slot_start sets.
module port_tile
  import fabric_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Scan, stitched at layout
  input  logic                                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]               scan_out,

  // Ingress stream
  input  logic                                 ingress_valid,
  output logic                                 ingress_ready,
  input  logic [BEAT_BITS-1:0]                 ingress_data,
  input  logic [GROUP_BITS-1:0]                ingress_group,
  output logic                                 ingress_reset,

  // Egress stream
  output logic                                 egress_valid,
  input  logic                                 egress_ready,
  output logic [BEAT_BITS-1:0]                 egress_data,
  output logic [LABEL_BITS-1:0]                egress_label,
  output logic                                 egress_reset,

  // Network
  input  logic                                 slot_start,
  output logic                                 reserve_valid,
  output logic [MASK_BITS-1:0]                 reserve_mask,
  output logic [PRIORITY_BITS-1:0]             reserve_priority,
  input  logic                                 acknowledge_valid,
  input  logic [MASK_BITS-1:0]                 acknowledge_mask,
  output logic [FLIT_BITS-1:0]                 uplink_data,
  input  logic [FLIT_BITS*ACCEPT_LANES-1:0]    lane_data,
  output logic [ACCEPT_LANES-1:0]              lane_ready,

  // Config bus
  input  logic                                 config_valid,
  input  logic                                 config_write,
  input  logic [CONFIG_ADDRESS_BITS-1:0]       config_address,
  input  logic [CONFIG_DATA_BITS-1:0]          config_write_data,
  output logic                                 config_read_valid,
  output logic [CONFIG_DATA_BITS-1:0]          config_read_data
);

  localparam int ENTRY_BITS = $clog2(INPUT_CELLS);
  localparam int TABLE_BITS = MASK_BITS + PRIORITY_BITS + LABEL_BITS;
  localparam int COUNTERS = 4;

  // Counter words 0x40 to 0x43
  localparam int ACCEPTED_COUNTER = 0;
  localparam int SENT_COUNTER = 1;
  localparam int DROPPED_COUNTER = 2;
  localparam int BLOCKED_COUNTER = 3;

  logic                                    slot_start_q;
  logic [SLOT_CYCLES-1:0]                  phase;
  logic                                    word_load;

  logic                                    beat_valid;
  logic [1:0]                              beat_index;
  logic [BEAT_BITS-1:0]                    beat_data;
  logic [GROUP_BITS-1:0]                   beat_group;
  logic [ENTRY_BITS:0]                     fill_pointer;
  logic [ENTRY_BITS:0]                     free_pointer;
  logic [1:0]                              bank_read_soon;
  logic [ENTRY_BITS-1:0]                   group_entry;
  logic [GROUP_BITS-1:0]                   group;
  logic                                    read_valid;
  logic                                    read_bank;
  logic [ENTRY_BITS:0]                     read_address;
  logic [BEAT_BITS-1:0]                    payload_beat;
  logic                                    payload_busy;
  logic [LABEL_BITS-1:0]                   payload_label;

  logic                                    head_read_valid;
  logic [GROUP_BITS-1:0]                   head_read_group;
  logic                                    table_request;
  logic                                    table_write;
  logic [GROUP_BITS-1:0]                   table_group;
  logic [TABLE_BITS-1:0]                   table_data;
  logic                                    table_granted;
  logic [TABLE_BITS-1:0]                   table_read_data;

  logic [ACCEPT_LANES-1:0]                 header_valid;
  logic [ACCEPT_LANES-1:0][LABEL_BITS-1:0] header_label;
  logic [ACCEPT_LANES-1:0][BEAT_BITS-1:0]  lane_word;
  logic                                    candidate_valid;
  logic [BEAT_BITS-1:0]                    candidate_data;
  logic [LABEL_BITS-1:0]                   candidate_label;
  logic                                    candidate_last;
  logic                                    take;

  logic [COUNTERS-1:0]                     event_pulse;
  logic [COUNTERS-1:0]                     counter_clear;
  logic [COUNTERS-1:0][CONFIG_DATA_BITS-1:0] counter_value;
  logic                                    port_enable;

  // Slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start_q <= 1'b0;
      phase        <= '0;
    end else begin
      slot_start_q <= slot_start;
      // The registered slot_start marks phase 1, so phase 2 follows
      if (slot_start_q) begin
        phase <= SLOT_CYCLES'(4);
      end else begin
        phase <= {phase[SLOT_CYCLES-2:0], phase[SLOT_CYCLES-1]};
      end
    end
  end

  // Reset and scan
  assign ingress_reset = !rst_n;
  assign egress_reset = !rst_n;
  assign scan_out = '0;

  // Ingress side
  ingress_port u_ingress_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .ingress_data   (ingress_data),
    .ingress_group  (ingress_group),
    .port_enable    (port_enable),
    .bank_read_soon (bank_read_soon),
    .free_pointer   (free_pointer),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .beat_group     (beat_group)
  );

  input_queue u_input_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .beat_group   (beat_group),
    .fill_pointer (fill_pointer),
    .group_entry  (group_entry),
    .group        (group),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_address (read_address),
    .payload_beat (payload_beat)
  );

  head_of_line u_head_of_line (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .reserve_valid     (reserve_valid),
    .reserve_mask      (reserve_mask),
    .reserve_priority  (reserve_priority),
    .acknowledge_valid (acknowledge_valid),
    .acknowledge_mask  (acknowledge_mask),
    .fill_pointer      (fill_pointer),
    .group_entry       (group_entry),
    .group             (group),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .free_pointer      (free_pointer),
    .bank_read_soon    (bank_read_soon),
    .table_read_valid  (head_read_valid),
    .table_read_group  (head_read_group),
    .table_read_data   (table_read_data),
    .table_write_valid (table_granted && table_write),
    .table_write_group (table_group),
    .table_write_data  (table_data),
    .payload_busy      (payload_busy),
    .payload_label     (payload_label),
    .drop_event        (event_pulse[DROPPED_COUNTER]),
    .blocked_event     (event_pulse[BLOCKED_COUNTER])
  );

  uplink_serializer u_uplink_serializer (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .payload_busy  (payload_busy),
    .payload_label (payload_label),
    .payload_beat  (payload_beat),
    .uplink_data   (uplink_data)
  );

  assign event_pulse[ACCEPTED_COUNTER] = beat_valid && beat_index == 2'd3;

  // Group table and config
  group_table u_group_table (
    .clk             (clk),
    .scan_en         (scan_en),
    .head_read_valid (head_read_valid),
    .head_read_group (head_read_group),
    .config_request  (table_request),
    .config_write    (table_write),
    .config_group    (table_group),
    .config_data     (table_data),
    .config_granted  (table_granted),
    .read_data       (table_read_data)
  );

  config_target u_config_target (
    .clk               (clk),
    .rst_n             (rst_n),
    .config_valid      (config_valid),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_read_valid (config_read_valid),
    .config_read_data  (config_read_data),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_group       (table_group),
    .table_data        (table_data),
    .table_granted     (table_granted),
    .table_read_data   (table_read_data),
    .counter_value     (counter_value),
    .counter_clear     (counter_clear),
    .port_enable       (port_enable)
  );

  port_counters u_port_counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (event_pulse),
    .clear       (counter_clear),
    .count       (counter_value)
  );

  // Egress side, with lane words complete at phases 13, 17, 3 and 7. The load at
  // phases 12, 16, 2 and 6 enables the word registers' clock gates, so it is
  // registered from the next phase, which is phase 2 after slot_start_q.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_load <= 1'b0;
    end else begin
      word_load <= slot_start_q || phase[11] || phase[15] || phase[1] || phase[5];
    end
  end

  for (genvar lane = 0; lane < ACCEPT_LANES; lane++) begin : g_lane
    lane_receiver u_lane_receiver (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .word_load    (word_load),
      .lane_data    (lane_data[lane*FLIT_BITS +: FLIT_BITS]),
      .header_valid (header_valid[lane]),
      .header_label (header_label[lane]),
      .word         (lane_word[lane])
    );
  end

  output_queue u_output_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .header_valid    (header_valid),
    .header_label    (header_label),
    .lane_word       (lane_word),
    .lane_ready      (lane_ready),
    .candidate_valid (candidate_valid),
    .candidate_data  (candidate_data),
    .candidate_label (candidate_label),
    .candidate_last  (candidate_last),
    .take            (take)
  );

  egress_port u_egress_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .egress_valid    (egress_valid),
    .egress_ready    (egress_ready),
    .egress_data     (egress_data),
    .egress_label    (egress_label),
    .candidate_valid (candidate_valid),
    .candidate_data  (candidate_data),
    .candidate_label (candidate_label),
    .candidate_last  (candidate_last),
    .take            (take),
    .sent_event      (event_pulse[SENT_COUNTER])
  );

endmodule
