Plan
====

Skiathos-CMP compresses 4 KiB blocks for an NVMe SSD controller, which carries two instances of it. Blocks arrive on a 128-bit AXI4-Stream input and are classified by a pre-estimator. A block is then either compressed into the LZ4 block format by one of four match lanes or passed through raw. Each output beat carries the tag of its block, so blocks from different lanes can interleave and finish out of order. The design is built in ASAP7 and has one functional clock, core_clk, at 1.066 GHz (938 ps), which is a quarter of the LPDDR4X-4266 buffer rate.

The ports, the packet and token formats and the exact output of a block are given in Interface. This document describes the structure that produces them.

Levels
------

The four lanes and the chain partition are hardened blocks. The top holds the stream logic and the estimator, and it places the five partitions.

=========  ========================  ===============================================================  ======================  =============
level      instances                 contents                                                         SRAMs                   planned cells
=========  ========================  ===============================================================  ======================  =============
cmp_top    1                         parser, estimator, dispatcher, merge, reset synchronizer,        2 x 64x64               13,000
                                     scan clock mux
cmp_lane   4 (u_lane0 to u_lane3)    load, hash, head table, walk table, compare, select,             10 x 128x64, 1 x 64x64  20,000 each
                                     LZ4 encoder, output FIFO
cmp_chain  1 (u_chain)               read queues, request crossbar, eight bank arbiters with budget   8 x 256x128             18,000
                                     credits, write crossbar, return crossbar
total                                                                                                 54                      111,000
=========  ========================  ===============================================================  ======================  =============

Unique logic is 51,000 cells. The cell counts are planning figures, and the cell areas of the first synthesis replace them (runs record "First synthesis").

The lane's compare width W is the number of candidate bytes compared in one cycle, and it moves the area more than any other parameter. W is 8 in this design. Any value from 8 to 24 is acceptable, and the rule for the choice is given in Throughput.

Data flow
---------

Parser
~~~~~~

The parser decides a packet's kind from the tuser bits of its first beat. A configuration packet carries the entropy and hit-count thresholds and the depth table. Its byte at tdata[79:72] is reserved and ignored, so the second ECO can use it without a change of packet format. A configuration packet is applied only after the estimator has issued the decision for the last data block accepted before it, and s_axis_tready is held low until then. A block is therefore always classified with the configuration in force at its first beat.

A data packet has exactly 256 beats. A packet of any other length is discarded, the lane that was loading it drops its partial buffer (in_abort), and one error beat with the packet's tag goes to the merge. The estimator stops counting at beat 256 and clears its next RAM before s_axis_tready rises again, so a malformed packet cannot change the class of the next block.

Estimator
~~~~~~~~~

The estimator samples one point of each beat, 256 samples a block, and forms two statistics: a byte histogram with a running n log n sum, and a hash-hit count from a 512-bit presence map. The sample point, the hash and the table T[n] are defined in Interface, section Estimator.

The histogram has 256 bins of 16 bits, four bins to a word of a 64x64 RAM. Each sample reads its word, increments one bin and writes the word back, and back-to-back updates of one word are forwarded. The old count indexes a 256-entry table of T[n], whose output is added to the sum. The two histogram RAMs alternate by block, so one block is counted while the other RAM is cleared in 64 cycles. The presence map is held in flops and cleared at each block start.

At the last beat the entropy class and the hit class index the depth table. The result (bypass, or 1, 2, 4 or 8 chain steps) reaches the lane that holds the block as a descriptor on desc_*.

Depth counts chain steps as zlib counts its chain length. The head candidate is the first step, and each pointer followed is one more, whether its check bits allow a compare or not. Depth 1 therefore uses the head entry alone and makes no chain read.

Dispatcher
~~~~~~~~~~

A data block goes to the lowest-numbered lane with a free block buffer. The 128-bit beat is broadcast to the four lanes with one valid for each. When no buffer is free, s_axis_tready is low. A lane returns a buffer with in_credit once it no longer reads that buffer's history.

Lane
~~~~

The history holds two blocks, the one being compressed and the next one, interleaved by 8-byte word over eight 128x64 banks. Position p is in bank p[5:3], row {buffer, p[11:6]}. A beat writes two banks, so a block loads in 256 cycles while the block before it is compressed. A bypass block is read out two banks at a time at 16 bytes a cycle. A compressed block passes through five stages.

Hash
  Two positions a cycle, an even one and the odd one after it, are hashed from a lookahead window into a 10-bit head index and a 4-bit check. Positions from 4,092 on are not hashed.

Head
  The head table holds 1,024 entries of {check, position} in two 128x64 banks, selected by the low bit of the index. Each position reads its head entry, which is its first candidate, and writes itself into that entry with a masked write. When both positions of a pair fall in one bank, the odd one is neither looked up nor inserted, and its chain slot holds the null pointer (the pair rule of Interface, section Output definition). Back-to-back writes to one head word are forwarded to the next read. The lane keeps 256 valid bits, one for each head word, which are cleared at each block start and at reset, and an entry in an invalid word reads as null. A head candidate is used only if it lies below its own position. The old head entry becomes the position's chain entry, and eight chain entries are packed into one 128-bit chain word every four cycles.

