module cmp_top_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_open,

  input  logic [3:0]   lane_out_valid,
  input  logic [127:0] lane_out_data [4],
  input  logic [15:0]  lane_out_keep [4],
  input  logic [3:0]   lane_out_last,
  input  logic [3:0]   lane_out_raw,
  input  logic [15:0]  lane_out_tag [4],
  output logic [3:0]   lane_out_credit,

  input  logic         error_valid,
  input  logic [15:0]  error_tag,
  output logic         error_credit,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic [17:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  localparam int Sources = 5;
  localparam int ErrorSource = 4;

  logic [161:0] lane_head [4];
  logic [3:0]   lane_pop;

  logic [15:0]  error_tags [2];
  logic [1:0]   error_occupied;
  logic         error_write_ptr;
  logic         error_read_ptr;

  logic [Sources-1:0] request;
  logic [Sources-1:0] above_last;
  logic [Sources-1:0] request_above;
  logic [Sources-1:0] grant;
  logic [2:0]   last_grant;
  logic [2:0]   grant_index;
  logic         any_request;

  logic [127:0] next_data;
  logic [15:0]  next_keep;
  logic [17:0]  next_user;
  logic         next_last;

  logic         load;
  logic         m_valid_q;

  // lane queues, six beats each, one for each of a lane's merge credits
  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    cmp_top_merge_fifo u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (lane_out_valid[lane]),
      .push_beat ({lane_out_data[lane], lane_out_keep[lane], lane_out_last[lane], lane_out_raw[lane], lane_out_tag[lane]}),
      .pop       (lane_pop[lane]),
      .head_beat (lane_head[lane]),
      .not_empty (request[lane])
    );
  end

  // error queue, two tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_occupied <= 2'd0;
      error_write_ptr <= 1'b0;
      error_read_ptr <= 1'b0;
    end else begin
      if (error_valid) begin
        error_occupied[error_write_ptr] <= 1'b1;
        error_write_ptr <= !error_write_ptr;
      end
      if (load & grant[ErrorSource]) begin
        error_occupied[error_read_ptr] <= 1'b0;
        error_read_ptr <= !error_read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      error_tags[error_write_ptr] <= error_tag;
    end
  end

  assign request[ErrorSource] = error_occupied[error_read_ptr];

  // round robin from the source after the last one served
  always_comb begin
    for (int source = 0; source < Sources; source++) begin
      above_last[source] = source > int'(last_grant);
    end
  end

  assign request_above = request & above_last;
  assign any_request = |request;

  always_comb begin
    grant_index = 3'd0;
    for (int source = Sources - 1; source >= 0; source--) begin
      if (request[source]) begin
        grant_index = source[2:0];
      end
    end
    for (int source = Sources - 1; source >= 0; source--) begin
      if (request_above[source]) begin
        grant_index = source[2:0];
      end
    end
  end

  always_comb begin
    for (int source = 0; source < Sources; source++) begin
      grant[source] = any_request & (grant_index == source[2:0]);
    end
  end

  always_comb begin
    next_data = '0;
    next_keep = '0;
    next_user = '0;
    next_last = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (grant[lane]) begin
        next_data = next_data | lane_head[lane][161:34];
        next_keep = next_keep | lane_head[lane][33:18];
        next_user = next_user | {1'b0, lane_head[lane][16:0]};
        next_last = next_last | lane_head[lane][17];
      end
    end
    if (grant[ErrorSource]) begin
      next_user = next_user | {2'b10, error_tags[error_read_ptr]};
      next_last = 1'b1;
    end
  end

  // m_axis_tready goes through this one gate to the enables of the output stage and the pops
  assign load = !m_valid_q | m_axis_tready;

  assign lane_pop = {4{load}} & grant[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 3'd4;
    end else if (load & any_request) begin
      last_grant <= grant_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid_q <= 1'b0;
      m_axis_tkeep <= 16'd0;
      m_axis_tuser <= 18'd0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_valid_q <= any_request;
      m_axis_tkeep <= next_keep;
      m_axis_tuser <= next_user;
      m_axis_tlast <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= next_data;
    end
  end

  // closed from the assertion of rst_n until every level has been reset
  assign m_axis_tvalid = m_valid_q & ports_open;

  // credits back to the lanes and the parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_out_credit <= 4'd0;
      error_credit <= 1'b0;
    end else begin
      lane_out_credit <= lane_pop;
      error_credit <= load & grant[ErrorSource];
    end
  end

endmodule
