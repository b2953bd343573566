--- a/rtl/cmp_chain.sv
+++ b/rtl/cmp_chain.sv
@@ -89,6 +89,7 @@
   logic [3:0][127:0]    write_data;
   logic [3:0]           write_granted;
   logic [3:0][1:0][7:0] read_request;
+  logic [3:0][1:0]      read_offering;
   logic [3:0][1:0][7:0] read_grant;
   logic [7:0]           read_granted;
   logic [7:0][5:0]      offer_row;
@@ -118,6 +119,7 @@
     .offer_row          (offer_row[0]),
     .offer_slot         (offer_slot[0]),
     .offer_tag          (offer_tag[0]),
+    .offering           (read_offering[0][0]),
     .granted            (read_granted[0]),
     .credit             (lane0_rd0_credit)
   );
@@ -133,6 +135,7 @@
     .offer_row          (offer_row[1]),
     .offer_slot         (offer_slot[1]),
     .offer_tag          (offer_tag[1]),
+    .offering           (read_offering[0][1]),
     .granted            (read_granted[1]),
     .credit             (lane0_rd1_credit)
   );
@@ -148,6 +151,7 @@
     .offer_row          (offer_row[2]),
     .offer_slot         (offer_slot[2]),
     .offer_tag          (offer_tag[2]),
+    .offering           (read_offering[1][0]),
     .granted            (read_granted[2]),
     .credit             (lane1_rd0_credit)
   );
@@ -163,6 +167,7 @@
     .offer_row          (offer_row[3]),
     .offer_slot         (offer_slot[3]),
     .offer_tag          (offer_tag[3]),
+    .offering           (read_offering[1][1]),
     .granted            (read_granted[3]),
     .credit             (lane1_rd1_credit)
   );
@@ -178,6 +183,7 @@
     .offer_row          (offer_row[4]),
     .offer_slot         (offer_slot[4]),
     .offer_tag          (offer_tag[4]),
+    .offering           (read_offering[2][0]),
     .granted            (read_granted[4]),
     .credit             (lane2_rd0_credit)
   );
@@ -193,6 +199,7 @@
     .offer_row          (offer_row[5]),
     .offer_slot         (offer_slot[5]),
     .offer_tag          (offer_tag[5]),
+    .offering           (read_offering[2][1]),
     .granted            (read_granted[5]),
     .credit             (lane2_rd1_credit)
   );
@@ -208,6 +215,7 @@
     .offer_row          (offer_row[6]),
     .offer_slot         (offer_slot[6]),
     .offer_tag          (offer_tag[6]),
+    .offering           (read_offering[3][0]),
     .granted            (read_granted[6]),
     .credit             (lane3_rd0_credit)
   );
@@ -223,6 +231,7 @@
     .offer_row          (offer_row[7]),
     .offer_slot         (offer_slot[7]),
     .offer_tag          (offer_tag[7]),
+    .offering           (read_offering[3][1]),
     .granted            (read_granted[7]),
     .credit             (lane3_rd1_credit)
   );
@@ -288,11 +297,12 @@
 
   // read arbitration
   cmp_chain_arbiter u_arbiter (
-    .clk     (clk),
-    .rst_n   (rst_n),
-    .budget  ({lane3_budget, lane2_budget, lane1_budget, lane0_budget}),
-    .request (read_request),
-    .grant   (read_grant)
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .budget   ({lane3_budget, lane2_budget, lane1_budget, lane0_budget}),
+    .request  (read_request),
+    .offering (read_offering),
+    .grant    (read_grant)
   );
 
   // crossbar between ports and banks
--- a/rtl/cmp_chain_arbiter.sv
+++ b/rtl/cmp_chain_arbiter.sv
@@ -3,6 +3,7 @@
   input  logic                 rst_n,
   input  logic [3:0][3:0]      budget,
   input  logic [3:0][1:0][7:0] request,
+  input  logic [3:0][1:0]      offering,
   output logic [3:0][1:0][7:0] grant
 );
 
@@ -11,8 +12,15 @@
   logic [3:0][5:0] credit_q;
   logic [3:0]      funded_q;
   logic [7:0][7:0] after_last_q;
-
-  logic [7:0]           port_funded;
+  logic [3:0][2:0] refused_q;
+  logic [3:0]      starved_q;
+  logic [3:0]      no_other_starved_q;
+  logic [2:1]      no_lower_starved_q;
+
+  logic [3:0]           starved_next;
+  logic [3:0]           first;
+  logic [3:0]           ahead;
+  logic [7:0]           port_ahead;
   logic [7:0][7:0]      bank_request;
   logic [7:0][7:0][7:0] wins;
   logic [7:0][7:0][7:0] beaten;