Walk
  A 32-entry walk table holds the positions in flight. Its size follows from Little's law for the lifetime of a depth-4 search. The table issues compares out of order to the lane's two compare units. A compare reads the two aligned history words that hold the candidate's first bytes, which hold 9 to 16 of its bytes, so at W = 8 every compare is complete in one pass and none continues. A match of W bytes is extended by the selector, which reads 16 bytes of each side every two cycles from the history banks, and compares keep off the banks that it reads. Two compares in one cycle must use four different banks. Chain steps leave through the lane's two chain read ports, tagged with the walk-table entry. A chain read of a word that is still in the packing register or in the lane's write buffer is served from there, so a walk never reads a word left by an earlier block. A walk ends after its depth, at a pointer that is null or not below the previous candidate, or at a match of W bytes or more.

  A new position takes any two free entries, and a matrix of age bits over the 32 entries tells the selector which live entry is oldest. An entry whose walk has ended, or whose position has been covered by a match, is free again at once, but while a chain read of its previous walk is still out it issues no chain read of its own. The late reply is discarded when it returns. The rule also holds across block boundaries, because otherwise the next user of the entry could take the reply and the output would depend on contention. Each entry has at most one chain read out.

Select
  Positions are decided in order, at most two a cycle. The longest match of at least 4 bytes is taken, the nearer candidate on a tie, and the positions that it covers are cancelled in the walk table. The LZ4 end-of-block rules apply (the last 5 bytes are literals, and no match starts in the last 12).

Encode
  LZ4 sequences are packed into 8-byte words in the 64x64 output FIFO (512 bytes) and leave as 16-byte beats on out_*, one for each merge credit.

With these rules, and with each decided position's walk run to its end, the output of a block depends only on its data, its depth and the configuration, and the reference model predicts it exactly.

Chain partition
~~~~~~~~~~~~~~~

The chain partition holds 4,096 chain entries for each lane. Lane L's entry for position p is in bank p[5:3], row {L, p[11:6]}, slot p[2:0], so a whole chain word is written at once.

Each of the eight read ports (two a lane) has a queue of four requests, which avoids head-of-line blocking behind a busy bank. A port offers at most one queued read to the banks in a cycle, the oldest whose bank has no write pending. This choice is made ahead of bank arbitration, and it keeps each port at one reply a cycle. Each lane also has a queue of two chain writes.

Each bank makes one access a cycle. A write wins over all reads, because a lane's write buffer is small. Among reads, lanes with budget credit left win over lanes without, and round robin over the ports decides among equals. Credits are reloaded every 16 cycles in proportion to each lane's chain_budget, and a grant spends one credit. A bank's grant and its lane's credit update settle in one cycle. The 16-bit entry is selected from the word beside the bank and returned to the requesting port with its walk-table tag. The reload value and the reply latency are given in Interface, section Partition cmp_chain.

Merge
~~~~~

A round-robin merge takes one 16-byte beat a cycle from the lanes and from the parser's error beats and drives m_axis_*. Data, keep, user, last and valid come from registers next to the pins. m_axis_tready is not registered. It drives the load enable of those registers directly, so that no beat is dropped or reordered when back-pressure starts. Each lane has a merge queue of six beats, one for each of its merge credits. A credit comes back six edges after it is spent (the lane's port register, the queue's push, its pop with the credit pulse, the lane's credit register and its count), so six credits let a lane send a beat every cycle, which a bypass block needs.

Memories
--------

The SRAMs are instantiated through their wrappers. The sizes are those of the macros' LEF views.

=========  ==================  ===================  ==================  ===============  ============  =====
level      use                 wrapper              macro               size (um)        per instance  total
=========  ==================  ===================  ==================  ===============  ============  =====
cmp_top    histogram           cmp_ram_1r1w_64x64   fakeregfile_64x64   8.36 x 28.0      2             2
cmp_lane   history             cmp_ram_1r1w_128x64  fakeregfile_128x64  8.36 x 33.6      8             32
cmp_lane   head table          cmp_ram_1r1w_128x64  fakeregfile_128x64  8.36 x 33.6      2             8
cmp_lane   output FIFO         cmp_ram_1r1w_64x64   fakeregfile_64x64   8.36 x 28.0      1             4
cmp_chain  chain banks         cmp_ram_1rw_256x128  fakeram_256x128     16.72 x 84.0     8             8
total                                                                                                  54
=========  ==================  ===================  ==================  ===============  ============  =====

A 128x64 macro covers 280.9 um2, a 64x64 macro 234.1 um2 and a 256x128 macro 1,404.5 um2. A lane therefore holds 10 x 280.9 + 234.1 = 3,043 um2 of SRAM, the chain partition 8 x 1,404.5 = 11,236 um2 and the top 468 um2.

The capacities match the data flow. The history is 8 x 128 words of 8 bytes (two 4 KiB blocks), and the head table is 2 x 128 words of four 16-bit entries (1,024 entries in 256 words). The chain banks hold 8 x 256 words of eight 16-bit entries, which is 4,096 entries for each of the four lanes.

Pipeline and chain round trip
-----------------------------

Partition outputs are driven by flops, and partition inputs are registered in their first stage. Handshakes between partitions count credits, so no ready signal crosses a boundary combinationally. A chain step without contention takes these clock edges.

====  ========================================
edge  register
====  ========================================
0     lane request register drives chain_rd*
1     chain read queue
2     bank grant and credit update, SRAM address register
3     SRAM read
4     slot select into the return register, which drives laneL_rsp*
5     lane response register
6     lane request register with the next candidate
====  ========================================

