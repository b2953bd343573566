// behavioural model of the kit's 256x128 single-port RAM, with the pins of its LEF and Liberty
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);
  reg [127:0] mem [0:255];

  // a write leaves rd_out unchanged
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= mem[addr_in];
  end
endmodule
