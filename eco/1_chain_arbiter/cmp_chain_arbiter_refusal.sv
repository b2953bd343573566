// The logic that the ECO adds to cmp_chain_arbiter: the lanes' refusal counts
// and the lanes ahead at every bank. The inputs and outputs ending in _n are
// active low, as the register output pins that the patch taps are.
module cmp_chain_arbiter_refusal (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      granted,
  input  logic [7:0][3:0] valid,
  input  logic [7:0][3:0] blocked_n,
  input  logic [3:0]      funded_n,
  output logic [3:0]      ahead_n
);

  logic [3:0][2:0] refused_q;
  logic [3:0]      starved_q;
  logic [3:0]      starved_n;
  logic [7:0][1:0] idle;
  logic [2:0]      above;
  logic [3:2]      below_clear;
  logic [3:1]      own_n;

  assign starved_n = ~starved_q;

  // Each queue's entries are read by gates of their own beside it, since the two queues of a
  // lane lie far apart and the valid_q and blocked_q outputs carry offers to the crossbar.
  for (genvar p = 0; p < 8; p++) begin : g_queue
    for (genvar h = 0; h < 2; h++) begin : g_half
      AOI22x1_ASAP7_75t_L u_idle (
        .A1 (valid[p][2 * h]),
        .A2 (blocked_n[p][2 * h]),
        .B1 (valid[p][2 * h + 1]),
        .B2 (blocked_n[p][2 * h + 1]),
        .Y  (idle[p][h])
      );
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic       offered;
    logic [2:0] count;
    logic [2:0] count_clear;
    logic       starve_clear;
    logic [2:0] refused_next;
    logic       starved_next;

    assign offered = ~&{idle[2 * l], idle[2 * l + 1]};

    // count if the lane is not served, low where a bit is to be set
    assign count = (offered && !(&refused_q[l])) ? refused_q[l] + 3'd1 : refused_q[l];
    assign count_clear = ~(count & {3{rst_n}});
    assign starve_clear = ~(&count & rst_n);

    // A grant clears the count through one gate. The gates are instantiated by hand, since the
    // grants come late in the cycle and synthesis sees no arrival times.
    for (genvar i = 0; i < 3; i++) begin : g_bit
      NOR3x1_ASAP7_75t_L u_next (
        .A (count_clear[i]),
        .B (granted[2 * l]),
        .C (granted[2 * l + 1]),
        .Y (refused_next[i])
      );
    end

    NOR3x1_ASAP7_75t_L u_starved_next (
      .A (starve_clear),
      .B (granted[2 * l]),
      .C (granted[2 * l + 1]),
      .Y (starved_next)
    );

    always_ff @(posedge clk) begin
      refused_q[l] <= refused_next;
      starved_q[l] <= starved_next;
    end
  end

  // starved lanes above and below each lane
  NAND3x2_ASAP7_75t_L u_above0 (
    .A (starved_n[1]),
    .B (starved_n[2]),
    .C (starved_n[3]),
    .Y (above[0])
  );

  NAND2x2_ASAP7_75t_L u_above1 (
    .A (starved_n[2]),
    .B (starved_n[3]),
    .Y (above[1])
  );

  INVx2_ASAP7_75t_L u_above2 (
    .A (starved_n[3]),
    .Y (above[2])
  );

  AND2x2_ASAP7_75t_L u_clear2 (
    .A (starved_n[0]),
    .B (starved_n[1]),
    .Y (below_clear[2])
  );

  AND3x2_ASAP7_75t_L u_clear3 (
    .A (starved_n[0]),
    .B (starved_n[1]),
    .C (starved_n[2]),
    .Y (below_clear[3])
  );

  // Port order: a lane is ahead when no lower lane is starved and it is starved itself, or
  // funded with no lane starved. funded_q reaches the order through two gates at most.
  OA21x2_ASAP7_75t_L u_ahead0 (
    .A1 (funded_n[0]),
    .A2 (above[0]),
    .B  (starved_n[0]),
    .Y  (ahead_n[0])
  );

  OAI21x1_ASAP7_75t_L u_own1 (
    .A1 (funded_n[1]),
    .A2 (above[1]),
    .B  (starved_n[1]),
    .Y  (own_n[1])
  );

  NAND2x2_ASAP7_75t_L u_ahead1 (
    .A (starved_n[0]),
    .B (own_n[1]),
    .Y (ahead_n[1])
  );

  OAI21x1_ASAP7_75t_L u_own2 (
    .A1 (funded_n[2]),
    .A2 (above[2]),
    .B  (starved_n[2]),
    .Y  (own_n[2])
  );

  NAND2x2_ASAP7_75t_L u_ahead2 (
    .A (below_clear[2]),
    .B (own_n[2]),
    .Y (ahead_n[2])
  );

  NAND2x1_ASAP7_75t_L u_own3 (
    .A (funded_n[3]),
    .B (starved_n[3]),
    .Y (own_n[3])
  );

  NAND2x2_ASAP7_75t_L u_ahead3 (
    .A (below_clear[3]),
    .B (own_n[3]),
    .Y (ahead_n[3])
  );

endmodule
