// The logic that the ECO adds to cmp_chain_arbiter: the lanes' refusal counts
// and the lanes ahead at every bank. The inputs and outputs ending in _n are
// active low, as the register output pins that the patch taps are.
module cmp_chain_arbiter_refusal (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      granted,
  input  logic [7:0]      granted_copy,
  input  logic [7:0][3:0] valid,
  input  logic [7:0][3:0] blocked_n,
  input  logic [3:0]      funded_n,
  output logic [3:0]      ahead_n
);

  logic [3:0][2:0] refused_q;
  logic [3:0]      starved_q;
  logic [3:0]      no_other_starved_q;
  logic [2:1]      no_lower_starved_q;
  logic [7:0][1:0] idle;
  logic [3:0]      starve_clear;
  logic [3:0]      starved_next;
  logic [3:0]      no_other_next;
  logic [2:1]      no_lower_next;
  logic [3:0]      starved_n;
  logic [3:0]      other_starved;
  logic [2:1]      lower_starved;

  assign starved_n = ~starved_q;
  assign other_starved = ~no_other_starved_q;
  assign lower_starved = ~no_lower_starved_q;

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
    logic [2:0] refused_next;

    assign offered = ~&{idle[2 * l], idle[2 * l + 1]};

    // count if the lane is not served, low where a bit is to be set
    assign count = (offered && !(&refused_q[l])) ? refused_q[l] + 3'd1 : refused_q[l];
    assign count_clear = ~(count & {3{rst_n}});
    assign starve_clear[l] = ~(&count & rst_n);

    // A grant clears the count through one gate. The gates are instantiated by hand, since the
    // grants come late in the cycle and synthesis sees no arrival times.
    for (genvar i = 0; i < 3; i++) begin : g_bit
      NOR3x1_ASAP7_75t_L u_next (
        .A (granted[2 * l]),
        .B (granted[2 * l + 1]),
        .C (count_clear[i]),
        .Y (refused_next[i])
      );
    end

    NOR3x1_ASAP7_75t_L u_starved_next (
      .A (granted[2 * l]),
      .B (granted[2 * l + 1]),
      .C (starve_clear[l]),
      .Y (starved_next[l])
    );

    always_ff @(posedge clk) begin
      refused_q[l] <= refused_next;
      starved_q[l] <= starved_next[l];
    end
  end

  // Every lane keeps its own copies of the starved flags that its order needs, each loaded
  // through one gate after the grants, so that the order is a single gate from registers
  // beside it. A group of each gate below is one lane: starve_clear or a grant of that lane.
  // The copies read the grants from buffers of their own, and the grants of lanes 3 and 2,
  // which come latest, take the faster groups. The gate is SLVT, as its path has the least slack
  // of the patch.
  for (genvar l = 0; l < 4; l++) begin : g_copy
    localparam int K0 = (l == 3) ? 2 : 3;
    localparam int K1 = (l >= 2) ? 1 : 2;
    localparam int K2 = (l >= 1) ? 0 : 1;

    OA333x2_ASAP7_75t_SL u_no_other (
      .A1 (granted_copy[2 * K0]),
      .A2 (granted_copy[2 * K0 + 1]),
      .A3 (starve_clear[K0]),
      .B1 (granted_copy[2 * K1]),
      .B2 (granted_copy[2 * K1 + 1]),
      .B3 (starve_clear[K1]),
      .C1 (granted_copy[2 * K2]),
      .C2 (granted_copy[2 * K2 + 1]),
      .C3 (starve_clear[K2]),
      .Y  (no_other_next[l])
    );

    always_ff @(posedge clk) begin
      no_other_starved_q[l] <= no_other_next[l];
    end
  end

  OR3x1_ASAP7_75t_L u_no_lower1 (
    .A (granted_copy[0]),
    .B (granted_copy[1]),
    .C (starve_clear[0]),
    .Y (no_lower_next[1])
  );

  OA33x2_ASAP7_75t_L u_no_lower2 (
    .A1 (granted_copy[0]),
    .A2 (granted_copy[1]),
    .A3 (starve_clear[0]),
    .B1 (granted_copy[2]),
    .B2 (granted_copy[3]),
    .B3 (starve_clear[1]),
    .Y  (no_lower_next[2])
  );

  always_ff @(posedge clk) begin
    no_lower_starved_q <= no_lower_next;
  end

  // Port order: a lane is ahead when it is starved and no lower lane is, or when it is funded
  // and no lane is starved. funded_q reaches the order through this one gate.
  OA21x2_ASAP7_75t_L u_ahead0 (
    .A1 (funded_n[0]),
    .A2 (other_starved[0]),
    .B  (starved_n[0]),
    .Y  (ahead_n[0])
  );

  OA22x2_ASAP7_75t_L u_ahead1 (
    .A1 (funded_n[1]),
    .A2 (other_starved[1]),
    .B1 (starved_n[1]),
    .B2 (lower_starved[1]),
    .Y  (ahead_n[1])
  );

  OA22x2_ASAP7_75t_L u_ahead2 (
    .A1 (funded_n[2]),
    .A2 (other_starved[2]),
    .B1 (starved_n[2]),
    .B2 (lower_starved[2]),
    .Y  (ahead_n[2])
  );

  // Lane 3 has every other lane below it, so no_other_starved_q serves as its lower term.
  AO21x2_ASAP7_75t_L u_ahead3 (
    .A1 (funded_n[3]),
    .A2 (starved_n[3]),
    .B  (other_starved[3]),
    .Y  (ahead_n[3])
  );

endmodule
