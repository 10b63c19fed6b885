// Group table: the 64x21 SRAM and its arbiter, where head reads come first
module group_table
  import fabric_pkg::*;
#(
  localparam int TABLE_BITS = MASK_BITS + PRIORITY_BITS + LABEL_BITS
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // Head of line
  input  logic                  head_read_valid,
  input  logic [GROUP_BITS-1:0] head_read_group,

  // Config target
  input  logic                  config_request,
  input  logic                  config_write,
  input  logic [GROUP_BITS-1:0] config_group,
  input  logic [TABLE_BITS-1:0] config_data,
  output logic                  config_granted,

  output logic [TABLE_BITS-1:0] read_data
);

  assign config_granted = config_request && !head_read_valid;

  sram_64x21 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (head_read_valid || config_request),
    .write_enable (config_granted && config_write),
    .address      (head_read_valid ? head_read_group : config_group),
    .write_data   (config_data),
    .read_data    (read_data)
  );

endmodule
