// Per-port event counters, 32 bits and wrapping, cleared by a config write
module port_counters
  import fabric_pkg::*;
#(
  localparam int COUNTERS = 4
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic [COUNTERS-1:0]                          event_pulse,
  input  logic [COUNTERS-1:0]                          clear,
  output logic [COUNTERS-1:0][CONFIG_DATA_BITS-1:0]    count
);

  logic [COUNTERS-1:0] event_q;

  // Events are registered first, because some come late in their cycle. An event in the
  // cycle of a clear is kept, so none is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_pulse;
    end
  end

  // Each counter is clocked only to count, clear or reset
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic count_clk;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (event_q[index] || clear[index] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    logic [CONFIG_DATA_BITS-1:0] value;

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear[index]) begin
        value <= CONFIG_DATA_BITS'(event_q[index]);
      end else begin
        value <= value + 1'b1;
      end
    end

    assign count[index] = value;
  end

endmodule
