--- a/tests/cmp_chain_tb.sv
+++ b/tests/cmp_chain_tb.sv
@@ -185,10 +185,11 @@
   logic [3:0]   write_after [8];
   logic [7:0]   read_after [8];
 
-  // budget credits
+  // budget credits and refusal counts
   logic [3:0]   budget_seen [4];
   int           period = 0;
   int           credit [4];
+  int           refused [4];
 
   // return registers
   bit           out_valid [8];
@@ -204,16 +205,32 @@
   longint writes_from_tail = 0;
   longint writes_refused = 0;
   longint entries_checked = 0;
+  longint starved_wins = 0;
+  longint starved_meets = 0;
+  longint lane_grants [4];
+  int refusal_run [4];
+  int refusal_longest [4];
   int resets = 0;
   int short_resets = 0;
 
+  // The lowest-numbered starved lane is ahead of all others. With no lane starved, the
+  // lanes with budget credit are ahead.
+  function automatic int first_starved();
+    for (int l = 0; l < 4; l++)
+      if (refused[l] == 7)
+        return l;
+    return -1;
+  endfunction
+
+  function automatic bit ahead(input int port);
+    if (first_starved() >= 0)
+      return port / 2 == first_starved();
+    return credit[port / 2] > 0;
+  endfunction
+
   function automatic bit read_beats(input int bank, input int challenger, input int holder);
-    bit challenger_funded;
-    bit holder_funded;
-    challenger_funded = credit[challenger / 2] > 0;
-    holder_funded = credit[holder / 2] > 0;
-    if (challenger_funded != holder_funded)
-      return challenger_funded;
+    if (ahead(challenger) != ahead(holder))
+      return ahead(challenger);
     if (read_after[bank][challenger] != read_after[bank][holder])
       return read_after[bank][challenger];
     return challenger < holder;
@@ -231,6 +248,8 @@
     bit pending [8];
     int hits;
     int granted_count;
+    int starved_lanes;
+    bit lane_offered;
     int free_entry;
     bit busy_before;
     bit tail_before;
@@ -287,7 +306,9 @@
         end
       if (hits > 1) begin
         reads_contended++;
-        if (credit[read_winner[b] / 2] > 0)
+        if (read_winner[b] / 2 == first_starved())
+          starved_wins++;
+        else if (credit[read_winner[b] / 2] > 0)
           funded_wins++;
       end
       if (read_winner[b] >= 0 && write_winner[b] >= 0)
@@ -449,6 +470,35 @@
       port_granted[p] = !reset && read_granted[p];
     end
 
+    // refusal counts, and the longest run of refused cycles without a cycle that offers nothing
+    starved_lanes = 0;
+    for (int l = 0; l < 4; l++)
+      starved_lanes += int'(refused[l] == 7);
+    if (starved_lanes > 1)
+      starved_meets++;
+    for (int l = 0; l < 4; l++) begin
+      granted_count = int'(read_granted[2 * l]) + int'(read_granted[2 * l + 1]);
+      lane_offered = offer_bank[2 * l] >= 0 || offer_bank[2 * l + 1] >= 0;
+      lane_grants[l] += granted_count;
+      if (granted_count > 0) begin
+        refused[l] = 0;
+        refusal_run[l] = 0;
+      end
+      else if (lane_offered) begin
+        if (refused[l] < 7)
+          refused[l]++;
+        refusal_run[l]++;
+        if (refusal_run[l] > refusal_longest[l])
+          refusal_longest[l] = refusal_run[l];
+      end
+      else
+        refusal_run[l] = 0;
+      if (reset) begin
+        refused[l] = 0;
+        refusal_run[l] = 0;
+      end
+    end
+
     // budget credits, reloaded every 16 cycles and spent one a granted read
     for (int l = 0; l < 4; l++) begin
       granted_count = int'(read_granted[2 * l]) + int'(read_granted[2 * l + 1]);
@@ -753,6 +803,143 @@
     end
   endtask
 