@@ -22,7 +30,7 @@
 
   // bank view of the offers
   for (genvar p = 0; p < 8; p++) begin : g_port
-    assign port_funded[p] = funded_q[p / 2];
+    assign port_ahead[p] = ahead[p / 2];
     for (genvar b = 0; b < 8; b++) begin : g_bank
       assign bank_request[b][p] = request[p / 2][p % 2][b];
       assign grant[p / 2][p % 2][b] = bank_grant[b][p];
@@ -32,13 +40,13 @@
   for (genvar b = 0; b < 8; b++) begin : g_bank
 
     // Port order at each bank comes from registers alone and is settled before the offers arrive.
-    // Ports of funded lanes go first, then ports above the last grant of the bank, then the lower index.
+    // Ports of lanes ahead go first, then ports above the last grant of the bank, then the lower index.
     for (genvar j = 0; j < 8; j++) begin : g_winner
       for (genvar i = 0; i < 8; i++) begin : g_loser
         if (i == j) begin : g_self
           assign wins[b][j][i] = 1'b0;
         end else begin : g_other
-          assign wins[b][j][i] = (port_funded[j] != port_funded[i]) ? port_funded[j] :
+          assign wins[b][j][i] = (port_ahead[j] != port_ahead[i]) ? port_ahead[j] :
                                  (after_last_q[b][j] != after_last_q[b][i]) ? after_last_q[b][j] :
                                  (j < i);
         end
@@ -79,6 +87,7 @@
     logic [1:0] lane_granted;
     logic [5:0] credit_next;
     logic       funded_next;
+    logic [2:0] refused_next;
 
     assign lane_granted[0] = |grant[l][0];
     assign lane_granted[1] = |grant[l][1];
@@ -110,6 +119,52 @@
         funded_q[l] <= funded_next;
       end
     end
+
+    // Refusals since the lane's last grant, held at 7. A cycle in which the lane offers
+    // no read leaves the count as it is.
+    assign refused_next = (|offering[l] && !(&refused_q[l])) ? refused_q[l] + 3'd1 : refused_q[l];
+    assign starved_next[l] = rst_n && !(|lane_granted) && (&refused_next);
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        refused_q[l] <= '0;
+      end else if (|lane_granted) begin
+        refused_q[l] <= '0;
+      end else begin
+        refused_q[l] <= refused_next;
+      end
+    end
+  end
+
+  // The lowest-numbered starved lane is the only lane ahead, so it wins every bank that it asks
+  // for. Budget credit decides again once no lane is starved. Each lane keeps the starved flags
+  // that its order needs in registers of its own, so that the order does not wait for a decode
+  // of the counts or for a flag shared by all lanes.
+  for (genvar l = 0; l < 4; l++) begin : g_ahead
+    logic [3:0] others;
+
+    assign others = starved_next & ~(4'b0001 << l);
+
+    always_ff @(posedge clk) begin
+      starved_q[l] <= starved_next[l];
+      no_other_starved_q[l] <= ~|others;
+    end
+
+    if (l == 0) begin : g_lowest
+      assign first[l] = starved_q[l];
+    end else if (l == 3) begin : g_highest
+      assign first[l] = starved_q[l] & no_other_starved_q[l];
+    end else begin : g_middle
+      always_ff @(posedge clk) begin
+        no_lower_starved_q[l] <= ~|starved_next[l - 1:0];
+      end
+
+      assign first[l] = starved_q[l] & no_lower_starved_q[l];
+    end
+
+    // A lane that is starved while no other lane is starved is first already, so the funded
+    // term needs no test of the lane's own flag.
+    assign ahead[l] = first[l] | (funded_q[l] & no_other_starved_q[l]);
   end
 
 endmodule
--- a/rtl/cmp_chain_read_queue.sv
+++ b/rtl/cmp_chain_read_queue.sv
@@ -9,6 +9,7 @@
   output logic [5:0]  offer_row,
   output logic [2:0]  offer_slot,
   output logic [4:0]  offer_tag,
+  output logic        offering,
   input  logic        granted,
   output logic        credit
 );
@@ -80,6 +81,8 @@
   end
 
   // offer
+  assign offering = |eligible;
+
   always_comb begin
     request = '0;
     offer_row = '0;
