// Pipeline register on a long bus
module bus_station #(
  parameter int WIDTH = 1,
  parameter int CONTROL_BITS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The low CONTROL_BITS bits are valid flags and strobes, so only they take the reset.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic stage;

    if (b < CONTROL_BITS) begin : g_control
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage <= 1'b0;
        end else begin
          stage <= d[b];
        end
      end
    end else begin : g_data
      always_ff @(posedge clk) begin
        stage <= d[b];
      end
    end

    assign q[b] = stage;
  end

endmodule
