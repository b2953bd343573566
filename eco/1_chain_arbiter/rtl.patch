--- a/rtl/cmp_chain_arbiter.sv
+++ b/rtl/cmp_chain_arbiter.sv
@@ -11,8 +11,14 @@
   logic [3:0][5:0] credit_q;
   logic [3:0]      funded_q;
   logic [7:0][7:0] after_last_q;
-
-  logic [7:0]           port_funded;
+  logic [3:0][2:0] refused_q;
+  logic [3:0]      first_q;
+  logic            none_starved_q;
+
+  logic [3:0]           starved_next;
+  logic [3:0]           first_next;
+  logic [3:0]           ahead;
+  logic [7:0]           port_ahead;
   logic [7:0][7:0]      bank_request;
   logic [7:0][7:0][7:0] wins;
   logic [7:0][7:0][7:0] beaten;
@@ -22,7 +28,7 @@
 
   // bank view of the offers
   for (genvar p = 0; p < 8; p++) begin : g_port
-    assign port_funded[p] = funded_q[p / 2];
+    assign port_ahead[p] = ahead[p / 2];
     for (genvar b = 0; b < 8; b++) begin : g_bank
       assign bank_request[b][p] = request[p / 2][p % 2][b];
       assign grant[p / 2][p % 2][b] = bank_grant[b][p];
@@ -32,13 +38,13 @@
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
@@ -110,6 +116,55 @@
         funded_q[l] <= funded_next;
       end
     end
+
+    // Refusals since the lane's last grant, held at 7. A cycle in which the lane offers
+    // no read leaves the count as it is. The count is first worked out as if the lane
+    // were refused, and the grants, which settle last, only clear it.
+    logic [2:0] refused_unserved;
+
+    always_comb begin
+      if (|request[l] && !(&refused_q[l]))
+        refused_unserved = refused_q[l] + 3'd1;
+      else
+        refused_unserved = refused_q[l];
+    end
+
+    assign starved_next[l] = (&refused_unserved) & ~(|lane_granted);
+
+    always_ff @(posedge clk) begin
+      if (!rst_n)
+        refused_q[l] <= '0;
+      else if (|lane_granted)
+        refused_q[l] <= '0;
+      else
+        refused_q[l] <= refused_unserved;
+    end
+  end
+
+  // The lowest-numbered starved lane is the only lane ahead, so it wins every bank that it asks
+  // for. Budget credit decides again once no lane is starved.
+  for (genvar l = 0; l < 4; l++) begin : g_first
+    if (l == 0) begin : g_lowest
+      assign first_next[l] = starved_next[l];
+    end else begin : g_above
+      assign first_next[l] = starved_next[l] & ~|starved_next[l - 1:0];
+    end
+  end
+
+  // The starved lanes are registered from the next counts, so that the port order at every bank
+  // is one gate from flops, as it was from funded_q alone. After a reset no lane is starved.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      first_q <= '0;
+      none_starved_q <= 1'b1;
+    end else begin
+      first_q <= first_next;
+      none_starved_q <= ~|starved_next;
+    end
+  end
+
+  for (genvar l = 0; l < 4; l++) begin : g_ahead
+    assign ahead[l] = first_q[l] | (funded_q[l] & none_starved_q);
   end
 
 endmodule
