// Fabric plane: eight port tiles around the spine.
// The spine holds the switch network, the slot timer, the AHB-Lite slave with its config
// bus, the reset distribution and the stations on every long bus. Each tile bus crosses
// the same number of stations at every port, so all ports keep equal latencies.
module fabric_plane
  import fabric_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Port 0
  input  logic ingress0_valid,
  output logic ingress0_ready,
  input  logic [BEAT_BITS-1:0] ingress0_data,
  input  logic [GROUP_BITS-1:0] ingress0_group,
  output logic ingress0_reset,
  output logic egress0_valid,
  input  logic egress0_ready,
  output logic [BEAT_BITS-1:0] egress0_data,
  output logic [LABEL_BITS-1:0] egress0_label,
  output logic egress0_reset,

  // Port 1
  input  logic ingress1_valid,
  output logic ingress1_ready,
  input  logic [BEAT_BITS-1:0] ingress1_data,
  input  logic [GROUP_BITS-1:0] ingress1_group,
  output logic ingress1_reset,
  output logic egress1_valid,
  input  logic egress1_ready,
  output logic [BEAT_BITS-1:0] egress1_data,
  output logic [LABEL_BITS-1:0] egress1_label,
  output logic egress1_reset,

  // Port 2
  input  logic ingress2_valid,
  output logic ingress2_ready,
  input  logic [BEAT_BITS-1:0] ingress2_data,
  input  logic [GROUP_BITS-1:0] ingress2_group,
  output logic ingress2_reset,
  output logic egress2_valid,
  input  logic egress2_ready,
  output logic [BEAT_BITS-1:0] egress2_data,
  output logic [LABEL_BITS-1:0] egress2_label,
  output logic egress2_reset,

  // Port 3
  input  logic ingress3_valid,
  output logic ingress3_ready,
  input  logic [BEAT_BITS-1:0] ingress3_data,
  input  logic [GROUP_BITS-1:0] ingress3_group,
  output logic ingress3_reset,
  output logic egress3_valid,
  input  logic egress3_ready,
  output logic [BEAT_BITS-1:0] egress3_data,
  output logic [LABEL_BITS-1:0] egress3_label,
  output logic egress3_reset,

  // Port 4
  input  logic ingress4_valid,
  output logic ingress4_ready,
  input  logic [BEAT_BITS-1:0] ingress4_data,
  input  logic [GROUP_BITS-1:0] ingress4_group,
  output logic ingress4_reset,
  output logic egress4_valid,
  input  logic egress4_ready,
  output logic [BEAT_BITS-1:0] egress4_data,
  output logic [LABEL_BITS-1:0] egress4_label,
  output logic egress4_reset,

  // Port 5
  input  logic ingress5_valid,
  output logic ingress5_ready,
  input  logic [BEAT_BITS-1:0] ingress5_data,
  input  logic [GROUP_BITS-1:0] ingress5_group,
  output logic ingress5_reset,
  output logic egress5_valid,
  input  logic egress5_ready,
  output logic [BEAT_BITS-1:0] egress5_data,
  output logic [LABEL_BITS-1:0] egress5_label,
  output logic egress5_reset,

  // Port 6
  input  logic ingress6_valid,
  output logic ingress6_ready,
  input  logic [BEAT_BITS-1:0] ingress6_data,
  input  logic [GROUP_BITS-1:0] ingress6_group,
  output logic ingress6_reset,
  output logic egress6_valid,
  input  logic egress6_ready,
  output logic [BEAT_BITS-1:0] egress6_data,
  output logic [LABEL_BITS-1:0] egress6_label,
  output logic egress6_reset,

  // Port 7
  input  logic ingress7_valid,
  output logic ingress7_ready,
  input  logic [BEAT_BITS-1:0] ingress7_data,
  input  logic [GROUP_BITS-1:0] ingress7_group,
  output logic ingress7_reset,
  output logic egress7_valid,
  input  logic egress7_ready,
  output logic [BEAT_BITS-1:0] egress7_data,
  output logic [LABEL_BITS-1:0] egress7_label,
  output logic egress7_reset,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Scan
  input  logic scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int SPINE_BUS_BITS = FLIT_BITS + PRIORITY_BITS + MASK_BITS + 1 + ACCEPT_LANES;
  localparam int TILE_BUS_BITS = FLIT_BITS * ACCEPT_LANES + MASK_BITS + 2;
  localparam int REQUEST_BITS = CONFIG_DATA_BITS + CONFIG_ADDRESS_BITS + 1 + PORT_BITS + 1;
  localparam int ANSWER_BITS = CONFIG_DATA_BITS + 1;

  // Stream ports by port number
  logic [PORTS-1:0] ingress_valid;
  logic [PORTS-1:0] ingress_ready;
  logic [PORTS-1:0][BEAT_BITS-1:0] ingress_data;
  logic [PORTS-1:0][GROUP_BITS-1:0] ingress_group;
  logic [PORTS-1:0] ingress_reset;
  logic [PORTS-1:0] egress_valid;
  logic [PORTS-1:0] egress_ready;
  logic [PORTS-1:0][BEAT_BITS-1:0] egress_data;
  logic [PORTS-1:0][LABEL_BITS-1:0] egress_label;
  logic [PORTS-1:0] egress_reset;

  assign ingress_valid = {
    ingress7_valid,
    ingress6_valid,
    ingress5_valid,
    ingress4_valid,
    ingress3_valid,
    ingress2_valid,
    ingress1_valid,
    ingress0_valid
  };

  assign ingress_data = {
    ingress7_data,
    ingress6_data,
    ingress5_data,
    ingress4_data,
    ingress3_data,
    ingress2_data,
    ingress1_data,
    ingress0_data
  };

  assign ingress_group = {
    ingress7_group,
    ingress6_group,
    ingress5_group,
    ingress4_group,
    ingress3_group,
    ingress2_group,
    ingress1_group,
    ingress0_group
  };

  assign egress_ready = {
    egress7_ready,
    egress6_ready,
    egress5_ready,
    egress4_ready,
    egress3_ready,
    egress2_ready,
    egress1_ready,
    egress0_ready
  };

  assign {
    ingress7_ready,
    ingress6_ready,
    ingress5_ready,
    ingress4_ready,
    ingress3_ready,
    ingress2_ready,
    ingress1_ready,
    ingress0_ready
  } = ingress_ready;

  assign {
    ingress7_reset,
    ingress6_reset,
    ingress5_reset,
    ingress4_reset,
    ingress3_reset,
    ingress2_reset,
    ingress1_reset,
    ingress0_reset
  } = ingress_reset;

  assign {
    egress7_valid,
    egress6_valid,
    egress5_valid,
    egress4_valid,
    egress3_valid,
    egress2_valid,
    egress1_valid,
    egress0_valid
  } = egress_valid;

  assign {
    egress7_data,
    egress6_data,
    egress5_data,
    egress4_data,
    egress3_data,
    egress2_data,
    egress1_data,
    egress0_data
  } = egress_data;

  assign {
    egress7_label,
    egress6_label,
    egress5_label,
    egress4_label,
    egress3_label,
    egress2_label,
    egress1_label,
    egress0_label
  } = egress_label;

  assign {
    egress7_reset,
    egress6_reset,
    egress5_reset,
    egress4_reset,
    egress3_reset,
    egress2_reset,
    egress1_reset,
    egress0_reset
  } = egress_reset;

  // Reset: synchronizer, then equal pipelines to the spine and to every tile
  logic front_rst_n;
  logic spine_rst_n;
  logic [RESET_PIPE_DEPTH:0] spine_reset_pipe;

  reset_synchronizer u_reset_synchronizer (
    .clk(clk),
    .rst_async_n(rst_n),
    .rst_sync_n(front_rst_n)
  );

  assign spine_reset_pipe[0] = front_rst_n;

  for (genvar d = 1; d <= RESET_PIPE_DEPTH; d++) begin : g_spine_reset
    always_ff @(posedge clk) begin
      spine_reset_pipe[d] <= spine_reset_pipe[d-1];
    end
  end

  assign spine_rst_n = spine_reset_pipe[RESET_PIPE_DEPTH];

  // Every tile pipeline has the same depth and input as this one
  logic targets_rst_n;
  assign targets_rst_n = &spine_reset_pipe;

  // Slot timer
  logic [PHASE_BITS-1:0] phase;
  logic [ROTATION_BITS-1:0] rotation;
  logic slot_start;

  slot_timer u_slot_timer (
    .clk(clk),
    .rst_n(spine_rst_n),
    .phase(phase),
    .rotation(rotation),
    .slot_start(slot_start)
  );

  // Network, on the spine side of the stations
  logic [PORTS-1:0] reserve_valid;
  logic [PORTS-1:0][MASK_BITS-1:0] reserve_mask;
  logic [PORTS-1:0][PRIORITY_BITS-1:0] reserve_priority;
  logic [PORTS-1:0][FLIT_BITS-1:0] uplink_data;
  logic [PORTS-1:0][ACCEPT_LANES-1:0] lane_ready;
  logic [PORTS-1:0] acknowledge_valid;
  logic [PORTS-1:0][MASK_BITS-1:0] acknowledge_mask;
  logic [PORTS-1:0][ACCEPT_LANES-1:0][FLIT_BITS-1:0] lane_data;

  switch_network u_network (
    .clk(clk),
    .rst_n(spine_rst_n),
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

  // AHB-Lite slave and the config bus
  logic request_valid;
  logic [PORT_BITS-1:0] request_port;
  logic request_write;
  logic [CONFIG_ADDRESS_BITS-1:0] request_address;
  logic [CONFIG_DATA_BITS-1:0] request_data;
  logic answer_valid;
  logic [CONFIG_DATA_BITS-1:0] answer_data;

  ahb_slave u_ahb_slave (
    .clk(clk),
    .front_rst_n(front_rst_n),
    .rst_n(spine_rst_n),
    .targets_rst_n(targets_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .config_valid(request_valid),
    .config_port(request_port),
    .config_write(request_write),
    .config_address(request_address),
    .config_write_data(request_data),
    .config_read_valid(answer_valid),
    .config_read_data(answer_data)
  );

  // Config requests run on one trunk to all tiles, and each tile picks its own.
  logic [CONFIG_STATIONS:0][REQUEST_BITS-1:0] request_bus;
  logic [CONFIG_STATIONS:0][ANSWER_BITS-1:0] answer_bus;
  logic [PORTS-1:0] tile_answer_valid;
  logic [PORTS-1:0][CONFIG_DATA_BITS-1:0] tile_answer_data;
  logic [CONFIG_DATA_BITS-1:0] merged_answer_data;

  assign request_bus[0] = {request_data, request_address, request_write, request_port, request_valid};

  for (genvar s = 0; s < CONFIG_STATIONS; s++) begin : g_request_station
    bus_station #(
      .WIDTH(REQUEST_BITS),
      .CONTROL_BITS(1)
    ) u_station (
      .clk(clk),
      .rst_n(spine_rst_n),
      .d(request_bus[s]),
      .q(request_bus[s+1])
    );
  end

  // Only the tile that was asked answers, so the answers are merged by OR.
  always_comb begin
    merged_answer_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (tile_answer_valid[p]) begin
        merged_answer_data = merged_answer_data | tile_answer_data[p];
      end
    end
  end

  assign answer_bus[0] = {merged_answer_data, |tile_answer_valid};

  for (genvar s = 0; s < CONFIG_STATIONS; s++) begin : g_answer_station
    bus_station #(
      .WIDTH(ANSWER_BITS),
      .CONTROL_BITS(1)
    ) u_station (
      .clk(clk),
      .rst_n(spine_rst_n),
      .d(answer_bus[s]),
      .q(answer_bus[s+1])
    );
  end

  assign {answer_data, answer_valid} = answer_bus[CONFIG_STATIONS];

  // Port tiles with their reset pipelines and stations
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [RESET_PIPE_DEPTH:0] reset_pipe;
    logic [STATIONS_TO_SPINE:0][SPINE_BUS_BITS-1:0] spine_bus;
    logic [STATIONS_TO_TILE:0][TILE_BUS_BITS-1:0] tile_bus;
    logic tile_slot_start;
    logic tile_reserve_valid;
    logic [MASK_BITS-1:0] tile_reserve_mask;
    logic [PRIORITY_BITS-1:0] tile_reserve_priority;
    logic tile_acknowledge_valid;
    logic [MASK_BITS-1:0] tile_acknowledge_mask;
    logic [FLIT_BITS-1:0] tile_uplink_data;
    logic [FLIT_BITS*ACCEPT_LANES-1:0] tile_lane_data;
    logic [ACCEPT_LANES-1:0] tile_lane_ready;
    logic request_for_any;
    logic tile_config_valid;
    logic [PORT_BITS-1:0] tile_config_port;
    logic tile_config_write;
    logic [CONFIG_ADDRESS_BITS-1:0] tile_config_address;
    logic [CONFIG_DATA_BITS-1:0] tile_config_write_data;

    // Reset pipeline of this tile
    assign reset_pipe[0] = front_rst_n;

    for (genvar d = 1; d <= RESET_PIPE_DEPTH; d++) begin : g_reset
      always_ff @(posedge clk) begin
        reset_pipe[d] <= reset_pipe[d-1];
      end
    end

    // Tile to spine: lane_ready and reserve_valid are the control bits
    assign spine_bus[0] = {
      tile_uplink_data,
      tile_reserve_priority,
      tile_reserve_mask,
      tile_reserve_valid,
      tile_lane_ready
    };

    for (genvar s = 0; s < STATIONS_TO_SPINE; s++) begin : g_spine_station
      bus_station #(
        .WIDTH(SPINE_BUS_BITS),
        .CONTROL_BITS(ACCEPT_LANES + 1)
      ) u_station (
        .clk(clk),
        .rst_n(spine_rst_n),
        .d(spine_bus[s]),
        .q(spine_bus[s+1])
      );
    end

    assign {
      uplink_data[p],
      reserve_priority[p],
      reserve_mask[p],
      reserve_valid[p],
      lane_ready[p]
    } = spine_bus[STATIONS_TO_SPINE];

    // Spine to tile: slot_start and acknowledge_valid are the control bits
    assign tile_bus[0] = {lane_data[p], acknowledge_mask[p], acknowledge_valid[p], slot_start};

    for (genvar s = 0; s < STATIONS_TO_TILE; s++) begin : g_tile_station
      bus_station #(
        .WIDTH(TILE_BUS_BITS),
        .CONTROL_BITS(2)
      ) u_station (
        .clk(clk),
        .rst_n(spine_rst_n),
        .d(tile_bus[s]),
        .q(tile_bus[s+1])
      );
    end

    assign {
      tile_lane_data,
      tile_acknowledge_mask,
      tile_acknowledge_valid,
      tile_slot_start
    } = tile_bus[STATIONS_TO_TILE];

    // Config request, taken by the tile that it names
    assign {
      tile_config_write_data,
      tile_config_address,
      tile_config_write,
      tile_config_port,
      request_for_any
    } = request_bus[CONFIG_STATIONS];

    assign tile_config_valid = request_for_any && tile_config_port == PORT_BITS'(p);

    port_tile u_tile (
      .clk(clk),
      .rst_n(reset_pipe[RESET_PIPE_DEPTH]),
      .scan_en(scan_en),
      .scan_in(scan_in[TILE_CHAINS*p +: TILE_CHAINS]),
      .scan_out(scan_out[TILE_CHAINS*p +: TILE_CHAINS]),
      .ingress_valid(ingress_valid[p]),
      .ingress_ready(ingress_ready[p]),
      .ingress_data(ingress_data[p]),
      .ingress_group(ingress_group[p]),
      .ingress_reset(ingress_reset[p]),
      .egress_valid(egress_valid[p]),
      .egress_ready(egress_ready[p]),
      .egress_data(egress_data[p]),
      .egress_label(egress_label[p]),
      .egress_reset(egress_reset[p]),
      .slot_start(tile_slot_start),
      .reserve_valid(tile_reserve_valid),
      .reserve_mask(tile_reserve_mask),
      .reserve_priority(tile_reserve_priority),
      .acknowledge_valid(tile_acknowledge_valid),
      .acknowledge_mask(tile_acknowledge_mask),
      .uplink_data(tile_uplink_data),
      .lane_data(tile_lane_data),
      .lane_ready(tile_lane_ready),
      .config_valid(tile_config_valid),
      .config_write(tile_config_write),
      .config_address(tile_config_address),
      .config_write_data(tile_config_write_data),
      .config_read_valid(tile_answer_valid[p]),
      .config_read_data(tile_answer_data[p])
    );
  end

endmodule