+  // Directed run: lanes without budget credit read the banks that lanes at depth 8 keep
+  // busy, so only the refusal count lets them in. Each segment starts after a quiet time in which
+  // the queues drain, so the lanes of a segment start to offer in one cycle. A starved
+  // port always has a read queued, and without writes to its bank it offers in every
+  // cycle, so lane L's credit pulses must come at most 8 + L cycles apart.
+  localparam int FILL_CYCLES = 200;
+  localparam int QUIET_CYCLES = 40;
+  localparam int SEGMENT_CYCLES = 1500;
+  localparam int SEGMENTS = 4;
+
+  int segment = -1;
+  int segment_left = 0;
+  bit quiet = 1'b1;
+  int read_bank [8];
+  logic [3:0] starving;
+  int write_bank = -1;
+  int segment_credits [8];
+  longint last_credit [8];
+  int credit_gap [8];
+
+  task automatic start_segment();
+    segment++;
+    segment_left = QUIET_CYCLES + SEGMENT_CYCLES;
+    quiet = 1'b1;
+    write_bank = -1;
+    case (segment)
+      // lane 3 against three lanes on bank 2, with a write to bank 2 now and then, during
+      // which no lane offers and the counts hold
+      0: begin
+        budget <= {4'd0, 4'd8, 4'd8, 4'd8};
+        starving = 4'b1000;
+        read_bank = '{2, 2, 2, 2, 2, 2, 2, -1};
+        write_bank = 2;
+      end
+      // lane 0 against three lanes on bank 3
+      1: begin
+        budget <= {4'd8, 4'd8, 4'd8, 4'd0};
+        starving = 4'b0001;
+        read_bank = '{3, -1, 3, 3, 3, 3, 3, 3};
+      end
+      // lanes 2 and 3 reach the count in one cycle on bank 5
+      2: begin
+        budget <= {4'd0, 4'd0, 4'd8, 4'd8};
+        starving = 4'b1100;
+        read_bank = '{5, 5, 5, 5, 5, -1, 5, -1};
+      end
+      // lanes 2 and 3 reach the count in one cycle on banks 1 and 6
+      default: begin
+        budget <= {4'd0, 4'd0, 4'd8, 4'd8};
+        starving = 4'b1100;
+        read_bank = '{1, 1, 6, 6, 1, -1, 6, -1};
+      end
+    endcase
+  endtask
+
+  task automatic end_segment();
+    int floor;
+    floor = SEGMENT_CYCLES / 12;
+    $display("segment %0d: credit pulses by port %0d %0d %0d %0d %0d %0d %0d %0d", segment,
+             segment_credits[0], segment_credits[1], segment_credits[2], segment_credits[3],
+             segment_credits[4], segment_credits[5], segment_credits[6], segment_credits[7]);
+    for (int l = 0; l < 4; l++)
+      if (starving[l]) begin
+        if (last_credit[2 * l] < 0)
+          credit_gap[2 * l] = SEGMENT_CYCLES;
+        else if (cycle - last_credit[2 * l] > credit_gap[2 * l])
+          credit_gap[2 * l] = int'(cycle - last_credit[2 * l]);
+        $display("  lane %0d without budget credit: credit pulses at most %0d cycles apart", l, credit_gap[2 * l]);
+        if (segment_credits[2 * l] < floor)
+          fail($sformatf("segment %0d: lane %0d was granted %0d reads, expected at least %0d",
+                         segment, l, segment_credits[2 * l], floor));
+        if (write_bank < 0 && credit_gap[2 * l] > 8 + l)
+          fail($sformatf("segment %0d: lane %0d waited %0d cycles between grants, expected at most %0d",
+                         segment, l, credit_gap[2 * l], 8 + l));
+      end
+    for (int p = 0; p < 8; p++) begin
+      segment_credits[p] = 0;
+      last_credit[p] = -1;
+      credit_gap[p] = 0;
+    end
+  endtask
+
+  task automatic drive_starve();
+    logic [8:0] word;
+
+    rst_n <= cycle >= RESET_CYCLES;
+    for (int p = 0; p < 8; p++)
+      rd_valid[p] <= 1'b0;
+    for (int l = 0; l < 4; l++)
+      wr_valid[l] <= 1'b0;
+    if (cycle < RESET_CYCLES)
+      return;
+
+    // known words in every bank before the first read
+    if (cycle < RESET_CYCLES + FILL_CYCLES) begin
+      for (int l = 0; l < 4; l++)
+        if (write_credits[l] > 0 && fill_next[l] < 32) begin
+          wr_valid[l] <= 1'b1;
+          wr_addr[l] <= 9'(fill_next[l]);
+          wr_data[l] <= {random_next(), random_next(), random_next(), random_next()};
+          fill_next[l]++;
+          write_credits[l]--;
+        end
+      return;
+    end
+
+    if (segment_left == 0) begin
+      if (segment >= 0)
+        end_segment();
+      if (segment == SEGMENTS - 1) begin
+        finish_run();
+        return;
+      end
+      start_segment();
+    end
+    segment_left--;
+    if (quiet && segment_left < SEGMENT_CYCLES)
+      quiet = 1'b0;
+    if (quiet)
+      return;
+
+    for (int p = 0; p < 8; p++)
+      if (read_bank[p] >= 0 && read_credits[p] > 0) begin
+        word = {4'd0, 2'(random_next() % 4), 3'(read_bank[p])};
+        rd_valid[p] <= 1'b1;
+        rd_ptr[p] <= {word, 3'(random_next() % 8)};
+        rd_tag[p] <= 5'(random_next() % 32);
+        read_credits[p]--;
+      end
+    if (write_bank >= 0 && segment_left % 61 == 0 && write_credits[1] > 0) begin
+      wr_valid[1] <= 1'b1;
+      wr_addr[1] <= {4'd0, 2'(random_next() % 4), 3'(write_bank)};
+      wr_data[1] <= {random_next(), random_next(), random_next(), random_next()};
+      write_credits[1]--;
+    end
+  endtask
+
   // every edge: check, step the model, then drive the next cycle
   always @(posedge clk) begin
     if (!finished) begin
@@ -763,13 +950,24 @@
         checking = 1'b1;
         lanes_reset();
       end
-      for (int p = 0; p < 8; p++)
-        read_credits[p] += int'(port_credit[p]);
+      // The directed run's lanes take their credits from the ports, as lanes do, so that a
+      // wrong order keeps the other lanes' queues full.
+      for (int p = 0; p < 8; p++) begin
+        read_credits[p] += (test_name == "starve") ? int'(rd_credit[p] === 1'b1) : int'(port_credit[p]);
+        if (rd_credit[p] === 1'b1) begin
+          segment_credits[p]++;
+          if (last_credit[p] >= 0 && cycle - last_credit[p] > credit_gap[p])
+            credit_gap[p] = int'(cycle - last_credit[p]);
+          last_credit[p] = quiet ? -1 : cycle;
+        end
+      end
       for (int l = 0; l < 4; l++)
-        write_credits[l] += int'(write_credit[l]);
+        write_credits[l] += (test_name == "starve") ? int'(wr_credit[l] === 1'b1) : int'(write_credit[l]);
       cycle++;
       if (cycle >= run_cycles)
         finish_run();
+      else if (test_name == "starve")
+        drive_starve();
       else
         drive_inputs();
     end
@@ -780,7 +978,11 @@
       return;
     finished = 1'b1;
     $display("run test=%s seed=%0d: %0d cycles, %0d resets (%0d of one cycle)", test_name, seed, cycle, resets, short_resets);
-    $display("  reads: %0d granted, %0d contended bank cycles, %0d won by a funded lane, %0d entries compared", reads_granted, reads_contended, funded_wins, entries_checked);
+    $display("  reads: %0d granted, %0d contended bank cycles, %0d won by a starved lane, %0d by a funded lane, %0d entries compared",
+             reads_granted, reads_contended, starved_wins, funded_wins, entries_checked);
+    $display("  %0d cycles with more than one lane starved", starved_meets);
+    for (int l = 0; l < 4; l++)
+      $display("  lane %0d: %0d reads granted, refused in at most %0d consecutive cycles", l, lane_grants[l], refusal_longest[l]);
     $display("  writes: %0d granted, %0d of them while the previous one was written, %0d refused", writes_granted, writes_from_tail, writes_refused);
     if (error_count > 0) begin
       $display("  %0d errors", error_count);
@@ -797,7 +999,7 @@
     workload = test_name == "workload";
     if (workload)
       run_cycles = 42000;
-    else if (test_name != "random")
+    else if (test_name != "random" && test_name != "starve")
       fail($sformatf("unknown test %s", test_name));
     void'($value$plusargs("cycles=%d", run_cycles));
     void'($value$plusargs("error_limit=%d", error_limit));
@@ -813,6 +1015,15 @@
       block_gap[l] = 0;
       if (workload)
         block_gap[l] = 300 + int'(random_next() % 2000);
+      refused[l] = 0;
+      lane_grants[l] = 0;
+      refusal_run[l] = 0;
+      refusal_longest[l] = 0;
+    end
+    for (int p = 0; p < 8; p++) begin
+      segment_credits[p] = 0;
+      last_credit[p] = -1;
+      credit_gap[p] = 0;
     end
     for (int b = 0; b < 8; b++)
       for (int r = 0; r < 256; r++)
