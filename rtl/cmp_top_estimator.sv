module cmp_top_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sample_valid,
  input  logic [31:0]  sample_word,
  input  logic         sample_first,
  input  logic         sample_ram,
  input  logic         sample_end,
  input  logic         sample_good,
  input  logic [1:0]   sample_lane,
  input  logic [15:0]  sample_tag,
  output logic [1:0]   ram_clean,
  output logic         abort_pending,

  input  logic         config_request,
  input  logic [127:0] config_data,

  output logic [3:0]   desc_valid,
  output logic [2:0]   desc_mode,
  output logic [15:0]  desc_tag,
  output logic [3:0]   lane_abort
);

  localparam logic [15:0] EntropyThr1Default = 16'd13000;
  localparam logic [15:0] EntropyThr2Default = 16'd20000;
  localparam logic [15:0] EntropyThr3Default = 16'd27000;
  localparam logic [7:0]  HitThr1Default = 8'd16;
  localparam logic [7:0]  HitThr2Default = 8'd64;
  localparam logic [7:0]  HitThr3Default = 8'd160;
  // rows of the default depth table from entropy class 3 down to 0, entry 0 in the low bits
  localparam logic [47:0] DepthTableDefault = {12'o3321, 12'o3221, 12'o2211, 12'o1100};

  logic        gated_clk;
  logic        clock_enable;

  logic [15:0] entropy_thr1;
  logic [15:0] entropy_thr2;
  logic [15:0] entropy_thr3;
  logic [7:0]  hit_thr1;
  logic [7:0]  hit_thr2;
  logic [7:0]  hit_thr3;
  logic [47:0] depth_table;

  logic [1:0]  clearing;
  logic [5:0]  clear_addr [2];

  logic        e1_valid;
  logic        e1_first;
  logic        e1_ram;
  logic        e1_end;
  logic        e1_good;
  logic [1:0]  e1_lane;
  logic [15:0] e1_tag;
  logic [7:0]  e1_bin;
  logic [8:0]  e1_hash;

  logic        e2_valid;
  logic        e2_first;
  logic        e2_end;
  logic        e2_good;
  logic [1:0]  e2_lane;
  logic [15:0] e2_tag;
  logic [7:0]  e2_bin;
  logic [7:0]  e2_count;
  logic [8:0]  e2_next_count;
  logic        e2_hit;

  logic        e3_end;
  logic        e3_good;
  logic [1:0]  e3_lane;
  logic [15:0] e3_tag;
  logic [15:0] entropy_sum;
  logic [7:0]  hit_count;

  logic [511:0] presence_map;
  logic [511:0] presence_next;

  logic [8:0]  x0;
  logic [8:0]  x1;
  logic [8:0]  x2;
  logic [8:0]  x3;
  logic [8:0]  sample_hash;

  logic [1:0]  read_enable;
  logic [63:0] read_data [2];
  logic [1:0]  write_enable;
  logic [5:0]  write_addr [2];
  logic [63:0] write_data [2];
  logic [63:0] write_mask [2];

  logic [63:0] read_word;
  logic [15:0] read_bin;
  logic        forward;
  logic [8:0]  old_count;
  logic [8:0]  next_count;
  logic [63:0] count_mask;
  logic        hit;

  logic [7:0]  term;
  logic [15:0] sum_next;
  logic [7:0]  hits_next;

  logic [1:0]  entropy_class;
  logic [1:0]  hit_class;
  logic [2:0]  table_code;
  logic [2:0]  mode;

  // clock gate, idle between blocks
  assign clock_enable = !rst_n | sample_valid | e1_valid | e2_valid | e3_end | (|desc_valid) | (|lane_abort) | (|clearing) | config_request;

  cmp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // tready stays low for two cycles after every last beat, so a configuration request finds the previous
  // block's last sample already in the decision stage, and its descriptor loads the old values at the same
  // edge as the new ones are written
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      entropy_thr1 <= EntropyThr1Default;
      entropy_thr2 <= EntropyThr2Default;
      entropy_thr3 <= EntropyThr3Default;
      hit_thr1 <= HitThr1Default;
      hit_thr2 <= HitThr2Default;
      hit_thr3 <= HitThr3Default;
      depth_table <= DepthTableDefault;
    end else if (config_request) begin
      entropy_thr1 <= config_data[15:0];
      entropy_thr2 <= config_data[31:16];
      entropy_thr3 <= config_data[47:32];
      hit_thr1 <= config_data[55:48];
      hit_thr2 <= config_data[63:56];
      hit_thr3 <= config_data[71:64];
      depth_table <= config_data[127:80];
    end
  end

  // sample hash
  assign x0 = {1'b0, sample_word[7:0]};
  assign x1 = {1'b0, sample_word[15:8]};
  assign x2 = {1'b0, sample_word[23:16]};
  assign x3 = {1'b0, sample_word[31:24]};
  assign sample_hash = x0 ^ {x1[6:0], x1[8:7]} ^ {x2[4:0], x2[8:5]} ^ {x3[2:0], x3[8:3]};

  // histogram read
  assign read_enable[0] = sample_valid & !sample_ram;
  assign read_enable[1] = sample_valid & sample_ram;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_end <= 1'b0;
    end else begin
      e1_valid <= sample_valid;
      e1_end <= sample_valid & sample_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sample_valid) begin
      e1_first <= sample_first;
      e1_ram <= sample_ram;
      e1_good <= sample_good;
      e1_lane <= sample_lane;
      e1_tag <= sample_tag;
      e1_bin <= sample_word[7:0];
      e1_hash <= sample_hash;
    end
  end

  // increment with forwarding from the write one cycle ahead
  assign read_word = e1_ram ? read_data[1] : read_data[0];

  always_comb begin
    case (e1_bin[1:0])
      2'd0: read_bin = read_word[15:0];
      2'd1: read_bin = read_word[31:16];
      2'd2: read_bin = read_word[47:32];
      default: read_bin = read_word[63:48];
    endcase
  end

  assign forward = e2_valid & !e1_first & (e2_bin == e1_bin);
  assign old_count = forward ? e2_next_count : read_bin[8:0];
  assign next_count = old_count + 9'd1;

  always_comb begin
    case (e1_bin[1:0])
      2'd0: count_mask = 64'h0000_0000_0000_FFFF;
      2'd1: count_mask = 64'h0000_0000_FFFF_0000;
      2'd2: count_mask = 64'h0000_FFFF_0000_0000;
      default: count_mask = 64'hFFFF_0000_0000_0000;
    endcase
  end

  // histogram write, count or clear
  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      write_enable[ram] = clearing[ram] | (e1_valid & (e1_ram == ram[0]));
      write_addr[ram] = clearing[ram] ? clear_addr[ram] : e1_bin[7:2];
      write_data[ram] = clearing[ram] ? 64'd0 : {4{7'd0, next_count}};
      write_mask[ram] = clearing[ram] ? {64{1'b1}} : count_mask;
    end
  end

  cmp_ram_1r1w_64x64 u_histogram0 (
    .clk   (gated_clk),
    .ren   (read_enable[0]),
    .raddr (sample_word[7:2]),
    .rdata (read_data[0]),
    .wen   (write_enable[0]),
    .waddr (write_addr[0]),
    .wdata (write_data[0]),
    .wmask (write_mask[0])
  );

  cmp_ram_1r1w_64x64 u_histogram1 (
    .clk   (gated_clk),
    .ren   (read_enable[1]),
    .raddr (sample_word[7:2]),
    .rdata (read_data[1]),
    .wen   (write_enable[1]),
    .waddr (write_addr[1]),
    .wdata (write_data[1]),
    .wmask (write_mask[1])
  );

  // clearing, 64 writes after a block's last count and after reset
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      clearing <= 2'b11;
      ram_clean <= 2'b00;
      clear_addr[0] <= 6'd0;
      clear_addr[1] <= 6'd0;
    end else begin
      for (int ram = 0; ram < 2; ram++) begin
        if (clearing[ram]) begin
          clear_addr[ram] <= clear_addr[ram] + 6'd1;
        end
        if (clearing[ram] & (clear_addr[ram] == 6'd63)) begin
          clearing[ram] <= 1'b0;
          ram_clean[ram] <= 1'b1;
        end
        if (e1_end & (e1_ram == ram[0])) begin
          clearing[ram] <= 1'b1;
        end
        if (sample_valid & sample_first & (sample_ram == ram[0])) begin
          ram_clean[ram] <= 1'b0;
        end
      end
    end
  end

  // presence map, cleared by the first sample of a block
  assign hit = !e1_first & presence_map[e1_hash];

  always_comb begin
    presence_next = e1_first ? '0 : presence_map;
    presence_next[e1_hash] = 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (e1_valid) begin
      presence_map <= presence_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_end <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e2_end <= e1_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (e1_valid) begin
      e2_first <= e1_first;
      e2_good <= e1_good;
      e2_lane <= e1_lane;
      e2_tag <= e1_tag;
      e2_bin <= e1_bin;
      e2_count <= old_count[7:0];
      e2_next_count <= next_count;
      e2_hit <= hit;
    end
  end

  // n log n sum and hit count
  cmp_top_nlogn u_nlogn (
    .count (e2_count),
    .term  (term)
  );

  assign sum_next = (e2_first ? 16'd0 : entropy_sum) + {8'd0, term};
  assign hits_next = (e2_first ? 8'd0 : hit_count) + {7'd0, e2_hit};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      e3_end <= 1'b0;
    end else begin
      e3_end <= e2_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (e2_valid) begin
      entropy_sum <= sum_next;
      hit_count <= hits_next;
    end
    if (e2_end) begin
      e3_good <= e2_good;
      e3_lane <= e2_lane;
      e3_tag <= e2_tag;
    end
  end

  // decision
  always_comb begin
    entropy_class = {1'b0, entropy_sum >= entropy_thr1} + {1'b0, entropy_sum >= entropy_thr2} + {1'b0, entropy_sum >= entropy_thr3};
    hit_class = {1'b0, hit_count >= hit_thr1} + {1'b0, hit_count >= hit_thr2} + {1'b0, hit_count >= hit_thr3};
    table_code = depth_table[{entropy_class, hit_class} * 3 +: 3];
    mode = (table_code > 3'd4) ? 3'd0 : table_code;
  end

  // every block that ends gets a descriptor or an abort, in block order
  assign abort_pending = (sample_valid & sample_end & !sample_good) | (e1_end & !e1_good) | (e2_end & !e2_good) | (e3_end & !e3_good);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      desc_valid <= 4'd0;
      lane_abort <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        desc_valid[lane] <= e3_end & e3_good & (e3_lane == lane[1:0]);
        lane_abort[lane] <= e3_end & !e3_good & (e3_lane == lane[1:0]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (e3_end) begin
      desc_mode <= mode;
      desc_tag <= e3_tag;
    end
  end

endmodule
