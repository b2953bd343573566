// The logic that the ECO adds to cmp_chain_arbiter: the lanes' refusal counts
// and the lanes ahead at every bank. funded_n and ahead_n are active low, as
// the funded_q register's output pin and the bank order's input are.
module cmp_chain_arbiter_refusal (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0][1:0][7:0] request,
  input  logic [3:0][1:0][7:0] grant,
  input  logic [3:0]           funded_n,
  output logic [3:0]           ahead_n
);

  logic [3:0][2:0] refused_q;
  logic [3:0]      starved;
  logic [3:0]      first;
  logic [3:0]      ahead;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [1:0] lane_granted;

    assign lane_granted[0] = |grant[l][0];
    assign lane_granted[1] = |grant[l][1];
    assign starved[l] = &refused_q[l];

    always_ff @(posedge clk) begin
      if (!rst_n)
        refused_q[l] <= '0;
      else if (|lane_granted)
        refused_q[l] <= '0;
      else if (|request[l] && !starved[l])
        refused_q[l] <= refused_q[l] + 3'd1;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_ahead
    if (l == 0) begin : g_lowest
      assign first[l] = starved[l];
    end else begin : g_above
      assign first[l] = starved[l] & ~|starved[l - 1:0];
    end
    assign ahead[l] = first[l] | (~funded_n[l] & ~|starved);
  end

  assign ahead_n = ~ahead;

endmodule
