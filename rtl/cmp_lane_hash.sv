module cmp_lane_hash #(
  parameter int RING_WORDS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         active,
  input  logic         scan_en,

  output logic         fetch_req,
  output logic [8:0]   fetch_word,
  input  logic         fetch_gnt,
  input  logic [63:0]  narrow_data,

  input  logic         floor_valid,
  input  logic [11:0]  floor_pos,
  input  logic [31:0]  free_slots,
  input  logic         pending_full,
  input  logic         write_credit_ok,
  input  logic         h2_valid,
  input  logic [11:0]  h2_pos,
  input  logic         h3_valid,
  input  logic [11:0]  h3_pos,
  input  logic         h4_valid,
  input  logic [11:0]  h4_pos,
  input  logic         h5_valid,
  input  logic [11:0]  h5_pos,

  output logic [64*RING_WORDS-1:0] ring,

  output logic         h1_valid,
  output logic [11:0]  h1_pos,
  output logic [9:0]   h1_index0,
  output logic [9:0]   h1_index1,
  output logic [3:0]   h1_check0,
  output logic [3:0]   h1_check1,
  output logic         h1_insert0,
  output logic         h1_insert1,
  output logic         h1_walk0,
  output logic         h1_walk1,
  output logic [4:0]   h1_slot0,
  output logic [4:0]   h1_slot1,

  output logic         pairs_done
);

  function automatic logic [13:0] hash14(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3);
    logic [13:0] x1;
    logic [13:0] x2;
    logic [13:0] x3;
    x1 = {3'b0, b1, 3'b0};
    x2 = {b2, 6'b0};
    x3 = {b3[4:0], 6'b0, b3[7:5]};
    return {6'b0, b0} ^ x1 ^ x2 ^ x3;
  endfunction

  logic [12:0]  hash_pos;
  logic [9:0]   fetch_next;
  logic [9:0]   ring_have;
  logic         fetch1_valid;
  logic [8:0]   fetch1_word;
  logic         fetch2_valid;
  logic [8:0]   fetch2_word;
  localparam int SLOT_BITS = $clog2(RING_WORDS);

  logic [63:0]  ring_word [RING_WORDS];
  logic [31:0]  open_slots;
  logic [31:0]  first_hot;
  logic [4:0]   first_slot;
  logic [4:0]   last_slot;
  logic         two_open;
  logic [31:0]  taken [4];
  logic [31:0]  taken_any;

  logic [12:0]  floor_all;
  logic [9:0]   floor_word;
  logic [RING_WORDS-1:0] hash_slot;
  logic [127:0] hash_words;
  logic [39:0]  window;
  logic [39:0]  window_same;
  logic [39:0]  window_next;
  logic         window_fill;
  logic         window_ok;
  logic [13:0]  hash0;
  logic [13:0]  hash1;
  logic         in_range;
  logic         walk_range;
  logic         drop;
  logic [9:0]   need_word;
  logic [9:0]   need_after;
  logic         ring_ok;
  logic         table_ok;
  logic         credit_ok;
  logic         word_in_flight;
  logic         advance;

  for (genvar s = 0; s < RING_WORDS; s++) begin : g_ring
    assign ring[64*s +: 64] = ring_word[s];
  end

  // oldest position whose bytes may still be compared
  always_comb begin
    if (floor_valid) begin
      floor_all = {1'b0, floor_pos};
    end else if (h5_valid) begin
      floor_all = {1'b0, h5_pos};
    end else if (h4_valid) begin
      floor_all = {1'b0, h4_pos};
    end else if (h3_valid) begin
      floor_all = {1'b0, h3_pos};
    end else if (h2_valid) begin
      floor_all = {1'b0, h2_pos};
    end else if (h1_valid) begin
      floor_all = {1'b0, h1_pos};
    end else begin
      floor_all = hash_pos;
    end
  end

  assign floor_word = floor_all[12:3];

  // lookahead fetch, requested one cycle ahead so that the compare pick can keep clear of its bank
  logic        fetch_want;
  logic        fetch_want_next;
  logic [9:0]  fetch_after;

  assign fetch_after = fetch_next + 10'd1;
  assign fetch_want = !fetch_next[9] && fetch_next < floor_word + 10'(RING_WORDS);
  assign fetch_want_next = !fetch_after[9] && fetch_after < floor_word + 10'(RING_WORDS);
  assign fetch_word = fetch_next[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n || start || !active) begin
      fetch_req <= 1'b0;
    end else begin
      fetch_req <= fetch_gnt ? fetch_want_next : fetch_want;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_next <= '0;
      ring_have <= '0;
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
    end else begin
      if (fetch_gnt) begin
        fetch_next <= fetch_next + 10'd1;
      end
      fetch1_valid <= fetch_gnt;
      fetch2_valid <= fetch1_valid;
      if (fetch2_valid) begin
        ring_have <= {1'b0, fetch2_word} + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch1_word <= fetch_word;
    fetch2_word <= fetch1_word;
  end

  // each ring word is written through its own clock gate
  logic [RING_WORDS-1:0] ring_write;
  logic [RING_WORDS-1:0] ring_clk;

  for (genvar w = 0; w < RING_WORDS; w++) begin : g_ring_word
    logic [63:0] word_q;

    assign ring_write[w] = fetch2_valid && fetch2_word[SLOT_BITS-1:0] == SLOT_BITS'(w);

    cmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (ring_write[w]),
      .scan_en   (scan_en),
      .gated_clk (ring_clk[w])
    );

    always_ff @(posedge ring_clk[w]) begin
      word_q <= narrow_data;
    end

    assign ring_word[w] = word_q;
  end

  // The bytes of the pair are taken from the ring a cycle ahead, for this pair or the next one.
  // The ring word of the pair is kept one-hot and moves on with the pair.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      hash_slot <= RING_WORDS'(1);
    end else if (advance && hash_pos[2:1] == 2'd3) begin
      hash_slot <= {hash_slot[RING_WORDS-2:0], hash_slot[RING_WORDS-1]};
    end
  end

  always_comb begin
    hash_words = '0;
    for (int w = 0; w < RING_WORDS; w++) begin
      if (hash_slot[w]) begin
        hash_words = hash_words | {ring_word[(w + 1) % RING_WORDS], ring_word[w]};
      end
    end
  end

  assign window_same = 40'(hash_words >> {hash_pos[2:1], 4'b0000});
  assign window_next = 40'(hash_words >> {{1'b0, hash_pos[2:1]} + 3'd1, 4'b0000});
  // the last pair reads past the block, where only word 511 is needed
  assign window_fill = ring_have > ((hash_pos[11:3] == 9'd511) ? 10'd511 : {1'b0, hash_pos[11:3]} + 10'(hash_pos[2]));

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      window_ok <= 1'b0;
    end else begin
      window_ok <= advance || window_fill;
    end
  end

  always_ff @(posedge clk) begin
    window <= advance ? window_next : window_same;
  end

  // hash of the pair at hash_pos
  assign hash0 = hash14(window[7:0], window[15:8], window[23:16], window[31:24]);
  assign hash1 = hash14(window[15:8], window[23:16], window[31:24], window[39:32]);

  assign in_range = hash_pos < 13'd4092;
  assign walk_range = hash_pos < 13'd4084;
  assign drop = in_range && hash0[0] == hash1[0];

  // Bytes up to p + 16 must be in the ring before the pair may enter the walk table.
  // The test is registered for this pair and the next, since the ring only fills in the meantime.
  assign need_word = (hash_pos[12:3] + 10'd2 > 10'd511) ? 10'd511 : hash_pos[12:3] + 10'd2;
  assign need_after = (hash_pos[12:3] + {9'd0, hash_pos[2:1] == 2'd3} + 10'd2 > 10'd511) ? 10'd511 : hash_pos[12:3] + {9'd0, hash_pos[2:1] == 2'd3} + 10'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      ring_ok <= 1'b0;
    end else begin
      ring_ok <= advance ? ring_have > need_after : ring_have > need_word;
    end
  end

  // walk-table slots
  // A reserved slot is written four cycles later and shows as used in free_slots one cycle after that,
  // so it is held back for five cycles. The pair takes the lowest and the highest open slot.
  always_comb begin
    taken_any = '0;
    for (int s = 0; s < 4; s++) begin
      taken_any = taken_any | taken[s];
    end
    if (h1_valid && h1_walk0) begin
      taken_any[h1_slot0] = 1'b1;
    end
    if (h1_valid && h1_walk1) begin
      taken_any[h1_slot1] = 1'b1;
    end
    open_slots = free_slots & ~taken_any;
  end

  always_comb begin
    first_hot = '0;
    first_slot = '0;
    last_slot = '0;
    for (int i = 31; i >= 0; i--) begin
      if (open_slots[i]) begin
        first_hot = 32'(1) << i;
        first_slot = 5'(i);
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (open_slots[i]) begin
        last_slot = 5'(i);
      end
    end
    two_open = |(open_slots & ~first_hot);
  end

  always_ff @(posedge clk) begin
    taken[0] <= '0;
    if (h1_valid && h1_walk0) begin
      taken[0][h1_slot0] <= 1'b1;
    end
    if (h1_valid && h1_walk1) begin
      taken[0][h1_slot1] <= 1'b1;
    end
    for (int s = 1; s < 4; s++) begin
      taken[s] <= taken[s - 1];
    end
  end

  // The advance asks for two free slots whatever the pair rule decides, to keep the hash off its path.
  // The pair then reserves only the slots it needs.
  assign table_ok = !walk_range || two_open;
  // a word finishing four cycles from now may only find the pending register taken by the word before it
  assign word_in_flight = (h1_valid && h1_pos[2:1] == 2'd3) || (h2_valid && h2_pos[2:1] == 2'd3) || (h3_valid && h3_pos[2:1] == 2'd3) || (h4_valid && h4_pos[2:1] == 2'd3);
  assign credit_ok = hash_pos[2:1] != 2'd3 || (!pending_full && (!word_in_flight || write_credit_ok));
  assign advance = active && !hash_pos[12] && window_ok && ring_ok && table_ok && credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_pos <= 13'd4096;
      h1_valid <= 1'b0;
    end else begin
      if (start) begin
        hash_pos <= '0;
      end else if (advance) begin
        hash_pos <= hash_pos + 13'd2;
      end
      h1_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    h1_pos <= hash_pos[11:0];
    h1_index0 <= hash0[9:0];
    h1_index1 <= hash1[9:0];
    h1_check0 <= hash0[13:10];
    h1_check1 <= hash1[13:10];
    h1_insert0 <= in_range;
    h1_insert1 <= in_range && !drop;
    h1_walk0 <= walk_range;
    h1_walk1 <= walk_range && !drop;
    h1_slot0 <= first_slot;
    h1_slot1 <= last_slot;
  end

  assign pairs_done = active && hash_pos[12] && !h1_valid && !h2_valid && !h3_valid && !h4_valid;

endmodule
