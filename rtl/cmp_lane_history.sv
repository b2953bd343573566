module cmp_lane_history (
  input  logic         clk,

  input  logic         load_valid,
  input  logic         load_buffer,
  input  logic [7:0]   load_beat,
  input  logic [127:0] load_data,

  input  logic         read_buffer,

  input  logic [1:0]   wide_req,
  input  logic [8:0]   wide_word,
  output logic [127:0] wide_data,
  output logic [127:0] wide_now,

  input  logic [1:0]   cmp0_req,
  input  logic [2:0]   cmp0_bank,
  input  logic [8:0]   cmp0_word,
  output logic [127:0] cmp0_data,

  input  logic [1:0]   cmp1_req,
  input  logic [2:0]   cmp1_bank,
  input  logic [8:0]   cmp1_word,
  output logic [127:0] cmp1_data,

  input  logic         enc_req,
  input  logic [8:0]   enc_word,
  output logic         enc_gnt,

  input  logic         fetch_req,
  input  logic [8:0]   fetch_word,
  output logic         fetch_gnt,

  output logic [63:0]  narrow_data
);

  logic [8:0]  wide_next;
  logic [5:0]  cmp0_next;
  logic [5:0]  cmp1_next;
  logic [7:0]  fixed_busy;
  logic [7:0]  bank_ren;
  logic [6:0]  bank_raddr [8];
  logic [63:0] bank_rdata [8];
  logic [7:0]  bank_wen;
  logic [6:0]  load_row;
  logic [2:0]  narrow_bank;
  logic [7:0]  wide_low;
  logic [7:0]  wide_high;
  logic [7:0]  cmp0_low;
  logic [7:0]  cmp0_high;
  logic [7:0]  cmp1_low;
  logic [7:0]  cmp1_high;
  logic [7:0]  narrow_sel;
  logic [127:0] cmp0_now;
  logic [127:0] cmp1_now;
  logic [63:0] narrow_now;

  assign wide_next = wide_word + 9'd1;
  // row of the second word of a compare, one row on when the first word sits in bank 7
  assign cmp0_next = cmp0_word[8:3] + 6'(cmp0_word[2:0] == 3'd7);
  assign cmp1_next = cmp1_word[8:3] + 6'(cmp1_word[2:0] == 3'd7);

  // bank address select
  // Extension, bypass and compare requests never collide, because the walk table picks around them.
  // Compare banks come registered from the pick, only their rows pass through the entry lookup.
  always_comb begin
    fixed_busy = '0;
    for (int b = 0; b < 8; b++) begin
      bank_raddr[b] = {read_buffer, fetch_word[8:3]};
      if (wide_req[0] && wide_word[2:0] == 3'(b)) begin
        fixed_busy[b] = 1'b1;
        bank_raddr[b] = {read_buffer, wide_word[8:3]};
      end
      if (wide_req[1] && wide_next[2:0] == 3'(b)) begin
        fixed_busy[b] = 1'b1;
        bank_raddr[b] = {read_buffer, wide_next[8:3]};
      end
      if (cmp0_req[0] && cmp0_bank == 3'(b)) begin
        fixed_busy[b] = 1'b1;
        bank_raddr[b] = {read_buffer, cmp0_word[8:3]};
      end
      if (cmp0_req[1] && cmp0_bank + 3'd1 == 3'(b)) begin
        fixed_busy[b] = 1'b1;
        bank_raddr[b] = {read_buffer, cmp0_next};
      end
      if (cmp1_req[0] && cmp1_bank == 3'(b)) begin
        fixed_busy[b] = 1'b1;
        bank_raddr[b] = {read_buffer, cmp1_word[8:3]};
      end
      if (cmp1_req[1] && cmp1_bank + 3'd1 == 3'(b)) begin
        fixed_busy[b] = 1'b1;
        bank_raddr[b] = {read_buffer, cmp1_next};
      end
      if (!fixed_busy[b] && enc_req && enc_word[2:0] == 3'(b)) begin
        bank_raddr[b] = {read_buffer, enc_word[8:3]};
      end
    end
  end

  // encoder before fetch, one of them a cycle because they share the narrow return
  assign enc_gnt = enc_req && !fixed_busy[enc_word[2:0]];
  assign fetch_gnt = fetch_req && !fixed_busy[fetch_word[2:0]] && !enc_gnt;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_ren[b] = fixed_busy[b] || (enc_gnt && enc_word[2:0] == 3'(b)) || (fetch_gnt && fetch_word[2:0] == 3'(b));
    end
  end

  // loading writes the two words of one beat
  assign load_row = {load_buffer, load_beat[7:2]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_wen[b] = load_valid && load_beat[1:0] == 2'(b >> 1);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    cmp_ram_1r1w_128x64 u_bank (
      .clk   (clk),
      .ren   (bank_ren[b]),
      .raddr (bank_raddr[b]),
      .rdata (bank_rdata[b]),
      .wen   (bank_wen[b]),
      .waddr (load_row),
      .wdata (load_data[64*(b%2) +: 64]),
      .wmask ({64{1'b1}})
    );
  end

  // return data
  // The bank selects are registered one-hot, so the read data passes only an AND-OR on its way out.
  assign narrow_bank = enc_gnt ? enc_word[2:0] : fetch_word[2:0];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      wide_low[b] <= wide_word[2:0] == 3'(b);
      wide_high[b] <= wide_next[2:0] == 3'(b);
      cmp0_low[b] <= cmp0_bank == 3'(b);
      cmp0_high[b] <= cmp0_bank + 3'd1 == 3'(b);
      cmp1_low[b] <= cmp1_bank == 3'(b);
      cmp1_high[b] <= cmp1_bank + 3'd1 == 3'(b);
      narrow_sel[b] <= narrow_bank == 3'(b);
    end
  end

  always_comb begin
    wide_now = '0;
    cmp0_now = '0;
    cmp1_now = '0;
    narrow_now = '0;
    for (int b = 0; b < 8; b++) begin
      wide_now = wide_now | {{64{wide_high[b]}} & bank_rdata[b], {64{wide_low[b]}} & bank_rdata[b]};
      cmp0_now = cmp0_now | {{64{cmp0_high[b]}} & bank_rdata[b], {64{cmp0_low[b]}} & bank_rdata[b]};
      cmp1_now = cmp1_now | {{64{cmp1_high[b]}} & bank_rdata[b], {64{cmp1_low[b]}} & bank_rdata[b]};
      narrow_now = narrow_now | ({64{narrow_sel[b]}} & bank_rdata[b]);
    end
  end

  // bypass beats go to the port register straight from the banks, one cycle sooner
  always_ff @(posedge clk) begin
    wide_data <= wide_now;
    cmp0_data <= cmp0_now;
    cmp1_data <= cmp1_now;
    narrow_data <= narrow_now;
  end

endmodule
