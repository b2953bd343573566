module cmp_lane_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  output logic         word_ready,
  input  logic [63:0]  word_data,
  input  logic [3:0]   word_bytes,
  input  logic         word_last,

  input  logic         bypass_start,
  input  logic         bypass_active,
  output logic [1:0]   bypass_req,
  output logic [8:0]   bypass_word,
  input  logic [127:0] wide_now,

  input  logic         block_raw,
  input  logic [15:0]  block_tag,
  output logic         block_sent,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic         out_last,
  output logic         out_raw,
  output logic [15:0]  out_tag,
  input  logic         out_credit
);

  logic [6:0]  fifo_count;
  logic [5:0]  write_ptr;
  logic [5:0]  read_ptr;
  logic        fifo_write;
  logic        fifo_read;
  logic [63:0] fifo_rdata;

  logic        last_known;
  logic [5:0]  last_ptr;
  logic [3:0]  last_bytes;

  logic        high_half;
  logic        read_last;
  logic        read_ends_beat;
  logic [63:0] low_word;
  logic        word1_valid;
  logic        word1_ends_beat;
  logic        word1_high;
  logic        word1_last;
  logic [3:0]  word1_bytes;
  logic [15:0] word1_keep;

  logic [2:0]  credits;
  logic        credit_q;
  logic        credit_ok;

  logic [8:0]  bypass_beat;
  logic        bypass_go;
  logic        beat1_valid;
  logic        beat1_last;

  assign credit_ok = credits != 3'd0;

  // output FIFO
  assign word_ready = fifo_count != 7'd64;
  assign fifo_write = word_valid && word_ready;

  assign read_last = last_known && read_ptr == last_ptr;
  assign read_ends_beat = high_half || read_last;
  assign fifo_read = fifo_count != 7'd0 && (!read_ends_beat || credit_ok);

  cmp_ram_1r1w_64x64 u_fifo (
    .clk   (clk),
    .ren   (fifo_read),
    .raddr (read_ptr),
    .rdata (fifo_rdata),
    .wen   (fifo_write),
    .waddr (write_ptr),
    .wdata (word_data),
    .wmask ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      last_known <= 1'b0;
      high_half <= 1'b0;
      word1_valid <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 7'(fifo_write) - 7'(fifo_read);
      write_ptr <= write_ptr + 6'(fifo_write);
      read_ptr <= read_ptr + 6'(fifo_read);
      if (fifo_write && word_last) begin
        last_known <= 1'b1;
      end else if (fifo_read && read_last) begin
        last_known <= 1'b0;
      end
      if (fifo_read) begin
        high_half <= !high_half && !read_last;
      end
      word1_valid <= fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write && word_last) begin
      last_ptr <= write_ptr;
      last_bytes <= word_bytes;
    end
    word1_ends_beat <= read_ends_beat;
    word1_high <= high_half;
    word1_last <= read_last;
    word1_bytes <= last_bytes;
  end

  logic        low_clk;

  cmp_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (word1_valid && !word1_ends_beat),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= fifo_rdata;
  end

  // byte enables of a block's last beat
  always_comb begin
    word1_keep = 16'hFFFF;
    if (word1_last) begin
      for (int j = 0; j < 8; j++) begin
        word1_keep[j] = word1_high || 4'(j) < word1_bytes;
        word1_keep[j + 8] = word1_high && 4'(j) < word1_bytes;
      end
    end
  end

  // bypass beats straight from the history
  assign bypass_go = bypass_active && !bypass_beat[8] && credit_ok;
  assign bypass_req = bypass_go ? 2'b11 : 2'b00;
  assign bypass_word = {bypass_beat[7:0], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_beat <= 9'h100;
      beat1_valid <= 1'b0;
    end else begin
      if (bypass_start) begin
        bypass_beat <= '0;
      end else if (bypass_go) begin
        bypass_beat <= bypass_beat + 9'd1;
      end
      beat1_valid <= bypass_go;
    end
  end

  always_ff @(posedge clk) begin
    beat1_last <= bypass_beat[7:0] == 8'hFF;
  end

  // merge credits and the port registers. A credit spent at one edge is back in the count six edges
  // later (port register, merge queue push, pop and credit pulse, credit_q, count), so six credits
  // let a bypass block leave one beat a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd6;
      credit_q <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      block_sent <= 1'b0;
    end else begin
      credit_q <= out_credit;
      credits <= credits + 3'(credit_q) - 3'(bypass_go) - 3'(fifo_read && read_ends_beat);
      out_valid <= beat1_valid || (word1_valid && word1_ends_beat);
      if (beat1_valid) begin
        out_last <= beat1_last;
      end else if (word1_valid && word1_ends_beat) begin
        out_last <= word1_last;
      end
      block_sent <= (beat1_valid && beat1_last) || (word1_valid && word1_ends_beat && word1_last);
    end
  end

  logic        beat_clk;

  cmp_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat1_valid || (word1_valid && word1_ends_beat)),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (beat1_valid) begin
      out_data <= wide_now;
      out_keep <= 16'hFFFF;
      out_raw <= 1'b1;
    end else begin
      out_data <= word1_high ? {fifo_rdata, low_word} : {64'd0, fifo_rdata};
      out_keep <= word1_keep;
      out_raw <= block_raw;
    end
    out_tag <= block_tag;
  end

endmodule
