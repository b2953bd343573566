module cmp_top_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_open,

  input  logic [127:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         lane_free,
  input  logic [1:0]   block_lane,
  output logic         beat_send,
  output logic         block_start,
  output logic [127:0] beat_data,

  input  logic [1:0]   ram_clean,
  input  logic         abort_pending,
  output logic         config_request,
  output logic [127:0] config_data,
  output logic         sample_valid,
  output logic [31:0]  sample_word,
  output logic         sample_first,
  output logic         sample_ram,
  output logic         sample_end,
  output logic         sample_good,
  output logic [1:0]   sample_lane,
  output logic [15:0]  sample_tag,

  output logic         error_valid,
  output logic [15:0]  error_tag,
  input  logic         error_credit
);

  logic         tready_q;
  logic         first_pending;
  logic         in_valid_q;
  logic         in_first_q;
  logic [127:0] in_data_q;
  logic [16:0]  in_user_q;
  logic         in_last_q;

  logic         counting;
  logic [7:0]   beat_index;
  logic [15:0]  block_tag;
  logic         next_ram;
  logic [1:0]   error_credits;

  logic         fire;
  logic         ready_first;
  logic         data_first;
  logic         data_beat;
  logic [7:0]   beat_number;
  logic         full_block;
  logic         block_end;
  logic         block_good;
  logic         config_beat;
  logic         config_good;
  logic         error_push;
  logic [15:0]  beat_tag;
  logic [31:0]  word_selected;

  // stream input registers
  assign fire = s_axis_tvalid & tready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= fire;
    end
  end

  // the registers hold while tready is low, which keeps a configuration beat until it is applied
  always_ff @(posedge clk) begin
    if (tready_q) begin
      in_data_q <= s_axis_tdata;
      in_user_q <= s_axis_tuser;
      in_last_q <= s_axis_tlast;
      in_first_q <= first_pending;
    end
  end

  // tready is registered, so it stays low for two cycles after every last beat. The second cycle lets the
  // lane credits, error credits and estimator flags take in the packet before the next first beat is judged
  assign ready_first = lane_free & ram_clean[next_ram] & (error_credits != 2'd0) & !abort_pending & !(in_valid_q & in_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      first_pending <= 1'b1;
    end else begin
      if (fire) begin
        tready_q <= !s_axis_tlast;
        first_pending <= s_axis_tlast;
      end else if (first_pending) begin
        tready_q <= ready_first;
      end else begin
        tready_q <= 1'b1;
      end
    end
  end

  // closed from the assertion of rst_n until every level has been reset
  assign s_axis_tready = tready_q & ports_open;

  // packet decode
  assign data_first = in_valid_q & in_first_q & !in_user_q[16];
  assign data_beat = data_first | (in_valid_q & !in_first_q & counting);
  assign beat_number = in_first_q ? 8'd0 : beat_index;
  assign full_block = beat_number == 8'd255;
  assign block_end = data_beat & (in_last_q | full_block);
  assign block_good = in_last_q & full_block;
  assign config_beat = in_valid_q & in_first_q & in_user_q[16];
  assign config_good = config_beat & in_last_q;
  assign error_push = (config_beat & !in_last_q) | (block_end & !block_good);
  assign beat_tag = in_first_q ? in_user_q[15:0] : block_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      next_ram <= 1'b0;
      config_request <= 1'b0;
    end else begin
      if (data_beat) begin
        counting <= !block_end;
      end
      if (data_first) begin
        next_ram <= !next_ram;
      end
      config_request <= config_good;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      beat_index <= beat_number + 8'd1;
    end
    if (in_valid_q & in_first_q) begin
      block_tag <= in_user_q[15:0];
    end
  end

  assign config_data = in_data_q;

  // dispatch
  assign beat_send = data_beat;
  assign block_start = data_first;
  assign beat_data = in_data_q;

  // estimator sample, 4 bytes from offset 4 (b mod 4)
  always_comb begin
    case (beat_number[1:0])
      2'd0: word_selected = in_data_q[31:0];
      2'd1: word_selected = in_data_q[63:32];
      2'd2: word_selected = in_data_q[95:64];
      default: word_selected = in_data_q[127:96];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= data_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      sample_word <= word_selected;
      sample_first <= data_first;
      sample_ram <= data_first ? next_ram : !next_ram;
      sample_end <= block_end;
      sample_good <= block_good;
      sample_lane <= block_lane;
      sample_tag <= beat_tag;
    end
  end

  // error beats, one credit an entry of the merge's error queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_credits <= 2'd2;
    end else begin
      error_valid <= error_push;
      error_credits <= error_credits + {1'b0, error_credit} - {1'b0, error_push};
    end
  end

  always_ff @(posedge clk) begin
    if (error_push) begin
      error_tag <= beat_tag;
    end
  end

endmodule
