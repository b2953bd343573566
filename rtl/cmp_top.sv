module cmp_top (
  input  logic         core_clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out,

  input  logic [127:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic [17:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic         clk;
  logic         rst_sync_n;
  logic         ports_open;
  logic [3:0]   lane_rst_n;
  logic         chain_rst_n;
  logic         front_rst_n;
  logic         estimator_rst_n;
  logic         merge_rst_n;

  logic         lane_free;
  logic [1:0]   block_lane;
  logic         beat_send;
  logic         block_start;
  logic [127:0] beat_data;

  logic [1:0]   ram_clean;
  logic         abort_pending;
  logic         config_request;
  logic [127:0] config_data;
  logic         sample_valid;
  logic [31:0]  sample_word;
  logic         sample_first;
  logic         sample_ram;
  logic         sample_end;
  logic         sample_good;
  logic [1:0]   sample_lane;
  logic [15:0]  sample_tag;

  logic         error_valid;
  logic [15:0]  error_tag;
  logic         error_credit;

  logic [3:0]   lane_in_valid;
  logic [127:0] lane_in_data;
  logic [3:0]   lane_in_credit;
  logic [3:0]   lane_abort;
  logic [3:0]   desc_valid;
  logic [2:0]   desc_mode;
  logic [15:0]  desc_tag;

  logic [3:0]   lane_out_valid;
  logic [127:0] lane_out_data [4];
  logic [15:0]  lane_out_keep [4];
  logic [3:0]   lane_out_last;
  logic [3:0]   lane_out_raw;
  logic [15:0]  lane_out_tag [4];
  logic [3:0]   lane_out_credit;

  logic [3:0]   rd0_valid;
  logic [11:0]  rd0_ptr [4];
  logic [4:0]   rd0_tag [4];
  logic [3:0]   rd0_credit;
  logic [3:0]   rd1_valid;
  logic [11:0]  rd1_ptr [4];
  logic [4:0]   rd1_tag [4];
  logic [3:0]   rd1_credit;
  logic [3:0]   rsp0_valid;
  logic [15:0]  rsp0_entry [4];
  logic [4:0]   rsp0_tag [4];
  logic [3:0]   rsp1_valid;
  logic [15:0]  rsp1_entry [4];
  logic [4:0]   rsp1_tag [4];
  logic [3:0]   wr_valid;
  logic [8:0]   wr_addr [4];
  logic [127:0] wr_data [4];
  logic [3:0]   wr_credit;
  logic [3:0]   budget [4];

  // clock and reset
  cmp_clock_mux u_clock_mux (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (clk)
  );

  cmp_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (rst_sync_n),
    .ports_open  (ports_open)
  );

  cmp_top_reset_tree u_reset_tree (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .lane_rst_n      (lane_rst_n),
    .chain_rst_n     (chain_rst_n),
    .front_rst_n     (front_rst_n),
    .estimator_rst_n (estimator_rst_n),
    .merge_rst_n     (merge_rst_n)
  );

  // input side
  cmp_top_parser u_parser (
    .clk            (clk),
    .rst_n          (front_rst_n),
    .ports_open     (ports_open),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .lane_free      (lane_free),
    .block_lane     (block_lane),
    .beat_send      (beat_send),
    .block_start    (block_start),
    .beat_data      (beat_data),
    .ram_clean      (ram_clean),
    .abort_pending  (abort_pending),
    .config_request (config_request),
    .config_data    (config_data),
    .sample_valid   (sample_valid),
    .sample_word    (sample_word),
    .sample_first   (sample_first),
    .sample_ram     (sample_ram),
    .sample_end     (sample_end),
    .sample_good    (sample_good),
    .sample_lane    (sample_lane),
    .sample_tag     (sample_tag),
    .error_valid    (error_valid),
    .error_tag      (error_tag),
    .error_credit   (error_credit)
  );

  cmp_top_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (front_rst_n),
    .beat_send      (beat_send),
    .block_start    (block_start),
    .beat_data      (beat_data),
    .lane_free      (lane_free),
    .block_lane     (block_lane),
    .lane_in_valid  (lane_in_valid),
    .lane_in_data   (lane_in_data),
    .lane_in_credit (lane_in_credit)
  );

  cmp_top_estimator u_estimator (
    .clk            (clk),
    .rst_n          (estimator_rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_word    (sample_word),
    .sample_first   (sample_first),
    .sample_ram     (sample_ram),
    .sample_end     (sample_end),
    .sample_good    (sample_good),
    .sample_lane    (sample_lane),
    .sample_tag     (sample_tag),
    .ram_clean      (ram_clean),
    .abort_pending  (abort_pending),
    .config_request (config_request),
    .config_data    (config_data),
    .desc_valid     (desc_valid),
    .desc_mode      (desc_mode),
    .desc_tag       (desc_tag),
    .lane_abort     (lane_abort)
  );

  // output side
  cmp_top_merge u_merge (
    .clk             (clk),
    .rst_n           (merge_rst_n),
    .ports_open      (ports_open),
    .lane_out_valid  (lane_out_valid),
    .lane_out_data   (lane_out_data),
    .lane_out_keep   (lane_out_keep),
    .lane_out_last   (lane_out_last),
    .lane_out_raw    (lane_out_raw),
    .lane_out_tag    (lane_out_tag),
    .lane_out_credit (lane_out_credit),
    .error_valid     (error_valid),
    .error_tag       (error_tag),
    .error_credit    (error_credit),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready)
  );

  // lanes and chain, joined directly because both ends register these ports
  cmp_lane u_lane0 (
    .clk              (clk),
    .rst_n            (lane_rst_n[0]),
    .in_valid         (lane_in_valid[0]),
    .in_data          (lane_in_data),
    .in_abort         (lane_abort[0]),
    .in_credit        (lane_in_credit[0]),
    .desc_valid       (desc_valid[0]),
    .desc_mode        (desc_mode),
    .desc_tag         (desc_tag),
    .out_valid        (lane_out_valid[0]),
    .out_data         (lane_out_data[0]),
    .out_keep         (lane_out_keep[0]),
    .out_last         (lane_out_last[0]),
    .out_raw          (lane_out_raw[0]),
    .out_tag          (lane_out_tag[0]),
    .out_credit       (lane_out_credit[0]),
    .chain_rd0_valid  (rd0_valid[0]),
    .chain_rd0_ptr    (rd0_ptr[0]),
    .chain_rd0_tag    (rd0_tag[0]),
    .chain_rd0_credit (rd0_credit[0]),
    .chain_rd1_valid  (rd1_valid[0]),
    .chain_rd1_ptr    (rd1_ptr[0]),
    .chain_rd1_tag    (rd1_tag[0]),
    .chain_rd1_credit (rd1_credit[0]),
    .chain_rsp0_valid (rsp0_valid[0]),
    .chain_rsp0_entry (rsp0_entry[0]),
    .chain_rsp0_tag   (rsp0_tag[0]),
    .chain_rsp1_valid (rsp1_valid[0]),
    .chain_rsp1_entry (rsp1_entry[0]),
    .chain_rsp1_tag   (rsp1_tag[0]),
    .chain_wr_valid   (wr_valid[0]),
    .chain_wr_addr    (wr_addr[0]),
    .chain_wr_data    (wr_data[0]),
    .chain_wr_credit  (wr_credit[0]),
    .chain_budget     (budget[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  cmp_lane u_lane1 (
    .clk              (clk),
    .rst_n            (lane_rst_n[1]),
    .in_valid         (lane_in_valid[1]),
    .in_data          (lane_in_data),
    .in_abort         (lane_abort[1]),
    .in_credit        (lane_in_credit[1]),
    .desc_valid       (desc_valid[1]),
    .desc_mode        (desc_mode),
    .desc_tag         (desc_tag),
    .out_valid        (lane_out_valid[1]),
    .out_data         (lane_out_data[1]),
    .out_keep         (lane_out_keep[1]),
    .out_last         (lane_out_last[1]),
    .out_raw          (lane_out_raw[1]),
    .out_tag          (lane_out_tag[1]),
    .out_credit       (lane_out_credit[1]),
    .chain_rd0_valid  (rd0_valid[1]),
    .chain_rd0_ptr    (rd0_ptr[1]),
    .chain_rd0_tag    (rd0_tag[1]),
    .chain_rd0_credit (rd0_credit[1]),
    .chain_rd1_valid  (rd1_valid[1]),
    .chain_rd1_ptr    (rd1_ptr[1]),
    .chain_rd1_tag    (rd1_tag[1]),
    .chain_rd1_credit (rd1_credit[1]),
    .chain_rsp0_valid (rsp0_valid[1]),
    .chain_rsp0_entry (rsp0_entry[1]),
    .chain_rsp0_tag   (rsp0_tag[1]),
    .chain_rsp1_valid (rsp1_valid[1]),
    .chain_rsp1_entry (rsp1_entry[1]),
    .chain_rsp1_tag   (rsp1_tag[1]),
    .chain_wr_valid   (wr_valid[1]),
    .chain_wr_addr    (wr_addr[1]),
    .chain_wr_data    (wr_data[1]),
    .chain_wr_credit  (wr_credit[1]),
    .chain_budget     (budget[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  cmp_lane u_lane2 (
    .clk              (clk),
    .rst_n            (lane_rst_n[2]),
    .in_valid         (lane_in_valid[2]),
    .in_data          (lane_in_data),
    .in_abort         (lane_abort[2]),
    .in_credit        (lane_in_credit[2]),
    .desc_valid       (desc_valid[2]),
    .desc_mode        (desc_mode),
    .desc_tag         (desc_tag),
    .out_valid        (lane_out_valid[2]),
    .out_data         (lane_out_data[2]),
    .out_keep         (lane_out_keep[2]),
    .out_last         (lane_out_last[2]),
    .out_raw          (lane_out_raw[2]),
    .out_tag          (lane_out_tag[2]),
    .out_credit       (lane_out_credit[2]),
    .chain_rd0_valid  (rd0_valid[2]),
    .chain_rd0_ptr    (rd0_ptr[2]),
    .chain_rd0_tag    (rd0_tag[2]),
    .chain_rd0_credit (rd0_credit[2]),
    .chain_rd1_valid  (rd1_valid[2]),
    .chain_rd1_ptr    (rd1_ptr[2]),
    .chain_rd1_tag    (rd1_tag[2]),
    .chain_rd1_credit (rd1_credit[2]),
    .chain_rsp0_valid (rsp0_valid[2]),
    .chain_rsp0_entry (rsp0_entry[2]),
    .chain_rsp0_tag   (rsp0_tag[2]),
    .chain_rsp1_valid (rsp1_valid[2]),
    .chain_rsp1_entry (rsp1_entry[2]),
    .chain_rsp1_tag   (rsp1_tag[2]),
    .chain_wr_valid   (wr_valid[2]),
    .chain_wr_addr    (wr_addr[2]),
    .chain_wr_data    (wr_data[2]),
    .chain_wr_credit  (wr_credit[2]),
    .chain_budget     (budget[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  cmp_lane u_lane3 (
    .clk              (clk),
    .rst_n            (lane_rst_n[3]),
    .in_valid         (lane_in_valid[3]),
    .in_data          (lane_in_data),
    .in_abort         (lane_abort[3]),
    .in_credit        (lane_in_credit[3]),
    .desc_valid       (desc_valid[3]),
    .desc_mode        (desc_mode),
    .desc_tag         (desc_tag),
    .out_valid        (lane_out_valid[3]),
    .out_data         (lane_out_data[3]),
    .out_keep         (lane_out_keep[3]),
    .out_last         (lane_out_last[3]),
    .out_raw          (lane_out_raw[3]),
    .out_tag          (lane_out_tag[3]),
    .out_credit       (lane_out_credit[3]),
    .chain_rd0_valid  (rd0_valid[3]),
    .chain_rd0_ptr    (rd0_ptr[3]),
    .chain_rd0_tag    (rd0_tag[3]),
    .chain_rd0_credit (rd0_credit[3]),
    .chain_rd1_valid  (rd1_valid[3]),
    .chain_rd1_ptr    (rd1_ptr[3]),
    .chain_rd1_tag    (rd1_tag[3]),
    .chain_rd1_credit (rd1_credit[3]),
    .chain_rsp0_valid (rsp0_valid[3]),
    .chain_rsp0_entry (rsp0_entry[3]),
    .chain_rsp0_tag   (rsp0_tag[3]),
    .chain_rsp1_valid (rsp1_valid[3]),
    .chain_rsp1_entry (rsp1_entry[3]),
    .chain_rsp1_tag   (rsp1_tag[3]),
    .chain_wr_valid   (wr_valid[3]),
    .chain_wr_addr    (wr_addr[3]),
    .chain_wr_data    (wr_data[3]),
    .chain_wr_credit  (wr_credit[3]),
    .chain_budget     (budget[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  cmp_chain u_chain (
    .clk              (clk),
    .rst_n            (chain_rst_n),
    .lane0_rd0_valid  (rd0_valid[0]),
    .lane0_rd0_ptr    (rd0_ptr[0]),
    .lane0_rd0_tag    (rd0_tag[0]),
    .lane0_rd0_credit (rd0_credit[0]),
    .lane0_rd1_valid  (rd1_valid[0]),
    .lane0_rd1_ptr    (rd1_ptr[0]),
    .lane0_rd1_tag    (rd1_tag[0]),
    .lane0_rd1_credit (rd1_credit[0]),
    .lane0_rsp0_valid (rsp0_valid[0]),
    .lane0_rsp0_entry (rsp0_entry[0]),
    .lane0_rsp0_tag   (rsp0_tag[0]),
    .lane0_rsp1_valid (rsp1_valid[0]),
    .lane0_rsp1_entry (rsp1_entry[0]),
    .lane0_rsp1_tag   (rsp1_tag[0]),
    .lane0_wr_valid   (wr_valid[0]),
    .lane0_wr_addr    (wr_addr[0]),
    .lane0_wr_data    (wr_data[0]),
    .lane0_wr_credit  (wr_credit[0]),
    .lane0_budget     (budget[0]),
    .lane1_rd0_valid  (rd0_valid[1]),
    .lane1_rd0_ptr    (rd0_ptr[1]),
    .lane1_rd0_tag    (rd0_tag[1]),
    .lane1_rd0_credit (rd0_credit[1]),
    .lane1_rd1_valid  (rd1_valid[1]),
    .lane1_rd1_ptr    (rd1_ptr[1]),
    .lane1_rd1_tag    (rd1_tag[1]),
    .lane1_rd1_credit (rd1_credit[1]),
    .lane1_rsp0_valid (rsp0_valid[1]),
    .lane1_rsp0_entry (rsp0_entry[1]),
    .lane1_rsp0_tag   (rsp0_tag[1]),
    .lane1_rsp1_valid (rsp1_valid[1]),
    .lane1_rsp1_entry (rsp1_entry[1]),
    .lane1_rsp1_tag   (rsp1_tag[1]),
    .lane1_wr_valid   (wr_valid[1]),
    .lane1_wr_addr    (wr_addr[1]),
    .lane1_wr_data    (wr_data[1]),
    .lane1_wr_credit  (wr_credit[1]),
    .lane1_budget     (budget[1]),
    .lane2_rd0_valid  (rd0_valid[2]),
    .lane2_rd0_ptr    (rd0_ptr[2]),
    .lane2_rd0_tag    (rd0_tag[2]),
    .lane2_rd0_credit (rd0_credit[2]),
    .lane2_rd1_valid  (rd1_valid[2]),
    .lane2_rd1_ptr    (rd1_ptr[2]),
    .lane2_rd1_tag    (rd1_tag[2]),
    .lane2_rd1_credit (rd1_credit[2]),
    .lane2_rsp0_valid (rsp0_valid[2]),
    .lane2_rsp0_entry (rsp0_entry[2]),
    .lane2_rsp0_tag   (rsp0_tag[2]),
    .lane2_rsp1_valid (rsp1_valid[2]),
    .lane2_rsp1_entry (rsp1_entry[2]),
    .lane2_rsp1_tag   (rsp1_tag[2]),
    .lane2_wr_valid   (wr_valid[2]),
    .lane2_wr_addr    (wr_addr[2]),
    .lane2_wr_data    (wr_data[2]),
    .lane2_wr_credit  (wr_credit[2]),
    .lane2_budget     (budget[2]),
    .lane3_rd0_valid  (rd0_valid[3]),
    .lane3_rd0_ptr    (rd0_ptr[3]),
    .lane3_rd0_tag    (rd0_tag[3]),
    .lane3_rd0_credit (rd0_credit[3]),
    .lane3_rd1_valid  (rd1_valid[3]),
    .lane3_rd1_ptr    (rd1_ptr[3]),
    .lane3_rd1_tag    (rd1_tag[3]),
    .lane3_rd1_credit (rd1_credit[3]),
    .lane3_rsp0_valid (rsp0_valid[3]),
    .lane3_rsp0_entry (rsp0_entry[3]),
    .lane3_rsp0_tag   (rsp0_tag[3]),
    .lane3_rsp1_valid (rsp1_valid[3]),
    .lane3_rsp1_entry (rsp1_entry[3]),
    .lane3_rsp1_tag   (rsp1_tag[3]),
    .lane3_wr_valid   (wr_valid[3]),
    .lane3_wr_addr    (wr_addr[3]),
    .lane3_wr_data    (wr_data[3]),
    .lane3_wr_credit  (wr_credit[3]),
    .lane3_budget     (budget[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32])
  );
  // the top's own chains are stitched after synthesis
  assign scan_out[47:40] = 8'd0;

endmodule
