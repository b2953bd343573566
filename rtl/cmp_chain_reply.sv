module cmp_chain_reply #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       bank_valid,
  input  logic [7:0][2:0]  bank_port,
  input  logic [7:0][15:0] bank_entry,
  input  logic [7:0][4:0]  bank_tag,
  output logic             valid,
  output logic [15:0]      entry,
  output logic [4:0]       tag
);

  logic [7:0]  hit;
  logic [15:0] entry_next;
  logic [4:0]  tag_next;

  // A port has at most one read granted a cycle and every bank takes the same two cycles,
  // so at most one bank replies to it in a cycle.
  always_comb begin
    entry_next = '0;
    tag_next = '0;
    for (int b = 0; b < 8; b++) begin
      hit[b] = bank_valid[b] & (bank_port[b] == PORT[2:0]);
      if (hit[b]) begin
        entry_next = entry_next | bank_entry[b];
        tag_next = tag_next | bank_tag[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= |hit;
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
    tag <= tag_next;
  end

endmodule
