module cmp_clock_mux (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  // scan_mode is static in each mode, so a plain mux cell needs no glitch protection
  assign clk = scan_mode ? scan_clk : core_clk;

endmodule
