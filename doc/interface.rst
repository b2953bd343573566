Interface
=========

Skiathos-CMP takes 4 KiB blocks on a 128-bit AXI4-Stream input and returns, for each block, either its raw bytes or an LZ4 block on a 128-bit AXI4-Stream output. Every output beat carries the tag of its block. This document gives what is seen at the ports of cmp_top and of its two partitions, cmp_lane and cmp_chain, with the formats, the reset behaviour and the outcome wherever two requests meet on one resource. Every number that a testbench needs is given here or in the section Output definition.

All times are in cycles of core_clk. A transfer on a stream port happens at a rising edge at which both valid and ready are 1. Byte 0 of a beat is tdata[7:0], byte 15 is tdata[127:120].

Top-level ports
---------------

============================  =====  ======================================================================
port                          dir    description
============================  =====  ======================================================================
core_clk                      in     functional clock, 1.066 GHz (938 ps)
scan_clk                      in     scan shift clock, 100 MHz, asynchronous to core_clk
rst_n                         in     asynchronous reset, active low
scan_mode                     in     1 selects scan_clk for every register and bypasses the reset synchronizer
scan_en                       in     scan shift enable, also the test enable of every clock gate
scan_in[47:0]                 in     scan chain inputs: 0 to 31 the lanes (lane L on 8L to 8L + 7), 32 to 39 the chain partition, 40 to 47 the top's own logic
scan_out[47:0]                out    scan chain outputs
s_axis_tdata[127:0]           in     input data
s_axis_tuser[16:0]            in     {config, tag[15:0]}, sampled on the first beat of a packet
s_axis_tlast                  in     last beat of a packet
s_axis_tvalid                 in     input valid
s_axis_tready                 out    input ready
m_axis_tdata[127:0]           out    output data
m_axis_tkeep[15:0]            out    byte enables, contiguous from byte 0
m_axis_tuser[17:0]            out    {error, raw, tag[15:0]}
m_axis_tlast                  out    last beat of a block's output
m_axis_tvalid                 out    output valid
m_axis_tready                 in     output ready
============================  =====  ======================================================================

The two streams take 313 pins on the south edge. Their order along the edge is given in the plan, section Floorplan.

Input packets
-------------

A packet is the run of beats up to and including the one with s_axis_tlast set. The tuser bits of its first beat decide its kind. Tuser on later beats is ignored.

Data packet
  s_axis_tuser[16] is 0. A data packet has exactly 256 beats (4,096 bytes) and carries the block's tag in s_axis_tuser[15:0] of its first beat. The tag is not checked, so blocks in flight with one tag cannot be told apart at the output. Byte k of beat b is byte 16b + k of the block.

Configuration packet
  s_axis_tuser[16] is 1. A configuration packet has exactly one beat. Its fields are given below.

A packet of any other length is malformed. A malformed data packet (tlast before beat 256, or no tlast on beat 256) is discarded. A malformed configuration packet (no tlast on its first beat) is discarded and leaves the configuration unchanged. In both cases exactly one error beat with the tag of the packet's first beat leaves on the output, and beats up to and including the packet's tlast are accepted and dropped. A data packet that is too long is counted as discarded from its 257th beat on, and its error beat can leave before the packet's tlast; its first 256 beats never reach the output.

s_axis_tready is low for at least the 2 cycles after the last beat of every packet, while the next packet's lane, histogram RAM and error-beat slot are checked. After a malformed data packet it stays low until the lane has been told to drop the block and the next histogram RAM is clear. A source must therefore not assume back-to-back packets. An in_abort reaches a lane before any beat of a later block. Apart from these cases, the configuration hold, a full set of lane buffers, and a reset with its release, s_axis_tready is high.

Configuration fields
--------------------