The round trip is 6 cycles against the limit of 7. The spare cycle is kept for a register stage on the crossbar wires, should placement need one.

Throughput
----------

A lane retires at most 2 input bytes a cycle, so a compressed block takes at least 2,048 cycles, and a bypass block takes 256. Four lanes give at most 8 bytes a cycle on compressible data. Input takes 256 cycles a block and output moves 16 bytes a cycle, so neither binds below 8 bytes a cycle.

A lane's rate at depth d is the least of the limits below, each capped at 2 bytes a cycle. s is the share of chain steps saved by walks that end early, and 0.3 is a planning figure for it until the cycle model measures it. The bank row assumes that all four lanes compress at depth d. Bank reads are shared by budget, so a lane at a lower depth leaves bank capacity to the others.

=================  ======================  ===============================================  ===============================
limit              capacity                demand per position                              bytes a cycle at d = 1, 2, 4, 8
=================  ======================  ===============================================  ===============================
walk table         32 entries              a lifetime of about 6 + 8(d - 1) cycles          2, 2, 1.07, 0.52
compare units      2 compares a cycle      1 + (d - 1)(1 - s) compares                      2, 1.18, 0.65, 0.34
history reads      8 bank reads a cycle    2 reads a compare                                2, 2, 1.29, 0.68
chain ports        2 requests a cycle      (d - 1)(1 - s) requests                          2, 2, 0.95, 0.41
chain banks        about 4.5 accesses a    (d - 1)(1 - s) reads and 1/8 write in each of    2, 1.36, 0.51, 0.22
                   cycle                   four lanes
=================  ======================  ===============================================  ===============================

For example, at depth 2 a position needs 1 + 0.7 = 1.7 compares, and two compare units give 2 / 1.7 = 1.18 bytes a cycle. At depth 4 a position needs 3.1 compares, which gives 0.65. The bank row at depth 4 is 4.5 / (4 x 2.1 + 4 / 8) = 0.51. The compare units bind at depths 2 and 4 for a single lane, and the banks bind once every lane searches at depth 4 or more. The walk-table lifetime already covers an entry that waits for the replies of a cancelled walk, since a cancelled walk never holds its entry longer than a full walk would.

The default depth table is therefore part of the throughput budget. A block takes about 3,480 lane cycles at depth 2, 6,350 at depth 4 and 12,080 at depth 8. Take the corpus classes as incompressible at bypass, sparse at depth 1, structured at depth 2 and text at depth 4. The four lanes then take 256 + 2,048 + 3,480 + 6,350 = 12,134 lane cycles for one block of each class, which is 4 x 16,384 / 12,134 = 5.4 bytes a cycle and short of the goal. With text at depth 2 the sum is 9,264 lane cycles and the rate 7.1 bytes a cycle, and with text at depth 8 the rate falls to 3.7. Deep search is therefore given only where the estimator predicts that it repays its cost. The default depth table of Interface, section Estimator, is set from the cycle model, with text at depth 2.

The figures in this section are planning figures. The measured rate comes from the cycle model (model/cmp_cycle.py, runs record "Cycle model"), which reproduces the two compare units, the port and bank rules and the walk-table lifetime with the reference model's own walks, and from the workload run of the testbench. The walk policy and the default depth table are set from the cycle model before the RTL structure is fixed.

W is chosen from the values 8 to 24 at which the cycle model gives at least 6.3 bytes a cycle, which is 5% above the specification's goal of 6 bytes a cycle. Among those, the value whose lane comes nearest to 20,000 cells at the first synthesis is taken. All three widths passed the cycle model, and the lane was synthesized at W = 8 and W = 16, which gave 76,136 and 80,616 cells (runs record "Compare width"), so W is 8.

Mixed corpus
------------

The throughput is measured on a mixed corpus of 64 blocks of 4,096 bytes in a fixed shuffled order, 16 blocks of each class below. A committed generator (model/gen_corpus.py) writes it into tests/cases/ from a fixed seed, together with the reference model's expected tokens. The generator and the runs record "Cycle model" give the exact composition (seed, vocabulary size and record layout).

==================  ========================================
class               contents
==================  ========================================
text                words from a vocabulary typed into the generator, Zipf weights
structured records  fixed records with repeated field names, counters and small integers
sparse              mostly zero 8-byte words
incompressible      pseudo-random bytes, as encrypted payloads
==================  ========================================

The workload run streams the corpus with the default configuration, the source always valid and the sink always ready. It prints FIGURE bytes_per_cycle N, which counts the input bytes of data blocks over the cycles between the first input transfer and the last output transfer, counted as the difference of their edge numbers.

Clocking
--------

========  ======  =====  ======================================
clock     period  mode   reaches
========  ======  =====  ======================================
core_clk  938 ps  func   all registers, through cmp_clock_mux
scan_clk  10 ns   shift  all scan flops, through cmp_clock_mux
========  ======  =====  ======================================

scan_clk is asynchronous to core_clk. cmp_clock_mux in the top selects scan_clk for all registers when scan_mode is 1. scan_mode is static within a mode, so only one clock reaches the registers at a time, and no path crosses between the two clocks. Only shift is timed with scan_clk. Capture pulses scan_clk with scan_en low and has no mode of its own, because its paths are the func paths at ten times the period. A partition's clk port carries core_clk in func and scan_clk in shift, and the partition's constraints name the clock by mode.

