module cmp_chain_tb;

  localparam int RESET_CYCLES = 10;

  // clock
  real period_ns = 0.938;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.938;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // dut
  logic [7:0]        rd_valid = '0;
  logic [7:0][11:0]  rd_ptr = '0;
  logic [7:0][4:0]   rd_tag = '0;
  wire  [7:0]        rd_credit;
  wire  [7:0]        rsp_valid;
  wire  [7:0][15:0]  rsp_entry;
  wire  [7:0][4:0]   rsp_tag;
  logic [3:0]        wr_valid = '0;
  logic [3:0][8:0]   wr_addr = '0;
  logic [3:0][127:0] wr_data = '0;
  wire  [3:0]        wr_credit;
  logic [3:0][3:0]   budget = '0;
  wire  [7:0]        scan_out;

  cmp_chain dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane0_rd0_valid  (rd_valid[0]),
    .lane0_rd0_ptr    (rd_ptr[0]),
    .lane0_rd0_tag    (rd_tag[0]),
    .lane0_rd0_credit (rd_credit[0]),
    .lane0_rd1_valid  (rd_valid[1]),
    .lane0_rd1_ptr    (rd_ptr[1]),
    .lane0_rd1_tag    (rd_tag[1]),
    .lane0_rd1_credit (rd_credit[1]),
    .lane0_rsp0_valid (rsp_valid[0]),
    .lane0_rsp0_entry (rsp_entry[0]),
    .lane0_rsp0_tag   (rsp_tag[0]),
    .lane0_rsp1_valid (rsp_valid[1]),
    .lane0_rsp1_entry (rsp_entry[1]),
    .lane0_rsp1_tag   (rsp_tag[1]),
    .lane0_wr_valid   (wr_valid[0]),
    .lane0_wr_addr    (wr_addr[0]),
    .lane0_wr_data    (wr_data[0]),
    .lane0_wr_credit  (wr_credit[0]),
    .lane0_budget     (budget[0]),
    .lane1_rd0_valid  (rd_valid[2]),
    .lane1_rd0_ptr    (rd_ptr[2]),
    .lane1_rd0_tag    (rd_tag[2]),
    .lane1_rd0_credit (rd_credit[2]),
    .lane1_rd1_valid  (rd_valid[3]),
    .lane1_rd1_ptr    (rd_ptr[3]),
    .lane1_rd1_tag    (rd_tag[3]),
    .lane1_rd1_credit (rd_credit[3]),
    .lane1_rsp0_valid (rsp_valid[2]),
    .lane1_rsp0_entry (rsp_entry[2]),
    .lane1_rsp0_tag   (rsp_tag[2]),
    .lane1_rsp1_valid (rsp_valid[3]),
    .lane1_rsp1_entry (rsp_entry[3]),
    .lane1_rsp1_tag   (rsp_tag[3]),
    .lane1_wr_valid   (wr_valid[1]),
    .lane1_wr_addr    (wr_addr[1]),
    .lane1_wr_data    (wr_data[1]),
    .lane1_wr_credit  (wr_credit[1]),
    .lane1_budget     (budget[1]),
    .lane2_rd0_valid  (rd_valid[4]),
    .lane2_rd0_ptr    (rd_ptr[4]),
    .lane2_rd0_tag    (rd_tag[4]),
    .lane2_rd0_credit (rd_credit[4]),
    .lane2_rd1_valid  (rd_valid[5]),
    .lane2_rd1_ptr    (rd_ptr[5]),
    .lane2_rd1_tag    (rd_tag[5]),
    .lane2_rd1_credit (rd_credit[5]),
    .lane2_rsp0_valid (rsp_valid[4]),
    .lane2_rsp0_entry (rsp_entry[4]),
    .lane2_rsp0_tag   (rsp_tag[4]),
    .lane2_rsp1_valid (rsp_valid[5]),
    .lane2_rsp1_entry (rsp_entry[5]),
    .lane2_rsp1_tag   (rsp_tag[5]),
    .lane2_wr_valid   (wr_valid[2]),
    .lane2_wr_addr    (wr_addr[2]),
    .lane2_wr_data    (wr_data[2]),
    .lane2_wr_credit  (wr_credit[2]),
    .lane2_budget     (budget[2]),
    .lane3_rd0_valid  (rd_valid[6]),
    .lane3_rd0_ptr    (rd_ptr[6]),
    .lane3_rd0_tag    (rd_tag[6]),
    .lane3_rd0_credit (rd_credit[6]),
    .lane3_rd1_valid  (rd_valid[7]),
    .lane3_rd1_ptr    (rd_ptr[7]),
    .lane3_rd1_tag    (rd_tag[7]),
    .lane3_rd1_credit (rd_credit[7]),
    .lane3_rsp0_valid (rsp_valid[6]),
    .lane3_rsp0_entry (rsp_entry[6]),
    .lane3_rsp0_tag   (rsp_tag[6]),
    .lane3_rsp1_valid (rsp_valid[7]),
    .lane3_rsp1_entry (rsp_entry[7]),
    .lane3_rsp1_tag   (rsp_tag[7]),
    .lane3_wr_valid   (wr_valid[3]),
    .lane3_wr_addr    (wr_addr[3]),
    .lane3_wr_data    (wr_data[3]),
    .lane3_wr_credit  (wr_credit[3]),
    .lane3_budget     (budget[3]),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // run settings
  string test_name = "random";
  bit workload = 1'b0;
  int unsigned seed = 1;
  longint run_cycles = 30000;
  int error_limit = 10;
  int error_count = 0;
  longint cycle = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(input int percent);
    return random_next() % 100 < percent;
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == error_limit)
      finish_run();
  endtask

  // Model of the partition at its ports, one call per clock edge with the inputs
  // sampled there. Its state is the state after the last edge.

  // read queues
  bit          queue_valid [8][4];
  logic [11:0] queue_ptr [8][4];
  logic [4:0]  queue_tag [8][4];
  bit          queue_blocked [8][4];
  longint      queue_age [8][4];
  longint      arrivals = 0;
  bit          port_granted [8];
  bit          port_credit [8];

  // write queues
  bit           head_valid [4];
  logic [8:0]   head_addr [4];
  logic [127:0] head_data [4];
  bit           tail_valid [4];
  logic [8:0]   tail_addr [4];
  logic [127:0] tail_data [4];
  bit           write_busy [4];
  bit           write_credit [4];

  // banks
  bit           access_enable [8];
  bit           access_write [8];
  logic [7:0]   access_addr [8];
  int           access_lane [8];
  int           access_port [8];
  logic [2:0]   access_slot [8];
  logic [4:0]   access_tag [8];
  bit           reply_valid [8];
  int           reply_port [8];
  logic [2:0]   reply_slot [8];
  logic [4:0]   reply_tag [8];
  logic [127:0] ram_word [8][256];
  bit           ram_known [8][256];
  logic [127:0] read_word [8];
  bit           read_known [8];
  logic [3:0]   write_after [8];
  logic [7:0]   read_after [8];

  // budget credits
  logic [3:0]   budget_seen [4];
  int           period = 0;
  int           credit [4];

  // return registers
  bit           out_valid [8];
  logic [15:0]  out_entry [8];
  logic [4:0]   out_tag [8];
  bit           out_known [8];

  // statistics
  longint reads_granted = 0;
  longint reads_contended = 0;
  longint funded_wins = 0;
  longint writes_granted = 0;
  longint writes_from_tail = 0;
  longint writes_refused = 0;
  longint entries_checked = 0;
  int resets = 0;
  int short_resets = 0;

  function automatic bit read_beats(input int bank, input int challenger, input int holder);
    bit challenger_funded;
    bit holder_funded;
    challenger_funded = credit[challenger / 2] > 0;
    holder_funded = credit[holder / 2] > 0;
    if (challenger_funded != holder_funded)
      return challenger_funded;
    if (read_after[bank][challenger] != read_after[bank][holder])
      return read_after[bank][challenger];
    return challenger < holder;
  endfunction

  task automatic model_step(input bit reset);
    int write_bank [4];
    bit write_granted [4];
    int write_winner [8];
    int offer [8];
    int offer_bank [8];
    int read_winner [8];
    bit read_offered [8];
    bit read_granted [8];
    bit pending [8];
    int hits;
    int granted_count;
    int free_entry;
    bit busy_before;
    bit tail_before;

    // write requests, the oldest write not yet granted
    for (int l = 0; l < 4; l++) begin
      write_bank[l] = -1;
      if (write_busy[l]) begin
        if (tail_valid[l])
          write_bank[l] = int'(tail_addr[l][2:0]);
      end
      else if (head_valid[l])
        write_bank[l] = int'(head_addr[l][2:0]);
    end

    // write round robin, lanes above the last winner first
    for (int b = 0; b < 8; b++) begin
      write_winner[b] = -1;
      for (int l = 0; l < 4; l++)
        if (write_winner[b] < 0 && write_bank[l] == b && write_after[b][l])
          write_winner[b] = l;
      for (int l = 0; l < 4; l++)
        if (write_winner[b] < 0 && write_bank[l] == b)
          write_winner[b] = l;
    end
    for (int l = 0; l < 4; l++) begin
      write_granted[l] = write_bank[l] >= 0 && write_winner[write_bank[l]] == l;
      if (write_bank[l] >= 0 && !write_granted[l])
        writes_refused++;
    end

    // read offers, the oldest entry whose bank has no write pending
    for (int p = 0; p < 8; p++) begin
      offer[p] = -1;
      offer_bank[p] = -1;
      for (int i = 0; i < 4; i++)
        if (queue_valid[p][i] && !queue_blocked[p][i] && (offer[p] < 0 || queue_age[p][i] < queue_age[p][offer[p]]))
          offer[p] = i;
      if (offer[p] >= 0)
        offer_bank[p] = int'(queue_ptr[p][offer[p]][5:3]);
    end

    // read arbitration
    for (int b = 0; b < 8; b++) begin
      read_winner[b] = -1;
      read_offered[b] = 1'b0;
      hits = 0;
      for (int p = 0; p < 8; p++)
        if (offer_bank[p] == b) begin
          read_offered[b] = 1'b1;
          hits++;
          if (read_winner[b] < 0 || read_beats(b, p, read_winner[b]))
            read_winner[b] = p;
        end
      if (hits > 1) begin
        reads_contended++;
        if (credit[read_winner[b] / 2] > 0)
          funded_wins++;
      end
      if (read_winner[b] >= 0 && write_winner[b] >= 0)
        fail($sformatf("model: a read and a write meet at bank %0d", b));
    end
    for (int p = 0; p < 8; p++) begin
      read_granted[p] = offer_bank[p] >= 0 && read_winner[offer_bank[p]] == p;
      if (read_granted[p])
        reads_granted++;
    end

    // return registers, from this cycle's bank replies
    for (int p = 0; p < 8; p++) begin
      hits = 0;
      for (int b = 0; b < 8; b++)
        if (reply_valid[b] && reply_port[b] == p) begin
          hits++;
          out_entry[p] = read_word[b][16 * reply_slot[b] +: 16];
          out_known[p] = read_known[b];
          out_tag[p] = reply_tag[b];
        end
      if (hits > 1)
        fail($sformatf("model: %0d replies to port %0d in one cycle", hits, p));
      out_valid[p] = !reset && hits > 0;
    end

    // A write that meets a reset may or may not be performed, so its word is no longer known.
    for (int b = 0; b < 8; b++) begin
      if (access_enable[b] && access_write[b]) begin
        ram_word[b][access_addr[b]] = head_data[access_lane[b]];
        ram_known[b][access_addr[b]] = !reset;
      end
      else if (access_enable[b]) begin
        read_word[b] = ram_word[b][access_addr[b]];
        read_known[b] = ram_known[b][access_addr[b]];
      end
    end

    // read stage
    for (int b = 0; b < 8; b++) begin
      reply_valid[b] = !reset && access_enable[b] && !access_write[b];
      reply_port[b] = access_port[b];
      reply_slot[b] = access_slot[b];
      reply_tag[b] = access_tag[b];
    end

    // access registers and round-robin state
    for (int b = 0; b < 8; b++) begin
      if (write_winner[b] >= 0) begin
        access_enable[b] = 1'b1;
        access_write[b] = 1'b1;
        access_lane[b] = write_winner[b];
        access_addr[b] = {2'(write_winner[b]), write_busy[write_winner[b]] ? tail_addr[write_winner[b]][8:3] : head_addr[write_winner[b]][8:3]};
        for (int l = 0; l < 4; l++)
          write_after[b][l] = l > write_winner[b];
        if (reset)
          ram_known[b][access_addr[b]] = 1'b0;
      end
      else begin
        access_enable[b] = read_winner[b] >= 0;
        access_write[b] = 1'b0;
        if (read_winner[b] >= 0) begin
          access_port[b] = read_winner[b];
          access_addr[b] = {2'(read_winner[b] / 2), queue_ptr[read_winner[b]][offer[read_winner[b]]][11:6]};
          access_slot[b] = queue_ptr[read_winner[b]][offer[read_winner[b]]][2:0];
          access_tag[b] = queue_tag[read_winner[b]][offer[read_winner[b]]];
        end
      end
      if (read_offered[b])
        for (int p = 0; p < 8; p++)
          read_after[b][p] = read_winner[b] >= 0 && p > read_winner[b];
      if (reset) begin
        access_enable[b] = 1'b0;
        access_write[b] = 1'b0;
        write_after[b] = '0;
        read_after[b] = '0;
      end
    end

    // write queues
    for (int b = 0; b < 8; b++)
      pending[b] = 1'b0;
    for (int l = 0; l < 4; l++) begin
      busy_before = write_busy[l];
      if (write_granted[l]) begin
        writes_granted++;
        if (busy_before)
          writes_from_tail++;
      end
      if (busy_before) begin
        tail_before = tail_valid[l];
        if (tail_before) begin
          head_addr[l] = tail_addr[l];
          head_data[l] = tail_data[l];
        end
        else if (wr_valid[l]) begin
          head_addr[l] = wr_addr[l];
          head_data[l] = wr_data[l];
        end
        head_valid[l] = tail_before || wr_valid[l];
        tail_valid[l] = tail_before && wr_valid[l];
        if (tail_valid[l]) begin
          tail_addr[l] = wr_addr[l];
          tail_data[l] = wr_data[l];
        end
      end
      else if (wr_valid[l] && !head_valid[l]) begin
        head_valid[l] = 1'b1;
        head_addr[l] = wr_addr[l];
        head_data[l] = wr_data[l];
      end
      else if (wr_valid[l] && !tail_valid[l]) begin
        tail_valid[l] = 1'b1;
        tail_addr[l] = wr_addr[l];
        tail_data[l] = wr_data[l];
      end
      else if (wr_valid[l] && !reset)
        fail($sformatf("lane %0d sent a chain write without a credit", l));

      // a write is pending at its bank from the edge at which it enters until its grant
      if (head_valid[l] && !write_granted[l])
        pending[head_addr[l][2:0]] = 1'b1;
      if (tail_valid[l])
        pending[tail_addr[l][2:0]] = 1'b1;

      write_credit[l] = !reset && busy_before;
      write_busy[l] = !reset && write_granted[l];
      if (reset) begin
        head_valid[l] = 1'b0;
        tail_valid[l] = 1'b0;
      end
    end

    // read queues
    for (int p = 0; p < 8; p++) begin
      free_entry = -1;
      for (int i = 3; i >= 0; i--)
        if (!queue_valid[p][i])
          free_entry = i;
      if (read_granted[p])
        queue_valid[p][offer[p]] = 1'b0;
      if (rd_valid[p]) begin
        if (free_entry < 0 && !reset)
          fail($sformatf("port %0d sent a chain read without a credit", p));
        else if (free_entry >= 0) begin
          queue_valid[p][free_entry] = 1'b1;
          queue_ptr[p][free_entry] = rd_ptr[p];
          queue_tag[p][free_entry] = rd_tag[p];
          queue_age[p][free_entry] = arrivals;
          arrivals++;
        end
      end
      for (int i = 0; i < 4; i++) begin
        queue_blocked[p][i] = pending[queue_ptr[p][i][5:3]];
        if (reset)
          queue_valid[p][i] = 1'b0;
      end
      port_credit[p] = !reset && port_granted[p];
      port_granted[p] = !reset && read_granted[p];
    end

    // budget credits, reloaded every 16 cycles and spent one a granted read
    for (int l = 0; l < 4; l++) begin
      granted_count = int'(read_granted[2 * l]) + int'(read_granted[2 * l + 1]);
      if (period == 15)
        credit[l] = 4 * int'(budget_seen[l]);
      else
        credit[l] = (credit[l] > granted_count) ? credit[l] - granted_count : 0;
      budget_seen[l] = budget[l];
      if (reset) begin
        credit[l] = 0;
        budget_seen[l] = '0;
      end
    end
    period = reset ? 0 : (period + 1) % 16;
  endtask

  // compare every output of the last cycle with the model
  task automatic check_outputs();
    for (int p = 0; p < 8; p++) begin
      if (rd_credit[p] !== port_credit[p])
        fail($sformatf("port %0d: rd_credit %b, expected %0d", p, rd_credit[p], port_credit[p]));
      if (rsp_valid[p] !== out_valid[p])
        fail($sformatf("port %0d: rsp_valid %b, expected %0d", p, rsp_valid[p], out_valid[p]));
      else if (out_valid[p]) begin
        if (rsp_tag[p] !== out_tag[p])
          fail($sformatf("port %0d: rsp_tag %0d, expected %0d", p, rsp_tag[p], out_tag[p]));
        if (out_known[p]) begin
          entries_checked++;
          if (rsp_entry[p] !== out_entry[p])
            fail($sformatf("port %0d: rsp_entry %h, expected %h", p, rsp_entry[p], out_entry[p]));
        end
      end
    end
    for (int l = 0; l < 4; l++)
      if (wr_credit[l] !== write_credit[l])
        fail($sformatf("lane %0d: wr_credit %b, expected %0d", l, wr_credit[l], write_credit[l]));
  endtask

  // lanes
  int read_credits [8];
  int write_credits [4];
  int fill_next [4];
  int budget_left [4];
  int port_share [8];
  int phase = 0;
  int phase_left = 0;
  int hot_bank [2];
  int read_percent = 50;
  int write_percent = 15;
  int reset_left = 0;
  int reset_wait = 0;
  bit reset_before = 1'b0;
  bit burst = 1'b0;
  int burst_bank [2];

  function automatic int pick_bank(input bit for_write);
    if (phase == 1 && !for_write)
      return hot_bank[0];
    if (phase == 2 || (phase == 3 && for_write))
      return hot_bank[random_next() % 2];
    return int'(random_next() % 8);
  endfunction

  // Four rows of every bank are in use, so most reads find a word that was written.
  function automatic logic [8:0] pick_word(input bit for_write);
    return {4'd0, 2'(random_next() % 4), 3'(pick_bank(for_write))};
  endfunction

  task automatic new_phase();
    phase = int'(random_next() % 4);
    phase_left = 300 + int'(random_next() % 1500);
    hot_bank[0] = int'(random_next() % 8);
    hot_bank[1] = int'(random_next() % 8);
    case (phase)
      0: begin read_percent = 50; write_percent = 15; end
      1: begin read_percent = 80; write_percent = 10; end
      2: begin read_percent = 60; write_percent = 30; end
      default: begin read_percent = 30; write_percent = 90; end
    endcase
    for (int p = 0; p < 8; p++)
      port_share[p] = 50 * int'(random_next() % 3);
  endtask

  task automatic lanes_reset();
    for (int p = 0; p < 8; p++)
      read_credits[p] = 4;
    for (int l = 0; l < 4; l++)
      write_credits[l] = 2;
  endtask

  task automatic drive_inputs();
    bit reset_next;
    logic [8:0] word;

    reset_next = 1'b0;
    if (cycle < RESET_CYCLES)
      reset_next = 1'b1;
    else if (workload)
      reset_next = 1'b0;
    else if (reset_left > 0) begin
      reset_left--;
      reset_next = 1'b1;
    end
    else if (reset_wait > 0)
      reset_wait--;
    else begin
      // mostly single-cycle resets, which a synchronous reset must honour like long ones
      reset_wait = 100 + int'(random_next() % 900);
      reset_left = chance(60) ? 0 : chance(50) ? 1 : 2 + int'(random_next() % 6);
      reset_next = 1'b1;
      resets++;
      if (reset_left == 0)
        short_resets++;
    end
    rst_n <= !reset_next;

    if (workload) begin
      drive_workload(reset_next);
      return;
    end

    // In the first cycle after a reset every lane writes one bank and every port reads
    // another, so both round robins are seen to start from their reset state. The banks
    // take turns from one reset to the next.
    burst = reset_before && !reset_next;
    reset_before = reset_next;
    burst_bank[0] = resets % 8;
    burst_bank[1] = (resets + 4) % 8;

    if (phase_left > 0)
      phase_left--;
    else
      new_phase();

    // lanes in reset drive nothing
    for (int p = 0; p < 8; p++) begin
      rd_valid[p] <= 1'b0;
      if (!reset_next && read_credits[p] > 0 && (burst || chance(read_percent * port_share[p] / 100))) begin
        word = burst ? {6'd0, 3'(burst_bank[1])} : pick_word(1'b0);
        rd_valid[p] <= 1'b1;
        rd_ptr[p] <= {word, 3'(random_next() % 8)};
        rd_tag[p] <= 5'(random_next() % 32);
        read_credits[p]--;
      end
    end

    for (int l = 0; l < 4; l++) begin
      wr_valid[l] <= 1'b0;
      if (!reset_next && write_credits[l] > 0 && (burst || fill_next[l] < 32 || chance(write_percent))) begin
        if (burst)
          word = {6'd0, 3'(burst_bank[0])};
        else if (fill_next[l] < 32) begin
          word = 9'(fill_next[l]);
          fill_next[l]++;
        end
        else
          word = pick_word(1'b1);
        wr_valid[l] <= 1'b1;
        wr_addr[l] <= word;
        wr_data[l] <= {random_next(), random_next(), random_next(), random_next()};
        write_credits[l]--;
      end

      if (reset_next)
        budget[l] <= '0;
      else if (budget_left[l] > 0)
        budget_left[l]--;
      else begin
        budget_left[l] = 50 + int'(random_next() % 400);
        case (random_next() % 5)
          0: budget[l] <= 4'd0;
          1: budget[l] <= 4'd1;
          2: budget[l] <= 4'd2;
          3: budget[l] <= 4'd4;
          default: budget[l] <= 4'd8;
        endcase
      end
    end
  endtask

  // The workload run drives the ports as the lanes do in the top's workload run, and its
  // spacings, distances and shares were measured there. Each lane writes its block's 512
  // chain words in order, one every 4 cycles or more. At depth 2 and above its two ports
  // follow candidates, mostly a few words behind the last word written.
  int depth [4];
  int block_word [4];
  int block_gap [4];
  int write_wait [4];
  bit read_before [8];

  function automatic int write_spacing();
    if (chance(57))
      return 4;
    if (chance(65))
      return 5 + int'(random_next() % 4);
    return 9 + int'(random_next() % 12);
  endfunction

  function automatic int read_distance(input int written);
    int draw;
    int distance;
    draw = int'(random_next() % 1000);
    if (draw < 220)
      distance = int'(random_next() % 8);
    else if (draw < 730)
      distance = 8 + int'(random_next() % 24);
    else if (draw < 930)
      distance = 32 + int'(random_next() % 96);
    else if (draw < 984)
      distance = 128 + int'(random_next() % 128);
    else
      distance = 256 + int'(random_next() % 256);
    if (distance >= written)
      distance = int'(random_next() % written);
    return distance;
  endfunction

  // Entries repeat one distance along a run of matching positions, as in the corpus.
  int run_distance [4];

  function automatic logic [127:0] chain_word(input int l, input int word);
    logic [127:0] data;
    int position;
    for (int s = 0; s < 8; s++) begin
      position = 8 * word + s;
      if (chance(5))
        run_distance[l] = 1 + int'(random_next() % 256);
      if (position == 0 || chance(41))
        data[16 * s +: 16] = 16'hFFFF;
      else if (run_distance[l] <= position && chance(60))
        data[16 * s +: 16] = {4'(position / run_distance[l]), 12'(position - run_distance[l])};
      else
        data[16 * s +: 16] = {4'(random_next()), 12'(position - 1 - int'(random_next() % ((position < 256) ? position : 256)))};
    end
    return data;
  endfunction

  task automatic start_block(input int l);
    int draw;
    draw = int'(random_next() % 100);
    depth[l] = (draw < 65) ? 4 : (draw < 97) ? 2 : 1;
    block_word[l] = 0;
    write_wait[l] = write_spacing();
  endtask

  task automatic drive_workload(input bit reset_next);
    int p;
    int word;
    bit want;

    for (int l = 0; l < 4; l++) begin
      wr_valid[l] <= 1'b0;
      rd_valid[2 * l] <= 1'b0;
      rd_valid[2 * l + 1] <= 1'b0;

      // idle or bypassing between blocks
      if (reset_next || block_gap[l] > 0) begin
        if (!reset_next)
          block_gap[l]--;
        budget[l] <= '0;
        read_before[2 * l] = 1'b0;
        read_before[2 * l + 1] = 1'b0;
        continue;
      end
      if (depth[l] == 0)
        start_block(l);
      budget[l] <= 4'(depth[l]);

      // chain steps
      for (int k = 0; k < 2; k++) begin
        p = 2 * l + k;
        want = depth[l] > 1 && block_word[l] > 0 && chance(read_before[p] ? 55 : 33);
        read_before[p] = 1'b0;
        if (want && read_credits[p] > 0) begin
          if (k == 0 || !read_before[2 * l] || chance(50))
            word = block_word[l] - 1 - read_distance(block_word[l]);
          rd_valid[p] <= 1'b1;
          rd_ptr[p] <= {9'(word), 3'(random_next() % 8)};
          rd_tag[p] <= 5'(random_next() % 32);
          read_credits[p]--;
          read_before[p] = 1'b1;
        end
      end

      // chain words in order
      if (write_wait[l] > 0)
        write_wait[l]--;
      if (write_wait[l] == 0 && write_credits[l] > 0) begin
        wr_valid[l] <= 1'b1;
        wr_addr[l] <= 9'(block_word[l]);
        wr_data[l] <= chain_word(l, block_word[l]);
        write_credits[l]--;
        block_word[l]++;
        write_wait[l] = write_spacing();
      end

      // most blocks follow at once, some after a bypass block
      if (block_word[l] == 512) begin
        depth[l] = 0;
        block_gap[l] = chance(60) ? 1 : 300 + int'(random_next() % 200);
      end
    end
  endtask

  // every edge: check, step the model, then drive the next cycle
  always @(posedge clk) begin
    if (!finished) begin
      if (checking)
        check_outputs();
      model_step(!rst_n);
      if (!rst_n) begin
        checking = 1'b1;
        lanes_reset();
      end
      for (int p = 0; p < 8; p++)
        read_credits[p] += int'(port_credit[p]);
      for (int l = 0; l < 4; l++)
        write_credits[l] += int'(write_credit[l]);
      cycle++;
      if (cycle >= run_cycles)
        finish_run();
      else
        drive_inputs();
    end
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("run test=%s seed=%0d: %0d cycles, %0d resets (%0d of one cycle)", test_name, seed, cycle, resets, short_resets);
    $display("  reads: %0d granted, %0d contended bank cycles, %0d won by a funded lane, %0d entries compared", reads_granted, reads_contended, funded_wins, entries_checked);
    $display("  writes: %0d granted, %0d of them while the previous one was written, %0d refused", writes_granted, writes_from_tail, writes_refused);
    if (error_count > 0) begin
      $display("  %0d errors", error_count);
      $display("BENCH FAIL");
    end
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    workload = test_name == "workload";
    if (workload)
      run_cycles = 42000;
    else if (test_name != "random")
      fail($sformatf("unknown test %s", test_name));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
    rng_state = 32'h9E37_79B9 ^ seed;
    lanes_reset();
    for (int l = 0; l < 4; l++) begin
      fill_next[l] = 0;
      budget_left[l] = 0;
      credit[l] = 0;
      budget_seen[l] = '0;
      depth[l] = 0;
      run_distance[l] = 1;
      block_gap[l] = 0;
      if (workload)
        block_gap[l] = 300 + int'(random_next() % 2000);
    end
    for (int b = 0; b < 8; b++)
      for (int r = 0; r < 256; r++)
        ram_known[b][r] = 1'b0;
    new_phase();
  end

  // watchdog
  initial begin
    #1;
    #(period_ns * real'(run_cycles + 1000));
    if (!finished) begin
      fail("watchdog: the clock stopped");
      finish_run();
    end
  end

endmodule