===============  ==================  ==========================================================
bits of tdata    field               meaning
===============  ==================  ==========================================================
[15:0]           entropy_thr1        first threshold on the block's n log n sum
[31:16]          entropy_thr2        second threshold on the n log n sum
[47:32]          entropy_thr3        third threshold on the n log n sum
[55:48]          hit_thr1            first threshold on the block's hash-hit count
[63:56]          hit_thr2            second threshold on the hash-hit count
[71:64]          hit_thr3            third threshold on the hash-hit count
[79:72]          reserved            read as the minimum hash-hit count by a later revision, ignored here
[127:80]         depth_table         16 entries of 3 bits, entry i in bits [80 + 3i + 2 : 80 + 3i]
===============  ==================  ==========================================================

The configuration that a packet carries is applied after the estimator has issued the decision for the last data block that was accepted before the packet, and it governs every data block whose first beat follows the packet. s_axis_tready is held low from the cycle after the configuration beat is accepted until it has been applied, for at most 8 cycles in every state of the lanes and the output.

The default configuration, restored by every reset, is given in the table below. It is the one that the throughput budget of the plan is measured with.

===============  ===========================================
field            default
===============  ===========================================
entropy_thr1     13000
entropy_thr2     20000
entropy_thr3     27000
hit_thr1         16
hit_thr2         64
hit_thr3         160
depth_table      see Depth table
===============  ===========================================

Estimator
---------

The estimator samples 4 bytes of every beat of a data block. At beat b (b = 0 to 255) the sample point is byte s = 4 (b mod 4) of the beat, and the four sample bytes are x0 to x3, bytes s to s + 3 of that beat.

Histogram
  Byte x0 is counted in one of 256 bins. Before the count of bin x0 is incremented from n to n + 1, the value T[n] is added to a 16-bit sum S, where T[n] = round(16 ((n + 1) log2(n + 1) - n log2 n)) for n = 0 to 255, rounded half up. S starts at 0 for every block. S is 0 when all 256 samples differ and 32,769 when they are equal.

Presence map
  A 9-bit hash h = x0 ^ rotl9(x1, 2) ^ rotl9(x2, 4) ^ rotl9(x3, 6) is formed, where each byte is zero-extended to 9 bits and rotl9(v, k) rotates a 9-bit value left by k. A sample whose bit h in a 512-bit map is already set counts one hit, and bit h is then set. The map is clear at the start of each block, so the hit count H of a block is at most 255.

Classes
  The entropy class is the number of thresholds entropy_thr1 to entropy_thr3 that S reaches or exceeds (0 to 3), and the hit class is the number of thresholds hit_thr1 to hit_thr3 that H reaches or exceeds. The thresholds need not be ordered.

Depth table
  The block's mode is entry 4 x entropy class + hit class of the depth table. The codes are 0 bypass, 1 depth 1, 2 depth 2, 3 depth 4, 4 depth 8. Codes 5 to 7 are treated as bypass.

The default depth table is:

=================  =======  =======  =======  =======
entropy class      hit 0    hit 1    hit 2    hit 3
=================  =======  =======  =======  =======
0 (S < thr1)       bypass   bypass   1        1
1                  1        1        2        2
2                  1        2        2        4
3                  1        2        4        4
=================  =======  =======  =======  =======

Output tokens
-------------

Every output beat carries m_axis_tuser = {error, raw, tag}, where tag is the tag of the data packet that it belongs to. The beats of one block leave in order, and the last one has m_axis_tlast set. Beats of different blocks interleave in any order, and blocks need not leave in the order in which they arrived.

Bypass block
  256 beats with raw = 1, error = 0 and tkeep = 16'hFFFF, carrying the block's bytes unchanged.

Compressed block
  An LZ4 block (see Output definition) of N bytes in ceil(N / 16) beats with raw = 0 and error = 0. Byte k of beat b is byte 16b + k of the LZ4 block. tkeep is 16'hFFFF on every beat but the last, whose tkeep has its low ((N - 1) mod 16) + 1 bits set. The bytes of that beat beyond tkeep are zero.

Error beat
  One beat with error = 1, raw = 0, tkeep = 16'h0000, tdata = 0 and tlast = 1, for a malformed packet.

