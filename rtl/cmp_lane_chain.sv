module cmp_lane_chain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         scan_en,

  input  logic         h4_valid,
  input  logic [11:0]  h4_pos,
  input  logic [15:0]  h4_entry0,
  input  logic [15:0]  h4_entry1,
  output logic         pending_full,
  output logic         write_credit_ok,

  output logic         chain_wr_valid,
  output logic [8:0]   chain_wr_addr,
  output logic [127:0] chain_wr_data,
  input  logic         chain_wr_credit,

  input  logic [1:0]   q1_valid,
  input  logic [1:0]   q1_wait,
  input  logic [11:0]  q1_ptr [2],
  input  logic [4:0]   q1_tag [2],

  output logic         chain_rd0_valid,
  output logic [11:0]  chain_rd0_ptr,
  output logic [4:0]   chain_rd0_tag,
  input  logic         chain_rd0_credit,
  output logic         chain_rd1_valid,
  output logic [11:0]  chain_rd1_ptr,
  output logic [4:0]   chain_rd1_tag,
  input  logic         chain_rd1_credit,

  input  logic         chain_rsp0_valid,
  input  logic [15:0]  chain_rsp0_entry,
  input  logic [4:0]   chain_rsp0_tag,
  input  logic         chain_rsp1_valid,
  input  logic [15:0]  chain_rsp1_entry,
  input  logic [4:0]   chain_rsp1_tag,

  output logic [1:0]   reply_valid,
  output logic [15:0]  reply_entry [2],
  output logic [4:0]   reply_tag [2],
  output logic [1:0]   q1_refused
);

  logic [127:0] pack_data;
  logic [8:0]   pack_word;
  logic         pending_ok;
  logic [8:0]   pending_addr;
  logic [127:0] pending_data;
  logic         send_now;
  logic         send_pending;
  logic         sent_ok;
  logic         older_ok;
  logic [8:0]   older_addr;
  logic [127:0] older_data;
  logic [1:0]   write_credits;
  logic         write_credit_q;
  logic [127:0] pack_next;
  logic         word_done;

  logic [2:0]   read_credits [2];
  logic [1:0]   read_credit_q;
  logic [1:0]   local_hit;
  logic [1:0]   credit_ok;
  logic [1:0]   send;
  logic [1:0]   rsp_valid;
  logic [15:0]  rsp_entry [2];
  logic [4:0]   rsp_tag [2];
  logic [1:0]   held_valid;
  logic [15:0]  held_entry [2];
  logic [4:0]   held_tag [2];
  logic [1:0]   local_take;
  logic [1:0]   local_direct;
  logic [15:0]  local_entry [2];

  // packing register, filled a pair at a time
  always_comb begin
    pack_next = pack_data;

    // constant slot offsets, because Yosys prints a variable one as a negative
    // part-select start that Verilator reads wrongly
    for (int s = 0; s < 8; s++) begin
      if (h4_pos[2:0] == 3'(s)) begin
        pack_next[16*s +: 16] = h4_entry0;
      end
      if ({h4_pos[2:1], 1'b1} == 3'(s)) begin
        pack_next[16*s +: 16] = h4_entry1;
      end
    end
  end

  assign word_done = h4_valid && h4_pos[2:1] == 2'd3;

  // a finished word without a write credit waits in the pending register
  assign send_pending = pending_ok && write_credits != 2'd0;
  assign send_now = word_done && !pending_ok && write_credits != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_word <= '0;
      pending_ok <= 1'b0;
      sent_ok <= 1'b0;
      older_ok <= 1'b0;
      chain_wr_valid <= 1'b0;
      write_credits <= 2'd2;
      write_credit_q <= 1'b0;
    end else begin
      write_credit_q <= chain_wr_credit;
      chain_wr_valid <= send_now || send_pending;
      write_credits <= write_credits - 2'(send_now || send_pending) + 2'(write_credit_q);
      if (start) begin
        pack_word <= '0;
        sent_ok <= 1'b0;
        older_ok <= 1'b0;
      end else begin
        if (word_done) begin
          pack_word <= pack_word + 9'd1;
        end
        if (send_now || send_pending) begin
          sent_ok <= 1'b1;
          older_ok <= sent_ok;
        end
      end
      if (send_pending) begin
        pending_ok <= 1'b0;
      end else if (word_done && !send_now) begin
        pending_ok <= 1'b1;
      end
    end
  end

  // the word registers are written through clock gates
  logic         pack_clk;
  logic         pending_clk;
  logic         send_clk;

  cmp_clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (h4_valid),
    .scan_en   (scan_en),
    .gated_clk (pack_clk)
  );

  cmp_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (word_done && !send_now),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  cmp_clock_gate u_send_gate (
    .clk       (clk),
    .enable    (send_now || send_pending),
    .scan_en   (scan_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_data <= pack_next;
  end

  always_ff @(posedge pending_clk) begin
    pending_addr <= pack_word;
    pending_data <= pack_next;
  end

  // the last two words sent stay readable here until the bank holds them
  always_ff @(posedge send_clk) begin
    chain_wr_addr <= send_pending ? pending_addr : pack_word;
    chain_wr_data <= send_pending ? pending_data : pack_next;
    older_addr <= chain_wr_addr;
    older_data <= chain_wr_data;
  end

  assign pending_full = pending_ok;
  assign write_credit_ok = write_credits != 2'd0;

  // local service of words not yet written
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      local_hit[k] = 1'b1;
      local_entry[k] = pack_data[16*q1_ptr[k][2:0] +: 16];
      if (q1_ptr[k][11:3] == pack_word) begin
        local_entry[k] = pack_data[16*q1_ptr[k][2:0] +: 16];
      end else if (pending_ok && q1_ptr[k][11:3] == pending_addr) begin
        local_entry[k] = pending_data[16*q1_ptr[k][2:0] +: 16];
      end else if (sent_ok && q1_ptr[k][11:3] == chain_wr_addr) begin
        local_entry[k] = chain_wr_data[16*q1_ptr[k][2:0] +: 16];
      end else if (older_ok && q1_ptr[k][11:3] == older_addr) begin
        local_entry[k] = older_data[16*q1_ptr[k][2:0] +: 16];
      end else begin
        local_hit[k] = 1'b0;
      end
    end
  end

  // read ports
  // A read without a credit goes back to its entry. A local read shares its port's reply register
  // and waits in a holding slot while the partition replies.
  assign rsp_valid = {chain_rsp1_valid, chain_rsp0_valid};
  assign rsp_entry[0] = chain_rsp0_entry;
  assign rsp_entry[1] = chain_rsp1_entry;
  assign rsp_tag[0] = chain_rsp0_tag;
  assign rsp_tag[1] = chain_rsp1_tag;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      credit_ok[k] = read_credits[k] != 3'd0 || read_credit_q[k];
      send[k] = q1_valid[k] && !local_hit[k] && credit_ok[k];
      local_take[k] = q1_valid[k] && local_hit[k] && !q1_wait[k] && (!held_valid[k] || !rsp_valid[k]);
      local_direct[k] = local_take[k] && !held_valid[k] && !rsp_valid[k];
      q1_refused[k] = q1_valid[k] && (local_hit[k] ? !local_take[k] : !credit_ok[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credits[0] <= 3'd4;
      read_credits[1] <= 3'd4;
      read_credit_q <= '0;
      chain_rd0_valid <= 1'b0;
      chain_rd1_valid <= 1'b0;
      reply_valid <= '0;
      held_valid <= '0;
    end else begin
      read_credit_q <= {chain_rd1_credit, chain_rd0_credit};
      for (int k = 0; k < 2; k++) begin
        read_credits[k] <= read_credits[k] - 3'(send[k]) + 3'(read_credit_q[k]);
        reply_valid[k] <= rsp_valid[k] || held_valid[k] || local_direct[k];
        held_valid[k] <= (held_valid[k] && rsp_valid[k]) || (local_take[k] && !local_direct[k]);
      end
      chain_rd0_valid <= send[0];
      chain_rd1_valid <= send[1];
    end
  end

  always_ff @(posedge clk) begin
    chain_rd0_ptr <= q1_ptr[0];
    chain_rd0_tag <= q1_tag[0];
    chain_rd1_ptr <= q1_ptr[1];
    chain_rd1_tag <= q1_tag[1];
    for (int k = 0; k < 2; k++) begin
      if (rsp_valid[k]) begin
        reply_entry[k] <= rsp_entry[k];
        reply_tag[k] <= rsp_tag[k];
      end else if (held_valid[k]) begin
        reply_entry[k] <= held_entry[k];
        reply_tag[k] <= held_tag[k];
      end else begin
        reply_entry[k] <= local_entry[k];
        reply_tag[k] <= q1_tag[k];
      end
    end
  end

  // holding slots, written through clock gates
  for (genvar k = 0; k < 2; k++) begin : g_held
    logic        held_clk;
    logic [15:0] entry_q;
    logic [4:0]  tag_q;

    cmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (local_take[k] && !local_direct[k]),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      entry_q <= local_entry[k];
      tag_q <= q1_tag[k];
    end

    assign held_entry[k] = entry_q;
    assign held_tag[k] = tag_q;
  end

endmodule
