module reset_sync_cell (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage1_n;

  // Both stages are the kit's flop with asynchronous set and reset, whose only output is QN, so the reset is
  // asserted at once and released after two edges. The first stage is reset (QN high) and takes a constant 1. The
  // second stage is set (QN low) and takes the first stage's QN, so its QN is the synchronized reset.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (reset_in_n),
    .QN     (reset_out_n)
  );

endmodule
