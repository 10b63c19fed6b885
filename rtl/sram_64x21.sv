// 64x21 single-port SRAM, clocked only in cycles that access it
module sram_64x21 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [20:0] write_data,
  output logic [20:0] read_data
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x21 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (chip_enable)
  );

endmodule
