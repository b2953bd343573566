module cmp_lane_select #(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         pairs_done,

  input  logic         any_live,
  input  logic         head_live,
  input  logic [11:0]  head_pos,
  input  logic         head_done,
  input  logic [$clog2(W + 1) - 1:0] head_len,
  input  logic [11:0]  head_cand,
  output logic         head_retire,
  output logic [12:0]  kill_below,
  output logic         keep_early,

  output logic [1:0]   ext_req,
  output logic [8:0]   ext_word,
  output logic [7:0]   ext_banks_after,
  input  logic [127:0] ext_data,

  output logic         seq_valid,
  input  logic         seq_ready,
  output logic [11:0]  seq_lit_start,
  output logic [12:0]  seq_lit_count,
  output logic         seq_has_match,
  output logic [11:0]  seq_offset,
  output logic [12:0]  seq_match_len
);

  localparam int LEN_BITS = $clog2(W + 1);

  function automatic logic [4:0] leading_ones(input logic [15:0] v);
    logic [4:0] r;
    r = 5'd16;
    for (int j = 15; j >= 0; j--) begin
      if (!v[j]) begin
        r = 5'(j);
      end
    end
    return r;
  endfunction

  typedef enum logic [1:0] {
    EXT_IDLE,
    EXT_ARM,
    EXT_RUN,
    EXT_HOLD
  } ext_state_t;

  logic [12:0] cover_end;
  logic        last_sent;
  logic [12:0] early_end;
  logic [12:0] lit_start;
  logic        seq_free;

  ext_state_t  ext_state;
  logic [11:0] ext_pos;
  logic [11:0] ext_cand;
  logic [11:0] ext_cap;
  logic [2:0]  ext_shift;
  logic [12:0] ext_len;
  logic [8:0]  ext_cword;
  logic [8:0]  ext_pword;
  logic        ext_cside;
  logic [12:0] ext_final;

  logic [1:0]  ext_kind;
  logic [1:0]  plan_req;
  logic [8:0]  plan_word;
  logic [1:0]  plan_kind;
  logic        fly1_valid;
  logic [1:0]  fly1_kind;
  logic        fly2_valid;
  logic [1:0]  fly2_kind;
  logic [63:0] own_held;
  logic [127:0] cand_held;

  // extension datapath
  logic [1:0]  next_req;
  logic [8:0]  next_word;
  logic [191:0] own_words;
  logic [127:0] own_window;
  logic [15:0] ext_equal;
  logic [15:0] ext_equal_q;
  logic        fly3_valid;
  logic        fly4_valid;
  logic [4:0]  ext_count;
  logic [4:0]  ext_count_q;
  logic [12:0] ext_total;

  // decision on the oldest live entry
  logic        head_covered;
  logic        head_match;
  logic        head_long;
  logic        ext_busy;
  logic [12:0] head_end;
  logic        finish;
  logic        ext_stop;
  logic [12:0] ext_result;

  assign seq_free = !seq_valid || seq_ready;
  assign ext_busy = ext_state != EXT_IDLE;

  assign head_covered = 13'(head_pos) < cover_end;
  assign head_match = head_live && !head_covered && !ext_busy && head_done && head_len >= LEN_BITS'(4) && seq_free;
  assign head_long = head_len == LEN_BITS'(W) && head_pos < 12'(4091 - W);
  assign head_end = 13'(head_pos) + 13'(head_len);
  assign head_retire = head_match;

  assign finish = pairs_done && !any_live && !ext_busy && !last_sent && seq_free;

  // The oldest uncovered entry matches at least its best length so far, so younger entries inside that span
  // can leave before it is done. Not while an extension runs, which may still cover that entry.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      early_end <= '0;
    end else if (head_live && !head_covered && !ext_busy && head_len >= LEN_BITS'(4)) begin
      early_end <= head_end;
    end else begin
      early_end <= '0;
    end
  end

  // kill bound for the walk table, which spares the entry that set the early bound
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      keep_early <= 1'b0;
      kill_below <= '0;
    end else begin
      keep_early <= early_end > cover_end;
      kill_below <= (early_end > cover_end) ? early_end : cover_end;
    end
  end

  // sequence register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      last_sent <= 1'b0;
      cover_end <= '0;
      lit_start <= '0;
    end else if (start) begin
      seq_valid <= 1'b0;
      last_sent <= 1'b0;
      cover_end <= '0;
      lit_start <= '0;
    end else begin
      if (seq_ready) begin
        seq_valid <= 1'b0;
      end
      if (head_match && !head_long) begin
        seq_valid <= 1'b1;
        cover_end <= head_end;
        lit_start <= head_end;
      end else if (head_match) begin
        cover_end <= head_end;
      end else if (ext_state == EXT_RUN && ext_stop) begin
        cover_end <= 13'(ext_pos) + ext_result;
      end else if (ext_state == EXT_RUN && fly4_valid) begin
        cover_end <= 13'(ext_pos) + ext_total;
      end
      if (ext_state == EXT_HOLD && seq_free) begin
        seq_valid <= 1'b1;
        lit_start <= 13'(ext_pos) + ext_final;
      end
      if (finish) begin
        seq_valid <= 1'b1;
        last_sent <= 1'b1;
      end
    end
  end

  logic        seq_load;
  logic        seq_clk;

  assign seq_load = (head_match && !head_long) || (ext_state == EXT_HOLD && seq_free) || finish;

  cmp_clock_gate u_seq_gate (
    .clk       (clk),
    .enable    (seq_load),
    .scan_en   (scan_en),
    .gated_clk (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    if (head_match && !head_long) begin
      seq_lit_start <= lit_start[11:0];
      seq_lit_count <= 13'(head_pos) - lit_start;
      seq_has_match <= 1'b1;
      seq_offset <= head_pos - head_cand;
      seq_match_len <= 13'(head_len);
    end else if (ext_state == EXT_HOLD && seq_free) begin
      seq_lit_start <= lit_start[11:0];
      seq_lit_count <= 13'(ext_pos) - lit_start;
      seq_has_match <= 1'b1;
      seq_offset <= ext_pos - ext_cand;
      seq_match_len <= ext_final;
    end else begin
      seq_lit_start <= lit_start[11:0];
      seq_lit_count <= 13'd4096 - lit_start;
      seq_has_match <= 1'b0;
    end
  end

  // held words of the extension, written through clock gates
  logic        own_clk;
  logic        cand_clk;

  cmp_clock_gate u_own_gate (
    .clk       (clk),
    .enable    (ext_state != EXT_IDLE && fly2_valid && (fly2_kind == 2'd0 || fly2_kind == 2'd2)),
    .scan_en   (scan_en),
    .gated_clk (own_clk)
  );

  cmp_clock_gate u_cand_gate (
    .clk       (clk),
    .enable    (ext_state != EXT_IDLE && fly2_valid && fly2_kind == 2'd1),
    .scan_en   (scan_en),
    .gated_clk (cand_clk)
  );

  always_ff @(posedge own_clk) begin
    own_held <= fly2_kind == 2'd2 ? ext_data[127:64] : ext_data[63:0];
  end

  always_ff @(posedge cand_clk) begin
    cand_held <= ext_data;
  end

  // the extension's match is taken while the extension is idle
  logic        idle_clk;

  cmp_clock_gate u_idle_gate (
    .clk       (clk),
    .enable    (ext_state == EXT_IDLE),
    .scan_en   (scan_en),
    .gated_clk (idle_clk)
  );

  always_ff @(posedge idle_clk) begin
    ext_pos <= head_pos;
    ext_cand <= head_cand;
    ext_cap <= 12'd4091 - head_pos;
    ext_shift <= head_pos[2:0] - head_cand[2:0];
  end

  // extension of a full-width match, 16 bytes of each side every two cycles
  // The candidate side is read as aligned word pairs from the last word boundary within its first W bytes,
  // which the compare has found equal. The own side runs one word ahead, so that a shifted 16-byte window can be formed.

  always_comb begin
    next_req = 2'b00;
    next_word = ext_cword;
    if (ext_state == EXT_ARM) begin
      next_req = 2'b01;
      next_word = ext_pword;
    end else if (ext_state == EXT_RUN && ext_cside) begin
      next_req = 2'b11;
      next_word = ext_cword;
    end else if (ext_state == EXT_RUN) begin
      next_req = 2'b11;
      next_word = ext_pword;
    end
  end

  // banks of the requests planned now, which the compare pick keeps clear of from a register
  always_comb begin
    ext_banks_after = '0;
    if (next_req[0]) begin
      ext_banks_after[next_word[2:0]] = 1'b1;
    end
    if (next_req[1]) begin
      ext_banks_after[next_word[2:0] + 3'd1] = 1'b1;
    end
  end

  assign own_words = {ext_data, own_held};
  assign own_window = 128'(own_words >> {ext_shift, 3'b000});

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      ext_equal[j] = own_window[8*j +: 8] == cand_held[8*j +: 8];
    end
  end

  assign ext_count = leading_ones(ext_equal_q);
  assign ext_total = ext_len + 13'(ext_count_q);
  assign ext_stop = fly4_valid && (ext_count_q != 5'd16 || ext_total >= 13'(ext_cap));
  assign ext_result = (ext_total < 13'(ext_cap)) ? ext_total : 13'(ext_cap);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      ext_state <= EXT_IDLE;
      ext_req <= '0;
      plan_req <= '0;
      fly1_valid <= 1'b0;
      fly2_valid <= 1'b0;
      fly3_valid <= 1'b0;
      fly4_valid <= 1'b0;
    end else begin
      fly1_valid <= |ext_req && !ext_stop;
      fly2_valid <= fly1_valid && !ext_stop;
      fly3_valid <= fly2_valid && fly2_kind == 2'd2 && !ext_stop;
      fly4_valid <= fly3_valid && !ext_stop;
      plan_req <= ext_stop ? 2'b00 : next_req;
      ext_req <= ext_stop ? 2'b00 : plan_req;
      case (ext_state)
        EXT_IDLE: begin
          if (head_match && head_long) begin
            ext_state <= EXT_ARM;
          end
        end
        EXT_ARM: begin
          ext_state <= EXT_RUN;
        end
        EXT_RUN: begin
          if (ext_stop) begin
            ext_state <= EXT_HOLD;
          end
        end
        default: begin
          if (seq_free) begin
            ext_state <= EXT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    plan_kind <= ext_state == EXT_ARM ? 2'd0 : (ext_cside ? 2'd1 : 2'd2);
    plan_word <= next_word;
    ext_kind <= plan_kind;
    fly1_kind <= ext_kind;
    fly2_kind <= fly1_kind;
    ext_word <= plan_word;
    if (ext_state == EXT_IDLE) begin
      ext_len <= 13'(W) - 13'(head_cand[2:0]);
      ext_cword <= head_cand[11:3] + 9'(W / 8);
      ext_pword <= 9'((13'(head_pos) + 13'(W) - 13'(head_cand[2:0])) >> 3);
      ext_cside <= 1'b1;
    end else begin
      if (ext_state == EXT_ARM) begin
        ext_pword <= ext_pword + 9'd1;
      end else if (ext_state == EXT_RUN && ext_cside) begin
        ext_cword <= ext_cword + 9'd2;
        ext_cside <= 1'b0;
      end else if (ext_state == EXT_RUN) begin
        ext_pword <= ext_pword + 9'd2;
        ext_cside <= 1'b1;
      end
      if (fly2_valid && fly2_kind == 2'd2) begin
        ext_equal_q <= ext_equal;
      end
      if (fly3_valid) begin
        ext_count_q <= ext_count;
      end
      if (fly4_valid) begin
        ext_len <= ext_total;
      end
      if (ext_state == EXT_RUN && ext_stop) begin
        ext_final <= ext_result;
      end
    end
  end

endmodule
