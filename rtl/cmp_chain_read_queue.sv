module cmp_chain_read_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_ptr,
  input  logic [4:0]  in_tag,
  input  logic [7:0]  write_pending_next,
  output logic [7:0]  request,
  output logic [5:0]  offer_row,
  output logic [2:0]  offer_slot,
  output logic [4:0]  offer_tag,
  input  logic        granted,
  output logic        credit
);

  logic [3:0]       valid_q;
  logic [3:0][11:0] ptr_q;
  logic [3:0][4:0]  tag_q;
  logic [5:0]       order_q;
  logic [3:0]       blocked_q;
  logic             granted_q;

  logic [3:0][3:0] older;
  logic [3:0][7:0] bank_hot;
  logic [3:0]      eligible;
  logic [3:0]      select;
  logic [3:0][3:0] ahead;
  logic [3:0]      insert;

  for (genvar i = 0; i < 4; i++) begin : g_entry

    // age order, one bit for each pair i < j, set when entry i arrived first
    for (genvar j = 0; j < 4; j++) begin : g_pair
      if (i < j) begin : g_below
        assign older[i][j] = order_q[i * (7 - i) / 2 + j - i - 1];
      end else if (i > j) begin : g_above
        assign older[i][j] = ~order_q[j * (7 - j) / 2 + i - j - 1];
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
      assign ahead[i][j] = eligible[j] & older[j][i];
    end

    // oldest entry whose bank has no write waiting
    assign bank_hot[i] = 8'd1 << ptr_q[i][5:3];
    assign eligible[i] = valid_q[i] & ~blocked_q[i];
    assign select[i] = eligible[i] & ~|ahead[i];

    // lowest free entry takes the arriving request
    if (i == 0) begin : g_first
      assign insert[i] = in_valid & ~valid_q[i];
    end else begin : g_next
      assign insert[i] = in_valid & ~valid_q[i] & (&valid_q[i - 1:0]);
    end

    always_ff @(posedge clk) begin
      if (insert[i]) begin
        ptr_q[i] <= in_ptr;
        tag_q[i] <= in_tag;
      end
    end

    // Each entry looks up its bank among the next cycle's waiting writes a cycle early,
    // so the offer starts from a register.
    always_ff @(posedge clk) begin
      if (insert[i])
        blocked_q[i] <= write_pending_next[in_ptr[5:3]];
      else
        blocked_q[i] <= write_pending_next[ptr_q[i][5:3]];
    end

    for (genvar j = i + 1; j < 4; j++) begin : g_order
      always_ff @(posedge clk) begin
        if (insert[i])
          order_q[i * (7 - i) / 2 + j - i - 1] <= 1'b0;
        else if (insert[j])
          order_q[i * (7 - i) / 2 + j - i - 1] <= 1'b1;
      end
    end
  end

  // offer
  always_comb begin
    request = '0;
    offer_row = '0;
    offer_slot = '0;
    offer_tag = '0;
    for (int i = 0; i < 4; i++) begin
      logic [11:0] ptr;
      ptr = ptr_q[i];
      if (select[i]) begin
        request = request | bank_hot[i];
        offer_row = offer_row | ptr[11:6];
        offer_slot = offer_slot | ptr[2:0];
        offer_tag = offer_tag | tag_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      granted_q <= 1'b0;
      credit <= 1'b0;
    end else begin
      valid_q <= (valid_q & ~(select & {4{granted}})) | insert;
      granted_q <= granted;
      credit <= granted_q;
    end
  end

endmodule
