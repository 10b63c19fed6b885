// Per-port event counters, 32 bits and wrapping, cleared by a config write
module port_counters
  import fabric_pkg::*;
#(
  localparam int COUNTERS = 4
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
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
      count   <= '0;
    end else begin
      event_q <= event_pulse;
      for (int index = 0; index < COUNTERS; index++) begin
        if (clear[index]) begin
          count[index] <= CONFIG_DATA_BITS'(event_q[index]);
        end else begin
          count[index] <= count[index] + CONFIG_DATA_BITS'(event_q[index]);
        end
      end
    end
  end

endmodule
