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
  always_ff @(posedge clk) begin
    lane_rst_n <= {4{release_q}};
    chain_rst_n <= release_q;
    front_rst_n <= release_q;
    estimator_rst_n <= release_q;
    merge_rst_n <= release_q;
  end

endmodule