m_axis_tvalid, m_axis_tdata, m_axis_tkeep, m_axis_tuser and m_axis_tlast hold while m_axis_tvalid is 1 and m_axis_tready is 0. m_axis_tready is not registered, so the sink may lower it at any edge without losing or repeating a beat. m_axis_tvalid never waits for m_axis_tready: a beat that is ready to leave is presented while m_axis_tready is low.

Output definition
-----------------

The output of a compressed block is a function of its 4,096 bytes d[0] to d[4095], its depth D (1, 2, 4 or 8) and the compare width W alone (W = 8 in this design). The reference model computes it as follows.

Hash
  Each position p below 4,092 has a 14-bit hash g(p) = d[p] ^ rotl14(d[p+1], 3) ^ rotl14(d[p+2], 6) ^ rotl14(d[p+3], 9), with the bytes zero-extended to 14 bits. Its head index is g(p)[9:0] and its check is g(p)[13:10]. The head bank of a position is bit 0 of its head index.

Pair rule
  Positions are taken in pairs (2k, 2k + 1). When both positions of a pair are below 4,092 and have the same head bank, the odd one is dropped. A dropped position, and every position from 4,092 on, is neither looked up nor inserted, and its chain entry is the null pointer.

Head and chain
  The head table has 1,024 entries of {check, position}, all null at the start of each block. Positions are processed in increasing order. A position p that is not dropped reads its head entry e = head[index(p)] and then writes head[index(p)] = {check(p), p}. Its chain entry is chain[p] = e. The null pointer is 4,095.

Walk
  A position p below 4,084 that is not dropped walks up to D steps. Step 1 takes candidate c1 with check k1 from its head entry, and step i + 1 takes {k(i+1), c(i+1)} = chain[ci]. The walk ends before a step whose candidate is null or is not below the previous candidate (p for step 1). A candidate whose check equals check(p) is compared, and any other is skipped, but each counts as a step. The match length of a compared candidate c is the number of leading bytes with d[p + j] = d[c + j], at most 4,091 - p. The walk ends after a compared candidate whose match length is W or more.

Select
  Positions are decided in increasing order from 0. At an undecided position p, the longest compared candidate of its walk with a match length of 4 or more is taken, the nearest (highest) candidate on a tie. A match of length L at candidate c emits a sequence with offset p - c and covers positions p to p + L - 1, which are not decided themselves. Without such a candidate, d[p] is a literal. A dropped position can be covered or be a literal, never start a match.

Encode
  The sequences are written in the LZ4 block format: a token whose high nibble is the literal count (15 meaning more) and whose low nibble is the match length less 4 (15 meaning more), the literal-count extension bytes (255 each, then the remainder), the literals, the offset in two bytes with the low byte first, and the match-length extension bytes. The block ends with a sequence of literals alone, which holds at least the last 5 bytes, and the low nibble of its token is 0. A block whose literals outnumber its savings can exceed 4,096 bytes (at most 4,114 bytes, or 258 beats).

The depth D is a lane's chain_budget. With the default configuration and W = 8, the model's outputs for the committed corpus are in tests/cases/.

Reset
-----

rst_n is asserted asynchronously, and a low pulse of any length, with or without core_clk edges while it is low, resets the design as described here, as does a release while core_clk is stopped. s_axis_tready and m_axis_tvalid fall within the cycle in which rst_n falls and stay low while rst_n is low, so no transfer completes at an edge at which rst_n is low. Counting the first core_clk edge after rst_n rises as edge 1, the reset synchronizer holds the reset over edges 1 to 4, and the reset tree takes it to every register of the top and of the chain partition two edges later (edges 3 to 6) and to the lanes' registers four edges later (edges 5 to 8), so every register of every level is reset at edges 5 and 6. s_axis_tready and m_axis_tvalid stay low until after edge 8. The estimator clears both histogram RAMs, which takes 64 cycles, and s_axis_tready rises after that. The first input transfer completes at edge 72, never earlier and never later when a beat is offered. An input beat offered from the first cycle after reset ends waits with tvalid high until tready rises, and is then taken as the first beat of a packet.

