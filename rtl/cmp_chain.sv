module cmp_chain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane0_rd0_valid,
  input  logic [11:0]  lane0_rd0_ptr,
  input  logic [4:0]   lane0_rd0_tag,
  output logic         lane0_rd0_credit,
  input  logic         lane0_rd1_valid,
  input  logic [11:0]  lane0_rd1_ptr,
  input  logic [4:0]   lane0_rd1_tag,
  output logic         lane0_rd1_credit,
  output logic         lane0_rsp0_valid,
  output logic [15:0]  lane0_rsp0_entry,
  output logic [4:0]   lane0_rsp0_tag,
  output logic         lane0_rsp1_valid,
  output logic [15:0]  lane0_rsp1_entry,
  output logic [4:0]   lane0_rsp1_tag,
  input  logic         lane0_wr_valid,
  input  logic [8:0]   lane0_wr_addr,
  input  logic [127:0] lane0_wr_data,
  output logic         lane0_wr_credit,
  input  logic [3:0]   lane0_budget,
  input  logic         lane1_rd0_valid,
  input  logic [11:0]  lane1_rd0_ptr,
  input  logic [4:0]   lane1_rd0_tag,
  output logic         lane1_rd0_credit,
  input  logic         lane1_rd1_valid,
  input  logic [11:0]  lane1_rd1_ptr,
  input  logic [4:0]   lane1_rd1_tag,
  output logic         lane1_rd1_credit,
  output logic         lane1_rsp0_valid,
  output logic [15:0]  lane1_rsp0_entry,
  output logic [4:0]   lane1_rsp0_tag,
  output logic         lane1_rsp1_valid,
  output logic [15:0]  lane1_rsp1_entry,
  output logic [4:0]   lane1_rsp1_tag,
  input  logic         lane1_wr_valid,
  input  logic [8:0]   lane1_wr_addr,
  input  logic [127:0] lane1_wr_data,
  output logic         lane1_wr_credit,
  input  logic [3:0]   lane1_budget,
  input  logic         lane2_rd0_valid,
  input  logic [11:0]  lane2_rd0_ptr,
  input  logic [4:0]   lane2_rd0_tag,
  output logic         lane2_rd0_credit,
  input  logic         lane2_rd1_valid,
  input  logic [11:0]  lane2_rd1_ptr,
  input  logic [4:0]   lane2_rd1_tag,
  output logic         lane2_rd1_credit,
  output logic         lane2_rsp0_valid,
  output logic [15:0]  lane2_rsp0_entry,
  output logic [4:0]   lane2_rsp0_tag,
  output logic         lane2_rsp1_valid,
  output logic [15:0]  lane2_rsp1_entry,
  output logic [4:0]   lane2_rsp1_tag,
  input  logic         lane2_wr_valid,
  input  logic [8:0]   lane2_wr_addr,
  input  logic [127:0] lane2_wr_data,
  output logic         lane2_wr_credit,
  input  logic [3:0]   lane2_budget,
  input  logic         lane3_rd0_valid,
  input  logic [11:0]  lane3_rd0_ptr,
  input  logic [4:0]   lane3_rd0_tag,
  output logic         lane3_rd0_credit,
  input  logic         lane3_rd1_valid,
  input  logic [11:0]  lane3_rd1_ptr,
  input  logic [4:0]   lane3_rd1_tag,
  output logic         lane3_rd1_credit,
  output logic         lane3_rsp0_valid,
  output logic [15:0]  lane3_rsp0_entry,
  output logic [4:0]   lane3_rsp0_tag,
  output logic         lane3_rsp1_valid,
  output logic [15:0]  lane3_rsp1_entry,
  output logic [4:0]   lane3_rsp1_tag,
  input  logic         lane3_wr_valid,
  input  logic [8:0]   lane3_wr_addr,
  input  logic [127:0] lane3_wr_data,
  output logic         lane3_wr_credit,
  input  logic [3:0]   lane3_budget,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [7:0]           write_pending_next;
  logic [3:0][7:0]      lane_pending_next;
  logic [3:0][7:0]      write_request;
  logic [3:0][5:0]      write_row;
  logic [3:0][127:0]    write_data;
  logic [3:0]           write_granted;
  logic [3:0][1:0][7:0] read_request;
  logic [3:0][1:0][7:0] read_grant;
  logic [7:0]           read_granted;
  logic [7:0][5:0]      offer_row;
  logic [7:0][2:0]      offer_slot;
  logic [7:0][4:0]      offer_tag;

  logic [7:0][3:0]      bank_write_request;
  logic [7:0][3:0]      bank_write_grant;
  logic [7:0]           bank_read_request;
  logic [7:0][7:0]      bank_read_grant;
  logic [7:0]           reply_valid;
  logic [7:0][2:0]      reply_port;
  logic [7:0][15:0]     reply_entry;
  logic [7:0][4:0]      reply_tag;

  assign scan_out = '0;

  // read queues
  cmp_chain_read_queue u_lane0_rd0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (lane0_rd0_valid),
    .in_ptr             (lane0_rd0_ptr),
    .in_tag             (lane0_rd0_tag),
    .write_pending_next (write_pending_next),
    .request            (read_request[0][0]),
    .offer_row          (offer_row[0]),
    .offer_slot         (offer_slot[0]),
    .offer_tag          (offer_tag[0]),
    .granted            (read_granted[0]),
    .credit             (lane0_rd0_credit)
  );

  cmp_chain_read_queue u_lane0_rd1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (lane0_rd1_valid),
    .in_ptr             (lane0_rd1_ptr),
    .in_tag             (lane0_rd1_tag),
    .write_pending_next (write_pending_next),
    .request            (read_request[0][1]),
    .offer_row          (offer_row[1]),
    .offer_slot         (offer_slot[1]),
    .offer_tag          (offer_tag[1]),
    .granted            (read_granted[1]),
    .credit             (lane0_rd1_credit)
  );

  cmp_chain_read_queue u_lane1_rd0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (lane1_rd0_valid),
    .in_ptr             (lane1_rd0_ptr),
    .in_tag             (lane1_rd0_tag),
    .write_pending_next (write_pending_next),
    .request            (read_request[1][0]),
    .offer_row          (offer_row[2]),
    .offer_slot         (offer_slot[2]),
    .offer_tag          (offer_tag[2]),
    .granted            (read_granted[2]),
    .credit             (lane1_rd0_credit)
  );

  cmp_chain_read_queue u_lane1_rd1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (lane1_rd1_valid),
    .in_ptr             (lane1_rd1_ptr),
    .in_tag             (lane1_rd1_tag),
    .write_pending_next (write_pending_next),
    .request            (read_request[1][1]),
    .offer_row          (offer_row[3]),
    .offer_slot         (offer_slot[3]),
    .offer_tag          (offer_tag[3]),
    .granted            (read_granted[3]),
    .credit             (lane1_rd1_credit)
  );

  cmp_chain_read_queue u_lane2_rd0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (lane2_rd0_valid),
    .in_ptr             (lane2_rd0_ptr),
    .in_tag             (lane2_rd0_tag),
    .write_pending_next (write_pending_next),
    .request            (read_request[2][0]),
    .offer_row          (offer_row[4]),
    .offer_slot         (offer_slot[4]),
    .offer_tag          (offer_tag[4]),
    .granted            (read_granted[4]),
    .credit             (lane2_rd0_credit)
  );

  cmp_chain_read_queue u_lane2_rd1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (lane2_rd1_valid),
    .in_ptr             (lane2_rd1_ptr),
    .in_tag             (lane2_rd1_tag),
    .write_pending_next (write_pending_next),
    .request            (read_request[2][1]),
    .offer_row          (offer_row[5]),
    .offer_slot         (offer_slot[5]),
    .offer_tag          (offer_tag[5]),
    .granted            (read_granted[5]),
    .credit             (lane2_rd1_credit)
  );

  cmp_chain_read_queue u_lane3_rd0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (lane3_rd0_valid),
    .in_ptr             (lane3_rd0_ptr),
    .in_tag             (lane3_rd0_tag),
    .write_pending_next (write_pending_next),
    .request            (read_request[3][0]),
    .offer_row          (offer_row[6]),
    .offer_slot         (offer_slot[6]),
    .offer_tag          (offer_tag[6]),
    .granted            (read_granted[6]),
    .credit             (lane3_rd0_credit)
  );

  cmp_chain_read_queue u_lane3_rd1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (lane3_rd1_valid),
    .in_ptr             (lane3_rd1_ptr),
    .in_tag             (lane3_rd1_tag),
    .write_pending_next (write_pending_next),
    .request            (read_request[3][1]),
    .offer_row          (offer_row[7]),
    .offer_slot         (offer_slot[7]),
    .offer_tag          (offer_tag[7]),
    .granted            (read_granted[7]),
    .credit             (lane3_rd1_credit)
  );

  // write queues
  cmp_chain_write_queue u_lane0_wr (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (lane0_wr_valid),
    .in_addr      (lane0_wr_addr),
    .in_data      (lane0_wr_data),
    .granted      (write_granted[0]),
    .request      (write_request[0]),
    .offer_row    (write_row[0]),
    .head_data    (write_data[0]),
    .pending_next (lane_pending_next[0]),
    .credit       (lane0_wr_credit)
  );

  cmp_chain_write_queue u_lane1_wr (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (lane1_wr_valid),
    .in_addr      (lane1_wr_addr),
    .in_data      (lane1_wr_data),
    .granted      (write_granted[1]),
    .request      (write_request[1]),
    .offer_row    (write_row[1]),
    .head_data    (write_data[1]),
    .pending_next (lane_pending_next[1]),
    .credit       (lane1_wr_credit)
  );

  cmp_chain_write_queue u_lane2_wr (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (lane2_wr_valid),
    .in_addr      (lane2_wr_addr),
    .in_data      (lane2_wr_data),
    .granted      (write_granted[2]),
    .request      (write_request[2]),
    .offer_row    (write_row[2]),
    .head_data    (write_data[2]),
    .pending_next (lane_pending_next[2]),
    .credit       (lane2_wr_credit)
  );

  cmp_chain_write_queue u_lane3_wr (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (lane3_wr_valid),
    .in_addr      (lane3_wr_addr),
    .in_data      (lane3_wr_data),
    .granted      (write_granted[3]),
    .request      (write_request[3]),
    .offer_row    (write_row[3]),
    .head_data    (write_data[3]),
    .pending_next (lane_pending_next[3]),
    .credit       (lane3_wr_credit)
  );

  assign write_pending_next = lane_pending_next[0] | lane_pending_next[1] | lane_pending_next[2] | lane_pending_next[3];

  // read arbitration
  cmp_chain_arbiter u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .budget  ({lane3_budget, lane2_budget, lane1_budget, lane0_budget}),
    .request (read_request),
    .grant   (read_grant)
  );

  // crossbar between ports and banks
  logic [7:0][7:0] bank_read_offer;
  logic [3:0][7:0] lane_write_grant;

  for (genvar b = 0; b < 8; b++) begin : g_cross
    for (genvar p = 0; p < 8; p++) begin : g_port
      assign bank_read_offer[b][p] = read_request[p / 2][p % 2][b];
      assign bank_read_grant[b][p] = read_grant[p / 2][p % 2][b];
    end
    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign bank_write_request[b][l] = write_request[l][b];
      assign lane_write_grant[l][b] = bank_write_grant[b][l];
    end
    assign bank_read_request[b] = |bank_read_offer[b];
  end

  for (genvar p = 0; p < 8; p++) begin : g_granted
    assign read_granted[p] = |read_grant[p / 2][p % 2];
  end

  // Simulation only, with no load: the assertion below judges the partition once its reset has
  // acted, since a start from random or all-ones state can show rst_n high before the reset arrives.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a port has one return register, so two grants in a cycle would lose a reply
  for (genvar p = 0; p < 8; p++) begin : g_one_reply
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert ($onehot0(read_grant[p / 2][p % 2]))
        else $error("port %0d granted by two banks", p);
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_write_granted
    assign write_granted[l] = |lane_write_grant[l];
  end

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    cmp_chain_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_request (bank_write_request[b]),
      .write_row     (write_row),
      .write_data    (write_data),
      .write_grant   (bank_write_grant[b]),
      .read_request  (bank_read_request[b]),
      .read_grant    (bank_read_grant[b]),
      .read_row      (offer_row),
      .read_slot     (offer_slot),
      .read_tag      (offer_tag),
      .reply_valid   (reply_valid[b]),
      .reply_port    (reply_port[b]),
      .reply_entry   (reply_entry[b]),
      .reply_tag     (reply_tag[b])
    );
  end

  // return registers
  cmp_chain_reply #(.PORT(0)) u_lane0_rsp0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_valid (reply_valid),
    .bank_port  (reply_port),
    .bank_entry (reply_entry),
    .bank_tag   (reply_tag),
    .valid      (lane0_rsp0_valid),
    .entry      (lane0_rsp0_entry),
    .tag        (lane0_rsp0_tag)
  );

  cmp_chain_reply #(.PORT(1)) u_lane0_rsp1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_valid (reply_valid),
    .bank_port  (reply_port),
    .bank_entry (reply_entry),
    .bank_tag   (reply_tag),
    .valid      (lane0_rsp1_valid),
    .entry      (lane0_rsp1_entry),
    .tag        (lane0_rsp1_tag)
  );

  cmp_chain_reply #(.PORT(2)) u_lane1_rsp0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_valid (reply_valid),
    .bank_port  (reply_port),
    .bank_entry (reply_entry),
    .bank_tag   (reply_tag),
    .valid      (lane1_rsp0_valid),
    .entry      (lane1_rsp0_entry),
    .tag        (lane1_rsp0_tag)
  );

  cmp_chain_reply #(.PORT(3)) u_lane1_rsp1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_valid (reply_valid),
    .bank_port  (reply_port),
    .bank_entry (reply_entry),
    .bank_tag   (reply_tag),
    .valid      (lane1_rsp1_valid),
    .entry      (lane1_rsp1_entry),
    .tag        (lane1_rsp1_tag)
  );

  cmp_chain_reply #(.PORT(4)) u_lane2_rsp0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_valid (reply_valid),
    .bank_port  (reply_port),
    .bank_entry (reply_entry),
    .bank_tag   (reply_tag),
    .valid      (lane2_rsp0_valid),
    .entry      (lane2_rsp0_entry),
    .tag        (lane2_rsp0_tag)
  );

  cmp_chain_reply #(.PORT(5)) u_lane2_rsp1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_valid (reply_valid),
    .bank_port  (reply_port),
    .bank_entry (reply_entry),
    .bank_tag   (reply_tag),
    .valid      (lane2_rsp1_valid),
    .entry      (lane2_rsp1_entry),
    .tag        (lane2_rsp1_tag)
  );

  cmp_chain_reply #(.PORT(6)) u_lane3_rsp0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_valid (reply_valid),
    .bank_port  (reply_port),
    .bank_entry (reply_entry),
    .bank_tag   (reply_tag),
    .valid      (lane3_rsp0_valid),
    .entry      (lane3_rsp0_entry),
    .tag        (lane3_rsp0_tag)
  );

  cmp_chain_reply #(.PORT(7)) u_lane3_rsp1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_valid (reply_valid),
    .bank_port  (reply_port),
    .bank_entry (reply_entry),
    .bank_tag   (reply_tag),
    .valid      (lane3_rsp1_valid),
    .entry      (lane3_rsp1_entry),
    .tag        (lane3_rsp1_tag)
  );

endmodule