Clock gates are explicit instances of cmp_clock_gate, which contains an ICGx*_ASAP7_75t cell with its test enable (SE) on scan_en, so gated registers shift in scan. Gates are placed on the idle lane pipelines, on the estimator and on the request logic of each chain bank.

Resets
------

rst_n is asynchronous and active low. cmp_reset_sync in the top passes it through eight DFFASRHQNx1_ASAP7_75t stages, which assert asynchronously and release on core_clk. The reset tree takes the reset from stage 4. The synchronizer is bypassed when scan_mode is 1. A registered reset tree of equal depth carries the synchronized reset to the top's logic and to each partition's rst_n, where it is used synchronously, so every partition leaves reset at the same edge. Inside a lane, rst_n enters one register at the pin and a leaf register for each unit (cmp_lane_reset_tree), so a lane's units leave reset two edges after the chain partition and the top's units; no input reaches a lane in those two edges. The tree ends in one leaf flop for each destination (cmp_top_reset_leaf), each an instance of its own module so that synthesis cannot merge the equal leaves into one flop that drives the whole die. A lane's leaf is placed beside the lane's rst_n pin on its chain edge, and the top's tree stage clocks it like any other register of the top. All other registers have a synchronous reset or none.

s_axis_tready and m_axis_tvalid are gated by the synchronizer's last stage, so they fall as soon as rst_n falls, before the tree has reset the port registers. They stay low until the estimator has cleared its RAMs after the release. A reset discards every block in flight and restores the default configuration. There is only one functional clock domain, so no part of the design is reset alone. The release timing is given in Interface, section Reset.

Scan
----

All flops except the synchronizer's eight are scan flops (SDFH). SDFH has only a QN output, so the data inverts at each flop along a chain, and the shift simulation must expect each chain's parity. Each partition has eight chains on its scan_in[7:0] and scan_out[7:0], and the top's own logic has eight more. The top therefore has 48 chains on scan_in[47:0] and scan_out[47:0]. Indices 0 to 31 are the lanes' chains (lane L on 8L to 8L + 7), 32 to 39 the chain partition's and 40 to 47 the top's own. On the placed netlists a lane's chains hold about 1,030 flops, the chain partition's 298 and the top's own about 506, so the lanes' chains set the shift time. Chains are stitched in placement order. The scan ports exist in the RTL with their outputs tied low, and the scan script connects them after synthesis.

Timing
------

==========================  =====================================================
item                        value
==========================  =====================================================
setup                       SS, 0.63 V, 100 C
hold                        SS and FF
clock uncertainty           28 ps setup, 8 ps hold
OCV derate                  5%
SRAM views                  typical only, 10% extra derate
SRAM read data              240 ps after the macro clock
SRAM setup and hold         55 ps
cell flavours               LVT primary, SLVT at most 32% of cells
==========================  =====================================================

Figures that rest on the typical-only SRAM views are estimates.

Stream ports
~~~~~~~~~~~~

External delays are taken from the mean clock arrival.

================================  ==============  ========================================
ports                             external delay  budget inside
================================  ==============  ========================================
s_axis_* inputs, m_axis_tready    420 ps input    938 - 420 - 28 = 490 ps pin to register
s_axis_tready, m_axis_* outputs   375 ps output   938 - 375 - 28 = 535 ps register to pin
scan_in, scan_en, scan_out        2 ns in shift   timed with scan_clk
scan_in in func                   200 ps input    100 ps to the partition's scan pin
scan_out in func                  300 ps output   300 ps from the partition's scan pin
================================  ==============  ========================================

In func mode scan_en is held low, but the scan ports are still constrained. Each top scan input drives a partition's scan input directly, and the partition's own constraints count 300 ps outside that pin, so the top port is given 200 ps and the die-edge pin, its buffer and the wire share the remaining 100 ps. A partition's scan output counts 600 ps outside, so it arrives 338 ps after the edge, and a top scan output given 300 ps leaves the same 300 ps for the wire to the die edge.

In shift mode rst_n is held high, since an asserted reset would clear the chains, and the shift constraints state it as a constant.

All stream ports except m_axis_tready are registered next to their pins. m_axis_tready has about 440 ps to reach the load enables of the roughly 160 output registers (m_axis_tdata, tkeep, tuser, tlast and tvalid), because the enable multiplexer in front of each register takes the rest of the 490 ps. Every partition port is registered on both sides, so partition budgets are set per partition and the paths across each boundary are checked by flat timing at the top.

SRAM clocks
~~~~~~~~~~~

SRAM clock pins are tapped about 50 ps ahead of the registers that feed them. The macros' 55 ps hold, with the 10% derate and 8 ps of uncertainty, then needs only about 19 ps from the launching register, which its clock-to-output delay is expected to cover. No hold buffers are planned on the SRAM inputs, and the hold check at FF of the first clock-tree run confirms this. Setup into the SRAMs loses the same 50 ps, which leaves 938 - 50 - 55 - 28 = 805 ps from the launching register to the macro pin. The early tap also brings the read data forward, to about 264 - 50 = 214 ps after the core_clk edge with the derate.

Clock insertion
~~~~~~~~~~~~~~~

