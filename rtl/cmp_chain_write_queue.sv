module cmp_chain_write_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [8:0]   in_addr,
  input  logic [127:0] in_data,
  input  logic         granted,
  output logic [7:0]   request,
  output logic [5:0]   offer_row,
  output logic [127:0] head_data,
  output logic [7:0]   pending_next,
  output logic         credit
);

  logic         head_valid_q;
  logic [8:0]   head_addr_q;
  logic [127:0] head_data_q;
  logic         tail_valid_q;
  logic [8:0]   tail_addr_q;
  logic [127:0] tail_data_q;
  logic         busy_q;

  logic       head_valid_next;
  logic       tail_valid_next;
  logic       head_from_tail;
  logic       head_from_input;
  logic       tail_from_input;
  logic [8:0] head_addr_next;
  logic [8:0] tail_addr_next;

  // A granted write stays at the head through the next cycle and is popped at the edge that writes it,
  // because the bank takes the write data straight from head_data_q. The tail can be granted meanwhile,
  // since it reaches the head at that same edge.
  always_comb begin
    request = '0;
    offer_row = head_addr_q[8:3];
    if (busy_q) begin
      offer_row = tail_addr_q[8:3];
      if (tail_valid_q)
        request = 8'd1 << tail_addr_q[2:0];
    end else if (head_valid_q) begin
      request = 8'd1 << head_addr_q[2:0];
    end
  end

  assign head_data = head_data_q;

  // next state
  always_comb begin
    head_valid_next = head_valid_q;
    tail_valid_next = tail_valid_q;
    head_from_tail = 1'b0;
    head_from_input = 1'b0;
    tail_from_input = 1'b0;
    if (busy_q) begin
      head_valid_next = tail_valid_q | in_valid;
      head_from_tail = tail_valid_q;
      head_from_input = ~tail_valid_q & in_valid;
      tail_valid_next = tail_valid_q & in_valid;
      tail_from_input = tail_valid_q & in_valid;
    end else if (in_valid && !head_valid_q) begin
      head_valid_next = 1'b1;
      head_from_input = 1'b1;
    end else if (in_valid && !tail_valid_q) begin
      tail_valid_next = 1'b1;
      tail_from_input = 1'b1;
    end
  end

  always_comb begin
    head_addr_next = head_addr_q;
    if (head_from_tail)
      head_addr_next = tail_addr_q;
    else if (head_from_input)
      head_addr_next = in_addr;
    tail_addr_next = tail_from_input ? in_addr : tail_addr_q;
  end

  // banks with a write still waiting for its grant in the next cycle
  always_comb begin
    pending_next = '0;
    if (head_valid_next && !granted)
      pending_next = pending_next | (8'd1 << head_addr_next[2:0]);
    if (tail_valid_next)
      pending_next = pending_next | (8'd1 << tail_addr_next[2:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      busy_q <= 1'b0;
      credit <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
      busy_q <= granted;
      credit <= busy_q;
    end
  end

  always_ff @(posedge clk) begin
    head_addr_q <= head_addr_next;
    tail_addr_q <= tail_addr_next;
    if (head_from_tail)
      head_data_q <= tail_data_q;
    else if (head_from_input)
      head_data_q <= in_data;
    if (tail_from_input)
      tail_data_q <= in_data;
  end

endmodule
