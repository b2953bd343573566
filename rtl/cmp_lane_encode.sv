module cmp_lane_encode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        seq_valid,
  output logic        seq_ready,
  input  logic [11:0] seq_lit_start,
  input  logic [12:0] seq_lit_count,
  input  logic        seq_has_match,
  input  logic [11:0] seq_offset,
  input  logic [12:0] seq_match_len,

  output logic        hist_req,
  output logic [8:0]  hist_addr,
  input  logic        hist_gnt,
  input  logic [63:0] hist_data,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic [3:0]  word_bytes,
  output logic        word_last,

  output logic        done
);

  localparam logic [3:0] LANE_ZERO        = 4'd0;
  localparam logic [3:0] LANE_PENDING     = 4'd1;
  localparam logic [3:0] LANE_TOKEN       = 4'd2;
  localparam logic [3:0] LANE_LIT_FINAL   = 4'd3;
  localparam logic [3:0] LANE_FILL        = 4'd4;
  localparam logic [3:0] LANE_LITERAL     = 4'd5;
  localparam logic [3:0] LANE_OFFSET_LOW  = 4'd6;
  localparam logic [3:0] LANE_OFFSET_HIGH = 4'd7;
  localparam logic [3:0] LANE_MATCH_FINAL = 4'd8;

  // input register
  logic        in_valid;
  logic [11:0] in_lit_start;
  logic [12:0] in_lit_count;
  logic        in_has_match;
  logic [11:0] in_offset;
  logic [11:0] in_match_len;

  logic        in_push;
  logic        queue_full;

  // no sequence is taken while in reset
  assign seq_ready = rst_n && (!in_valid || !queue_full);
  assign in_push = in_valid && !queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (seq_ready) begin
      in_valid <= seq_valid;
    end
  end

  logic        in_clk;

  cmp_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (seq_valid && seq_ready),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_lit_start <= seq_lit_start;
    in_lit_count <= seq_lit_count;
    in_has_match <= seq_has_match;
    in_offset <= seq_offset;
    in_match_len <= seq_match_len[11:0];
  end

  // literal length field
  // the excess over 15 is split as 256a + b = 255a + (a + b), so one short add
  // gives both the number of 255 bytes and the final byte
  logic        lit_long;
  logic [11:0] lit_excess;
  logic [8:0]  lit_fold;
  logic        lit_wrap;
  logic [4:0]  lit_fill_count;
  logic [7:0]  lit_final;
  logic [4:0]  head_len;

  assign lit_long = in_lit_count >= 13'd15;
  assign lit_excess = in_lit_count[11:0] - 12'd15;
  assign lit_fold = {5'd0, lit_excess[11:8]} + {1'b0, lit_excess[7:0]};
  assign lit_wrap = lit_fold >= 9'd255;
  assign lit_fill_count = {1'b0, lit_excess[11:8]} + {4'd0, lit_wrap};
  assign lit_final = lit_wrap ? lit_fold[7:0] + 8'd1 : lit_fold[7:0];
  assign head_len = lit_long ? lit_fill_count + 5'd2 : 5'd1;

  // match length field
  logic [11:0] match_code;
  logic        match_long;
  logic [11:0] match_excess;
  logic [8:0]  match_fold;
  logic        match_wrap;
  logic [4:0]  match_fill_count;
  logic [7:0]  match_final;
  logic [4:0]  tail_len;
  logic [5:0]  frame_len;
  logic [7:0]  token;

  assign match_code = in_match_len - 12'd4;
  assign match_long = match_code >= 12'd15;
  assign match_excess = match_code - 12'd15;
  assign match_fold = {5'd0, match_excess[11:8]} + {1'b0, match_excess[7:0]};
  assign match_wrap = match_fold >= 9'd255;
  assign match_fill_count = {1'b0, match_excess[11:8]} + {4'd0, match_wrap};
  assign match_final = match_wrap ? match_fold[7:0] + 8'd1 : match_fold[7:0];

  always_comb begin
    tail_len = 5'd0;
    if (in_has_match) begin
      tail_len = match_long ? match_fill_count + 5'd3 : 5'd2;
    end
  end

  assign frame_len = {1'b0, head_len} + {1'b0, tail_len};

  always_comb begin
    token[7:4] = lit_long ? 4'hf : in_lit_count[3:0];
    token[3:0] = 4'h0;
    if (in_has_match) begin
      token[3:0] = match_long ? 4'hf : match_code[3:0];
    end
  end

  // sequence queue
  logic [11:0] queue_lit_start   [2];
  logic [12:0] queue_lit_count   [2];
  logic [4:0]  queue_head_len    [2];
  logic [5:0]  queue_frame_len   [2];
  logic [7:0]  queue_token       [2];
  logic [7:0]  queue_lit_final   [2];
  logic [11:0] queue_offset      [2];
  logic [7:0]  queue_match_final [2];
  logic        queue_last        [2];

  logic [1:0]  queue_wr;
  logic [1:0]  fetch_ptr;
  logic [1:0]  pack_ptr;

  assign queue_full = (queue_wr[1] != pack_ptr[1]) && (queue_wr[0] == pack_ptr[0]);

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic        queue_clk;
    logic [11:0] lit_start_q;
    logic [12:0] lit_count_q;
    logic [4:0]  head_len_q;
    logic [5:0]  frame_len_q;
    logic [7:0]  token_q;
    logic [7:0]  lit_final_q;
    logic [11:0] offset_q;
    logic [7:0]  match_final_q;
    logic        last_q;

    cmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_push && queue_wr[0] == 1'(q)),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      lit_start_q <= in_lit_start;
      lit_count_q <= in_lit_count;
      head_len_q <= head_len;
      frame_len_q <= frame_len;
      token_q <= token;
      lit_final_q <= lit_final;
      offset_q <= in_offset;
      match_final_q <= match_final;
      last_q <= !in_has_match;
    end

    assign queue_lit_start[q] = lit_start_q;
    assign queue_lit_count[q] = lit_count_q;
    assign queue_head_len[q] = head_len_q;
    assign queue_frame_len[q] = frame_len_q;
    assign queue_token[q] = token_q;
    assign queue_lit_final[q] = lit_final_q;
    assign queue_offset[q] = offset_q;
    assign queue_match_final[q] = match_final_q;
    assign queue_last[q] = last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr <= 2'd0;
    end else if (in_push) begin
      queue_wr <= queue_wr + 2'd1;
    end
  end

  // history fetch
  logic        fetch_busy;
  logic [8:0]  fetch_end;
  logic        fetch_last;
  logic        fetch_hold;
  logic [2:0]  fetch_credit;
  logic        fetch_grant;
  logic        fetch_finish;
  logic        fetch_direct;
  logic        fetch_load;
  logic [11:0] fetch_lit_start;
  logic [12:0] fetch_lit_count;
  logic        fetch_lit_last;
  logic        fetch_lit_empty;
  logic [12:0] fetch_lit_end;
  logic        return_valid [2];
  logic        return_last  [2];

  logic [1:0]  pack_pops;

  // an empty queue hands the sequence over from the input register directly
  assign fetch_direct = fetch_ptr == queue_wr;
  assign fetch_lit_start = fetch_direct ? in_lit_start : queue_lit_start[fetch_ptr[0]];
  assign fetch_lit_count = fetch_direct ? in_lit_count : queue_lit_count[fetch_ptr[0]];
  assign fetch_lit_last = fetch_direct ? !in_has_match : queue_last[fetch_ptr[0]];
  assign fetch_lit_empty = fetch_lit_count == 13'd0;
  assign fetch_lit_end = {1'b0, fetch_lit_start} + fetch_lit_count - 13'd1;

  assign hist_req = fetch_busy && (fetch_credit != 3'd0);
  assign fetch_grant = hist_req && hist_gnt;
  assign fetch_finish = fetch_grant && (hist_addr == fetch_end);

  // the next block waits until done has been pulsed, because the lane moves
  // to the next history buffer on that pulse
  assign fetch_load = (!fetch_busy || fetch_finish) && (!fetch_hold || done) && (!fetch_direct || in_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
      hist_addr <= 9'd0;
      fetch_hold <= 1'b0;
      fetch_ptr <= 2'd0;
    end else begin
      if (fetch_load) begin
        fetch_busy <= !fetch_lit_empty;
        hist_addr <= fetch_lit_start[11:3];
        fetch_hold <= fetch_lit_last;
        fetch_ptr <= fetch_ptr + 2'd1;
      end else begin
        if (fetch_finish) begin
          fetch_busy <= 1'b0;
        end
        if (fetch_grant) begin
          hist_addr <= hist_addr + 9'd1;
        end
        if (done) begin
          fetch_hold <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_end <= fetch_lit_end[11:3];
      fetch_last <= fetch_lit_last;
    end
  end

  // one credit for each free word of the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_credit <= 3'd4;
    end else begin
      fetch_credit <= fetch_credit - {2'd0, fetch_grant} + {1'b0, pack_pops};
    end
  end

  // read return, two cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid[0] <= 1'b0;
      return_valid[1] <= 1'b0;
      return_last[0] <= 1'b0;
      return_last[1] <= 1'b0;
      done <= 1'b0;
    end else begin
      return_valid[0] <= fetch_grant;
      return_last[0] <= (fetch_finish && fetch_last) || (fetch_load && fetch_lit_empty && fetch_lit_last);
      return_valid[1] <= return_valid[0];
      return_last[1] <= return_last[0];
      done <= return_last[1];
    end
  end

  // history word buffer
  logic [63:0] buffer_word [4];
  logic [1:0]  buffer_wr;
  logic [1:0]  buffer_rd;
  logic [2:0]  buffer_count;
  logic [2:0]  buffer_avail;
  logic [63:0] buffer_first;
  logic [63:0] buffer_second;

  // the word returning in this cycle can be used at once
  assign buffer_avail = buffer_count + {2'd0, return_valid[1]};
  assign buffer_first = (buffer_count == 3'd0) ? hist_data : buffer_word[buffer_rd];
  assign buffer_second = (buffer_count == 3'd1) ? hist_data : buffer_word[buffer_rd + 2'd1];

  for (genvar w = 0; w < 4; w++) begin : g_buffer
    logic        buffer_clk;
    logic [63:0] word_q;

    cmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (return_valid[1] && buffer_wr == 2'(w)),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word_q <= hist_data;
    end

    assign buffer_word[w] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_wr <= 2'd0;
      buffer_rd <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (return_valid[1]) begin
        buffer_wr <= buffer_wr + 2'd1;
      end
      buffer_rd <= buffer_rd + pack_pops;
      buffer_count <= buffer_avail - {1'b0, pack_pops};
    end
  end

  // sequence walk, one output word a cycle
  // the ends of the header, the literals and the sequence are kept relative
  // to byte 0 of the current output word, so every boundary is a compare
  // against a lane number
  logic               pack_active;
  logic               pack_first;
  logic [2:0]         pack_token_lane;
  logic [2:0]         pack_rotate;
  logic signed [5:0]  pack_head_end;
  logic signed [13:0] pack_lit_end;
  logic [12:0]        pack_seq_end;
  logic               pack_has_lit;
  logic               pack_last;
  logic [7:0]         pack_token;
  logic [7:0]         pack_lit_final;
  logic [11:0]        pack_offset;
  logic [7:0]         pack_match_final;
  logic [2:0]         pack_fill;

  logic               stall;
  logic               pack_final;
  logic               pop_low;
  logic               pop_high;
  logic [1:0]         pack_need;
  logic               pack_issue;
  logic               pack_load;
  logic               load_ptr;
  logic [2:0]         load_fill;
  logic [5:0]         load_head_end;
  logic [31:0]        lane_code;

  assign stall = word_valid && !word_ready;
  assign pack_final = pack_seq_end <= 13'd8;

  // the first word of a sequence also takes the word below the rotation
  // when the literals start in it, later words take at most one new word
  assign pop_low = pack_first && pack_has_lit && (pack_head_end <= $signed({3'd0, 3'd7 - pack_rotate}));
  assign pop_high = pack_has_lit && (pack_lit_end > $signed({10'd0, 4'd8 - {1'b0, pack_rotate}})) && (pack_head_end <= $signed({2'd0, 4'd15 - {1'b0, pack_rotate}}));
  assign pack_need = {1'b0, pop_low} + {1'b0, pop_high};
  assign pack_issue = pack_active && !stall && (buffer_avail >= {1'b0, pack_need});
  assign pack_pops = pack_issue ? pack_need : 2'd0;

  // a sequence is walked only once its reads have been started
  assign pack_load = (!pack_active || (pack_issue && pack_final)) && (pack_ptr != fetch_ptr);

  assign load_ptr = pack_ptr[0];
  assign load_fill = pack_active ? (pack_last ? 3'd0 : pack_seq_end[2:0]) : pack_fill;
  assign load_head_end = {1'b0, queue_head_len[load_ptr]} + {3'd0, load_fill};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_active <= 1'b0;
      pack_ptr <= 2'd0;
      pack_fill <= 3'd0;
    end else begin
      if (pack_load) begin
        pack_active <= 1'b1;
        pack_ptr <= pack_ptr + 2'd1;
      end else if (pack_issue && pack_final) begin
        pack_active <= 1'b0;
      end
      if (pack_issue && pack_final) begin
        pack_fill <= pack_last ? 3'd0 : pack_seq_end[2:0];
      end
    end
  end

  logic        load_clk;

  cmp_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (pack_load),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    pack_token_lane <= load_fill;
    pack_rotate <= queue_lit_start[load_ptr][2:0] - queue_head_len[load_ptr][2:0] - load_fill;
    pack_has_lit <= queue_lit_count[load_ptr] != 13'd0;
    pack_last <= queue_last[load_ptr];
    pack_token <= queue_token[load_ptr];
    pack_lit_final <= queue_lit_final[load_ptr];
    pack_offset <= queue_offset[load_ptr];
    pack_match_final <= queue_match_final[load_ptr];
  end

  always_ff @(posedge clk) begin
    if (pack_load) begin
      pack_first <= 1'b1;
      pack_head_end <= $signed(load_head_end);
      pack_lit_end <= $signed({1'b0, queue_lit_count[load_ptr]} + {8'd0, load_head_end});
      pack_seq_end <= queue_lit_count[load_ptr] + {7'd0, queue_frame_len[load_ptr]} + {10'd0, load_fill};
    end else if (pack_issue) begin
      pack_first <= 1'b0;
      if (pack_head_end >= 0) begin
        pack_head_end <= pack_head_end - 6'sd8;
      end
      pack_lit_end <= pack_lit_end - 14'sd8;
      pack_seq_end <= pack_seq_end - 13'd8;
    end
  end

  // byte source of each lane
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (pack_first && (3'(lane) < pack_token_lane)) begin
        lane_code[4*lane +: 4] = LANE_PENDING;
      end else if (pack_seq_end <= 13'(lane)) begin
        lane_code[4*lane +: 4] = LANE_ZERO;
      end else if (pack_head_end > 6'(lane)) begin
        if (pack_first && (3'(lane) == pack_token_lane)) begin
          lane_code[4*lane +: 4] = LANE_TOKEN;
        end else if (pack_head_end <= 6'(lane + 1)) begin
          lane_code[4*lane +: 4] = LANE_LIT_FINAL;
        end else begin
          lane_code[4*lane +: 4] = LANE_FILL;
        end
      end else if (pack_lit_end > 14'(lane)) begin
        lane_code[4*lane +: 4] = LANE_LITERAL;
      end else if (pack_lit_end > 14'(lane - 1)) begin
        lane_code[4*lane +: 4] = LANE_OFFSET_LOW;
      end else if (pack_lit_end > 14'(lane - 2)) begin
        lane_code[4*lane +: 4] = LANE_OFFSET_HIGH;
      end else if (pack_seq_end <= 13'(lane + 1)) begin
        lane_code[4*lane +: 4] = LANE_MATCH_FINAL;
      end else begin
        lane_code[4*lane +: 4] = LANE_FILL;
      end
    end
  end

  // placement
  logic        place_valid;
  logic [63:0] place_low;
  logic [63:0] place_high;
  logic [2:0]  place_rotate;
  logic [31:0] place_code;
  logic [7:0]  place_token;
  logic [7:0]  place_lit_final;
  logic [11:0] place_offset;
  logic [7:0]  place_match_final;
  logic        place_emit;
  logic        place_last;
  logic [3:0]  place_bytes;
  logic [63:0] pending;

  logic [127:0] window;
  logic [63:0]  literal;
  logic [63:0]  merged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
      place_bytes <= 4'd0;
    end else if (!stall) begin
      place_valid <= pack_issue;
      if (pack_issue) begin
        place_bytes <= (pack_final && pack_last) ? pack_seq_end[3:0] : 4'd8;
      end
    end
  end

  logic        place_clk;

  cmp_clock_gate u_place_gate (
    .clk       (clk),
    .enable    (pack_issue),
    .scan_en   (scan_en),
    .gated_clk (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_low <= pop_low ? buffer_first : place_high;
    place_high <= pop_low ? buffer_second : buffer_first;
    place_rotate <= pack_rotate;
    place_code <= lane_code;
    place_token <= pack_token;
    place_lit_final <= pack_lit_final;
    place_offset <= pack_offset;
    place_match_final <= pack_match_final;
    place_emit <= !pack_final || pack_seq_end[3] || pack_last;
    place_last <= pack_final && pack_last;
  end

  assign window = {place_high, place_low};
  assign literal = window[{1'b0, place_rotate, 3'b000} +: 64];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      case (place_code[4*lane +: 4])
        LANE_PENDING:     merged[8*lane +: 8] = pending[8*lane +: 8];
        LANE_TOKEN:       merged[8*lane +: 8] = place_token;
        LANE_LIT_FINAL:   merged[8*lane +: 8] = place_lit_final;
        LANE_FILL:        merged[8*lane +: 8] = 8'hff;
        LANE_LITERAL:     merged[8*lane +: 8] = literal[8*lane +: 8];
        LANE_OFFSET_LOW:  merged[8*lane +: 8] = place_offset[7:0];
        LANE_OFFSET_HIGH: merged[8*lane +: 8] = {4'd0, place_offset[11:8]};
        LANE_MATCH_FINAL: merged[8*lane +: 8] = place_match_final;
        default:          merged[8*lane +: 8] = 8'h00;
      endcase
    end
  end

  // a partial word waits here for the next sequence
  logic        pending_clk;

  cmp_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (place_valid && !stall),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= merged;
  end

  // output word
  assign word_valid = place_valid && place_emit;
  assign word_data = merged;
  assign word_bytes = place_bytes;
  assign word_last = place_valid && place_last;

endmodule
