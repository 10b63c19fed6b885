// Reset synchronizer from two library flops with asynchronous set and clear, and one
// register behind them that drives every load
module reset_synchronizer (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // The cell has only an inverted output. The first flop is cleared in reset, so its QN
  // is high until a clock after release, and the second is set, so its QN is low.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (first_stage)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_stage),
    .RESETN (1'b1),
    .SETN   (rst_async_n),
    .QN     (second_stage)
  );

  // The second flop's output falls as soon as rst_async_n does. Its loads have synchronous
  // resets spread over the strip, so they take it through this register and see assertion
  // and release at the same clock edge.
  always_ff @(posedge clk) begin
    rst_sync_n <= second_stage;
  end

endmodule
