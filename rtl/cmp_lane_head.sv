module cmp_lane_head (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  input  logic        h1_valid,
  input  logic [11:0] h1_pos,
  input  logic [9:0]  h1_index0,
  input  logic [9:0]  h1_index1,
  input  logic [3:0]  h1_check0,
  input  logic [3:0]  h1_check1,
  input  logic        h1_insert0,
  input  logic        h1_insert1,
  input  logic        h1_walk0,
  input  logic        h1_walk1,
  input  logic [4:0]  h1_slot0,
  input  logic [4:0]  h1_slot1,

  output logic        h2_valid,
  output logic [11:0] h2_pos,
  output logic        h3_valid,
  output logic [11:0] h3_pos,

  output logic        h4_valid,
  output logic [11:0] h4_pos,
  output logic [15:0] h4_entry0,
  output logic [15:0] h4_entry1,
  output logic        h4_walk0,
  output logic        h4_walk1,
  output logic [4:0]  h4_slot0,
  output logic [4:0]  h4_slot1,
  output logic [3:0]  h4_check0,
  output logic [3:0]  h4_check1,
  output logic        h4_found0,
  output logic        h4_found1,
  output logic        h4_compare0,
  output logic        h4_compare1,

  output logic        h5_valid,
  output logic [11:0] h5_pos
);

  localparam logic [15:0] NULL_ENTRY = 16'hFFFF;

  logic [255:0] word_valid;

  // stage 1: valid bits, forwarded from the pair writing in stage 2
  logic [1:0]   use0;
  logic [1:0]   use1;
  logic [1:0]   next_en;
  logic [6:0]   next_word [2];
  logic [1:0]   next_known;

  // stage 2: head RAM access
  logic [1:0]   bank_en;
  logic [6:0]   bank_word [2];
  logic [1:0]   bank_slot [2];
  logic [15:0]  bank_entry [2];
  logic [1:0]   bank_known;
  logic [63:0]  bank_wdata [2];
  logic [63:0]  bank_wmask [2];
  logic [63:0]  bank_rdata [2];
  logic         h2_insert0;
  logic         h2_insert1;
  logic         h2_walk0;
  logic         h2_walk1;
  logic [4:0]   h2_slot0;
  logic [4:0]   h2_slot1;
  logic [3:0]   h2_check0;
  logic [3:0]   h2_check1;
  logic         h2_bank0;
  logic         h2_bank1;
  logic [1:0]   h2_hslot0;
  logic [1:0]   h2_hslot1;

  // stage 3: old entries
  logic         h3_insert0;
  logic         h3_insert1;
  logic         h3_walk0;
  logic         h3_walk1;
  logic [4:0]   h3_slot0;
  logic [4:0]   h3_slot1;
  logic [3:0]   h3_check0;
  logic [3:0]   h3_check1;
  logic         h3_bank0;
  logic         h3_bank1;
  logic [1:0]   h3_hslot0;
  logic [1:0]   h3_hslot1;
  logic         h3_known0;
  logic         h3_known1;
  logic [15:0]  read0;
  logic [15:0]  read1;
  logic [15:0]  entry0;
  logic [15:0]  entry1;
  logic [11:0]  pos1;

  // both positions of a pair never share a bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      use0[b] = h1_valid && h1_insert0 && h1_index0[0] == 1'(b);
      use1[b] = h1_valid && h1_insert1 && h1_index1[0] == 1'(b);
      next_en[b] = use0[b] || use1[b];
      next_word[b] = use0[b] ? h1_index0[9:3] : h1_index1[9:3];
      next_known[b] = word_valid[{1'(b), next_word[b]}] || (bank_en[b] && bank_word[b] == next_word[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_en <= '0;
    end else begin
      bank_en <= next_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_word[b] <= next_word[b];
      bank_slot[b] <= use0[b] ? h1_index0[2:1] : h1_index1[2:1];
      bank_entry[b] <= use0[b] ? {h1_check0, h1_pos} : {h1_check1, h1_pos + 12'd1};
      bank_known[b] <= next_known[b];
    end
  end

  // the first write of a word fills its other entries with null
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 4; s++) begin
        if (bank_slot[b] == 2'(s)) begin
          bank_wdata[b][16*s +: 16] = bank_entry[b];
          bank_wmask[b][16*s +: 16] = 16'hFFFF;
        end else begin
          bank_wdata[b][16*s +: 16] = NULL_ENTRY;
          bank_wmask[b][16*s +: 16] = bank_known[b] ? 16'h0000 : 16'hFFFF;
        end
      end
    end
  end

  // a read sees every earlier write, because each write lands at the same edge as its own read
  for (genvar b = 0; b < 2; b++) begin : g_bank
    cmp_ram_1r1w_128x64 u_head (
      .clk   (clk),
      .ren   (bank_en[b]),
      .raddr (bank_word[b]),
      .rdata (bank_rdata[b]),
      .wen   (bank_en[b]),
      .waddr (bank_word[b]),
      .wdata (bank_wdata[b]),
      .wmask (bank_wmask[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_en[b]) begin
          word_valid[{1'(b), bank_word[b]}] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2_valid <= 1'b0;
      h3_valid <= 1'b0;
      h4_valid <= 1'b0;
      h5_valid <= 1'b0;
    end else begin
      h2_valid <= h1_valid;
      h3_valid <= h2_valid;
      h4_valid <= h3_valid;
      h5_valid <= h4_valid;
    end
  end

  always_ff @(posedge clk) begin
    h2_pos <= h1_pos;
    h2_insert0 <= h1_insert0;
    h2_insert1 <= h1_insert1;
    h2_walk0 <= h1_walk0;
    h2_walk1 <= h1_walk1;
    h2_slot0 <= h1_slot0;
    h2_slot1 <= h1_slot1;
    h2_check0 <= h1_check0;
    h2_check1 <= h1_check1;
    h2_bank0 <= h1_index0[0];
    h2_bank1 <= h1_index1[0];
    h2_hslot0 <= h1_index0[2:1];
    h2_hslot1 <= h1_index1[2:1];
  end

  always_ff @(posedge clk) begin
    h3_pos <= h2_pos;
    h3_insert0 <= h2_insert0;
    h3_insert1 <= h2_insert1;
    h3_walk0 <= h2_walk0;
    h3_walk1 <= h2_walk1;
    h3_slot0 <= h2_slot0;
    h3_slot1 <= h2_slot1;
    h3_check0 <= h2_check0;
    h3_check1 <= h2_check1;
    h3_bank0 <= h2_bank0;
    h3_bank1 <= h2_bank1;
    h3_hslot0 <= h2_hslot0;
    h3_hslot1 <= h2_hslot1;
    h3_known0 <= bank_known[h2_bank0];
    h3_known1 <= bank_known[h2_bank1];
  end

  // old head entries
  assign read0 = bank_rdata[h3_bank0][16*h3_hslot0 +: 16];
  assign read1 = bank_rdata[h3_bank1][16*h3_hslot1 +: 16];
  assign entry0 = (h3_insert0 && h3_known0) ? read0 : NULL_ENTRY;
  assign entry1 = (h3_insert1 && h3_known1) ? read1 : NULL_ENTRY;
  assign pos1 = h3_pos + 12'd1;

  always_ff @(posedge clk) begin
    h4_pos <= h3_pos;
    h4_entry0 <= entry0;
    h4_entry1 <= entry1;
    h4_walk0 <= h3_walk0;
    h4_walk1 <= h3_walk1;
    h4_slot0 <= h3_slot0;
    h4_slot1 <= h3_slot1;
    h4_check0 <= h3_check0;
    h4_check1 <= h3_check1;
    h4_found0 <= entry0[11:0] < h3_pos;
    h4_found1 <= entry1[11:0] < pos1;
    h4_compare0 <= entry0[15:12] == h3_check0;
    h4_compare1 <= entry1[15:12] == h3_check1;
  end

  // the pair allocated at the last edge still bounds the lookahead ring
  always_ff @(posedge clk) begin
    h5_pos <= h4_pos;
  end

endmodule
