module cmp_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_qn;
  logic stage2_qn;

  // first stage presets QN high in reset and shifts in D = 1, so QN falls at the first edge after release
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .SETN   (1'b1),
    .RESETN (rst_async_n),
    .QN     (stage1_qn)
  );

  // second stage clears QN low in reset and takes the inverted first stage, so QN rises one edge later
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .SETN   (rst_async_n),
    .RESETN (1'b1),
    .QN     (stage2_qn)
  );

  assign rst_sync_n = scan_mode ? rst_async_n : stage2_qn;

endmodule
