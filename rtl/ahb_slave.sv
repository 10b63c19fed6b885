// AHB-Lite slave for the tiles' config words and master of the config bus.
// An address phase is captured whenever hready is high, also in reset, and its data phase
// begins with a wait state in which the captured address is checked. A good access is sent
// to its tile as one request and completes when the tile answers. A bad access, or one
// whose request was lost because the front end was reset, ends with a two-cycle ERROR.
module ahb_slave
  import fabric_pkg::*;
(
  input  logic clk,
  input  logic front_rst_n,
  input  logic rst_n,
  input  logic targets_rst_n,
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
  output logic config_valid,
  output logic [PORT_BITS-1:0] config_port,
  output logic config_write,
  output logic [CONFIG_ADDRESS_BITS-1:0] config_address,
  output logic [CONFIG_DATA_BITS-1:0] config_write_data,
  input  logic config_read_valid,
  input  logic [CONFIG_DATA_BITS-1:0] config_read_data
);

  localparam int COUNTERS = 4;
  localparam logic [2:0] WORD_SIZE = 3'd2;

  logic transfer;
  logic pending;
  logic requested;
  logic owed;
  logic answer;
  logic lost;
  logic [15:0] address;
  logic write;
  logic [2:0] size;
  logic [CONFIG_ADDRESS_BITS-1:0] word;
  logic word_exists;
  logic bad_access;
  logic request_start;
  logic error_start;
  logic unused_sequential;

  // Address phase. The capture and the pending state follow hready in reset as well,
  // so an access that arrives while the front end is in reset is kept and done later.
  assign transfer = ahb_hsel & ahb_htrans[1];
  assign unused_sequential = ahb_htrans[0];

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      pending <= transfer;
      address <= ahb_haddr;
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end
  end

  // Address check, one cycle after capture. The counters follow the last group word,
  // and the port control word follows the counters.
  assign word = address[9:2];
  assign word_exists = word <= CONFIG_ADDRESS_BITS'(COUNTER_BASE + COUNTERS);
  a_counters_follow_groups: assert property (@(posedge clk) GROUPS == COUNTER_BASE);

  assign bad_access = address[15:13] != 3'b000 || address[1:0] != 2'b00 || size != WORD_SIZE || !word_exists;

  // Data phase decisions
  // A reset shorter than the pipeline can end at the front end before it reaches the
  // tiles, so a request waits until no stage of the reset pipeline holds reset.
  assign request_start = pending && !requested && !owed && !bad_access && front_rst_n && targets_rst_n;
  assign error_start = pending && (bad_access || lost) && !ahb_hresp;

  // The request of this access has gone out
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      requested <= 1'b0;
    end else if (request_start) begin
      requested <= 1'b1;
    end
  end

  // An answer is owed from the request until the tile gives it, also after a reset of the
  // AHB bus alone has ended the access. A new request waits for it, and only the answer to
  // this access's own request completes the access. The tiles and stations drop answers in
  // their reset.
  always_ff @(posedge clk) begin
    if (!targets_rst_n) begin
      owed <= 1'b0;
    end else if (request_start) begin
      owed <= 1'b1;
    end else if (config_read_valid) begin
      owed <= 1'b0;
    end
  end

  assign answer = config_read_valid && requested;

  // The answer to a request that was out when the front end entered reset is never
  // trusted, because the tile may have been reset before it answered.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      lost <= 1'b0;
    end else if (!front_rst_n && requested) begin
      lost <= 1'b1;
    end
  end

  // Response. An ERROR whose first cycle has been given is completed in reset, because the
  // master cancels its next transfer on the pair. The hready term keeps a random hresp at
  // power-up from lasting.
  always_ff @(posedge clk) begin
    if (!front_rst_n) begin
      if (!ahb_hready && ahb_hresp) begin
        ahb_hreadyout <= 1'b1;
      end else begin
        ahb_hreadyout <= !(ahb_hready ? transfer : pending);
        ahb_hresp <= 1'b0;
      end
    end else if (ahb_hready) begin
      ahb_hreadyout <= !transfer;
      ahb_hresp <= 1'b0;
    end else if (error_start) begin
      ahb_hresp <= 1'b1;
    end else if (ahb_hresp || answer) begin
      ahb_hreadyout <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (config_read_valid) begin
      ahb_hrdata <= config_read_data;
    end
  end

  // Config bus request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= request_start;
    end
  end

  always_ff @(posedge clk) begin
    config_write_data <= ahb_hwdata;
  end

  assign config_port = address[12:10];
  assign config_address = word;
  assign config_write = write;

endmodule
