module cmp_chain_arbiter (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0][3:0]      budget,
  input  logic [3:0][1:0][7:0] request,
  output logic [3:0][1:0][7:0] grant
);

  logic [3:0][3:0] budget_q;
  logic [3:0]      period_q;
  logic [3:0][5:0] credit_q;
  logic [3:0]      funded_q;
  logic [7:0][7:0] after_last_q;

  logic [7:0]           port_funded;
  logic [7:0][7:0]      bank_request;
  logic [7:0][7:0][7:0] wins;
  logic [7:0][7:0][7:0] beaten;
  logic [7:0][7:0]      bank_grant;
  logic [7:0][7:0]      after_next;
  logic                 reload;

  // bank view of the offers
  for (genvar p = 0; p < 8; p++) begin : g_port
    assign port_funded[p] = funded_q[p / 2];
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign bank_request[b][p] = request[p / 2][p % 2][b];
      assign grant[p / 2][p % 2][b] = bank_grant[b][p];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank

    // Port order at each bank comes from registers alone and is settled before the offers arrive.
    // Ports of funded lanes go first, then ports above the last grant of the bank, then the lower index.
    for (genvar j = 0; j < 8; j++) begin : g_winner
      for (genvar i = 0; i < 8; i++) begin : g_loser
        if (i == j) begin : g_self
          assign wins[b][j][i] = 1'b0;
        end else begin : g_other
          assign wins[b][j][i] = (port_funded[j] != port_funded[i]) ? port_funded[j] :
                                 (after_last_q[b][j] != after_last_q[b][i]) ? after_last_q[b][j] :
                                 (j < i);
        end
        assign beaten[b][i][j] = bank_request[b][j] & wins[b][j][i];
      end
    end

    // grant
    for (genvar i = 0; i < 8; i++) begin : g_grant
      assign bank_grant[b][i] = bank_request[b][i] & ~|beaten[b][i];
      if (i == 0) begin : g_lowest
        assign after_next[b][i] = 1'b0;
      end else begin : g_above
        assign after_next[b][i] = |bank_grant[b][i - 1:0];
      end
    end

    // round-robin state, the ports above the one granted last
    always_ff @(posedge clk) begin
      if (!rst_n)
        after_last_q[b] <= '0;
      else if (|bank_request[b])
        after_last_q[b] <= after_next[b];
    end
  end

  // budget credits
  assign reload = &period_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      period_q <= '0;
    else
      period_q <= period_q + 4'd1;
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [1:0] lane_granted;
    logic [5:0] credit_next;
    logic       funded_next;

    assign lane_granted[0] = |grant[l][0];
    assign lane_granted[1] = |grant[l][1];

    always_comb begin
      if (reload) begin
        credit_next = {budget_q[l], 2'b00};
        funded_next = |budget_q[l];
      end else if (&lane_granted) begin
        credit_next = (credit_q[l] > 6'd1) ? credit_q[l] - 6'd2 : 6'd0;
        funded_next = credit_q[l] > 6'd2;
      end else if (|lane_granted) begin
        credit_next = funded_q[l] ? credit_q[l] - 6'd1 : 6'd0;
        funded_next = credit_q[l] > 6'd1;
      end else begin
        credit_next = credit_q[l];
        funded_next = funded_q[l];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        budget_q[l] <= '0;
        credit_q[l] <= '0;
        funded_q[l] <= 1'b0;
      end else begin
        budget_q[l] <= budget[l];
        credit_q[l] <= credit_next;
        funded_q[l] <= funded_next;
      end
    end
  end

endmodule
