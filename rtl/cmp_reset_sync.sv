// Reset synchronizer and hold for core_clk. rst_async_n clears every stage at
// once, so a low pulse of any length, with or without a core_clk edge while it
// is low, puts the chain into its reset state. Stages 1 and 2 synchronize the
// release; the later stages carry it on, one edge each, and each holds the
// value that its input has at the edge where rst_async_n rises, so only stage 1
// can go metastable. Odd stages hold QN high in reset and even stages hold QN
// low, so that each takes the QN of the one before it without an inverter.
//
// rst_sync_n, from stage 4, is low at edges 1 to 4 after every release (edge 1
// is the first rising edge after rst_async_n rises). The registered reset trees
// add two edges for the top's units and the chain partition (reset at edges 3
// to 6) and four for the lanes' units (edges 5 to 8), so every register of every
// level is reset at edges 5 and 6, and the release then runs as after any reset.
// ports_open, from stage 8, rises after edge 8, when the lanes' units, the last
// to be reset, leave reset; it gates s_axis_tready and m_axis_tvalid, so that
// no port offers a transfer from registers that have not been reset since power-up.
module cmp_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic ports_open
);

  logic [8:1] stage_qn;

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .SETN   (1'b1),
    .RESETN (rst_async_n),
    .QN     (stage_qn[1])
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage_qn[1]),
    .SETN   (rst_async_n),
    .RESETN (1'b1),
    .QN     (stage_qn[2])
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage3 (
    .CLK    (clk),
    .D      (stage_qn[2]),
    .SETN   (1'b1),
    .RESETN (rst_async_n),
    .QN     (stage_qn[3])
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage4 (
    .CLK    (clk),
    .D      (stage_qn[3]),
    .SETN   (rst_async_n),
    .RESETN (1'b1),
    .QN     (stage_qn[4])
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage5 (
    .CLK    (clk),
    .D      (stage_qn[4]),
    .SETN   (1'b1),
    .RESETN (rst_async_n),
    .QN     (stage_qn[5])
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage6 (
    .CLK    (clk),
    .D      (stage_qn[5]),
    .SETN   (rst_async_n),
    .RESETN (1'b1),
    .QN     (stage_qn[6])
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage7 (
    .CLK    (clk),
    .D      (stage_qn[6]),
    .SETN   (1'b1),
    .RESETN (rst_async_n),
    .QN     (stage_qn[7])
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage8 (
    .CLK    (clk),
    .D      (stage_qn[7]),
    .SETN   (rst_async_n),
    .RESETN (1'b1),
    .QN     (stage_qn[8])
  );

  // scan mode bypasses the chain, so that rst_n resets the design directly
  assign rst_sync_n = scan_mode ? rst_async_n : stage_qn[4];
  assign ports_open = scan_mode ? rst_async_n : stage_qn[8];

endmodule