Every path across a partition boundary is timed between the top's tree and a partition's tree, and the part of the two that is not shared gets 5% of on-chip variation on each side of the check. In the whole run of f328664 the lanes' clk pins stood on their outer edges at the die's ends, 437 to 451 ps after core_clk at SS, the top's registers had to be delayed to a mean of 1,005 ps to meet the partitions' registers, and each boundary path carried about 900 ps of clock that was not shared. A lane's clk, rst_n and scan_en pins therefore stand on its chain edge, just below the chain ports (37 to 40 um above its south edge), so that all five partitions' clock pins lie within about 20 um of the middle column, under the clock ports. Above the chain ports the output FIFO leaves only 1.1 um of M4 to the edge. The scan_in and scan_out pins stay on the outer edge beside the top's scan ports.

Inside the lane, the insertion of the routed lane at 696bcc4 breaks down as below (mean over its 8,066 registers, late arrival, SS).

=====================================  =========  =========
stage                                  SS (ps)    FF (ps)
=====================================  =========  =========
port driver and root wire              50         27
tree above the clock gates             116        63
clock gates                            29         16
gate balancing buffers of the flow     27         14
delay buffers of the tree builder      163        94
tree below the gates and leaves        122        67
wire                                   31         32
=====================================  =========  =========

The tree builder splits every net that drives both clock gates and registers, and pads the registers' side with delay buffers to the depth of the gated side. The deepest branch is the walk entries under two gate levels, 14 cells from the pin, so 1,770 ungated registers sit behind ten delay buffers (269 ps). Moving the pin to the chain edge changes only the root wire, by an estimated 6 to 12 ps at SS. The budgets below hold the partitions to what their trees give today and put the saving at the top, where the partitions' pins now lie beside the clock ports. The chain partition's tree is shorter than the lane's, so the top delays the chain partition's pin by the difference, and the registers of all levels meet at one mean.

=============================================  ==========  ==========
budget (mean, midway between early and late)   SS (ps)     FF (ps)
=============================================  ==========  ==========
lane, clk pin to registers                     520         300
chain partition, clk pin to registers          300         180
top, core_clk to each lane's clk pin           250         150
top, core_clk to the chain partition's pin     470         270
top, core_clk to the top's registers           770         450
SRAM clock pins ahead of their registers       30 to 70    20 to 70
=============================================  ==========  ==========

The routed lane at 696bcc4 read 506 ps at SS and 294 ps at FF (midway figure), with its SRAMs 33 ps ahead at SS and 20 ps at FF against the planned lead of 50 ps. These figures, like the partitions' own runs, count the constraints' BUFx4 driving cell at the clk pin (36.8 ps at SS). The views are written without it, since the top drives the pin with its own cells, and each view comes with the registers' mean insertion at its corner, to which the top's tree is balanced (456 ps at SS for the same lane).

Top clock tree
~~~~~~~~~~~~~~

The top's tree is built in its own stage. The clock mux stands under the clock ports, above the chain partition, and drives two root buffers. One starts the partitions' branch, whose repeaters, about 60 um apart, run along the channels to the partitions' clk pins. The other drives the register tree. The tree builder puts that tree's first buffers by the strip, 180 to 300 um from the root, so the root's wire to each of them gets repeaters of its own along the channel beside the chain partition (one BUFx12 drove both wires alone in the first whole run, with 558 ps of slew). Delay is then added in front of the register tree's root until the top's registers meet the partitions' registers, whose clock arrives about 510 ps after a lane's clk pin at SS (the lane's view).

Sign-off counts port skew from the mean arrival of all registers, against 46.9 ps (5% of the cycle). Each leaf buffer of the stream ports' registers is therefore brought to that mean. An early leaf gets delay buffers of about 22 ps. A late leaf first loses delay buffers that an earlier round put in front of it, and otherwise takes its clock from the latest tap of the register tree within 150 um whose arrival, with about 1 ps for each um of wire, is early enough, after which it is delayed to the mean like the early ones. A move that leaves the leaf later is undone. In the first whole run, which delayed every port leaf to the latest one, port skew was 155 ps at SS.

Risk paths
~~~~~~~~~~

These paths are pipelined in the RTL before placement.

- Bank arbitration with the port's one-offer choice and the credit update in one cycle (eight queues, priority by credit and round robin, popcount of grants).
- SRAM read data to the compare, the match-length count and the longest-candidate select.
- Head read to history address, with the forwarding of back-to-back writes to one head word.
- The estimator's read, increment and write with the T[n] lookup and the accumulation.
- The LZ4 packer's byte shifter, which places a sequence of up to 20 bytes into the 8-byte word stream.
- m_axis_tready to the enables of the output registers.

Floorplan
---------

The die is a 2:1 rectangle with its long south edge against the controller's data-path fabric. The partitions are sized by their starting utilization, which is standard-cell area over the core area less the macros and their halos. Every macro has a 1.08-um halo (four rows), which makes 985 um2 of halos in a lane (ten 128x64 macros and one 64x64 macro) and 1,740 um2 in the chain partition. Each partition has a 1.08-um margin round its core.

The outlines below follow from the flow's synthesis with scan flops in, at W = 8, after the lane's area rework (runs record "Lane area") and with the small register arrays mapped to flip-flops ahead of synthesis (runs record "Rebuild for the RTL comparison"). They replace the planning figures of 2,800 um2 of lane cells and 2,650 um2 of chain cells, which gave a 414 x 207 um die. The lane came out at 2.7 times its planning area, and the die keeps its 2:1 shape only because the lane's height is derived from it.