A reset discards every block in flight, every beat not yet transferred on the output, and the beats already taken of a packet being received, and the next beat taken is the first beat of a packet. The configuration returns to its default. There is only one functional clock domain, so there is no reset of part of the design.

The timing of the outputs is a function of the inputs alone. Every reset leaves the design in one state. A lane's compare issue order rotates with every cycle in which the lane compresses and is kept between blocks, so the output timing of a compressed block, depth 1 included, also depends on earlier traffic.

scan_mode is 0 in functional operation. With scan_mode at 1 the reset synchronizer is bypassed, so rst_n reaches the reset tree directly.

Shared resources
----------------

Where two requests can meet on one resource, the outcome is as follows. None of them changes the output of a block.

==================  ===================================================================================
resource            outcome
==================  ===================================================================================
head word           The two positions of a pair use different head banks or the odd one is dropped (pair rule). Back-to-back updates of one head word are forwarded, so every position reads the head table as left by all earlier positions.
history bank        Compares of different positions may issue in any order. Loading the next block writes other rows than the current block reads.
chain bank          A write is performed before any read in the same cycle. Reads are granted first to lanes with budget credit left, then in round-robin order. The order is free, and a read returns the entry as written, because a lane serves a read of a word that it has not yet written back from its own buffer.
chain reply         Each of a lane's two chain ports offers at most one read to the banks in a cycle, so it receives at most one reply in a cycle.
walk-table entry    An entry whose walk has ended or whose position was covered can take a new position while its chain read is still out. It then issues no chain read until that reply has returned, and the reply is discarded, so a late reply never reaches a later position.
histogram word      Back-to-back updates of one RAM word are forwarded, so S and the counts are as if the samples were counted one at a time.
merge               Lanes and error beats are served one beat a cycle in round-robin order. The order between blocks is free.
dispatcher          A data block goes to the lowest-numbered lane with a free block buffer. With none free, s_axis_tready is low.
==================  ===================================================================================

Partition cmp_lane
------------------

A lane holds two block buffers in its history. It loads a block at one beat a cycle, compresses or reads out the block before it, and returns its output beats to the top. Every output is driven by a register and every input is registered on entry. All handshakes between partitions count credits, so no ready signal crosses a boundary combinationally. The reset rst_n is synchronous and active low: it enters one register at the pin and a register for each unit, so the lane's units take a reset, and leave it, two edges after rst_n does. clk carries core_clk in func and scan_clk in shift.

========================  =====  ===============================================================
port                      dir    description
========================  =====  ===============================================================
clk                       in     clock
rst_n                     in     synchronous reset, active low
in_valid                  in     one beat of the block being loaded
in_data[127:0]            in     beat data
in_abort                  in     drop the block being loaded (malformed packet)
in_credit                 out    pulse, a block buffer is free again
desc_valid                in     pulse, the decision for the oldest loaded block
desc_mode[2:0]            in     0 bypass, 1 depth 1, 2 depth 2, 3 depth 4, 4 depth 8
desc_tag[15:0]            in     the block's tag
out_valid                 out    one output beat
out_data[127:0]           out    beat data
out_keep[15:0]            out    byte enables
out_last                  out    last beat of the block
out_raw                   out    bypass block
out_tag[15:0]             out    the block's tag
out_credit                in     pulse, one beat of space at the merge is free
chain_rd0_valid           out    chain read request, port 0
chain_rd0_ptr[11:0]       out    position whose chain entry is read
chain_rd0_tag[4:0]        out    walk-table entry of the request
chain_rd0_credit          in     pulse, one request slot of port 0 is free
chain_rd1_*               ...    port 1, the same signals
chain_rsp0_valid          in     reply to a port-0 request
chain_rsp0_entry[15:0]    in     {check[3:0], pointer[11:0]}
chain_rsp0_tag[4:0]       in     the request's tag
chain_rsp1_*              in     replies to port 1, the same signals
chain_wr_valid            out    write of one chain word
chain_wr_addr[8:0]        out    word index p[11:3] of its eight positions
chain_wr_data[127:0]      out    entry of position 8 x addr + s in bits [16s + 15 : 16s]
chain_wr_credit           in     pulse, one write has been performed
chain_budget[3:0]         out    depth of the block being compressed (1, 2, 4, 8), 0 when idle or bypassing
scan_en                   in     scan enable
scan_in[7:0]              in     scan chain inputs
scan_out[7:0]             out    scan chain outputs
========================  =====  ===============================================================

