// Clock-gated register group checker for the unit testbenches
package gated_check_pkg;

  int checks = 0;
  int failures = 0;
  int groups = 0;
  int groups_uncovered = 0;
  bit closing = 0;

  // Counts one check and gives back its result, so that the caller only formats
  // a message for a failure
  function automatic bit record(bit passed);
    checks++;
    if (!passed) begin
      failures++;
    end
    return passed;
  endfunction

endpackage

// The gate and its register are sampled in the low half of the clock, where the
// enable is settled and the latch is open, and judged just after the rising edge.
// The bench keeps its inputs still from one rising edge to the next.
module gated_register_check #(
  parameter int    WIDTH = 8,
  parameter string NAME = "group",
  parameter int    SETTLE = 1
) (
  input logic             clk,
  input logic             active,
  input logic             scan_en,
  input logic             enable,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] q,
  input logic             gated_clk
);

  import gated_check_pkg::*;

  logic             sampled = 1'b0;
  logic             pulse_expected;
  logic             scan_only;
  logic [WIDTH-1:0] d_before;
  logic [WIDTH-1:0] q_before;

  int loads = 0;
  int holds = 0;
  int scan_loads = 0;
  bit reported = 0;

  initial begin
    groups++;
  end

  always @(negedge clk) begin
    #(SETTLE);
    sampled = active;
    pulse_expected = enable || scan_en;
    scan_only = scan_en && !enable;
    d_before = d;
    q_before = q;
  end

  always @(posedge clk) begin
    #(SETTLE);
    if (sampled === 1'b1) begin
      if (!record(gated_clk === pulse_expected)) begin
        $error("%0t: %s: gated clock %b, expected %b", $time, NAME, gated_clk, pulse_expected);
      end
      if (pulse_expected === 1'b1) begin
        if (!record(q === d_before)) begin
          $error("%0t: %s: loaded %h, expected %h", $time, NAME, q, d_before);
        end
        loads++;
        if (scan_only) begin
          scan_loads++;
        end
      end else begin
        if (!record(q === q_before)) begin
          $error("%0t: %s: changed from %h to %h while its enable was low", $time, NAME, q_before, q);
        end
        holds++;
      end
    end
    if (closing && !reported) begin
      reported = 1;
      if (loads == scan_loads || holds == 0 || scan_loads == 0) begin
        groups_uncovered++;
        $display("%s: not covered, %0d loads (%0d in scan) and %0d holds", NAME, loads, scan_loads,
                 holds);
      end
    end
  end

endmodule