=========  ===================================================================  ==================
level      derivation                                                           outline (um)
=========  ===================================================================  ==================
cmp_chain  2,542 um2 of cells / 0.44 + 11,236 um2 of SRAM + 1,740 um2 of         101.95 x 190.08
           halos = 18,753 um2 of core, over a core height of 187.92
cmp_lane   7,627 um2 of cells / 0.46 + 3,043 um2 of SRAM + 985 um2 of halos     184.25 x 115.29
           = 20,608 um2 of core, over a core height of 113.13
cmp_top    height 15 (strip) + 12 (channel) + 115.29 + 127.17 (lane pitch)      541.73 x 271.62
           + 2.16 (margins) = 271.62, width 2 x 184.25 + 101.95 + 2 x 12
           + 2 x 22.5 (ends) + 2.16 = 541.61, both on the row and site grid
=========  ===================================================================  ==================

The die is 541.73 x 271.62 um, 0.147 mm2, and 1.994:1. The chain partition's height comes from its two rows of 84-um banks. A row of four banks takes 4 x 18.88 = 75.5 um, which leaves 7.7 um for each of the two logic channels between the bank pairs and 7.7 um at each end, and the band between the rows is 19.9 um. The lane's height is the one that makes the die 2:1: with the lane's core area A and height h, the die is 2h + 41.16 um high and 2 (A / (h - 2.16) + 2.16) + 173.1 um wide, which gives h = 115.29 um (427 rows). The lanes of a column stand 127.17 um apart on the top's row grid (a channel of 11.88 um), so two lanes make a column of 242.46 um, taller than the chain partition, and the chain partition is centred on that column, 26.19 um above the lower lane's edge. The partition band leaves 22.5 um of top-level area at each end. Channels between partitions are 12 um, the specification's maximum.

The top's own cells (22,800 placed, about 3,200 um2) and the estimator's two SRAMs are placed in the strip (542 x 15 = 8,100 um2), the two ends (2 x 22.5 x 242 = 10,900 um2) and the chain column's two free ends (2 x 102 x 26 = 5,300 um2).

::

     north: clock, reset, scan control, the chain's and top's scan pins
     west and east ends: each lane's 16 scan pins beside the lane
     +------+-----------------+----+-----------+----+-----------------+------+
     |      | u_lane1 (R0)    |    |           |    | u_lane3 (MY)    |      |
     |      | 184.7 x 115.3   |    | u_chain   |    | 184.7 x 115.3   |      |
     | west |    chain ports >|    | 102 x 190 |    |< chain ports    | east |
     | end  +-----------------+ 12 |           | 12 +-----------------+ end  |
     | est. |    12 um        |    | 2 rows of |    |    12 um        |      |
     | SRAMs+-----------------+    | 4 banks,  |    +-----------------+      |
     |      | u_lane0 (R0)    |    | crossbar  |    | u_lane2 (MY)    |      |
     |      | 184.7 x 115.3   |    | between   |    | 184.7 x 115.3   |      |
     |      |    chain ports >|    |           |    |< chain ports    |      |
     +------+-----------------+----+-----------+----+-----------------+------+
     |                            12 um channel                              |
     +-----------------------------------------------------------------------+
     | top strip (15 um): parser, dispatcher        | merge                  |
     +-----------------------------------------------------------------------+
     south: s_axis_* then m_axis_* in the middle third (181 um)
     die 541.73 x 271.62 um

The chain partition stands in the middle column so that all four lanes abut it across one channel and no chain port crosses another lane. Its banks face their pin edges in pairs, so that each pair shares a logic channel, and the crossbar runs in the band between the rows. Its lane0 and lane1 ports are on its west edge, and its lane2 and lane3 ports on its east edge. The fakeram_256x128 macros block M1 to M4 only, so the crossbar can also route over the banks on M5 and M6.

u_lane0 and u_lane1 are placed R0 on the west side, and u_lane2 and u_lane3 are mirrored (MY) on the east side. A lane's stream ports are on its south edge and its chain ports on its east edge, which becomes the west edge when mirrored. Each lane's history banks stand along its south side near the load path, and every partition macro faces its pins toward the logic. u_lane1 and u_lane3 reach the strip on M7 over u_lane0 and u_lane2, about 150 um with registers at both ends. A lane has about 315 stream signals, against 184 / 0.064 = 2,880 M7 tracks over a lane before the power straps. Each of these nets gets a buffer at placement beside the upper lane's pin in the channel, which the resizer then drives from the strip. In the whole run before this rule, the resizer's buffers fell on the lower lane and were legalized into the channels beside it, and in_data[51] of u_lane3 arrived with 795 ps of slew and missed setup by 144 ps. The partition's pins keep their own budgets, because each sees one BUFx4f beside it, as the partitions' constraints assume. A second buffer below the lower lane at the same x, with the wire between the two held from the repairs, was tried and left out: at the flow's M7 values of 12.5 ohm and 0.147 fF per um the 127.5-um wire should cost about 12 ps, but it took 200 ps at global route, and the strip's net to the lower buffer was left unbuffered (runs record Top closure). The channel between the lanes of a column is blocked while the cells are spread, so the dispatcher's and the merge's cells stay out of it. A lane's chain ports lie between 42 and 86 um above its south edge, so that both lanes of a column face the chain partition's west or east edge (at 15.81 to 59.81 um and 142.98 to 186.98 um on the chain partition).

