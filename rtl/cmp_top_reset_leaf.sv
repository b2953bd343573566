// One leaf of the registered reset tree. Each destination gets a leaf of its
// own, as a module of its own, so that synthesis keeps it apart from the
// other leaves: equal registers in one module are merged into one flop, which
// then drives every partition across the die.
module cmp_top_reset_leaf (
  input  logic clk,
  input  logic release_n,
  output logic rst_n
);

  // the leaf carries the reset itself, so it has none
  always_ff @(posedge clk) begin
    rst_n <= release_n;
  end

endmodule
