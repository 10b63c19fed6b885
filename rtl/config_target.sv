// Config target.
// A request is registered at the pins and answered exactly once: counter, control and
// unmapped words at once, group entries after the table access, which waits for a cycle
// without a head read. A write is answered when it is done, with zero data, and a write
// to a counter clears it. The control word holds the port enable, which the tile's reset
// clears and which takes effect in the cycle in which the write is answered.
module config_target
  import fabric_pkg::*;
#(
  localparam int TABLE_BITS = MASK_BITS + PRIORITY_BITS + LABEL_BITS,
  localparam int COUNTERS = 4
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Config bus
  input  logic                                      config_valid,
  input  logic                                      config_write,
  input  logic [CONFIG_ADDRESS_BITS-1:0]            config_address,
  // Group entries take 21 bits and counters take none
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CONFIG_DATA_BITS-1:0]               config_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                      config_read_valid,
  output logic [CONFIG_DATA_BITS-1:0]               config_read_data,

  // Group table
  output logic                                      table_request,
  output logic                                      table_write,
  output logic [GROUP_BITS-1:0]                     table_group,
  output logic [TABLE_BITS-1:0]                     table_data,
  input  logic                                      table_granted,
  input  logic [TABLE_BITS-1:0]                     table_read_data,

  // Counters
  input  logic [COUNTERS-1:0][CONFIG_DATA_BITS-1:0] counter_value,
  output logic [COUNTERS-1:0]                       counter_clear,

  // Port control
  output logic                                      port_enable
);

  localparam int COUNTER_WORD = COUNTER_BASE / COUNTERS;
  localparam int COUNTER_BITS = $clog2(COUNTERS);
  localparam int CONTROL_WORD = COUNTER_BASE + COUNTERS;

  logic                           request_valid;
  logic                           request_write;
  logic [CONFIG_ADDRESS_BITS-1:0] request_address;
  logic [TABLE_BITS-1:0]          request_data;
  logic                           table_read_capture;
  logic                           table_word;
  logic                           counter_word;
  logic                           control_word;
  logic                           answer_now;
  logic [CONFIG_DATA_BITS-1:0]    counter_data;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid   <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
    end else begin
      request_valid <= config_valid;
      if (config_valid) begin
        request_write   <= config_write;
        request_address <= config_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid) begin
      request_data <= config_write_data[TABLE_BITS-1:0];
    end
  end

  // Decode
  assign table_word = request_address[CONFIG_ADDRESS_BITS-1:GROUP_BITS] == '0;
  assign counter_word = request_address[CONFIG_ADDRESS_BITS-1:COUNTER_BITS]
                     == (CONFIG_ADDRESS_BITS-COUNTER_BITS)'(COUNTER_WORD);
  assign control_word = request_address == CONFIG_ADDRESS_BITS'(CONTROL_WORD);

  // Group table access
  assign table_write = request_write;
  assign table_group = request_address[GROUP_BITS-1:0];
  assign table_data = request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_request      <= 1'b0;
      table_read_capture <= 1'b0;
    end else begin
      if (request_valid && table_word) begin
        table_request <= 1'b1;
      end else if (table_granted) begin
        table_request <= 1'b0;
      end
      table_read_capture <= table_granted && !request_write;
    end
  end

  // Counters
  for (genvar index = 0; index < COUNTERS; index++) begin : g_clear
    assign counter_clear[index] = request_valid && counter_word && request_write
                               && request_address[COUNTER_BITS-1:0] == COUNTER_BITS'(index);
  end

  assign counter_data = (counter_word && !request_write)
                      ? counter_value[request_address[COUNTER_BITS-1:0]] : '0;

  // Port control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
    end else if (request_valid && request_write && control_word) begin
      port_enable <= request_data[0];
    end
  end

  // Answer
  assign answer_now = (request_valid && !table_word) || (table_granted && request_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_read_valid <= 1'b0;
      config_read_data  <= '0;
    end else begin
      config_read_valid <= answer_now || table_read_capture;
      if (table_read_capture) begin
        config_read_data <= CONFIG_DATA_BITS'(table_read_data);
      end else if (request_valid && control_word && !request_write) begin
        config_read_data <= CONFIG_DATA_BITS'(port_enable);
      end else if (request_valid && !table_word) begin
        config_read_data <= counter_data;
      end else begin
        config_read_data <= '0;
      end
    end
  end

endmodule