The parser and the dispatcher sit behind the input pins and the merge behind the output pins. The estimator and its two SRAMs, which are 28 um tall, stand at the west end beside the strip, one pipeline stage from the parser.

Pins
~~~~

=====  ========================================
edge   pins
=====  ========================================
south  313 stream pins in the middle third of the edge (181 um, a pitch of about 0.58 um), s_axis_* (148 pins) from the west, then m_axis_* (165 pins)
north  core_clk, scan_clk, rst_n, scan_mode, scan_en, scan_in[47:32], scan_out[47:32] (37 pins)
east   scan_in[31:16], scan_out[31:16] (u_lane2 and u_lane3, 32 pins)
west   scan_in[15:0], scan_out[15:0] (u_lane0 and u_lane1, 32 pins)
=====  ========================================

A lane's scan pins are on its outer edge, the west edge, which is the die's east side for a mirrored lane, and its clock, reset and scan enable on its chain edge (Clock insertion). Each lane's scan ports therefore stand on the nearer die edge at the height of the lane's own scan pins, on M6 between the grid's M6 straps, two to a gap. Placed on the north edge, the east lanes' chains crossed the die, and in func mode, where every scan port keeps the default budget of half the cycle outside, they arrived 198.8 ps late at placement (runs record Top placement).

Within each stream the pins follow the fabric's bit order, recorded here at RTL freeze. Each stream's pins stand at an even pitch from west to east in the order below, with the bits of a bus in ascending order, so that byte 0 of tdata is the westernmost.

======  ===========================================================================================
stream  order from west to east
======  ===========================================================================================
input   s_axis_tdata[0] to [127], s_axis_tlast, s_axis_tready, s_axis_tuser[0] to [16], s_axis_tvalid
output  m_axis_tdata[0] to [127], m_axis_tkeep[0] to [15], m_axis_tlast, m_axis_tready,
        m_axis_tuser[0] to [17], m_axis_tvalid
======  ===========================================================================================

Power
-----

=========================  ==============  ===========  ====================
level                      routing layers  supply pins  static IR-drop share
=========================  ==============  ===========  ====================
cmp_lane, cmp_chain        M1 to M6        M6           1.2%
cmp_top                    M1 to M7        M7           1.8%
=========================  ==============  ===========  ====================

The static IR-drop limit is 3% per rail. The drops of the top and of a partition add at any cell inside the partition, so the limit is shared as 1.8% for the top and 1.2% for each partition. The whole runs of the partitions read 0.65% (cmp_lane) and 0.89% (cmp_chain) in the runs table, which leaves the top the larger share, since its drop is spread over the die's width from the supply pins to the partitions. The top's M7 straps cover the die and join the partitions' M6 supply pins, and the top's own supply pins are on M7.

The static analysis takes a partition's current into the middle of each of its M6 supply pins, which run the partition's width. A lane draws about 100 mW, or 143 mA from 0.7 V, so each of its 21 VDD pins carries 6.8 mA, and the M6 pin (0.288 um wide, 0.38 ohm a square, 1.32 ohm/um) drops 9 mV for each um between its middle and the nearest M7 strap. With M7 straps at a 10.8-um pitch alone, the middles of the west lanes' pins lay 4 um from a strap, and the top's whole run read 3.70% on VDD and 3.87% on VSS there. The floorplan therefore adds a VDD and a VSS strap over the middle of each column of partitions, 0.32 um either side of it, with vias to every pin that they cross. On the same database with these straps added, the drop read 0.50% on VDD and 0.55% on VSS (runs record Top closure).

======================  ====================
macro                   power for IR (each)
======================  ====================
fakeregfile_128x64      2.5 mW
fakeregfile_64x64       1.5 mW
fakeram_256x128         3.5 mW
======================  ====================

The top's IR analysis must carry the partitions' current, which is drawn at their M6 supply pins. The sign-off takes a hardened block's power from that block's own run unless it is told otherwise, and the top's straps are sized for the four lanes and the chain partition. Their SRAMs alone draw 4 x (10 x 2.5 + 1.5) + 8 x 3.5 = 134 mW, to which their cells and the top's own logic and 3 mW of estimator SRAMs are added.

RTL freeze
----------

The RTL is frozen at 2d9c114, the last change to rtl/, with the die outline derived under Floorplan (541.51 x 271.62 um in the build of f9cfc2e) and the stream pin order under Pins. After the freeze an RTL change needs a reason from a report, a review finding or a failing test, and the two planned ECOs below are made as patches on the frozen design. The last whole runs called for no RTL change: the RTL comparison's differences at the lane came from synthesis, which now maps the small register arrays to flip-flops ahead of its own memory passes, and the remaining misses are in timing, layout and tests.

Changes after the freeze, each with its reason:

=======================  ==================================================================================
change                   reason
=======================  ==================================================================================
lane reset fan-out       The lane's whole run missed setup by 17.2 ps on 8 endpoints from its rst_n pin to
(cmp_lane_reset_tree,    u_walk/cmp_pend: one pin's synchronous reset fanned out over the whole lane in one
cmp_lane_reset_leaf)     cycle. rst_n now enters one register at the pin, and a leaf register per unit drives
                         that unit's resets, so each reset path starts at a register beside its unit. The
                         lane leaves reset two edges after its pin; nothing reaches a lane before the
                         estimator has cleared its RAMs 64 cycles after the release, so the ports' reset
                         timing of Interface, section Reset, is unchanged.
