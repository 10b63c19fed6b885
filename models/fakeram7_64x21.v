// Behavioural model of the 64x21 SRAM macro, with writes that replace the word
module fakeram7_64x21 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [20:0] rd_out;
  input      [5:0]  addr_in;
  input             we_in;
  input      [20:0] wd_in;
  input             clk;
  input             ce_in;

  reg [20:0] mem [0:63];

  // A write leaves rd_out as it was, like a cycle without a read
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
