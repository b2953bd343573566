`timescale 1ns/1ps

module cmp_fourstate_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int MAX_CYCLES = 20000;
  localparam int TAIL_CYCLES = 50;
  localparam int MAX_BEATS = 4096;

  // every register of every level is reset at the fifth and sixth edges after rst_n rises
  // (Interface, Reset), and checking starts after the sixth
  localparam int CHECK_START = 6;

  // clock and inputs
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [16:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic m_axis_tready = 1'b1;

  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire [17:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire [47:0] scan_out;

  always #0.469 core_clk = ~core_clk;

  cmp_top dut (
    .core_clk      (core_clk),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (48'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // partition handshakes, taken at the partition ports so that netlists keep the names
  wire [3:0] in_valid = {dut.u_lane3.in_valid, dut.u_lane2.in_valid, dut.u_lane1.in_valid, dut.u_lane0.in_valid};
  wire [3:0] in_abort = {dut.u_lane3.in_abort, dut.u_lane2.in_abort, dut.u_lane1.in_abort, dut.u_lane0.in_abort};
  wire [3:0] in_credit = {dut.u_lane3.in_credit, dut.u_lane2.in_credit, dut.u_lane1.in_credit, dut.u_lane0.in_credit};
  wire [3:0] desc_valid = {dut.u_lane3.desc_valid, dut.u_lane2.desc_valid, dut.u_lane1.desc_valid, dut.u_lane0.desc_valid};
  wire [3:0] out_valid = {dut.u_lane3.out_valid, dut.u_lane2.out_valid, dut.u_lane1.out_valid, dut.u_lane0.out_valid};
  wire [3:0] out_last = {dut.u_lane3.out_last, dut.u_lane2.out_last, dut.u_lane1.out_last, dut.u_lane0.out_last};
  wire [3:0] out_credit = {dut.u_lane3.out_credit, dut.u_lane2.out_credit, dut.u_lane1.out_credit, dut.u_lane0.out_credit};
  wire [3:0] chain_rd0_valid = {dut.u_lane3.chain_rd0_valid, dut.u_lane2.chain_rd0_valid, dut.u_lane1.chain_rd0_valid, dut.u_lane0.chain_rd0_valid};
  wire [3:0] chain_rd1_valid = {dut.u_lane3.chain_rd1_valid, dut.u_lane2.chain_rd1_valid, dut.u_lane1.chain_rd1_valid, dut.u_lane0.chain_rd1_valid};
  wire [3:0] chain_wr_valid = {dut.u_lane3.chain_wr_valid, dut.u_lane2.chain_wr_valid, dut.u_lane1.chain_wr_valid, dut.u_lane0.chain_wr_valid};
  wire [3:0] rd0_credit = {dut.u_chain.lane3_rd0_credit, dut.u_chain.lane2_rd0_credit, dut.u_chain.lane1_rd0_credit, dut.u_chain.lane0_rd0_credit};
  wire [3:0] rd1_credit = {dut.u_chain.lane3_rd1_credit, dut.u_chain.lane2_rd1_credit, dut.u_chain.lane1_rd1_credit, dut.u_chain.lane0_rd1_credit};
  wire [3:0] wr_credit = {dut.u_chain.lane3_wr_credit, dut.u_chain.lane2_wr_credit, dut.u_chain.lane1_wr_credit, dut.u_chain.lane0_wr_credit};
  wire [3:0] rsp0_valid = {dut.u_chain.lane3_rsp0_valid, dut.u_chain.lane2_rsp0_valid, dut.u_chain.lane1_rsp0_valid, dut.u_chain.lane0_rsp0_valid};
  wire [3:0] rsp1_valid = {dut.u_chain.lane3_rsp1_valid, dut.u_chain.lane2_rsp1_valid, dut.u_chain.lane1_rsp1_valid, dut.u_chain.lane0_rsp1_valid};

  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string message);
    $display("FOURSTATE FAIL: %s at %t", message, $realtime);
    $fatal(1);
  endtask

  task automatic check(input string name, input logic [127:0] value);
    if (unknown(value))
      fail($sformatf("%s is %0b", name, value));
  endtask

  task automatic check_lanes(input string name_format, input logic [3:0] value);
    for (int lane = 0; lane < 4; lane++) begin
      if (unknown(value[lane]))
        fail($sformatf({name_format, " is %b"}, lane, value[lane]));
    end
  endtask

  // case data
  string case_base = "tests/cases/short";
  logic [147:0] beats [0:MAX_BEATS-1];
  logic [31:0] lengths [0:1];
  int block_beats = 0;
  int sent = 0;
  int received = 0;
  int cycle = 0;
  int out_cycle = 0;
  int release_edge = -1;
  bit checking = 1'b0;
  bit sending = 1'b0;
  bit block_out = 1'b0;
  logic [15:0] block_tag;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("case=%s", case_base));
    $readmemh({case_base, ".len.hex"}, lengths);
    if (unknown(lengths[0]) || lengths[0] == 0 || lengths[0] > MAX_BEATS)
      fail($sformatf("%s.len.hex gives no input length", case_base));
    $readmemh({case_base, ".in.hex"}, beats, 0, lengths[0] - 1);
    for (int beat = 0; beat < lengths[0] && block_beats == 0; beat++) begin
      if (unknown(beats[beat]))
        fail($sformatf("%s.in.hex has an unreadable beat %0d", case_base, beat));
      if (beats[beat][145])
        block_beats = beat + 1;
    end
    if (block_beats == 0)
      fail($sformatf("%s.in.hex has no complete packet", case_base));
    block_tag = beats[0][143:128];
    $display("block %h of %0d beats from %s.in.hex", block_tag, block_beats, case_base);
  end

  // reset, idle, then one block
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    release_edge = cycle;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    sending = 1'b1;
  end

  // source and sink
  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    if (s_axis_tvalid && s_axis_tready)
      sent = sent + 1;
    if (sending && sent < block_beats) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beats[sent][127:0];
      s_axis_tuser <= beats[sent][144:128];
      s_axis_tlast <= beats[sent][145];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tuser <= '0;
      s_axis_tlast <= 1'b0;
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      received <= received + 1;
      if (m_axis_tlast === 1'b1) begin
        block_out <= 1'b1;
        out_cycle <= cycle;
      end
    end
  end

  // checks between edges, where every register and its fan-out have settled
  always @(negedge core_clk) begin
    if (!rst_n) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b while rst_n is low", s_axis_tready));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b while rst_n is low", m_axis_tvalid));
    end

    if (release_edge >= 0 && cycle - release_edge >= CHECK_START)
      checking = 1'b1;

    if (checking) begin
      check("s_axis_tready", s_axis_tready);
      check("m_axis_tvalid", m_axis_tvalid);
      check("m_axis_tlast", m_axis_tlast);
      if (m_axis_tvalid) begin
        check("m_axis_tuser", m_axis_tuser);
        check("m_axis_tkeep", m_axis_tkeep);
      end

      check_lanes("u_lane%0d.in_valid", in_valid);
      check_lanes("u_lane%0d.in_abort", in_abort);
      check_lanes("u_lane%0d.in_credit", in_credit);
      check_lanes("u_lane%0d.desc_valid", desc_valid);
      check_lanes("u_lane%0d.out_valid", out_valid);
      check_lanes("u_lane%0d.out_last", out_last);
      check_lanes("u_lane%0d.out_credit", out_credit);
      check_lanes("u_lane%0d.chain_rd0_valid", chain_rd0_valid);
      check_lanes("u_lane%0d.chain_rd1_valid", chain_rd1_valid);
      check_lanes("u_lane%0d.chain_wr_valid", chain_wr_valid);
      check_lanes("u_chain.lane%0d_rd0_credit", rd0_credit);
      check_lanes("u_chain.lane%0d_rd1_credit", rd1_credit);
      check_lanes("u_chain.lane%0d_wr_credit", wr_credit);
      check_lanes("u_chain.lane%0d_rsp0_valid", rsp0_valid);
      check_lanes("u_chain.lane%0d_rsp1_valid", rsp1_valid);
    end
  end

  // end of run
  initial begin
    wait (sending);
    fork
      begin
        wait (block_out);
        repeat (TAIL_CYCLES) @(posedge core_clk);
      end
      begin
        repeat (MAX_CYCLES) @(posedge core_clk);
        fail($sformatf("block %h did not leave within %0d cycles (%0d of %0d beats sent, %0d beats out)",
                       block_tag, MAX_CYCLES, sent, block_beats, received));
      end
    join_any
    $display("block %h: %0d beats in, %0d beats out, last beat out at cycle %0d", block_tag, sent, received, out_cycle);
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
