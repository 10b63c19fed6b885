// Input queue.
// Holds 128 cells in two 256x64 SRAM banks, beat b of entry e in bank b[0] at address
// {e, b[1]}, and each cell's group in registers. Ingress writes the beat registered at
// the pin, and payload reads come from registered requests in cycles that ingress has
// left free. The read beat is registered before the serializer, through a clock gate.
module input_queue
  import fabric_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(INPUT_CELLS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Ingress beats
  input  logic                  beat_valid,
  input  logic [1:0]            beat_index,
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic [GROUP_BITS-1:0] beat_group,
  output logic [ENTRY_BITS:0]   fill_pointer,

  // Group lookup for the head of line
  input  logic [ENTRY_BITS-1:0] group_entry,
  output logic [GROUP_BITS-1:0] group,

  // Payload reads
  input  logic                  read_valid,
  input  logic                  read_bank,
  input  logic [ENTRY_BITS:0]   read_address,
  output logic [BEAT_BITS-1:0]  payload_beat
);

  logic [GROUP_BITS-1:0] groups [INPUT_CELLS];
  logic [ENTRY_BITS:0]   write_address;
  logic [BEAT_BITS-1:0]  bank_read_data [2];
  logic                  capture_valid;
  logic                  capture_bank;

  assign write_address = {fill_pointer[ENTRY_BITS-1:0], beat_index[1]};

  // Banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_enable;
    logic read_enable;

    assign write_enable = beat_valid && beat_index[0] == bank[0];
    assign read_enable = read_valid && read_bank == bank[0];

    sram_256x64 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (write_enable || read_enable),
      .write_enable (write_enable),
      .address      (read_enable ? read_address : write_address),
      .write_data   (beat_data),
      .read_data    (bank_read_data[bank])
    );
  end

  // Cells fully written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= '0;
    end else if (beat_valid && beat_index == 2'd3) begin
      fill_pointer <= fill_pointer + 1'b1;
    end
  end

  // Group of each cell
  always_ff @(posedge clk) begin
    if (beat_valid && beat_index == 2'd0) begin
      groups[fill_pointer[ENTRY_BITS-1:0]] <= beat_group;
    end
  end

  assign group = groups[group_entry];

  // Read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_bank  <= 1'b0;
    end else begin
      capture_valid <= read_valid;
      capture_bank  <= read_bank;
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    payload_beat <= bank_read_data[capture_bank];
  end

endmodule