Credits at reset
  A lane starts with 2 block buffers, 6 merge beats, 4 requests on each chain read port and 2 chain writes. The credit pulses of the partner return them one at a time. A lane never sends without a credit.

Order
  in_valid beats arrive 256 to a block, and a block's descriptor arrives after its last beat. Descriptors arrive in the order of the blocks. An in_abort takes the place of the descriptor of the block being loaded, and the lane then returns that buffer's credit. A lane compresses or reads out its blocks in the order in which they arrived, and releases a buffer's credit when it no longer reads that buffer's history.

Partition cmp_chain
-------------------

The chain partition stores 4,096 chain entries for each lane in eight single-port banks of 256 words of 128 bits. Lane L's entry for position p is in bank p[5:3], row {L, p[11:6]}, slot p[2:0]. Its ports for lane L (L = 0 to 3) have the lane's names with chain\_ replaced by laneL\_, and with the directions reversed: laneL_rd0_valid, laneL_rd0_ptr[11:0], laneL_rd0_tag[4:0], laneL_rd0_credit, the same for rd1, laneL_rsp0_valid, laneL_rsp0_entry[15:0], laneL_rsp0_tag[4:0], the same for rsp1, laneL_wr_valid, laneL_wr_addr[8:0], laneL_wr_data[127:0], laneL_wr_credit and laneL_budget[3:0]. It also has clk, rst_n, scan_en, scan_in[7:0] and scan_out[7:0].

Read queues
  Each of the eight read ports has a queue of four requests. In each cycle a port offers at most one of them to the banks, the oldest whose bank has no write pending, and the others wait. A request leaves its queue when its bank grants it, and the port's credit pulse follows one cycle later.

Write queues
  Each lane has a queue of two writes, performed in the order in which they arrived. A write is granted in the first cycle in which no other lane's write to its bank wins the bank's round robin over the lanes, and the lane's write credit pulse follows one cycle later. A write counts as pending at its bank from the edge at which it enters the queue until its grant, so a read that reaches its queue at the same edge waits for it. A bank's round robin over the lanes starts from the lane after the one that it granted last. The second write of a queue can be granted from the cycle after the first one's grant.

Bank arbitration
  Each bank performs one access a cycle. A write wins over every read. Among the reads offered to a bank, those of lanes with budget credit left win, and round-robin order over the eight ports decides among equals. Every 16 cycles each lane's budget credit is reloaded to 4 x laneL_budget, and every granted read of that lane spends one credit. A bank's round robin over the ports starts from the port after the one that it granted last. laneL_budget is registered on entry, and a reload takes the registered value. Reads granted in the cycle that ends at a reload spend nothing, and a credit never falls below 0.

Replies
  A granted read returns {check, pointer} of the addressed entry on the port's rsp signals with its tag, 2 cycles after the grant. Without contention, a lane's request register to the lane's response register takes 5 edges, and the next request can leave at the sixth.

Reset
  rst_n is synchronous and active low, and one cycle with rst_n low resets the partition. A reset empties every queue and discards every reply and credit pulse still to come, so the lanes start again from the credits given for cmp_lane. Both round robins then start from the lowest index, no lane has budget credit, and the first reload is at the 16th edge after the reset edge. The banks keep their contents, except that a word whose write was granted in the two cycles before the reset edge is left undefined.