reset synchronizer and   A reset pulse that met no core_clk edge, or a release while core_clk was stopped,
port gates               reset the top's units at edges 3 and 4 and the lanes' at 5 and 6, with no edge in
(cmp_reset_sync,         common, and the port gates opened before the registers behind them were reset: the
cmp_top_parser,          bench took a beat at edge 3, sent stale beats and hung a lane. The synchronizer now
cmp_top_merge)           holds the reset over edges 1 to 4 and gates the ports until after edge 8, and the
                         first input transfer moves from edge 70 to 72.
merge credits            A lane's merge credit returns six edges after it is spent, so 4 credits sent a
(cmp_lane_output,        lone bypass block in 382 cycles. The lane starts with 6 credits and each merge
cmp_top_merge_fifo)      queue holds 6 beats, and the block leaves in 256 cycles.
=======================  ==================================================================================

ECO provisions
--------------

Two functional ECOs follow the netlist freeze. Each adds at most 150 cells and moves at most 1% of a partition's instances, with outlines and pins unchanged, and its new flops join existing clock leaves and scan chains.

=====  =========  ==================================================================  ====================================================
ECO    level      change                                                              designed in
=====  =========  ==================================================================  ====================================================
1      cmp_chain  A lane refused for 7 consecutive cycles wins every bank until it    The arbiter is one module with per-lane request and
                  is served, the lowest-numbered first. A 3-bit count per lane,       grant vectors. The ports' one-offer rule stays.
                  about 80 gates.
2      cmp_top    A new 8-bit configuration field sets a minimum hash-hit count,      The configuration byte tdata[79:72] is reserved, and
                  below which a block bypasses even when its histogram predicts a     the bypass decision is made in one place.
                  gain. About 60 gates.
=====  =========  ==================================================================  ====================================================

Both are provided for from the first floorplan. At least 3% of free placement capacity is kept beside the chain arbiter, the parser and the estimator, clock leaf buffers keep fanout headroom, and the scan stitch script can add flops to an existing chain locally. Each ECO is a script on the frozen routed database with its RTL change as a patch in eco/, and it has its own sign-off configuration with the same limits.

Verification
------------

================  ===============================================================================  ==============================
item              role                                                                             location
================  ===============================================================================  ==============================
reference model   untimed, gives each packet's exact output (raw block, LZ4 block or error beat)   model/cmp_model.py
                  from its data, its depth and the configuration in force
cycle model       throughput of the lanes, the chain banks and the merge on the mixed corpus       model/cmp_cycle.py
testbench         self-checking top-level bench written from Interface and this plan by an         tb/
                  engineer other than the RTL's author
sign-off          bench on RTL and netlists with coverage and mutants, equivalence, clock          signoff/
                  crossings, timing, physical checks and IR drop at each level
project scripts   scan shift simulation through every chain, four-state simulation (Icarus) with   scripts/
                  no unknown control output after reset, flat timing across the hierarchy, the
                  floorplan and scan targets, and the targets the sign-off does not measure
================  ===============================================================================  ==============================

The testbench compares every output beat with the reference model's tokens, which are generated into tests/cases/ with their generator, and decodes each LZ4 block against its input. The lanes are tested in place by the top's bench, and the chain partition by a bench of its own (below). Its runs are listed below, at most twelve in all and 40 seconds together.

============  ========================================
run           stimulus and checks
============  ========================================
workload      the mixed corpus with the source always valid and the sink always ready, FIGURE bytes_per_cycle
config        configuration packets between blocks in each mode, one right after a block's last beat, one malformed
malformed     an 8-beat and a 300-beat data packet, each followed by a valid block
hazards       zero runs of 6 to 17 bytes at word starts, long runs of one byte value, consecutive blocks sharing strings in one lane, head and bank conflicts, long matches at depth 8 with chain reads outstanding
backpressure  m_axis_tready toggling every cycle and in bursts, with an assertion that the output holds while valid is high and ready low
reset         rst_n asserted in mid-traffic, then a resend of the interrupted block, with a beat offered in the first cycle after reset ends and an assertion that no transfer completes while rst_n is low
first         a short case offered from the first cycle after the power-on reset ends
============  ========================================

Each run and its figures are recorded in runs/. The figures in this plan stay planning figures until those records replace them, and the Design review table gives the run that covers each review finding.

At its own sign-off the chain partition is tested by a testbench of its own at its ports (tests/cmp_chain_tb.sv) instead of the top's bench. The top's bench sees the partition only through whole blocks and catches 24 of the 30 mutants that the sign-off draws in it, below the bar of 26. The partition's bench checks every credit pulse and every reply in every cycle against a model of the queues, the bank arbitration with its budget credits and the banks, as specified in Interface, section Partition cmp_chain, and it catches all 30. Its workload run drives the ports at the rates measured at u_chain in the top's workload run, so that the partition's power and IR drop rest on the same traffic. In the top's run each read port carries 0.27 to 0.41 reads a cycle, about half of them back to back, and each write port one chain word every 4 cycles or more (about 0.15 a cycle), with most blocks at depth 4 or 2. Three further runs add resets in mid-traffic, hot banks and every budget value. The top's bench still tests the partition in place at the top level.

