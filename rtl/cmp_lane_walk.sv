module cmp_lane_walk #(
  parameter int W = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  depth_m1,
  input  logic        scan_en,

  input  logic        h4_valid,
  input  logic [11:0] h4_pos,
  input  logic [15:0] h4_entry0,
  input  logic [15:0] h4_entry1,
  input  logic        h4_walk0,
  input  logic        h4_walk1,
  input  logic [4:0]  h4_slot0,
  input  logic [4:0]  h4_slot1,
  input  logic [3:0]  h4_check0,
  input  logic [3:0]  h4_check1,
  input  logic        h4_found0,
  input  logic        h4_found1,
  input  logic        h4_compare0,
  input  logic        h4_compare1,

  output logic [31:0] free_slots,
  output logic        any_used,
  output logic        any_live,
  output logic        floor_valid,
  output logic [11:0] floor_pos,

  input  logic [7:0]  reserve_next,
  input  logic [1:0]  cont_hold,
  input  logic [2:0]  cont_bank [2],
  input  logic [1:0]  cont_valid_next,
  input  logic [2:0]  cont_bank_next [2],
  output logic [1:0]  issue_new,
  output logic [1:0]  issue_cont,
  output logic [11:0] issue_select [2],
  output logic [2:0]  issue_bank [2],

  input  logic [11:0] lookup_select [2],
  output logic [6:0]  lookup_pos [2],
  output logic [1:0]  lookup_near,
  output logic [5:0]  lookup_row [2],
  output logic [2:0]  lookup_low [2],
  output logic [1:0]  lookup_gen,

  input  logic [1:0]  result_valid,
  input  logic [1:0]  result_gen,
  input  logic [4:0]  result_index [2],
  input  logic [4:0]  next_index [2],
  input  logic [$clog2(W + 1) - 1:0] result_len [2],
  input  logic [11:0] result_cand [2],

  output logic [1:0]  q1_valid,
  output logic [1:0]  q1_wait,
  output logic [11:0] q1_ptr [2],
  output logic [4:0]  q1_tag [2],
  input  logic [1:0]  q1_refused,

  input  logic [1:0]  reply_valid,
  input  logic [15:0] reply_entry [2],
  input  logic [4:0]  reply_tag [2],

  output logic        head_live,
  output logic [11:0] head_pos,
  output logic        head_done,
  output logic [$clog2(W + 1) - 1:0] head_len,
  output logic [11:0] head_cand,
  input  logic        head_retire,
  input  logic [12:0] kill_below,
  input  logic        keep_early
);

  localparam int LEN_BITS = $clog2(W + 1);

  // at W = 8 a compare never continues
  localparam bit CONTINUES = W > 9;

  function automatic logic [31:0] first32(input logic [31:0] v);
    logic [31:0] r;
    logic        seen;
    seen = 1'b0;
    for (int i = 0; i < 32; i++) begin
      r[i] = v[i] && !seen;
      seen = seen || v[i];
    end
    return r;
  endfunction

  function automatic logic [31:0] decode32(input logic [4:0] index);
    return 32'(1) << index;
  endfunction

  // index as a 1-of-4 and a 1-of-8 select, which the stage A lookups combine with one gate
  function automatic logic [11:0] predecode32(input logic [4:0] index);
    return {4'(1) << index[4:3], 8'(1) << index[2:0]};
  endfunction

  function automatic logic [4:0] encode32(input logic [31:0] v);
    logic [4:0] r;
    r = '0;
    for (int i = 0; i < 32; i++) begin
      if (v[i]) begin
        r = r | 5'(i);
      end
    end
    return r;
  endfunction

  // first set bit at or above the rotation, else the first set bit
  function automatic logic [3:0] first8(input logic [7:0] v, input logic [7:0] upper);
    logic [7:0] high;
    logic [3:0] r;
    high = v & upper;
    r = 4'b1000;
    for (int i = 7; i >= 0; i--) begin
      if (v[i]) begin
        r = {1'b0, 3'(i)};
      end
    end
    if (|high) begin
      for (int i = 7; i >= 0; i--) begin
        if (high[i]) begin
          r = {1'b0, 3'(i)};
        end
      end
    end
    return r;
  endfunction

  function automatic logic better(input logic [LEN_BITS-1:0] len_a, input logic [11:0] cand_a, input logic [LEN_BITS-1:0] len_b, input logic [11:0] cand_b);
    return len_a > len_b || (len_a == len_b && cand_a > cand_b);
  endfunction

  logic [31:0] used;
  logic [31:0] live;
  logic [31:0] alloc0;
  logic [31:0] alloc1;
  logic [31:0] cmp_pend;
  logic [31:0] want_read;
  logic [31:0] read_busy;
  logic [31:0] ended;
  logic [31:0] stale_read;
  logic [31:0] gen;
  logic [11:0] pos [32];
  logic [31:0] near;
  logic [3:0]  check [32];
  logic [11:0] cand [32];
  logic [2:0]  remaining [32];
  logic [1:0]  inflight [32];
  logic [LEN_BITS-1:0] best_len [32];
  logic [11:0] best_cand [32];

  logic [4:0]  sel_ptr;
  logic [4:0]  early_index;
  logic [4:0]  keep_index;
  logic [4:0]  sel_next;
  logic [31:0] older;
  logic [31:0] older_next;
  logic [2:0]  rotate;
  logic [31:0] done;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      done[i] = !cmp_pend[i] && inflight[i] == 2'd0 && (ended[i] || (!want_read[i] && !read_busy[i]));
    end
  end

  // age order
  // Slots are taken in any order, so the age of every pair of entries is kept. For j below i, age[i][j] is set
  // when entry j is the older one. Of two entries written together the one of the even position is older.
  logic [31:0] age [32];
  logic [31:0] fresh;
  logic [31:0] younger;
  logic [31:0] oldest;
  logic [31:0] head_hot;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      fresh[i] = alloc0[i] || alloc1[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < 32; i++) begin
      for (int j = 0; j < i; j++) begin
        if (fresh[i]) begin
          age[i][j] <= !fresh[j] || alloc0[j];
        end else if (fresh[j]) begin
          age[i][j] <= 1'b0;
        end
      end
    end
  end

  // oldest live entry, one cycle late, and a rotation from it that orders the picks below
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      younger[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        younger[i] = younger[i] || (live[j] && age[i][j]);
      end
      for (int j = i + 1; j < 32; j++) begin
        younger[i] = younger[i] || (live[j] && !age[j][i]);
      end
      oldest[i] = live[i] && !younger[i];
    end
    sel_next = encode32(oldest);
    older_next[0] = oldest[0];
    for (int i = 1; i < 32; i++) begin
      older_next[i] = older_next[i - 1] || oldest[i];
    end
    head_hot = oldest;
    head_hot[0] = oldest[0] || !(|live);
  end

  logic        head_live_next;
  logic        head_done_next;
  logic [11:0] head_pos_next;
  logic [LEN_BITS-1:0] head_len_next;
  logic [11:0] head_cand_next;

  always_comb begin
    head_live_next = |(head_hot & live);
    head_done_next = |(head_hot & done);
    head_pos_next = '0;
    head_len_next = '0;
    head_cand_next = '0;
    for (int i = 0; i < 32; i++) begin
      if (head_hot[i]) begin
        head_pos_next = head_pos_next | pos[i];
        head_len_next = head_len_next | best_len[i];
        head_cand_next = head_cand_next | best_cand[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_ptr <= '0;
      older <= '1;
      rotate <= '0;
      floor_valid <= 1'b0;
      head_live <= 1'b0;
    end else begin
      floor_valid <= |live;
      if (|live) begin
        sel_ptr <= sel_next;
        older <= older_next;
      end
      rotate <= rotate + 3'd1;
      head_live <= head_live_next;
    end
  end

  // a done entry keeps its length, so a snapshot one cycle old decides a match correctly
  always_ff @(posedge clk) begin
    early_index <= sel_ptr;
    keep_index <= early_index;
    head_pos <= head_pos_next;
    head_done <= head_done_next;
    head_len <= head_len_next;
    head_cand <= head_cand_next;
  end

  // the snapshot also bounds every live entry for the lookahead ring
  assign floor_pos = head_pos;

  // compare issue: a ready entry of each bank, from the oldest entry's slot upwards, picked a cycle before it issues
  logic [31:0] ready;
  logic [31:0] bank_ready [8];
  logic [7:0]  bank_have;
  logic [11:0] bank_select [8];
  logic [31:0] bank_hot [8];
  logic [7:0]  bank_have_q;
  logic [11:0] bank_select_q [8];
  logic [7:0]  bank_ok;
  logic [31:0] bank_last [8];
  logic [1:0]  last_new;
  logic [11:0] last_select [2];
  logic [4:0]  last_index [2];
  logic [1:0]  cont_go;
  logic [7:0]  busy_banks;
  logic [7:0]  pair_ok;
  logic [3:0]  pick0;
  logic [3:0]  pick1;
  logic [7:0]  upper0;
  logic [7:0]  upper1;

  assign ready = live & cmp_pend;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 32; i++) begin
        bank_ready[b][i] = ready[i] && cand[i][5:3] == 3'(b);
      end
      bank_have[b] = |bank_ready[b];
      bank_hot[b] = |(bank_ready[b] & older) ? first32(bank_ready[b] & older) : first32(bank_ready[b]);
      for (int k = 0; k < 4; k++) begin
        bank_select[b][8 + k] = |bank_hot[b][8 * k +: 8];
      end
      for (int j = 0; j < 8; j++) begin
        bank_select[b][j] = bank_hot[b][j] || bank_hot[b][8 + j] || bank_hot[b][16 + j] || bank_hot[b][24 + j];
      end
    end
  end

  // an entry written this cycle becomes the candidate of its bank at once when the bank has none
  logic [7:0]  fresh_have;
  logic [4:0]  fresh_index [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fresh_have[b] = 1'b0;
      fresh_index[b] = h4_slot1;
      if (h4_valid && h4_walk1 && h4_found1 && h4_compare1 && h4_entry1[5:3] == 3'(b)) begin
        fresh_have[b] = 1'b1;
      end
      if (h4_valid && h4_walk0 && h4_found0 && h4_compare0 && h4_entry0[5:3] == 3'(b)) begin
        fresh_have[b] = 1'b1;
        fresh_index[b] = h4_slot0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_have_q <= '0;
      last_new <= '0;
    end else begin
      bank_have_q <= bank_have | fresh_have;
      last_new <= issue_new;
    end
  end

  always_ff @(posedge clk) begin
    last_select[0] <= issue_select[0];
    last_select[1] <= issue_select[1];
    for (int b = 0; b < 8; b++) begin
      bank_select_q[b] <= bank_have[b] ? bank_select[b] : predecode32(fresh_index[b]);
    end
  end

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      last_index[u] = '0;
      for (int k = 0; k < 4; k++) begin
        if (last_select[u][8 + k]) begin
          last_index[u][4:3] = last_index[u][4:3] | 2'(k);
        end
      end
      for (int j = 0; j < 8; j++) begin
        if (last_select[u][j]) begin
          last_index[u][2:0] = last_index[u][2:0] | 3'(j);
        end
      end
    end
  end

  // a candidate picked last cycle or no longer waiting is dropped
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 32; i++) begin
        bank_last[b][i] = bank_select_q[b][8 + i / 8] && bank_select_q[b][i % 8];
      end
      bank_ok[b] = bank_have_q[b] && |(bank_last[b] & ready);
      for (int u = 0; u < 2; u++) begin
        if (last_new[u] && |(last_select[u][11:8] & bank_select_q[b][11:8]) && |(last_select[u][7:0] & bank_select_q[b][7:0])) begin
          bank_ok[b] = 1'b0;
        end
      end
    end
  end

  // The banks that other reads will take are known a cycle ahead and come from a register.
  // The extension's are exact, the narrow requests' are a forecast that only sets their priority.
  logic [7:0]  reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserve_next;
    end
  end

  // waiting continuations go first and read one word each, a unit whose continuation cannot go takes a new compare
  // The decision is made a cycle ahead from the queue heads that the compare units will show.
  logic [1:0]  cont_go_next;

  always_comb begin
    cont_go_next[0] = CONTINUES && cont_valid_next[0] && !reserve_next[cont_bank_next[0]];
    cont_go_next[1] = CONTINUES && cont_valid_next[1] && !reserve_next[cont_bank_next[1]] && !(cont_go_next[0] && cont_bank_next[0] == cont_bank_next[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cont_go <= '0;
    end else begin
      cont_go <= cont_go_next;
    end
  end

  always_comb begin
    busy_banks = reserved;
    if (cont_go[0]) begin
      busy_banks[cont_bank[0]] = 1'b1;
    end
    if (cont_go[1]) begin
      busy_banks[cont_bank[1]] = 1'b1;
    end
    for (int b = 0; b < 8; b++) begin
      pair_ok[b] = bank_ok[b] && !busy_banks[b] && !busy_banks[(b + 1) % 8];
      upper0[b] = 3'(b) >= rotate;
      upper1[b] = 3'(b) >= rotate + 3'd4;
    end
  end

  // A new compare reads banks b and b + 1, so the second unit keeps clear of b - 1 to b + 1.
  // Its choice is formed for every choice of the first unit, to keep the two picks side by side.
  logic [3:0]  pick1_for [9];
  logic [7:0]  near_for [9];

  always_comb begin
    pick0 = (CONTINUES && (cont_hold[0] || cont_go[0])) ? 4'b1000 : first8(pair_ok, upper0);
    for (int c = 0; c < 9; c++) begin
      near_for[c] = '0;
      if (c < 8) begin
        near_for[c][c] = 1'b1;
        near_for[c][(c + 1) % 8] = 1'b1;
        near_for[c][(c + 7) % 8] = 1'b1;
      end
      pick1_for[c] = first8(pair_ok & ~near_for[c], upper1);
    end
    pick1 = (CONTINUES && (cont_hold[1] || cont_go[1])) ? 4'b1000 : pick1_for[pick0[3] ? 8 : 32'(pick0[2:0])];
  end

  assign issue_cont = cont_go;
  assign issue_new = {!pick1[3], !pick0[3]};
  assign issue_select[0] = bank_select_q[pick0[2:0]];
  assign issue_select[1] = bank_select_q[pick1[2:0]];
  assign issue_bank[0] = pick0[2:0];
  assign issue_bank[1] = pick1[2:0];

  // stage A lookups
  // The candidate and the generation of a new compare are read here, a cycle after the issue, because a
  // picked entry cannot change either before its compare has left stage A. Its bank comes with the issue.
  logic [31:0] lookup_hot [2];

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int i = 0; i < 32; i++) begin
        lookup_hot[u][i] = lookup_select[u][8 + i / 8] && lookup_select[u][i % 8];
      end
      lookup_pos[u] = '0;
      lookup_row[u] = '0;
      lookup_low[u] = '0;
      for (int i = 0; i < 32; i++) begin
        if (lookup_hot[u][i]) begin
          lookup_pos[u] = lookup_pos[u] | pos[i][6:0];
          lookup_row[u] = lookup_row[u] | cand[i][11:6];
          lookup_low[u] = lookup_low[u] | cand[i][2:0];
        end
      end
      lookup_gen[u] = |(lookup_hot[u] & gen);
      lookup_near[u] = |(lookup_hot[u] & near);
    end
  end

  // chain read issue, port 0 for even entries and port 1 for odd ones, from the oldest entry's slot upwards
  // A read overlaps the candidate's compare. A reply that comes back before that compare is picked waits,
  // or is read again when no place is free.
  logic [31:0] in_q1;
  logic [1:0]  refused_q;
  logic [4:0]  refused_tag [2];
  logic [31:0] eligible;
  logic [31:0] port_mask [2];
  logic [31:0] elig_old [2];
  logic [31:0] elig_new [2];
  logic [4:0]  read_pick_index [2];
  logic [31:0] read_hot [2];
  logic [11:0] read_ptr [2];
  logic [1:0]  read_go;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      in_q1[i] = (q1_valid[0] && q1_tag[0] == 5'(i)) || (q1_valid[1] && q1_tag[1] == 5'(i));
      eligible[i] = live[i] && want_read[i] && !read_busy[i] && !stale_read[i] && !ended[i] && !in_q1[i] && 3'(inflight[i]) + 3'(cmp_pend[i]) < 3'd3;
      port_mask[0][i] = i % 2 == 0;
      port_mask[1][i] = i % 2 == 1;
    end
    for (int k = 0; k < 2; k++) begin
      elig_old[k] = eligible & port_mask[k] & older;
      elig_new[k] = eligible & port_mask[k] & ~older;
      read_hot[k] = |elig_old[k] ? first32(elig_old[k]) : first32(elig_new[k]);
      read_pick_index[k] = encode32(read_hot[k]);
      read_go[k] = |(eligible & port_mask[k]);
      read_ptr[k] = read_go[k] ? '0 : cand[0];
      for (int i = 0; i < 32; i++) begin
        if (read_hot[k][i]) begin
          read_ptr[k] = read_ptr[k] | cand[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q1_valid <= '0;
    end else begin
      q1_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    q1_tag[0] <= read_pick_index[0];
    q1_tag[1] <= read_pick_index[1];
    q1_ptr[0] <= read_ptr[0];
    q1_ptr[1] <= read_ptr[1];
    refused_tag[0] <= q1_tag[0];
    refused_tag[1] <= q1_tag[1];
  end

  // a read refused for want of a credit is taken back in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q <= '0;
    end else begin
      refused_q <= q1_refused;
    end
  end


  // a local reply would return before the pending compare is picked, so a local read waits for it
  assign q1_wait[0] = |(decode32(q1_tag[0]) & cmp_pend);
  assign q1_wait[1] = |(decode32(q1_tag[1]) & cmp_pend);

  // entry updates
  // A reply comes back on the port that its read left by, which is the one of its entry's parity.
  // A position without a candidate to compare or follow takes no entry, and its reserved slot stays free.
  // Literal and covered entries leave out of order, only a match needs the oldest position.
  // A slot is freed only when no pick made in this cycle or the last one can still land on it.
  logic [31:0] compare_pick;
  logic [31:0] read_sent;
  logic [31:0] read_undo;
  logic [31:0] got;
  logic [31:0] kept;
  logic [31:0] reply_hit;
  logic [31:0] reply_early;
  logic [31:0] reply_step;
  logic [31:0] reply_stale;
  logic [11:0] reply_in [32];
  logic [31:0] step_ok;
  logic [31:0] step_match;
  logic [31:0] full_match;
  logic [1:0]  finished [32];
  logic [31:0] take_best [2];
  logic [31:0] retire_hit;
  logic [31:0] settling;
  logic [31:0] release_slot;
  logic [31:0] quiet_kill;
  logic [31:0] free_soon;
  logic        same_entry;
  logic        take1;
  logic [1:0]  beats;
  logic [1:0]  take_any;
  logic [LEN_BITS-1:0] ahead_len [2];
  logic [11:0] ahead_cand [2];
  logic [LEN_BITS-1:0] seen_len [2];
  logic [11:0] seen_cand [2];

  // a reply that arrives before its entry's compare is picked waits here instead of being read again
  // The pointer and check tests of a waiting reply are kept from its arrival, since its entry's candidate
  // cannot change while it waits. Its release is decided a cycle ahead, from the compare picked two cycles back, which
  // clears the entry's wait at the next edge.
  logic [1:0]  early_valid;
  logic [4:0]  early_tag [2];
  logic [11:0] early_entry [2];
  logic [1:0]  early_less;
  logic [1:0]  early_match;
  logic [1:0]  early_wait;
  logic [1:0]  early_store;
  logic        early_slot [2];
  logic        replay_valid;
  logic        replay_slot;
  logic [4:0]  replay_tag;
  logic [11:0] replay_entry;
  logic        replay_less;
  logic        replay_match;
  logic [1:0]  early_free;
  logic [1:0]  early_go;
  logic [1:0]  early_go_next;
  logic [1:0]  store_go;
  logic [1:0]  wait_over;

  // pointer and check tests of a reply, made at its port against the entry of its tag
  logic [11:0] port_cand [2];
  logic [3:0]  port_check [2];
  logic [1:0]  port_less;
  logic [1:0]  port_match;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      port_cand[k] = '0;
      port_check[k] = '0;
      for (int i = k; i < 32; i += 2) begin
        if (reply_tag[k][4:1] == 4'(i / 2)) begin
          port_cand[k] = port_cand[k] | cand[i];
          port_check[k] = port_check[k] | check[i];
        end
      end
      port_less[k] = reply_entry[k][11:0] < port_cand[k];
      port_match[k] = reply_entry[k][15:12] == port_check[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      early_wait[k] = reply_valid[k] && |(decode32(reply_tag[k]) & ~stale_read & live & ~ended & cmp_pend);
    end
    replay_valid = 1'b0;
    replay_slot = 1'b0;
    for (int e = 1; e >= 0; e--) begin
      if (early_valid[e] && early_go[e]) begin
        replay_valid = 1'b1;
        replay_slot = 1'(e);
      end
    end
    replay_tag = early_tag[replay_slot];
    replay_entry = early_entry[replay_slot];
    replay_less = early_less[replay_slot];
    replay_match = early_match[replay_slot];
    early_free[0] = !early_valid[0] || (replay_valid && replay_slot == 1'b0);
    early_free[1] = !early_valid[1] || (replay_valid && replay_slot == 1'b1);
    early_store[0] = early_wait[0] && (early_free[0] || early_free[1]);
    early_slot[0] = !early_free[0];
    early_store[1] = early_wait[1] && (early_store[0] ? (early_free[0] && early_free[1]) : (early_free[0] || early_free[1]));
    early_slot[1] = early_store[0] ? !early_slot[0] : !early_free[0];
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      store_go[k] = (last_new[0] && last_index[0] == reply_tag[k]) || (last_new[1] && last_index[1] == reply_tag[k]);
    end
    for (int e = 0; e < 2; e++) begin
      wait_over[e] = !(|(decode32(early_tag[e]) & cmp_pend & live)) || (last_new[0] && last_index[0] == early_tag[e]) || (last_new[1] && last_index[1] == early_tag[e]);
      early_go_next[e] = wait_over[e];
      for (int k = 0; k < 2; k++) begin
        if (early_store[k] && early_slot[k] == 1'(e)) begin
          early_go_next[e] = store_go[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= '0;
    end else begin
      if (replay_valid) begin
        early_valid[replay_slot] <= 1'b0;
      end
      for (int k = 0; k < 2; k++) begin
        if (early_store[k]) begin
          early_valid[early_slot[k]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    early_go <= early_go_next;
  end

  // each waiting place is written through its own clock gate
  for (genvar e = 0; e < 2; e++) begin : g_early
    logic        store_here;
    logic        store_port;
    logic        early_clk;
    logic [4:0]  tag_q;
    logic [11:0] entry_q;
    logic        less_q;
    logic        match_q;

    assign store_here = (early_store[0] && early_slot[0] == 1'(e)) || (early_store[1] && early_slot[1] == 1'(e));
    assign store_port = early_store[1] && early_slot[1] == 1'(e);

    cmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_here),
      .scan_en   (scan_en),
      .gated_clk (early_clk)
    );

    always_ff @(posedge early_clk) begin
      tag_q <= reply_tag[store_port];
      entry_q <= reply_entry[store_port][11:0];
      less_q <= port_less[store_port];
      match_q <= port_match[store_port];
    end

    assign early_tag[e] = tag_q;
    assign early_entry[e] = entry_q;
    assign early_less[e] = less_q;
    assign early_match[e] = match_q;
  end

  // a result for an earlier occupant of the slot carries the other generation and is dropped
  logic [1:0]  result_live;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      result_live[u] = result_valid[u] && result_gen[u] == |(decode32(result_index[u]) & gen);
    end
  end

  // both units finishing one entry: the three-way choice is made from parallel compares
  // Each result is weighed once against the best of its own entry. That best is read a cycle ahead with the
  // index of the compare's last stage, and a best written in that cycle is passed on.
  always_comb begin
    same_entry = &result_live && result_index[0] == result_index[1];
    take1 = better(result_len[1], result_cand[1], result_len[0], result_cand[0]);
    for (int u = 0; u < 2; u++) begin
      beats[u] = better(result_len[u], result_cand[u], seen_len[u], seen_cand[u]);
    end
    take_any[1] = result_live[1] && beats[1] && (!same_entry || take1 || !beats[0]);
    take_any[0] = result_live[0] && beats[0] && !(same_entry && take_any[1]);
  end

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      ahead_len[u] = '0;
      ahead_cand[u] = '0;
      for (int i = 0; i < 32; i++) begin
        if (next_index[u] == 5'(i)) begin
          ahead_len[u] = ahead_len[u] | best_len[i];
          ahead_cand[u] = ahead_cand[u] | best_cand[i];
        end
      end
      for (int v = 0; v < 2; v++) begin
        if (take_any[v] && result_index[v] == next_index[u]) begin
          ahead_len[u] = result_len[v];
          ahead_cand[u] = result_cand[v];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      seen_len[u] <= ahead_len[u];
      seen_cand[u] <= ahead_cand[u];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      alloc0[i] = h4_valid && h4_walk0 && h4_slot0 == 5'(i) && h4_found0 && (h4_compare0 || depth_m1 != 3'd0);
      alloc1[i] = h4_valid && h4_walk1 && h4_slot1 == 5'(i) && h4_found1 && (h4_compare1 || depth_m1 != 3'd0);
      compare_pick[i] = (last_new[0] && last_select[0][8 + i / 8] && last_select[0][i % 8]) || (last_new[1] && last_select[1][8 + i / 8] && last_select[1][i % 8]);
      read_sent[i] = in_q1[i];
      read_undo[i] = (refused_q[0] && refused_tag[0] == 5'(i)) || (refused_q[1] && refused_tag[1] == 5'(i));
      got[i] = 1'b0;
      kept[i] = 1'b0;
      reply_in[i] = '0;
      step_ok[i] = 1'b0;
      step_match[i] = 1'b0;
      if (reply_valid[i % 2] && reply_tag[i % 2] == 5'(i)) begin
        got[i] = 1'b1;
        kept[i] = early_store[i % 2];
        reply_in[i] = reply_entry[i % 2][11:0];
        step_ok[i] = port_less[i % 2];
        step_match[i] = port_match[i % 2];
      end
      if (replay_valid && replay_tag == 5'(i)) begin
        got[i] = 1'b1;
        reply_in[i] = replay_entry;
        step_ok[i] = replay_less;
        step_match[i] = replay_match;
      end
      reply_stale[i] = got[i] && stale_read[i];
      reply_early[i] = got[i] && !stale_read[i] && live[i] && !ended[i] && cmp_pend[i];
      reply_hit[i] = got[i] && !stale_read[i] && !reply_early[i];
      reply_step[i] = reply_hit[i] && live[i] && !ended[i];
      full_match[i] = 1'b0;
      finished[i] = '0;
      for (int u = 0; u < 2; u++) begin
        if (result_live[u] && result_index[u] == 5'(i)) begin
          finished[i] = finished[i] + 2'd1;
          if (result_len[u] == LEN_BITS'(W)) begin
            full_match[i] = 1'b1;
          end
        end
      end
      take_best[1][i] = take_any[1] && result_index[1] == 5'(i);
      take_best[0][i] = take_any[0] && result_index[0] == 5'(i);
      retire_hit[i] = (13'(pos[i]) < kill_below && !(keep_early && keep_index == 5'(i))) || (done[i] && best_len[i] < LEN_BITS'(4)) || (head_retire && sel_ptr == 5'(i));
      settling[i] = compare_pick[i] || in_q1[i];
      release_slot[i] = used[i] && !live[i] && !settling[i];
      quiet_kill[i] = live[i] && retire_hit[i] && !cmp_pend[i] && !settling[i] && !eligible[i];
      free_soon[i] = !used[i] || (!settling[i] && (!live[i] || retire_hit[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      live <= '0;
      cmp_pend <= '0;
      want_read <= '0;
      read_busy <= '0;
      ended <= '0;
      stale_read <= '0;
      gen <= '0;
      for (int i = 0; i < 32; i++) begin
        inflight[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (alloc0[i] || alloc1[i]) begin
          used[i] <= 1'b1;
          live[i] <= 1'b1;
          cmp_pend[i] <= alloc0[i] ? h4_found0 && h4_compare0 : h4_found1 && h4_compare1;
          want_read[i] <= (alloc0[i] ? h4_found0 : h4_found1) && depth_m1 != 3'd0;
          read_busy[i] <= 1'b0;
          stale_read[i] <= (read_busy[i] || stale_read[i]) && !got[i];
          ended[i] <= alloc0[i] ? !h4_found0 : !h4_found1;
          gen[i] <= !gen[i];
          inflight[i] <= '0;
        end else begin
          if (compare_pick[i]) begin
            cmp_pend[i] <= 1'b0;
          end
          if (read_sent[i]) begin
            want_read[i] <= 1'b0;
            read_busy[i] <= 1'b1;
          end
          if (read_undo[i]) begin
            want_read[i] <= 1'b1;
            read_busy[i] <= 1'b0;
          end
          if (reply_stale[i]) begin
            stale_read[i] <= 1'b0;
          end
          if (reply_early[i] && !kept[i]) begin
            read_busy[i] <= 1'b0;
            want_read[i] <= 1'b1;
          end
          if (reply_hit[i]) begin
            read_busy[i] <= 1'b0;
          end
          if (reply_step[i]) begin
            if (step_ok[i]) begin
              cmp_pend[i] <= step_match[i];
              want_read[i] <= remaining[i] != 3'd1;
            end else begin
              ended[i] <= 1'b1;
            end
          end
          if (full_match[i]) begin
            ended[i] <= 1'b1;
            cmp_pend[i] <= 1'b0;
            want_read[i] <= 1'b0;
          end
          inflight[i] <= inflight[i] + 2'(compare_pick[i]) - finished[i];
          if (retire_hit[i]) begin
            live[i] <= 1'b0;
          end
          if (release_slot[i] || quiet_kill[i]) begin
            used[i] <= 1'b0;
          end
        end
      end
    end
  end

  // per-entry fields on their own clock gates: written at allocation, at a chain step and at a better result
  logic [31:0] step_write;
  logic [31:0] best_write;
  logic [31:0] alloc_clk;
  logic [31:0] step_clk;
  logic [31:0] best_clk;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      step_write[i] = fresh[i] || (reply_step[i] && step_ok[i]);
      best_write[i] = fresh[i] || take_best[0][i] || take_best[1][i];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_entry
    cmp_clock_gate u_alloc_gate (
      .clk       (clk),
      .enable    (fresh[i]),
      .scan_en   (scan_en),
      .gated_clk (alloc_clk[i])
    );

    cmp_clock_gate u_step_gate (
      .clk       (clk),
      .enable    (step_write[i]),
      .scan_en   (scan_en),
      .gated_clk (step_clk[i])
    );

    cmp_clock_gate u_best_gate (
      .clk       (clk),
      .enable    (best_write[i]),
      .scan_en   (scan_en),
      .gated_clk (best_clk[i])
    );

    logic [11:0] pos_q;
    logic        near_q;
    logic [3:0]  check_q;
    logic [11:0] cand_q;
    logic [2:0]  remaining_q;
    logic [LEN_BITS-1:0] best_len_q;
    logic [11:0] best_cand_q;

    // the pair position is even, so the odd position differs from it in bit 0 alone
    always_ff @(posedge alloc_clk[i]) begin
      pos_q <= {h4_pos[11:1], !alloc0[i]};
      near_q <= &h4_pos[11:5];
      check_q <= alloc0[i] ? h4_check0 : h4_check1;
    end

    always_ff @(posedge step_clk[i]) begin
      if (alloc0[i]) begin
        cand_q <= h4_entry0[11:0];
      end else if (alloc1[i]) begin
        cand_q <= h4_entry1[11:0];
      end else begin
        cand_q <= reply_in[i];
      end
      remaining_q <= fresh[i] ? depth_m1 : remaining_q - 3'd1;
    end

    always_ff @(posedge best_clk[i]) begin
      if (fresh[i]) begin
        best_len_q <= '0;
        best_cand_q <= '0;
      end else if (take_best[1][i]) begin
        best_len_q <= result_len[1];
        best_cand_q <= result_cand[1];
      end else begin
        best_len_q <= result_len[0];
        best_cand_q <= result_cand[0];
      end
    end

    assign pos[i] = pos_q;
    assign near[i] = near_q;
    assign check[i] = check_q;
    assign cand[i] = cand_q;
    assign remaining[i] = remaining_q;
    assign best_len[i] = best_len_q;
    assign best_cand[i] = best_cand_q;
  end

  // A slot reserved now is written four cycles later, so slots that are certain to drain count as free.
  // Compares in flight do not hold a slot because their results are checked against the generation.
  // A chain read in flight passes to the next occupant, which drops that reply before it reads itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= '1;
    end else begin
      free_slots <= free_soon;
    end
  end
  // the clock stays on until a chain read of a released slot has come back
  assign any_used = |used || |read_busy || |stale_read;
  assign any_live = |live;

  // Simulation only, with no load: the assertions below judge the lane once its reset has acted,
  // since a start from random or all-ones state can show rst_n high before the reset arrives.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a chain reply only answers an entry with a read out, so a late reply never reaches a new owner
  for (genvar k = 0; k < 2; k++) begin : g_reply_owner
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && reply_valid[k]) begin
        assert (read_busy[reply_tag[k]] || stale_read[reply_tag[k]])
        else $error("chain reply for walk entry %0d with no read out", reply_tag[k]);
      end
    end
  end

endmodule
