module cmp_top_reset_tree (
  input  logic       clk,
  input  logic       rst_sync_n,
  output logic [3:0] lane_rst_n,
  output logic       chain_rst_n,
  output logic       front_rst_n,
  output logic       estimator_rst_n,
  output logic       merge_rst_n
);

  logic release_q;

  // the tree flops carry the reset themselves, so they have none
  always_ff @(posedge clk) begin
    release_q <= rst_sync_n;
  end

  // one leaf a destination, so that each can be placed beside the logic it resets
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    cmp_top_reset_leaf u_leaf (
      .clk       (clk),
      .release_n (release_q),
      .rst_n     (lane_rst_n[lane])
    );
  end

  cmp_top_reset_leaf u_chain_leaf (
    .clk       (clk),
    .release_n (release_q),
    .rst_n     (chain_rst_n)
  );

  cmp_top_reset_leaf u_front_leaf (
    .clk       (clk),
    .release_n (release_q),
    .rst_n     (front_rst_n)
  );

  cmp_top_reset_leaf u_estimator_leaf (
    .clk       (clk),
    .release_n (release_q),
    .rst_n     (estimator_rst_n)
  );

  cmp_top_reset_leaf u_merge_leaf (
    .clk       (clk),
    .release_n (release_q),
    .rst_n     (merge_rst_n)
  );

endmodule
