module cmp_tb;

  localparam int MAX_IN = 32768;
  localparam int MAX_OUT = 32768;
  localparam int MAX_GROUPS = 2048;
  localparam int BLOCK_BYTES = 4096;

  // the specification's floor on the mixed corpus
  localparam real THROUGHPUT_FLOOR = 6.0;

  // clocks and reset
  real period_ns = 0.938;
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_mode = 1'b0;

  // Interface, Reset: the first input transfer after a release (+first_edge gives
  // another figure, to run this bench on a design with other release timing)
  int first_transfer_edge = 72;

  // clk_hold stops core_clk low at its next falling edge and holds it there
  bit clk_hold = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.938;
    forever begin
      #(period_ns / 2.0);
      if (!clk_hold || core_clk)
        core_clk = ~core_clk;
    end
  end

  always #5.0 scan_clk = ~scan_clk;

  // dut
  logic [127:0] s_axis_tdata = '0;
  logic [16:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire [17:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire [47:0] scan_out;

  cmp_top dut (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(48'd0),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // run settings
  string test_name = "workload";
  string case_name;
  string pre_case_name;
  string last_case_name;
  string case_folder = "tests/cases";
  string source_mode;
  string sink_mode;
  bit measure_throughput = 1'b0;
  bit mid_reset = 1'b0;
  bit compare_before_reset = 1'b0;
  bit reset_when_done = 1'b0;
  bit same_after_reset = 1'b0;
  string idle_case_name;
  int idle_gap = 0;
  int idle_gap_longer = 0;
  bit scan_in_reset = 1'b0;
  int unsigned seed = 1;
  longint max_cycles = 0;
  bit max_cycles_given = 1'b0;
  longint idle_limit = 30000;
  // long: rst_n low over 5 edges; short: a pulse between two edges; stopped:
  // core_clk stops, rst_n pulses and rises, and core_clk starts again
  string pulse_mode = "long";
  bit powerup_stopped = 1'b0;
  int reset_waits [0:3] = '{default: 0};
  int reset_wait_count = 0;
  bit check_spans = 1'b0;
  bit edges_may_differ = 1'b0;
  // A run of phases: phase k follows reset k + 1, which ends the phase before
  // it with phase_pulse[k] at reset_points[k] (plus reset_waits[k] cycles) or,
  // with phase_when_done[k], once that phase has drained.
  int phase_count = 0;
  string phase_case [0:3];
  string phase_sink [0:3];
  string phase_pulse [0:3];
  bit phase_when_done [0:3] = '{default: 1'b0};
  bit phase_spans [0:3] = '{default: 1'b0};

  // case data
  logic [147:0] in_mem [0:MAX_IN-1];
  logic [163:0] exp_mem [0:MAX_OUT-1];
  logic [163:0] got_mem [0:MAX_OUT-1];
  logic [31:0] len_mem [0:1];
  int in_count;
  int out_count;

  // expected groups, one for each packet that produces output
  int group_count;
  int group_first [0:MAX_GROUPS-1];
  int group_length [0:MAX_GROUPS-1];
  int group_input [0:MAX_GROUPS-1];
  int group_seen [0:MAX_GROUPS-1];
  int group_next [0:MAX_GROUPS-1];
  longint group_last_in [0:MAX_GROUPS-1];
  longint group_done [0:MAX_GROUPS-1];
  longint group_start [0:MAX_GROUPS-1];
  int last_beat_group [0:MAX_IN-1];
  longint beat_edge [0:MAX_OUT-1];
  longint beat_edge_idle [0:MAX_OUT-1];
  logic [15:0] group_tag [0:MAX_GROUPS-1];
  int tag_head [0:65535];
  int tag_tail [0:65535];
  int groups_done;
  int groups_open;
  int groups_open_max;
  int out_of_order;
  int last_group_done;
  int blocks_raw;
  int blocks_lz4;
  int blocks_error;
  int data_packets;
  longint lz4_bytes;

  // run state
  longint cycle = 0;
  longint last_progress = 0;
  longint reset_rise_cycle = -1;
  longint first_in_cycle = -1;
  longint last_out_cycle = -1;
  longint first_ready_cycle = -1;
  int error_count = 0;
  int error_limit = 10;
  bit verbose = 1'b0;
  int source_index = 0;
  int in_accepted = 0;
  int out_accepted = 0;
  int pre_out_accepted = 0;
  bit comparing = 1'b0;
  bit finished = 1'b0;
  event reset_event;
  int resets_requested = 0;
  int reset_count = 1;
  int reset_points [0:3] = '{default: 0};
  int reset_after_beats = 1;
  bit reset_rise_pending = 1'b0;
  int drain = 0;
  int unsigned rng_state = 32'h1234_5678;
  int gap_left = 0;
  int space_left = 0;
  int packet_space = 16;
  real lane_floor = 0.0;
  real last_lane_floor = 0.0;
  int packet_gap = 0;
  int burst_left = 0;
  int stall_left = 5000;
  bit burst_ready = 1'b0;
  int ready_delay = 0;
  int valid_wait = 0;
  int valid_wait_limit = 20000;
  int valid_rises_stalled = 0;
  logic valid_before = 1'b0;
  int reset_out_accepted = 0;
  bit idle_sent = 1'b0;
  int idle_left = -1;
  logic hold_valid = 1'b0;
  logic [127:0] hold_data;
  logic [15:0] hold_keep;
  logic [17:0] hold_user;
  logic hold_last;
  logic reset_seen_high = 1'b0;
  // set when rst_n falls, cleared by the first input transfer after it
  logic output_closed = 1'b1;
  longint edge_number;
  // falls and rises of rst_n between two edges, counted by the pulse process
  int pulse_falls = 0;
  int pulse_rises = 0;
  int pulse_falls_seen = 0;
  int pulse_rises_seen = 0;
  bit rise_from_pulse;

  byte unsigned lz4_buffer [0:16383];
  byte unsigned block_buffer [0:BLOCK_BYTES-1];

  function automatic int unsigned random_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == error_limit)
      finish_run();
  endtask

  // case loading
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {case_folder, "/", name};
    in_count = 0;
    out_count = 0;
    group_count = 0;
    if (!file_exists({base, ".len.hex"}) || !file_exists({base, ".in.hex"}) || !file_exists({base, ".out.hex"})) begin
      fail($sformatf("case files %s.{in,out,len}.hex not found", base));
      return;
    end
    $readmemh({base, ".len.hex"}, len_mem);
    in_count = int'(len_mem[0]);
    out_count = int'(len_mem[1]);
    if (in_count <= 0 || in_count > MAX_IN || out_count < 0 || out_count > MAX_OUT) begin
      fail($sformatf("case %s: %0d input and %0d output beats exceed the bench's arrays", name, in_count, out_count));
      in_count = 0;
      out_count = 0;
      return;
    end
    $readmemh({base, ".in.hex"}, in_mem, 0, in_count - 1);
    if (out_count > 0)
      $readmemh({base, ".out.hex"}, exp_mem, 0, out_count - 1);
    build_groups(name);
  endtask

  // Packets are split by tlast exactly as the dut must split them, so a
  // case file that disagrees with the packet rules is reported before the run.
  task automatic build_groups(input string name);
    int index;
    int expected;
    int start;
    int length;
    logic [16:0] user;
    for (int t = 0; t < 65536; t++) begin
      tag_head[t] = -1;
      tag_tail[t] = -1;
    end
    for (int b = 0; b < MAX_IN; b++)
      last_beat_group[b] = -1;
    group_count = 0;
    groups_done = 0;
    groups_open = 0;
    groups_open_max = 0;
    out_of_order = 0;
    last_group_done = -1;
    blocks_raw = 0;
    blocks_lz4 = 0;
    blocks_error = 0;
    data_packets = 0;
    lz4_bytes = 0;
    index = 0;
    expected = 0;

    while (index < in_count) begin
      start = index;
      while (index < in_count - 1 && !in_mem[index][145])
        index++;
      length = index - start + 1;
      user = in_mem[start][144:128];
      index++;

      if (!in_mem[index - 1][145])
        break;
      if (user[16] && length == 1)
        continue;
      if (group_count == MAX_GROUPS) begin
        fail($sformatf("case %s: more than %0d output groups", name, MAX_GROUPS));
        return;
      end

      group_first[group_count] = expected;
      group_input[group_count] = start;
      group_tag[group_count] = user[15:0];
      group_seen[group_count] = 0;
      group_next[group_count] = -1;
      group_last_in[group_count] = -1;
      group_done[group_count] = -1;
      last_beat_group[index - 1] = group_count;
      while (expected < out_count && !exp_mem[expected][144])
        expected++;
      if (expected >= out_count) begin
        fail($sformatf("case %s: expected beats end inside the group of the packet at input beat %0d", name, start));
        return;
      end
      expected++;
      group_length[group_count] = expected - group_first[group_count];

      for (int b = group_first[group_count]; b < expected; b++)
        if (exp_mem[b][160:145] != user[15:0]) begin
          fail($sformatf("case %s: expected beat %0d has tag 0x%04h, its packet at input beat %0d has 0x%04h", name, b, exp_mem[b][160:145], start, user[15:0]));
          return;
        end

      if (!user[16] && length == 256) begin
        data_packets++;
        if (exp_mem[group_first[group_count]][162]) begin
          fail($sformatf("case %s: a well-formed data packet at input beat %0d expects an error beat", name, start));
          return;
        end
        if (exp_mem[group_first[group_count]][161])
          blocks_raw++;
        else
          blocks_lz4++;
      end
      else begin
        if (group_length[group_count] != 1 || !exp_mem[group_first[group_count]][162]) begin
          fail($sformatf("case %s: the malformed packet at input beat %0d does not expect exactly one error beat", name, start));
          return;
        end
        blocks_error++;
      end

      if (tag_tail[user[15:0]] >= 0)
        group_next[tag_tail[user[15:0]]] = group_count;
      else
        tag_head[user[15:0]] = group_count;
      tag_tail[user[15:0]] = group_count;
      group_count++;
    end

    if (mid_reset && !comparing)
      return;
    if (expected != out_count)
      fail($sformatf("case %s: %0d expected beats are left over after the last packet", name, out_count - expected));
  endtask

  // block checks on the received beats
  function automatic string check_raw(input int group);
    int first;
    first = group_first[group];
    if (group_length[group] != 256)
      return $sformatf("raw block has %0d beats", group_length[group]);
    for (int b = 0; b < 256; b++)
      if (got_mem[first + b][127:0] != in_mem[group_input[group] + b][127:0] || got_mem[first + b][143:128] != 16'hFFFF)
        return $sformatf("raw beat %0d differs from input beat %0d", b, group_input[group] + b);
    return "";
  endfunction

  function automatic string check_lz4(input int group);
    int first;
    int length;
    int size;
    int position;
    int output_position;
    int literal_count;
    int match_length;
    int offset;
    int token;
    int value;
    logic [15:0] keep;

    first = group_first[group];
    length = group_length[group];
    size = 0;
    for (int b = 0; b < length; b++) begin
      keep = got_mem[first + b][143:128];
      for (int k = 0; k < 16; k++) begin
        if (keep[k]) begin
          if (size != 16 * b + k)
            return $sformatf("tkeep 0x%04h of beat %0d is not contiguous from byte 0", keep, b);
          if (size >= $size(lz4_buffer))
            return "block is longer than any LZ4 encoding of 4096 bytes";
          lz4_buffer[size] = got_mem[first + b][8 * k +: 8];
          size++;
        end
      end
      if (b < length - 1 && keep != 16'hFFFF)
        return $sformatf("beat %0d is not the last and has tkeep 0x%04h", b, keep);
    end
    lz4_bytes += size;

    position = 0;
    output_position = 0;
    forever begin
      if (position >= size)
        return $sformatf("block ends inside a sequence at byte %0d", position);
      token = lz4_buffer[position];
      position++;

      literal_count = token >> 4;
      if (literal_count == 15) begin
        do begin
          if (position >= size)
            return "block ends inside a literal length";
          value = lz4_buffer[position];
          position++;
          literal_count += value;
        end while (value == 255);
      end
      if (position + literal_count > size)
        return $sformatf("literal run of %0d at byte %0d passes the block's end", literal_count, position);
      if (output_position + literal_count > BLOCK_BYTES)
        return $sformatf("decoded block passes 4096 bytes at byte %0d", position);
      for (int k = 0; k < literal_count; k++)
        block_buffer[output_position + k] = lz4_buffer[position + k];
      position += literal_count;
      output_position += literal_count;

      if (position == size) begin
        if (literal_count < 5)
          return $sformatf("last sequence holds %0d literals, fewer than 5", literal_count);
        break;
      end

      if (position + 2 > size)
        return "block ends inside an offset";
      offset = lz4_buffer[position] | (int'(lz4_buffer[position + 1]) << 8);
      position += 2;
      if (offset == 0 || offset > output_position)
        return $sformatf("offset %0d at decoded byte %0d", offset, output_position);
      match_length = token & 15;
      if (match_length == 15) begin
        do begin
          if (position >= size)
            return "block ends inside a match length";
          value = lz4_buffer[position];
          position++;
          match_length += value;
        end while (value == 255);
      end
      match_length += 4;
      if (output_position >= BLOCK_BYTES - 12)
        return $sformatf("match starts at decoded byte %0d, in the last 12 bytes", output_position);
      if (output_position + match_length > BLOCK_BYTES - 5)
        return $sformatf("match of %0d at decoded byte %0d reaches the last 5 bytes", match_length, output_position);
      for (int k = 0; k < match_length; k++)
        block_buffer[output_position + k] = block_buffer[output_position + k - offset];
      output_position += match_length;
    end

    if (output_position != BLOCK_BYTES)
      return $sformatf("block decodes to %0d bytes", output_position);
    for (int k = 0; k < BLOCK_BYTES; k++)
      if (block_buffer[k] != in_mem[group_input[group] + k / 16][8 * (k % 16) +: 8])
        return $sformatf("decoded byte %0d is 0x%02h, input has 0x%02h", k, block_buffer[k], in_mem[group_input[group] + k / 16][8 * (k % 16) +: 8]);
    return "";
  endfunction

  // scoreboard
  task automatic score_beat();
    logic [163:0] got;
    logic [163:0] want;
    logic [127:0] kept;
    int group;
    int index;
    string problem;

    got = {1'b0, m_axis_tuser[17], m_axis_tuser[16], m_axis_tuser[15:0], m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    group = tag_head[m_axis_tuser[15:0]];
    if (group < 0) begin
      fail($sformatf("unexpected beat with tag 0x%04h: %h", m_axis_tuser[15:0], got));
      return;
    end

    index = group_first[group] + group_seen[group];
    want = exp_mem[index];
    for (int k = 0; k < 16; k++)
      kept[8 * k +: 8] = {8{m_axis_tkeep[k]}};
    if (group_seen[group] == 0) begin
      group_start[group] = cycle;
      groups_open++;
      if (groups_open > groups_open_max)
        groups_open_max = groups_open;
    end
    got_mem[index] = got;
    group_seen[group]++;

    // Every reset leaves the design in one state, so a case that is sent again
    // after a reset must give each beat at the same edge as before. The case that
    // follows it waits a longer idle time after the reset, and every beat of that
    // case must leave later by exactly the difference.
    if (same_after_reset && !idle_sent) begin
      if (beat_edge[index] < 0)
        beat_edge[index] = cycle - reset_rise_cycle + 1;
      else if (beat_edge[index] != cycle - reset_rise_cycle + 1)
        fail($sformatf("tag 0x%04h beat %0d left at edge %0d after rst_n rose, and at edge %0d after an earlier reset", m_axis_tuser[15:0], group_seen[group] - 1, cycle - reset_rise_cycle + 1, beat_edge[index]));
    end
    if (same_after_reset && idle_sent) begin
      if (beat_edge_idle[index] < 0)
        beat_edge_idle[index] = cycle - reset_rise_cycle + 1;
      else if (beat_edge_idle[index] + idle_gap_longer - idle_gap != cycle - reset_rise_cycle + 1)
        fail($sformatf("tag 0x%04h beat %0d after the idle time left at edge %0d after rst_n rose, expected %0d from an earlier reset and %0d more idle cycles", m_axis_tuser[15:0], group_seen[group] - 1, cycle - reset_rise_cycle + 1, beat_edge_idle[index] + idle_gap_longer - idle_gap, idle_gap_longer - idle_gap));
    end

    // bytes beyond tkeep are zero, so an error beat's tdata is all zero
    if (got[163:128] != want[163:128] || (got[127:0] & kept) != (want[127:0] & kept))
      fail($sformatf("mismatch tag 0x%04h beat %0d of %0d (expected line %0d): expected %h got %h", m_axis_tuser[15:0], group_seen[group] - 1, group_length[group], index + 1, want, got));
    else if ((m_axis_tdata & ~kept) != '0)
      fail($sformatf("tag 0x%04h beat %0d: bytes beyond tkeep 0x%04h are not zero: %h", m_axis_tuser[15:0], group_seen[group] - 1, m_axis_tkeep, m_axis_tdata));

    if (group_seen[group] == group_length[group]) begin
      if (verbose)
        $display("cycle %0d: tag 0x%04h done, %0d beats, edge %0d after rst_n rose", cycle, m_axis_tuser[15:0], group_length[group], cycle - reset_rise_cycle + 1);
      tag_head[m_axis_tuser[15:0]] = group_next[group];
      group_done[group] = cycle;
      groups_open--;
      groups_done++;
      if (group < last_group_done)
        out_of_order++;
      else
        last_group_done = group;
      if (want[162])
        problem = "";
      else if (want[161])
        problem = check_raw(group);
      else
        problem = check_lz4(group);
      if (problem != "")
        fail($sformatf("tag 0x%04h block of input beat %0d: %s", m_axis_tuser[15:0], group_input[group], problem));
    end
  endtask

  // source valid and sink ready patterns
  function automatic bit source_offers();
    if (source_mode == "spaced") begin
      if (space_left == 0)
        return 1'b1;
      space_left--;
      return 1'b0;
    end
    if (source_mode != "gaps")
      return 1'b1;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b0;
    end
    if (random_next() % 256 == 0)
      gap_left = 20 + random_next() % 80;
    return random_next() % 4 != 0;
  endfunction

  function automatic bit sink_ready();
    if (sink_mode == "random")
      return random_next() % 8 < 5;
    if (sink_mode == "stalled")
      return 1'b0;

    // Ready is raised only some cycles after valid is seen and is held for
    // a short burst, so the output stage is often empty while ready is low.
    if (sink_mode == "after_valid") begin
      if (burst_left > 0) begin
        burst_left--;
        return 1'b1;
      end
      if (!m_axis_tvalid)
        return 1'b0;
      if (ready_delay > 0) begin
        ready_delay--;
        return 1'b0;
      end
      burst_left = random_next() % 12;
      ready_delay = random_next() % 40;
      return 1'b1;
    end

    if (sink_mode != "backpressure")
      return 1'b1;

    // Toggle for the first third of the output, then stall long enough
    // to fill every lane's output FIFO and block buffers, then bursts.
    if (3 * out_accepted < out_count)
      return !m_axis_tready;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (burst_left == 0) begin
      burst_ready = !burst_ready;
      burst_left = 1 + random_next() % (burst_ready ? 300 : 400);
    end
    burst_left--;
    return burst_ready;
  endfunction

  // checks at every edge and the stream driver
  always @(posedge core_clk) begin
    bit in_transfer;
    bit out_transfer;
    bit pulse_fell;
    bit reset_now;

    // a pulse between two edges is seen at the edge after it
    pulse_fell = pulse_falls != pulse_falls_seen;
    pulse_falls_seen = pulse_falls;
    reset_now = 1'b0;

    cycle <= cycle + 1;
    in_transfer = s_axis_tvalid && s_axis_tready;
    out_transfer = m_axis_tvalid && m_axis_tready;

    if (!finished && !rst_n) begin
      if (in_transfer || out_transfer)
        fail($sformatf("transfer at an edge with rst_n low (input %0d, output %0d)", in_transfer, out_transfer));
      else if (s_axis_tready || m_axis_tvalid)
        fail($sformatf("s_axis_tready %0d and m_axis_tvalid %0d at an edge with rst_n low", s_axis_tready, m_axis_tvalid));
    end

    // After a power-up with core_clk stopped, the output registers are unknown
    // until the merge's reset at edge 3, so tlast is judged from edge 9 there,
    // when every level has been reset; the port gates are judged from edge 1.
    if (!finished && rst_n && reset_seen_high) begin
      if ((^{s_axis_tready, m_axis_tvalid}) === 1'bx || ((!powerup_stopped || resets_requested > 0 || (reset_rise_cycle >= 0 && cycle - reset_rise_cycle >= 8)) && m_axis_tlast === 1'bx))
        fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b", s_axis_tready, m_axis_tvalid, m_axis_tlast));
      else if (m_axis_tvalid && (^{m_axis_tuser, m_axis_tkeep}) === 1'bx)
        fail($sformatf("unknown m_axis_tuser %h or m_axis_tkeep %h while m_axis_tvalid is 1", m_axis_tuser, m_axis_tkeep));
    end

    // Interface, Reset: a reset discards every beat not yet transferred on the
    // output, so nothing leaves until new input has been taken
    if (pulse_fell || !rst_n)
      output_closed = 1'b1;
    if (!finished && rst_n && output_closed && m_axis_tvalid)
      fail($sformatf("m_axis_tvalid is 1 with tag 0x%04h and no input transfer since the last reset", m_axis_tuser[15:0]));
    if (rst_n && in_transfer)
      output_closed = 1'b0;

    // input gap after a packet's last beat
    if (!finished && rst_n && packet_gap > 0 && s_axis_tready)
      fail($sformatf("s_axis_tready is high %0d cycles after the last beat of a packet", 3 - packet_gap));
    if (!rst_n)
      packet_gap <= 0;
    else if (in_transfer && s_axis_tlast)
      packet_gap <= 2;
    else if (packet_gap > 0)
      packet_gap <= packet_gap - 1;

    // output hold under back-pressure
    if (!finished && rst_n && hold_valid && !pulse_fell) begin
      if (!m_axis_tvalid || m_axis_tdata != hold_data || m_axis_tkeep != hold_keep || m_axis_tuser != hold_user || m_axis_tlast != hold_last)
        fail($sformatf("output changed while stalled: was valid 1 user %h keep %h last %0d data %h, now valid %0d user %h keep %h last %0d data %h",
                       hold_user, hold_keep, hold_last, hold_data, m_axis_tvalid, m_axis_tuser, m_axis_tkeep, m_axis_tlast, m_axis_tdata));
    end
    hold_valid <= rst_n && m_axis_tvalid && !m_axis_tready;
    valid_before <= rst_n && m_axis_tvalid;
    hold_data <= m_axis_tdata;
    hold_keep <= m_axis_tkeep;
    hold_user <= m_axis_tuser;
    hold_last <= m_axis_tlast;

    // The sink stays ready and the source keeps its beat offered while
    // rst_n is low, so that a transfer during reset would be seen.
    if (!rst_n) begin
      m_axis_tready <= 1'b1;
      reset_rise_cycle <= -1;
      if (reset_seen_high)
        reset_rise_pending <= 1'b1;
    end
    else if (!finished) begin
      rise_from_pulse = pulse_rises != pulse_rises_seen;
      pulse_rises_seen = pulse_rises;
      if (!reset_seen_high || reset_rise_pending || rise_from_pulse) begin
        reset_seen_high <= 1'b1;
        reset_rise_pending <= 1'b0;
        reset_rise_cycle <= cycle;
        first_ready_cycle <= -1;
        edge_number = 1;
      end
      else if (reset_rise_cycle >= 0)
        edge_number = cycle - reset_rise_cycle + 1;
      else
        edge_number = -1;

      if (s_axis_tready && first_ready_cycle < 0 && reset_rise_cycle >= 0)
        first_ready_cycle <= cycle;

      // every run offers a beat from edge 1 after each reset
      if (!in_transfer && s_axis_tvalid && in_accepted == 0 && edge_number == first_transfer_edge)
        fail($sformatf("no input transfer at edge %0d after rst_n rose with a beat offered", first_transfer_edge));

      if (in_transfer) begin
        if (first_in_cycle < 0)
          first_in_cycle = cycle;
        if (last_beat_group[source_index] >= 0)
          group_last_in[last_beat_group[source_index]] = cycle;
        if (in_accepted == 0 && edge_number > 0 && edge_number != first_transfer_edge)
          fail($sformatf("first input transfer at edge %0d after rst_n rose, expected at edge %0d", edge_number, first_transfer_edge));
        in_accepted++;
        source_index++;
        last_progress = cycle;
        if (s_axis_tlast)
          space_left = packet_space;
      end

      if (m_axis_tvalid && !valid_before && !m_axis_tready)
        valid_rises_stalled++;

      if (out_transfer) begin
        last_out_cycle = cycle;
        last_progress = cycle;
        if (comparing) begin
          out_accepted++;
          score_beat();
        end
        else
          pre_out_accepted++;
      end

      // next case once the design has drained and stood idle
      if (idle_case_name != "" && !idle_sent && comparing && source_index == in_count && groups_done == group_count) begin
        if (idle_left < 0)
          idle_left = (resets_requested > 0) ? idle_gap_longer : idle_gap;
        else if (idle_left > 0)
          idle_left--;
        else begin
          check_segment();
          idle_sent = 1'b1;
          idle_left = -1;
          source_index = 0;
          first_in_cycle = -1;
          last_out_cycle = -1;
          space_left = 0;
          drain = 0;
          load_case(idle_case_name);
          if (!max_cycles_given)
            max_cycles = cycle + 8 * longint'(in_count) + 40000;
        end
      end

      // source
      if (reset_due()) begin
        resets_requested++;
        reset_wait_count = 0;
        reset_now = 1'b1;
        -> reset_event;
        start_after_reset();
      end

      // a reset request swaps a beat still on offer for the next case's first
      if (!s_axis_tvalid || in_transfer || reset_now) begin
        if (source_index < in_count && (in_accepted == 0 || source_offers())) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= in_mem[source_index][127:0];
          s_axis_tuser <= in_mem[source_index][144:128];
          s_axis_tlast <= in_mem[source_index][145];
        end
        else
          s_axis_tvalid <= 1'b0;
      end

      // sink
      m_axis_tready <= sink_ready();

      // output that waits for ready
      if (comparing && !m_axis_tvalid && !m_axis_tready && groups_done < group_count)
        valid_wait++;
      else
        valid_wait = 0;
      if (!finished && valid_wait > valid_wait_limit) begin
        fail($sformatf("m_axis_tvalid low for %0d cycles with m_axis_tready low, %0d of %0d groups done", valid_wait, groups_done, group_count));
        finish_run();
      end

      // completion and watchdogs
      if (comparing && source_index >= in_count && groups_done == group_count) begin
        drain++;
        if (drain == 512)
          finish_run();
      end
      if (!finished && max_cycles > 0 && cycle > max_cycles) begin
        fail($sformatf("watchdog: %0d cycles, %0d of %0d input beats and %0d of %0d groups done", cycle, source_index, in_count, groups_done, group_count));
        finish_run();
      end
      if (!finished && cycle - last_progress > idle_limit) begin
        fail($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d input beats and %0d of %0d groups done", idle_limit, source_index, in_count, groups_done, group_count));
        finish_run();
      end
    end
  end

  function automatic bit reset_due();
    if (!mid_reset || resets_requested >= reset_count)
      return 1'b0;
    if (phase_count > 0 ? phase_when_done[resets_requested] : reset_when_done)
      return source_index == in_count && groups_done == group_count && (idle_sent || idle_case_name == "");
    if (reset_points[resets_requested] > 0) begin
      if (source_index < reset_points[resets_requested])
        return 1'b0;
      reset_wait_count++;
      return reset_wait_count > reset_waits[resets_requested];
    end
    return source_index == in_count && pre_out_accepted >= reset_after_beats;
  endfunction

  // The dispatcher gives lane L blocks 2L and 2L + 1 when no lane frees a buffer
  // before the last block is loaded. A lane's time runs from the end of its first
  // block's load to the last beat of its second block.
  task automatic check_segment();
    longint first_done;
    longint lane_cycles;
    real lane_rate;
    $display("  span: %0d cycles from the first input beat to the last output beat", last_out_cycle - first_in_cycle);
    if (lane_floor > 0.0) begin
      first_done = group_done[0];
      for (int g = 1; g < group_count; g++)
        if (group_done[g] < first_done)
          first_done = group_done[g];
      if (group_count != 8 || first_done < group_last_in[7])
        fail("the lane rates need eight blocks, all loaded before the first finishes");
      else
        for (int lane = 0; lane < 4; lane++) begin
          lane_cycles = group_done[2 * lane + 1] - group_last_in[2 * lane];
          lane_rate = 2.0 * BLOCK_BYTES / real'(lane_cycles);
          $display("  lane %0d: %0d cycles for two blocks, %0.3f bytes a cycle", lane, lane_cycles, lane_rate);
          if (lane_rate < lane_floor)
            fail($sformatf("lane %0d retires %0.3f bytes a cycle, below %0.3f", lane, lane_rate, lane_floor));
        end
    end
  endtask

  // The case after the reset is swapped in at the edge that requests the
  // reset. Its first beat is offered from there on, through the reset.
  task automatic start_after_reset();
    if (comparing)
      reset_out_accepted += out_accepted;
    if (comparing && source_index == in_count && groups_done == group_count)
      check_segment();
    out_accepted = 0;
    comparing = 1'b1;
    if (phase_count > 0) begin
      case_name = phase_case[resets_requested - 1];
      sink_mode = phase_sink[resets_requested - 1];
      check_spans = phase_spans[resets_requested - 1];
    end
    idle_sent = 1'b0;
    idle_left = -1;
    if (last_case_name != "" && resets_requested == reset_count) begin
      case_name = last_case_name;
      same_after_reset = 1'b0;
      idle_case_name = "";
      lane_floor = last_lane_floor;
    end
    source_index = 0;
    in_accepted = 0;
    first_in_cycle = -1;
    last_out_cycle = -1;
    space_left = 0;
    gap_left = 0;
    drain = 0;
    valid_wait = 0;
    load_case(case_name);
    if (!max_cycles_given)
      max_cycles = cycle + 8 * longint'(in_count) + 40000;
  endtask

  // A short pulse falls 0.3 cycles after the edge that requests it and rises
  // 0.6 cycles later, so no edge of core_clk sees rst_n low. With the clock
  // stopped, rst_n is low for 100 ns and core_clk starts 1 us after its rise.
  initial forever begin
    string mode;
    @(reset_event);
    mode = phase_count > 0 ? phase_pulse[resets_requested - 1] : pulse_mode;
    if (mode == "short") begin
      #(0.3 * period_ns);
      rst_n = 1'b0;
      pulse_falls++;
      #(0.6 * period_ns);
      rst_n = 1'b1;
      pulse_rises++;
    end
    else if (mode == "stopped") begin
      #(0.3 * period_ns);
      clk_hold = 1'b1;
      #2000.0;
      rst_n = 1'b0;
      pulse_falls++;
      #100.0;
      rst_n = 1'b1;
      pulse_rises++;
      #1000.0;
      clk_hold = 1'b0;
    end
    else begin
      #(0.37 * period_ns);
      rst_n = 1'b0;
      repeat (5) @(posedge core_clk);
      #(0.61 * period_ns);
      rst_n = 1'b1;
    end
  end

  // summary
  task automatic finish_run();
    real bytes_per_cycle;
    if (finished)
      return;
    finished = 1'b1;

    if (error_count < error_limit) begin
      if (!comparing)
        fail("the mid-traffic reset never happened");
      else if (mid_reset && resets_requested < reset_count)
        fail($sformatf("%0d of %0d mid-traffic resets happened", resets_requested, reset_count));
      if (sink_mode == "after_valid" && valid_rises_stalled == 0)
        fail("m_axis_tvalid never rose while m_axis_tready was low");
      if (source_index < in_count)
        fail($sformatf("%0d of %0d input beats were accepted", source_index, in_count));
      for (int g = 0; g < group_count; g++)
        if (group_seen[g] != group_length[g]) begin
          fail($sformatf("tag 0x%04h of input beat %0d: %0d of %0d beats seen", group_tag[g], group_input[g], group_seen[g], group_length[g]));
          break;
        end
    end

    $display("run %s: case %s, source %s, sink %s", test_name, case_name, source_mode, sink_mode);
    $display("  input: %0d beats, %0d data blocks (%0d raw, %0d LZ4), %0d error beats expected", in_count, data_packets, blocks_raw, blocks_lz4, blocks_error);
    $display("  output: %0d beats compared, %0d groups of %0d done, %0d finished out of order, up to %0d interleaved", out_accepted, groups_done, group_count, out_of_order, groups_open_max);
    if (mid_reset && compare_before_reset)
      $display("  before the last of %0d resets: %0d output beats compared", resets_requested, reset_out_accepted);
    else if (mid_reset)
      $display("  before reset: %0d output beats, not compared", pre_out_accepted);
    if (sink_mode == "after_valid")
      $display("  m_axis_tvalid rose %0d times while m_axis_tready was low", valid_rises_stalled);
    if (blocks_lz4 > 0)
      $display("  LZ4 bytes: %0d for %0d blocks", lz4_bytes, blocks_lz4);
    if (first_ready_cycle >= 0)
      $display("  s_axis_tready first high at edge %0d after the last reset", first_ready_cycle - reset_rise_cycle + 1);
    $display("  cycles: %0d", cycle);
    if (groups_done == group_count && source_index == in_count)
      check_segment();
    // Requirements, Function: bypass passes 16 bytes a cycle, so with the sink
    // ready a lone bypass block leaves in as many cycles as it has beats
    if (check_spans)
      for (int g = 0; g < group_count; g++)
        if (group_seen[g] == group_length[g]) begin
          $display("  tag 0x%04h: %0d beats over %0d cycles from its first beat to its last", group_tag[g], group_length[g], group_done[g] - group_start[g] + 1);
          if (group_done[g] - group_start[g] + 1 != group_length[g])
            fail($sformatf("tag 0x%04h: %0d beats over %0d cycles from its first beat to its last", group_tag[g], group_length[g], group_done[g] - group_start[g] + 1));
        end
    if (measure_throughput && groups_done == group_count && source_index == in_count) begin
      bytes_per_cycle = real'(data_packets) * BLOCK_BYTES / real'(last_out_cycle - first_in_cycle);
      $display("FIGURE bytes_per_cycle %0.3f", bytes_per_cycle);
      $display("FIGURE cycles %0d", last_out_cycle - first_in_cycle);
      if (bytes_per_cycle < THROUGHPUT_FLOOR)
        fail($sformatf("%0.3f bytes a cycle, below the floor of %0.1f", bytes_per_cycle, THROUGHPUT_FLOOR));
    end
    if (error_count > 0) begin
      $display("  %0d errors", error_count);
      $display("BENCH FAIL");
    end
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // run table
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    verbose = $test$plusargs("verbose");
    rng_state = 32'h9E37_79B9 ^ seed;
    case_name = test_name;
    source_mode = "always";
    sink_mode = "always";
    if (test_name == "workload")
      measure_throughput = 1'b1;
    // The hazard case with the sink always ready, then, after a short reset
    // pulse once it has drained, again with back-pressure that fills every
    // output FIFO and block buffer.
    else if (test_name == "hazards") begin
      pre_case_name = "hazards";
      mid_reset = 1'b1;
      compare_before_reset = 1'b1;
      edges_may_differ = 1'b1;
      phase_count = 1;
      phase_case[0] = "hazards";
      phase_sink[0] = "backpressure";
      phase_pulse[0] = "short";
      phase_when_done[0] = 1'b1;
    end
    else if (test_name == "gaps") begin
      case_name = "malformed";
      source_mode = "gaps";
      sink_mode = "random";
    end
    // The first reset holds scan mode over a scan_clk edge. Once the case has
    // drained, a short pulse that meets no core_clk edge resets the design, and
    // the case must repeat edge for edge, with its first beat taken at the
    // release figure.
    else if (test_name == "first") begin
      case_name = "short";
      pre_case_name = "short";
      scan_in_reset = 1'b1;
      mid_reset = 1'b1;
      compare_before_reset = 1'b1;
      reset_when_done = 1'b1;
      pulse_mode = "short";
    end
    else if (test_name == "reset") begin
      pre_case_name = "reset_pre";
      mid_reset = 1'b1;
      sink_mode = "random";
    end
    else if (test_name == "reset_load") begin
      case_name = "reset";
      pre_case_name = "reset_pre";
      mid_reset = 1'b1;
      reset_points[0] = 300;
    end
    // Packets 272 cycles apart start the lanes a multiple of 32 cycles apart, so
    // all four write the same chain bank in the same cycle. At depth 2 the output
    // depends on the chain words written while the lanes collide. The case is sent
    // again after a reset and must repeat the first pass edge for edge. In both
    // passes the idle case follows at depth 1 once the design has drained, after
    // 100 idle cycles in the first pass and 105 in the second. Idle units hold their
    // state and depth 1 makes no chain read, so its beats must leave exactly 5 edges
    // later. A third pass after another reset keeps the spacing at depth 1, the
    // cheapest search, where each lane must keep a quarter of the specification's floor.
    else if (test_name == "collide") begin
      pre_case_name = "collide_chain";
      case_name = "collide_chain";
      last_case_name = "collide";
      idle_case_name = "idle";
      idle_gap = 100;
      idle_gap_longer = 105;
      mid_reset = 1'b1;
      compare_before_reset = 1'b1;
      reset_when_done = 1'b1;
      reset_count = 2;
      source_mode = "spaced";
      packet_space = 16;
      last_lane_floor = THROUGHPUT_FLOOR / 4.0;
    end
    else if (test_name == "stalls") begin
      case_name = "config";
      sink_mode = "after_valid";
    end
    else if (test_name == "reset_busy") begin
      case_name = "hazards";
      pre_case_name = "hazards";
      mid_reset = 1'b1;
      compare_before_reset = 1'b1;
      reset_count = 3;
      reset_points = '{2000, 2900, 3900, 0};
    end
    // Resets in four states of the design, each followed by a new case that is
    // compared in full. The run starts from a power-up with core_clk stopped.
    // Eight bypass blocks fill every lane buffer while the sink is stalled, the
    // ninth waits, and 300 cycles later a short pulse comes with a raw beat on
    // m_axis. The same at depth 4, where chain reads, writes and credits are in
    // flight, and the depth-4 case after it must drain in full. A short pulse
    // once that has drained. Bypass blocks read out with the sink ready, core_clk
    // stopped, and rst_n pulsed and released before the clock runs again. Then a
    // lone bypass block, which must leave one beat a cycle.
    else if (test_name == "pulses") begin
      pre_case_name = "bypass_full";
      sink_mode = "stalled";
      powerup_stopped = 1'b1;
      mid_reset = 1'b1;
      reset_count = 4;
      phase_count = 4;
      reset_points = '{2049, 2049, 0, 2049};
      reset_waits = '{300, 500, 0, 50};
      phase_case = '{"depth4_full", "depth4_after", "bypass_full", "bypass_one"};
      phase_sink = '{"stalled", "always", "always", "always"};
      phase_pulse = '{"short", "short", "short", "stopped"};
      phase_when_done = '{1'b0, 1'b0, 1'b1, 1'b0};
      phase_spans = '{1'b0, 1'b0, 1'b0, 1'b1};
    end
    else if (test_name != "config" && test_name != "malformed" && test_name != "hazards")
      fail($sformatf("unknown test %s", test_name));
    void'($value$plusargs("first_edge=%d", first_transfer_edge));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("source=%s", source_mode));
    void'($value$plusargs("sink=%s", sink_mode));
    void'($value$plusargs("space=%d", packet_space));
    max_cycles_given = $value$plusargs("max_cycles=%d", max_cycles);
    same_after_reset = mid_reset && compare_before_reset && pre_case_name == case_name && !edges_may_differ;
    for (int b = 0; b < MAX_OUT; b++) begin
      beat_edge[b] = -1;
      beat_edge_idle[b] = -1;
    end

    if (mid_reset) begin
      comparing = compare_before_reset;
      load_case(pre_case_name);
      reset_after_beats = (3 * out_count) / 4;
    end
    else begin
      comparing = 1'b1;
      load_case(case_name);
    end
    if (!max_cycles_given)
      max_cycles = 8 * longint'(in_count) + 40000;
    if (!max_cycles_given && measure_throughput)
      max_cycles = longint'(real'(data_packets) * BLOCK_BYTES / THROUGHPUT_FLOOR) + 2000;

    // An explicit falling edge is given so that the asynchronous reset
    // acts before the first clock edge, where the checks start.
    // Scan mode is held over the first scan_clk edge in the first run, where
    // rst_n bypasses the synchronizer and scan_clk clocks every register.
    scan_mode = scan_in_reset;
    clk_hold = powerup_stopped;
    #(0.1 * period_ns);
    rst_n = 1'b0;
    if (scan_in_reset) begin
      #6.0;
      scan_mode = 1'b0;
    end
    #(10.2 * period_ns);
    rst_n = 1'b1;
    if (powerup_stopped) begin
      #(10.0 * period_ns);
      clk_hold = 1'b0;
    end
    if (error_count > 0)
      finish_run();
  end

endmodule
