module cmp_chain_bank (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          write_request,
  input  logic [3:0][5:0]     write_row,
  input  logic [3:0][127:0]   write_data,
  output logic [3:0]          write_grant,
  input  logic                read_request,
  input  logic [7:0]          read_grant,
  input  logic [7:0][5:0]     read_row,
  input  logic [7:0][2:0]     read_slot,
  input  logic [7:0][4:0]     read_tag,
  output logic                reply_valid,
  output logic [2:0]          reply_port,
  output logic [15:0]         reply_entry,
  output logic [4:0]          reply_tag
);

  logic       bank_clk;
  logic       bank_enable;
  logic [3:0] write_after_last_q;
  logic       ram_ce_q;
  logic       ram_we_q;
  logic [7:0] ram_addr_q;
  logic [3:0] write_lane_q;
  logic [2:0] read_port_q;
  logic [2:0] read_slot_q;
  logic [4:0] read_tag_q;
  logic       reply_valid_q;
  logic [2:0] reply_port_q;
  logic [2:0] reply_slot_q;
  logic [4:0] reply_tag_q;

  logic [3:0]   write_first;
  logic [1:0]   write_lane;
  logic [3:0]   write_after_next;
  logic [2:0]   read_port;
  logic [5:0]   read_row_sel;
  logic [2:0]   read_slot_sel;
  logic [4:0]   read_tag_sel;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  // bank clock, held on through reset so that the synchronous reset reaches every register
  assign bank_enable = read_request | (|write_request) | ram_ce_q | reply_valid_q | ~rst_n;

  cmp_clock_gate u_gate (
    .clk       (clk),
    .enable    (bank_enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  // write round robin over lanes
  always_comb begin
    write_first = write_request & write_after_last_q;
    if (write_first == 4'd0)
      write_first = write_request;
    write_grant = write_first & ~(write_first - 4'd1);
    write_lane = {write_grant[3] | write_grant[2], write_grant[3] | write_grant[1]};
    write_after_next = '0;
    for (int i = 1; i < 4; i++) begin
      write_after_next[i] = write_after_next[i - 1] | write_grant[i - 1];
    end
  end

  // granted read
  always_comb begin
    read_port = '0;
    read_row_sel = '0;
    read_slot_sel = '0;
    read_tag_sel = '0;
    for (int p = 0; p < 8; p++) begin
      if (read_grant[p]) begin
        read_port = read_port | p[2:0];
        read_row_sel = read_row_sel | read_row[p];
        read_slot_sel = read_slot_sel | read_slot[p];
        read_tag_sel = read_tag_sel | read_tag[p];
      end
    end
  end

  // access register, a write wins over any read
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      ram_ce_q <= 1'b0;
      ram_we_q <= 1'b0;
      write_after_last_q <= '0;
    end else if (|write_request) begin
      ram_ce_q <= 1'b1;
      ram_we_q <= 1'b1;
      write_after_last_q <= write_after_next;
    end else begin
      ram_ce_q <= |read_grant;
      ram_we_q <= 1'b0;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (|write_request) begin
      ram_addr_q <= {write_lane, write_row[write_lane]};
      write_lane_q <= write_grant;
    end else if (|read_grant) begin
      ram_addr_q <= {read_port[2:1], read_row_sel};
      read_port_q <= read_port;
      read_slot_q <= read_slot_sel;
      read_tag_q <= read_tag_sel;
    end
  end

  // write data comes from the granted lane's queue head, which holds until this edge
  always_comb begin
    ram_wdata = '0;
    for (int l = 0; l < 4; l++) begin
      if (write_lane_q[l])
        ram_wdata = ram_wdata | write_data[l];
    end
  end

  cmp_ram_1rw_256x128 u_ram (
    .clk   (bank_clk),
    .ce    (ram_ce_q),
    .we    (ram_we_q),
    .addr  (ram_addr_q),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // read stage
  always_ff @(posedge bank_clk) begin
    if (!rst_n)
      reply_valid_q <= 1'b0;
    else
      reply_valid_q <= ram_ce_q & ~ram_we_q;
  end

  always_ff @(posedge bank_clk) begin
    reply_port_q <= read_port_q;
    reply_slot_q <= read_slot_q;
    reply_tag_q <= read_tag_q;
  end

  assign reply_valid = reply_valid_q;
  assign reply_port = reply_port_q;
  assign reply_entry = ram_rdata[16 * reply_slot_q +: 16];
  assign reply_tag = reply_tag_q;

endmodule
