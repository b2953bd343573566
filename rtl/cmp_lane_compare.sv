module cmp_lane_compare #(
  parameter int RING_WORDS = 16,
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue_new,
  input  logic         issue_cont,
  input  logic [11:0]  issue_select,
  input  logic [2:0]   issue_bank,
  output logic         cont_hold,
  output logic [2:0]   cont_bank,
  output logic         cont_valid_next,
  output logic [2:0]   cont_bank_next,

  output logic [11:0]  lookup_select,
  input  logic [6:0]   lookup_pos,
  input  logic         lookup_near,
  input  logic [5:0]   lookup_row,
  input  logic [2:0]   lookup_low,
  input  logic         lookup_gen,
  output logic [1:0]   read_req,
  output logic [2:0]   read_bank,
  output logic [8:0]   read_word,

  input  logic [127:0] read_data,
  input  logic [64*RING_WORDS-1:0] ring,

  output logic         result_valid,
  output logic         result_gen,
  output logic [4:0]   result_index,
  output logic [4:0]   next_index,
  output logic [$clog2(W + 1) - 1:0] result_len,
  output logic [11:0]  result_cand
);

  localparam int LEN_BITS = $clog2(W + 1);
  localparam int SLOT_BITS = $clog2(RING_WORDS);
  localparam int OWN_WORDS = W / 8 + 1;
  localparam int OWN_KEPT_BITS = 64 * OWN_WORDS - 8;

  // The two words of a compare hold 9 to 16 of the candidate's bytes, so at W = 8 no compare continues.
  localparam bit CONTINUES = W > 9;

  function automatic logic [4:0] leading_ones(input logic [W-1:0] v);
    logic [4:0] r;
    r = 5'(W);
    for (int j = W - 1; j >= 0; j--) begin
      if (!v[j]) begin
        r = 5'(j);
      end
    end
    return r;
  endfunction

  // continuation queue
  logic [4:0]  queue_index [8];
  logic        queue_gen [8];
  logic [8:0]  queue_word [8];
  logic [4:0]  queue_base [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_push;
  logic [2:0]  head_bank;
  logic [3:0]  queue_count_next;

  // stage A
  logic        a_valid;
  logic        a_cont;
  logic [4:0]  a_index;
  logic        a_gen;
  logic        a_queue_gen;
  logic [2:0]  a_bank;
  logic [8:0]  a_word;
  logic [11:0] a_pick;
  logic [4:0]  a_base;
  logic [11:0] a_start;
  logic [11:0] a_cand;

  // stage R
  logic        r_valid;
  logic [4:0]  r_index;
  logic        r_gen;
  logic [11:0] r_cand;
  logic [2:0]  r_shift;
  logic [4:0]  r_base;
  logic [4:0]  r_pos;
  logic        r_near;
  logic [8:0]  r_word;
  logic [6:0]  a_ppos;
  logic [SLOT_BITS-1:0] a_slot [OWN_WORDS];
  logic [RING_WORDS-1:0] r_select [OWN_WORDS];
  logic [2:0]  r_offset;
  logic [64*OWN_WORDS-1:0] own_words;

  // stage C
  logic        c_valid;
  logic [4:0]  c_index;
  logic        c_gen;
  logic [11:0] c_cand;
  logic [2:0]  c_shift;
  logic [4:0]  c_base;
  logic [4:0]  c_pos;
  logic        c_near;
  logic [8:0]  c_word;
  logic [OWN_KEPT_BITS-1:0] c_words;
  logic [2:0]  c_offset;
  logic [127:0] c_own;
  logic [3:0]  c_skew;
  logic [15:0] equal_word;
  logic [W-1:0] equal;
  logic [11:0] cap;

  // stage D
  logic        d_valid;
  logic [4:0]  d_index;
  logic        d_gen;
  logic [11:0] d_cand;
  logic [4:0]  d_span;
  logic [4:0]  d_base;
  logic [LEN_BITS-1:0] d_cap;
  logic [W-1:0] d_equal;
  logic [W-1:0] d_span_mask;
  logic        d_can_more;
  logic [4:0]  d_more_base;
  logic [8:0]  d_more_word;
  logic [W-1:0] span_mask;
  logic [4:0]  run;
  logic [4:0]  count;
  logic [5:0]  total;
  logic [LEN_BITS-1:0] capped;
  logic        more;
  logic        take_cont;

  assign take_cont = CONTINUES && issue_cont;

  // five compares may be in flight behind the queue, so new picks stop at four waiting continuations
  assign cont_hold = CONTINUES && queue_count >= 4'd4;
  assign cont_bank = head_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      r_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      result_valid <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      a_valid <= issue_new || take_cont;
      r_valid <= a_valid;
      c_valid <= r_valid;
      d_valid <= c_valid;
      result_valid <= d_valid && !more;
      queue_head <= queue_head + 3'(take_cont);
      queue_tail <= queue_tail + 3'(queue_push);
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    a_cont <= take_cont;
    // the entry of stage A is kept predecoded, so that its lookups in the walk table pass one gate
    lookup_select <= take_cont ? {4'(1) << queue_index[queue_head][4:3], 8'(1) << queue_index[queue_head][2:0]} : issue_select;
    a_queue_gen <= queue_gen[queue_head];
    a_bank <= take_cont ? queue_word[queue_head][2:0] : issue_bank;
    a_word <= queue_word[queue_head];
    a_base <= queue_base[queue_head];
  end

  // queue entries are written through their own clock gates
  if (CONTINUES) begin : g_continue
    for (genvar q = 0; q < 8; q++) begin : g_queue
      logic       queue_clk;
      logic [4:0] index_q;
      logic       gen_q;
      logic [8:0] word_q;
      logic [4:0] base_q;

      cmp_clock_gate u_gate (
        .clk       (clk),
        .enable    (queue_push && queue_tail == 3'(q)),
        .scan_en   (scan_en),
        .gated_clk (queue_clk)
      );

      always_ff @(posedge queue_clk) begin
        index_q <= d_index;
        gen_q <= d_gen;
        word_q <= d_more_word;
        base_q <= d_more_base;
      end

      assign queue_index[q] = index_q;
      assign queue_gen[q] = gen_q;
      assign queue_word[q] = word_q;
      assign queue_base[q] = base_q;
    end
  end else begin : g_no_continue
    for (genvar q = 0; q < 8; q++) begin : g_queue
      assign queue_index[q] = '0;
      assign queue_gen[q] = 1'b0;
      assign queue_word[q] = '0;
      assign queue_base[q] = '0;
    end
  end

  // the bank of the queue head is kept in its own register so that the pick sees it without a read mux
  // Both are also given a cycle ahead, so that the walk can decide the continuation from registers.
  assign queue_count_next = queue_count + 4'(queue_push) - 4'(take_cont);
  assign cont_valid_next = CONTINUES && queue_count_next != 4'd0;

  always_comb begin
    cont_bank_next = head_bank;
    if ((queue_count == 4'd0 || (queue_count == 4'd1 && take_cont)) && queue_push) begin
      cont_bank_next = d_more_word[2:0];
    end else if (take_cont) begin
      cont_bank_next = queue_word[queue_head + 3'd1][2:0];
    end
  end

  always_ff @(posedge clk) begin
    head_bank <= cont_bank_next;
  end

  // stage A: history address, the continuation needs only its first word
  always_comb begin
    a_index = '0;
    for (int k = 0; k < 4; k++) begin
      if (lookup_select[8 + k]) begin
        a_index[4:3] = a_index[4:3] | 2'(k);
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (lookup_select[k]) begin
        a_index[2:0] = a_index[2:0] | 3'(k);
      end
    end
  end

  assign a_gen = a_cont ? a_queue_gen : lookup_gen;
  assign a_pick = {lookup_row, a_bank, lookup_low};
  assign a_start = a_cont ? {a_word, 3'b000} : a_pick;
  assign a_cand = a_cont ? {a_word, 3'b000} - 12'(a_base) : a_pick;
  assign read_req = a_valid ? (a_cont ? 2'b01 : 2'b11) : 2'b00;
  assign read_bank = a_bank;
  assign read_word = a_cont ? a_word : a_pick[11:3];

  // one-hot ring word selects are formed here so that stage R is a plain AND-OR
  assign a_ppos = lookup_pos + (a_cont ? 7'(a_base) : 7'd0);

  always_comb begin
    for (int k = 0; k < OWN_WORDS; k++) begin
      a_slot[k] = a_ppos[3 +: SLOT_BITS] + SLOT_BITS'(k);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OWN_WORDS; k++) begin
      for (int w = 0; w < RING_WORDS; w++) begin
        r_select[k][w] <= a_slot[k] == SLOT_BITS'(w);
      end
    end
    r_offset <= a_ppos[2:0];
  end

  always_ff @(posedge clk) begin
    r_index <= a_index;
    r_gen <= a_gen;
    r_cand <= a_cand;
    r_shift <= a_start[2:0];
    r_base <= a_cont ? a_base : 5'd0;
    r_pos <= lookup_pos[4:0];
    r_near <= lookup_near;
    r_word <= a_start[11:3];
  end

  // stage R: own bytes from the lookahead ring
  always_comb begin
    own_words = '0;
    for (int k = 0; k < OWN_WORDS; k++) begin
      for (int w = 0; w < RING_WORDS; w++) begin
        if (r_select[k][w]) begin
          own_words[64*k +: 64] = own_words[64*k +: 64] | ring[64*w +: 64];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    c_index <= r_index;
    c_gen <= r_gen;
    c_cand <= r_cand;
    c_shift <= r_shift;
    c_base <= r_base;
    c_pos <= r_pos;
    c_near <= r_near;
    c_word <= r_word;
    c_words <= own_words[OWN_KEPT_BITS-1:0];
    c_offset <= r_offset;
  end

  // stage C: byte compare
  // The own bytes are moved to the candidate's place in its two words, so the history data needs no shifter.
  // Bytes below the candidate meet the seven zero bytes put in front and are never counted.
  // A counted byte lies at most W + 6 bytes into the own words, so their last byte is never reached and is not kept.
  assign c_skew = 4'(c_offset) + 4'd7 - 4'(c_shift);
  assign c_own = 128'({c_words, 56'd0} >> {c_skew, 3'b000});
  // Only a position in the last 32 bytes of the block can have W bytes or fewer left, and any larger
  // count gives the same window, so the count is formed from the low bits alone.
  assign cap = c_near ? 12'd27 - 12'(c_pos) : 12'd28;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      equal_word[j] = read_data[8*j +: 8] == c_own[8*j +: 8];
    end
    equal = W'(equal_word >> c_shift);
  end

  // A window can continue only when it matches to its end, which is known here apart from the compare itself.
  // The continuation's base and word are then fixed, so the queue is written without the length count.
  always_comb begin
    for (int j = 0; j < W; j++) begin
      span_mask[j] = 5'(j) < 5'(W) - 5'(c_shift) - c_base;
    end
  end

  always_ff @(posedge clk) begin
    d_span_mask <= span_mask;
    d_can_more <= CONTINUES && c_shift != 3'd0 && 12'(W) - 12'(c_shift) < cap;
    d_more_base <= 5'(W) - 5'(c_shift);
    d_more_word <= c_word + 9'd2;
  end

  always_ff @(posedge clk) begin
    d_index <= c_index;
    d_gen <= c_gen;
    d_cand <= c_cand;
    d_span <= CONTINUES ? 5'(W) - 5'(c_shift) - c_base : 5'(W);
    d_base <= c_base;
    d_cap <= (cap > 12'(W)) ? LEN_BITS'(W + 1) : cap[LEN_BITS-1:0];
    d_equal <= equal;
  end

  // stage D: match length of this window
  assign next_index = d_index;
  assign run = leading_ones(d_equal);
  assign count = run < d_span ? run : d_span;
  assign total = 6'(d_base) + 6'(count);
  assign capped = (total < 6'(d_cap)) ? total[LEN_BITS-1:0] : d_cap;
  assign more = CONTINUES && d_can_more && &(d_equal | ~d_span_mask);
  assign queue_push = d_valid && more;

  always_ff @(posedge clk) begin
    result_index <= d_index;
    result_gen <= d_gen;
    result_len <= capped;
    result_cand <= d_cand;
  end

endmodule
