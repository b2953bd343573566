module cmp_top_merge_fifo (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [161:0] push_beat,
  input  logic         pop,
  output logic [161:0] head_beat,
  output logic         not_empty
);

  logic [161:0] entries [4];
  logic [3:0]   occupied;
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;

  // a free entry follows the lane port, so the lane's valid only moves the pointers
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (!occupied[entry]) begin
        entries[entry] <= push_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 4'd0;
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
    end else begin
      if (push) begin
        occupied[write_ptr] <= 1'b1;
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        occupied[read_ptr] <= 1'b0;
        read_ptr <= read_ptr + 2'd1;
      end
    end
  end

  assign head_beat = entries[read_ptr];
  assign not_empty = occupied[read_ptr];

endmodule
