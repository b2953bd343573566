--- a/model/cmp_cycle.py
+++ b/model/cmp_cycle.py
@@ -22,6 +22,7 @@
 MERGE_BEATS = 6
 FIFO_BEATS = 32
 CREDIT_PERIOD = 16
+STARVED = 7
 
 # latencies in cycles
 HEAD_LATENCY = 3
@@ -196,6 +197,7 @@
         self.held = {}
         self.bank_held = {}
         self.round_trip_sum = 0
+        self.starved_cycles = 0
         self.round_trip_min = None
         self.all_compress_cycles = 0
         self.all_compress_grants = 0
@@ -228,6 +230,7 @@
         self.read_rr = [0] * BANKS
         self.write_rr = [0] * BANKS
         self.credit = [0] * LANES
+        self.refused = [0] * LANES
         self.merge_buffer = [deque() for _ in range(LANES)]
         self.merge_rr = 0
         self.in_job = 0
@@ -345,7 +348,11 @@
                         continue
                     offers.setdefault(bank, []).append((n, port, request))
                     break
+        # the lowest-numbered starved lane is the only one ahead, else the funded lanes are
+        first = next((n for n in range(LANES) if self.refused[n] == STARVED), None)
         granted = 0
+        offered = set()
+        served = set()
         all_compress = all(lane.mode == "compress" for lane in self.lanes)
         for bank, requests in offers.items():
             if bank in written:
@@ -354,8 +361,11 @@
 
             def rank(item):
                 n, port, _ = item
-                return (0 if self.credit[n] > 0 else 1, (n * PORTS + port - start) % (LANES * PORTS))
+                ahead = n == first if first is not None else self.credit[n] > 0
+                return (0 if ahead else 1, (n * PORTS + port - start) % (LANES * PORTS))
+            offered.update(n for n, _, _ in requests)
             n, port, request = min(requests, key=rank)
+            served.add(n)
             self.read_rr[bank] = (n * PORTS + port + 1) % (LANES * PORTS)
             self.port_queue[n][port].remove(request)
             if self.credit[n] > 0:
@@ -368,6 +378,13 @@
                 self.stats.round_trip_min = trip
             self.at(t + CHAIN_REPLY, "reply", request[2])
             self.at(t + PORT_CREDIT, "port_credit", n, port)
+        for n in range(LANES):
+            if n in served:
+                self.refused[n] = 0
+            elif n in offered:
+                self.refused[n] = min(self.refused[n] + 1, STARVED)
+            if self.refused[n] == STARVED:
+                self.stats.starved_cycles += 1
         if all_compress:
             self.stats.all_compress_cycles += 1
             self.stats.all_compress_grants += granted
@@ -713,6 +730,7 @@
         "all_compress_grants": s.all_compress_grants / s.all_compress_cycles if s.all_compress_cycles else 0.0,
         "round_trip_mean": s.round_trip_sum / s.grants if s.grants else 0.0,
         "round_trip_min": s.round_trip_min or 0,
+        "starved_share": s.starved_cycles / cycles,
         "local_share": s.local_reads / reads if reads else 0.0,
         "hash_stall_table": s.hash_stall_table,
         "hash_stall_write": s.hash_stall_write,
@@ -796,15 +814,15 @@
 
 
 def report(results, chosen):
-    print("%-12s %3s %7s %6s %7s %7s %6s %6s %6s %7s %6s %7s %6s %6s %7s" % (
+    print("%-12s %3s %7s %6s %7s %7s %6s %6s %6s %7s %6s %7s %6s %6s %7s %7s" % (
         "run", "W", "cycles", "B/cyc", "grants", "g4lane", "share4", "trip", "local",
-        "tstall", "wstall", "pstall", "fstall", "ext", "extcyc"))
+        "tstall", "wstall", "pstall", "fstall", "ext", "extcyc", "starved"))
     for r in results:
-        print("%-12s %3d %7d %6.2f %7.2f %7.2f %6.2f %6.2f %6.2f %7d %6d %7d %6d %6d %7d" % (
+        print("%-12s %3d %7d %6.2f %7.2f %7.2f %6.2f %6.2f %6.2f %7d %6d %7d %6d %6d %7d %7.4f" % (
             r["name"], r["width"], r["cycles"], r["bytes_per_cycle"], r["grants_per_cycle"],
             r["all_compress_grants"], r["all_compress_share"], r["round_trip_mean"], r["local_share"],
             r["hash_stall_table"], r["hash_stall_write"], r["port_stall"], r["fifo_stall"],
-            r["extensions"], r["extension_cycles"]))
+            r["extensions"], r["extension_cycles"], r["starved_share"]))
     print()
     print("%-12s %5s %8s %6s %5s %8s %8s %8s" % (
         "run", "depth", "cycles", "occ", "max", "cmp/cyc", "bank/cyc", "unit/cyc"))
