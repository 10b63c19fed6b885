// Reset synchronizer from two library flops with asynchronous set and clear
module reset_synchronizer (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic first_stage;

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
    .QN     (rst_sync_n)
  );

endmodule
