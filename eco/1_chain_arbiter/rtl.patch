--- a/rtl/cmp_chain_arbiter.sv
+++ b/rtl/cmp_chain_arbiter.sv
@@ -11,8 +11,12 @@
   logic [3:0][5:0] credit_q;
   logic [3:0]      funded_q;
   logic [7:0][7:0] after_last_q;
+  logic [3:0][2:0] refused_q;
 
-  logic [7:0]           port_funded;
+  logic [3:0]           starved;
+  logic [3:0]           first;
+  logic [3:0]           ahead;
+  logic [7:0]           port_ahead;
   logic [7:0][7:0]      bank_request;
   logic [7:0][7:0][7:0] wins;
   logic [7:0][7:0][7:0] beaten;
@@ -22,7 +26,7 @@
 
   // bank view of the offers
   for (genvar p = 0; p < 8; p++) begin : g_port
-    assign port_funded[p] = funded_q[p / 2];
+    assign port_ahead[p] = ahead[p / 2];
     for (genvar b = 0; b < 8; b++) begin : g_bank
       assign bank_request[b][p] = request[p / 2][p % 2][b];
       assign grant[p / 2][p % 2][b] = bank_grant[b][p];
@@ -32,13 +36,13 @@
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
@@ -110,6 +114,30 @@
         funded_q[l] <= funded_next;
       end
     end
+
+    // Refusals since the lane's last grant, held at 7. A cycle in which the lane offers
+    // no read leaves the count as it is.
+    assign starved[l] = &refused_q[l];
+
+    always_ff @(posedge clk) begin
+      if (!rst_n)
+        refused_q[l] <= '0;
+      else if (|lane_granted)
+        refused_q[l] <= '0;
+      else if (|request[l] && !starved[l])
+        refused_q[l] <= refused_q[l] + 3'd1;
+    end
+  end
+
+  // The lowest-numbered starved lane is the only lane ahead, so it wins every bank that it asks
+  // for. Budget credit decides again once no lane is starved.
+  for (genvar l = 0; l < 4; l++) begin : g_ahead
+    if (l == 0) begin : g_lowest
+      assign first[l] = starved[l];
+    end else begin : g_above
+      assign first[l] = starved[l] & ~|starved[l - 1:0];
+    end
+    assign ahead[l] = first[l] | (funded_q[l] & ~|starved);
   end
 
 endmodule
