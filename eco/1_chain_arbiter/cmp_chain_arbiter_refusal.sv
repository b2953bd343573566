// The logic that the ECO adds to cmp_chain_arbiter: the lanes' refusal counts
// and the lanes ahead at every bank. granted is the crossbar's read_granted,
// one bit for each port. funded_n and ahead_n are active low, as the funded_q
// register's output pin and the bank order's input are.
module cmp_chain_arbiter_refusal (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0][1:0][7:0] request,
  input  logic [3:0][1:0]      granted,
  input  logic [3:0]           funded_n,
  output logic [3:0]           ahead_n
);

  logic [3:0][2:0] refused_q;
  logic [3:0]      first_q;
  logic            none_starved_q;

  logic [3:0] starved_next;
  logic [3:0] first_next;
  logic [3:0] ahead;

  // refusal counts
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [2:0] refused_unserved;

    always_comb begin
      if (|request[l] && !(&refused_q[l]))
        refused_unserved = refused_q[l] + 3'd1;
      else
        refused_unserved = refused_q[l];
    end

    assign starved_next[l] = (&refused_unserved) & ~(|granted[l]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        refused_q[l] <= '0;
      else if (|granted[l])
        refused_q[l] <= '0;
      else
        refused_q[l] <= refused_unserved;
    end
  end

  // lowest-numbered starved lane
  for (genvar l = 0; l < 4; l++) begin : g_first
    if (l == 0) begin : g_lowest
      assign first_next[l] = starved_next[l];
    end else begin : g_above
      assign first_next[l] = starved_next[l] & ~|starved_next[l - 1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= '0;
      none_starved_q <= 1'b1;
    end else begin
      first_q <= first_next;
      none_starved_q <= ~|starved_next;
    end
  end

  // bank order
  for (genvar l = 0; l < 4; l++) begin : g_ahead
    assign ahead[l] = first_q[l] | (~funded_n[l] & none_starved_q);
  end

  assign ahead_n = ~ahead;

endmodule
