// One lane's merge queue. It holds six beats, one for each merge credit of the
// lane, so a push never finds it full. The pointers are one-hot, so that the
// head is an AND-OR of the entries and a move is a rotation.
module cmp_top_merge_fifo (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [161:0] push_beat,
  input  logic         pop,
  output logic [161:0] head_beat,
  output logic         not_empty
);

  localparam int Entries = 6;

  logic [161:0]       entries [Entries];
  logic [Entries-1:0] occupied;
  logic [Entries-1:0] write_sel;
  logic [Entries-1:0] read_sel;

  // a free entry follows the lane port, so the lane's valid only moves the pointers
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < Entries; entry++) begin
      if (!occupied[entry]) begin
        entries[entry] <= push_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      write_sel <= Entries'(1);
      read_sel <= Entries'(1);
    end else begin
      occupied <= (occupied | (push ? write_sel : '0)) & ~(pop ? read_sel : '0);
      if (push) begin
        write_sel <= {write_sel[Entries-2:0], write_sel[Entries-1]};
      end
      if (pop) begin
        read_sel <= {read_sel[Entries-2:0], read_sel[Entries-1]};
      end
    end
  end

  always_comb begin
    head_beat = '0;
    for (int entry = 0; entry < Entries; entry++) begin
      head_beat |= entries[entry] & {162{read_sel[entry]}};
    end
  end

  assign not_empty = |(occupied & read_sel);

endmodule
