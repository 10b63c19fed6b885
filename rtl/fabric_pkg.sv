// Fabric plane sizes and slot schedule
package fabric_pkg;

  // Plane
  localparam int PORTS = 8;
  localparam int PORT_BITS = 3;
  localparam int ACCEPT_LANES = 4;

  // Cell and flit formats
  localparam int BEAT_BITS = 64;
  localparam int BEATS_PER_CELL = 4;
  localparam int FLIT_BITS = 16;
  localparam int FLITS_PER_BEAT = BEAT_BITS / FLIT_BITS;
  localparam int PAYLOAD_FLITS = BEATS_PER_CELL * FLITS_PER_BEAT;
  localparam int GROUP_BITS = 6;
  localparam int GROUPS = 64;
  localparam int MASK_BITS = PORTS;
  localparam int PRIORITY_BITS = 3;
  localparam int LABEL_BITS = 10;

  // Header flit: bit 15 marks a cell, bits 9:0 carry the label
  localparam int HEADER_VALID_BIT = 15;

  // Slot
  localparam int SLOT_CYCLES = 18;
  localparam int PHASE_BITS = 5;
  localparam int ROTATION_BITS = 6;

  // Pipeline registers on the long buses, each way
  localparam int STATIONS_TO_SPINE = 1;
  localparam int STATIONS_TO_TILE = 1;
  localparam int CONFIG_STATIONS = 2;

  // Tile pin phases, counted from the cycle in which slot_start is high at the tile pin
  localparam int TAG_PHASE = 2;
  localparam int LANE_READY_PHASE = 8;
  localparam int ACKNOWLEDGE_PHASE = 14;
  localparam int UPLINK_HEADER_PHASE = 0;
  localparam int LANE_HEADER_PHASE = 7;

  // Tile internal schedule
  localparam int INPUT_READ_PHASE = 16;
  localparam int OUTPUT_WRITE_PHASE = 14;

  // Queues
  localparam int INPUT_CELLS = 128;
  localparam int OUTPUT_BANKS = 4;
  localparam int BANK_CELLS = 64;
  localparam int OUTPUT_CELLS = OUTPUT_BANKS * BANK_CELLS;
  localparam int LANE_READY_MIN_FREE = 2;

  // Config bus
  localparam int CONFIG_ADDRESS_BITS = 8;
  localparam int CONFIG_DATA_BITS = 32;
  localparam int COUNTER_BASE = 'h40;

  // Reset pipeline from the synchronizer to the spine and the tiles
  localparam int RESET_PIPE_DEPTH = 3;

  // Scan
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS = 16;

endpackage