ECO revision
------------

The ECO revision changes two behaviours of the design above and keeps every port. The chain partition serves a lane that has been refused in 7 cycles since its last grant ahead of the other lanes, and the estimator bypasses a block whose hash-hit count is below a configured minimum. The lane is unchanged. Everything above holds for the ECO revision except what this section replaces.

Chain arbitration
~~~~~~~~~~~~~~~~~

The rule is judged per lane and per cycle, with the offers of section Partition cmp_chain, Read queues.

Offer
  A lane offers a read in a cycle in which at least one of its two read ports offers one. A read cannot be taken back once it has been sent, so a lane withdraws from arbitration only in a cycle in which both of its queues are empty or every read in them waits for a write to its bank.

Served
  A lane is served in a cycle in which at least one of its ports is granted. The grant is seen at the ports as that port's credit pulse one cycle later.

Refused
  A lane is refused in a cycle in which it offers a read and none of its ports is granted. A lane that is granted on one port and not on the other is served.

Each lane has a 3-bit refusal count. A refused cycle adds one to it, up to 7, where it stays. A cycle in which the lane is served sets it to 0, and a cycle in which the lane offers nothing leaves it unchanged. The count is therefore the number of refused cycles, up to 7, since the lane was last served. A lane whose count is 7 is starved, and it stays starved until it is served. A reset sets every count to 0.

The counts at the start of a cycle decide which reads are ahead at every bank in that cycle:

=====================  ================================================================
counts                 reads ahead
=====================  ================================================================
no lane starved        those of the lanes with budget credit left, as in Bank arbitration
some lane starved      those of the lowest-numbered starved lane alone
=====================  ================================================================

A read that is ahead wins over one that is not, and the round robin over the ports of Bank arbitration decides among reads of equal standing, including the two ports of one lane. A write still wins over every read. While a lane is starved, budget credit therefore orders no lane, and the other lanes, starved or not, are ordered by the round robin alone. A granted read of a starved lane spends budget credit like any other, so a lane without budget credit can become starved.

The lowest-numbered starved lane wins every bank that it offers a read to, so it is served in the first cycle in which it offers one, and its count returns to 0. If it offers nothing, it keeps its place until it is served. Another starved lane waits for its turn, unless the round robin grants one of its reads at a bank that the lane ahead does not ask for, which also serves it. When two or more lanes reach the count of 7 in one cycle, the lowest-numbered of them is ahead first, and each of the others is ahead once every lower-numbered starved lane has been served.

Each cycle in which a starved lane L is refused while the lane ahead offers a read serves a lower-numbered lane, which then needs 7 more refusals to be starved again. When every starved lane offers a read in every cycle, a lane L that offers a read in every cycle is therefore refused in at most 7 + L consecutive cycles (7 for lane 0, 10 for lane 3), and its grants, seen as credit pulses, come at most 8 + L cycles apart. The order of grants changes, but every read still returns the entry as written, so no block output changes.

Minimum hash-hit count
~~~~~~~~~~~~~~~~~~~~~~

The reserved configuration byte becomes a field of its own.

=============  ========  =======  ===============================================================
bits of tdata  field     default  meaning
=============  ========  =======  ===============================================================
[79:72]        min_hits  0        a block whose hit count H is below min_hits is bypassed
=============  ========  =======  ===============================================================

H is the block's hit count of section Estimator, the number of its 256 samples whose hash was already set in the presence map, from 0 to 255. A block with H below min_hits is bypassed whatever entry of the depth table its entropy and hit classes select, even one that gives a depth. A block with H equal to min_hits or above takes the mode of its depth-table entry. The default of 0, which every reset restores, bypasses no block by this rule, so the ECO revision then classifies every block as the base design does. min_hits is applied with the other fields of its packet, so it governs every data block whose first beat follows that packet, and a malformed configuration packet leaves it unchanged.
