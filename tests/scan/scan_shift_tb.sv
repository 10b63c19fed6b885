// Scan shift through every chain of a gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LONGEST = `SCAN_LONGEST;
  localparam int CYCLES = 2 * LONGEST + 4;
  localparam real PERIOD_NS = 10.0;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Length and inversion parity of each chain, from the netlist trace
  logic [31:0] chain_table [CHAINS];
  int length [CHAINS];
  bit inverts [CHAINS];
  bit pattern [CHAINS][CYCLES + 1];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int errors;

  string table_file;

  initial begin
    if (!$value$plusargs("chain_table=%s", table_file)) $fatal(1, "no +chain_table");
    $readmemh(table_file, chain_table);
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = int'(chain_table[c] >> 1);
      inverts[c] = chain_table[c][0];
      compared[c] = 0;
      mismatches[c] = 0;
      for (int t = 0; t <= CYCLES; t++) pattern[c][t] = 1'($urandom_range(1, 0));
    end

    // The functional reset stays asserted: in shift the scan flops take SI only.
    rst_n = 1'b0;
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][0];

    // Bit t enters at rising edge t+1 and leaves the last flop after edge t+length.
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] > 0 && edge_count >= length[c]) begin
          logic expected;
          expected = pattern[c][edge_count - length[c]] ^ inverts[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (errors < 10) $display("chain %0d, edge %0d: scan_out %b, expected %b", c, edge_count, scan_out[c], expected);
            errors++;
          end
        end
        scan_in[c] = pattern[c][edge_count];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d: %0d bits compared, %0d mismatches (length %0d)", c, compared[c], mismatches[c], length[c]);
      if (compared[c] < length[c] || length[c] == 0) begin
        $display("chain %0d: a whole load was not compared", c);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d scan mismatches", errors);
    end
    $finish;
  end

endmodule
