Cycle model
===========

The cycle model (model/cmp_cycle.py) steps the four lanes, the chain partition and the merge one core_clk cycle at a time, with the structure and the latencies of the plan, sections Lane, Chain partition and Round trip and throughput. The compare units and the selector follow the lane RTL of commit 4cdf1e8 with W set to 8 in rtl/cmp_lane.sv. Every block's walk is taken from the reference model (model/cmp_model.py) at the run's W on the block's own data, so the candidates, check bits, match lengths, early ends and depth are those that the RTL will see. Each walk-table entry follows the chain itself and takes its compares and chain reads as they become ready, and a position is retired only when its candidates agree with the reference walk (an assertion in the model). The command is::

    python3 model/cmp_cycle.py

It runs the nine runs below on two worker processes in about 36 s and prints three tables and the line ``FIGURE bytes_per_cycle 6.948`` for the design's W of 8. The figure counts input bytes over the cycles from the first input beat to the last output beat, with the source always valid and the sink always ready.

Mixed corpus
------------

The workload is 64 blocks of 4,096 bytes, 16 of each class below, written by model/gen_corpus.py. One splitmix64 generator with seed 1066 makes all the data and then shuffles the 64 blocks into a fixed order (Fisher-Yates). The generator is coded in the file, so the corpus does not depend on the Python or NumPy version.

=============  ==============================================================================================
class          content
=============  ==============================================================================================
text           Words from a vocabulary of 120 English and storage terms typed into the generator, drawn with Zipf weights 1/rank. Words are separated by spaces. After a word a punctuation mark follows with probability 0.12 (comma, period, semicolon and colon at weights 9, 5, 1 and 1). A period capitalizes the next word and ends a line with probability 0.15.
records        64 records of 64 bytes, ``seq=%08d lba=%08x len=%04d op=%s qd=%02d st=%s`` padded with spaces to 63 bytes and ended by a line feed. seq counts across all record blocks. len is 8, 16, 32, 64 or 128 at weights 8, 4, 2, 1 and 1, and lba advances by len/8 sectors plus, for one record in four, a random 0 to 63. op is rd, wr, tr or fl at weights 6, 3, 1 and 1, qd is uniform from 1 to 32, and st is ok or er at weights 30 and 1.
sparse         512 words of 8 bytes. Each word is pseudo-random with probability 1/16 and zero otherwise.
random         4,096 pseudo-random bytes, as an encrypted payload.
=============  ==============================================================================================

With the default configuration the estimator gives these modes. The reference model's LZ4 sizes are means over the 16 blocks of a class.

=========  =========  ========  ===================  ================  ===========
class      mean S     mean H    classes (entropy,    mode              mean output
                                hit)                                   bytes
=========  =========  ========  ===================  ================  ===========
text       16,689     89.8      1, 2                 depth 2           2,788
records    26,624     227.8     2, 3                 depth 4           1,106
sparse     30,335     238.7     3, 3                 depth 4           470
random     3,261      54.9      0, 1 (one block 0,   bypass (15),      4,097
                                2 with H = 65)       depth 1 (1)
=========  =========  ========  ===================  ================  ===========

Every record starts on a beat boundary and has the length of four beats, so the four sample bytes of the estimator fall on the same record bytes in every record, and S is 26,624 for every record block.

Model
-----

======================  ===========================================================================================
item                    as modelled
======================  ===========================================================================================
hash and head           one pair of positions a cycle, first candidate known 3 cycles later
walk table              32 entries a lane, an entry for every position that walks and is not known to be covered
compare                 two units a lane, each reading the two aligned history words at banks c[5:3] and c[5:3] + 1 and counting at most W of the candidate's bytes, result after 3 cycles, issued oldest first to units whose banks are all free and not taken by the selector's extension
continuation            none at W = 8, because the two words always hold at least 9 of the candidate's bytes. At W = 16 and 24 one further compare of the next two words, after the result of the first, when the first compare's 9 to 16 bytes are all equal and fewer than W
selector extension      a match of W bytes, at a position below 4,091 - W, is extended from the last word boundary within the candidate's first W bytes, 16 bytes of each side every two cycles. The candidate pair and the own pair are read on alternate cycles from 4 cycles after the decision, after one own word at 3 cycles. The chunk that finds the mismatch or the limit 4,091 - p stops the extension 9 + 2(k - 1) cycles after the decision, for chunk k, and the next position is decided 2 cycles after the stop. The covered span grows by 16 bytes at each chunk's result, which cancels the entries below it
chain reads             issued as soon as a candidate is known and the depth allows, through two request slots a lane, served from the packing register or write buffer (2 cycles) until the word's write credit has returned
chain partition         4-entry queue a port, oldest request whose bank has no write pending offered, one access a bank a cycle, writes first, reads by budget credit then round robin over eight ports, credit reloaded to 4 x depth every 16 cycles
chain latencies         grant at the earliest 1 cycle after the request, reply usable 5 cycles after the grant (6-cycle round trip), port credit back 3 cycles after the grant
chain writes            one word every 4 compressing cycles, 2 write credits a lane, credit back 2 cycles after the write
select                  in order, at most 2 positions a cycle, cancels covered entries, which stay until their chain reads return
output                  32-beat FIFO a lane, bytes produced as sequences close, 6 merge credits, a beat in the merge queue 3 cycles after its credit is spent and the credit back 3 cycles after the merge takes it, merge one beat a cycle round robin
block flow              dispatcher to the lowest lane with a free buffer, 256-cycle load, descriptor 4 cycles after the last beat, next block 2 cycles after the last position, bypass at 16 bytes a cycle
======================  ===========================================================================================

The RTL exists at W = 8 and 16. At W = 24 the model assumes the same two-word compare with one continuation and the same extension, which the present compare unit does not implement. The model refuses a W outside 8 to 24.

Results
-------

Throughput against W on the workload, default configuration.

=====  ======  ===========  ===========  ====================  =================  ===================
W      cycles  bytes a      chain        grants a cycle with   mean chain round   selector extensions
               cycle        grants a     four lanes            trip (cycles)      (lane cycles held)
                            cycle        compressing
=====  ======  ===========  ===========  ====================  =================  ===================
8      37,732  6.95         3.14         3.44 (79%)            8.59               5,154 (60,068)
16     39,330  6.67         3.48         3.72 (80%)            8.99               1,663 (24,250)
24     38,942  6.73         3.48         3.72 (84%)            9.11               1,361 (19,100)
=====  ======  ===========  ===========  ====================  =================  ===================

The percentage is the share of cycles in which all four lanes compress. At W = 8, 17% of chain reads are served from the lane's own packing register or write buffer, and 12% at W = 16 and 24.

Walk table and history reads by depth, summed over the lanes' compressing cycles. Held compares are ready compares that waited a cycle, either because one of their banks was taken by another compare of that cycle or by the selector's extension (history-read stall), or because both units were busy. The one random block at depth 1 takes 2,055 lane cycles at every W and is left out.

=====  =====  ============  ============  ===========  ============  ============
W      depth  lane cycles   occupancy     compares a   held by bank  held for a
                            mean, max     cycle        a cycle       unit a cycle
=====  =====  ============  ============  ===========  ============  ============
8      2      41,797        29.0, 32      0.92         0.40          0.16
8      4      93,748        23.8, 32      1.07         2.25          0.57
16     2      41,991        29.0, 32      0.89         0.26          0.14
16     4      100,388       24.4, 32      1.27         2.54          2.74
24     2      42,116        28.9, 32      0.88         0.26          0.14
24     4      100,625       24.0, 32      1.29         2.27          3.68
=====  =====  ============  ============  ===========  ============  ============

Rate of each class at W = 8. The lane rate is 4,096 bytes over the cycles from a block's start in its lane to its last position. The class-alone runs stream 16 blocks of one class through the engine.

=========  ==========  ==============  ===========  ===========================
class      mode        lane cycles a   lane bytes   engine bytes a cycle, class
                       block           a cycle      alone
=========  ==========  ==============  ===========  ===========================
text       depth 2     2,611           1.57         5.58
records    depth 4     3,439           1.19         4.03
sparse     depth 4     2,418           1.69         5.72
random     bypass      371             11.03        13.72
=========  ==========  ==============  ===========  ===========================

The walk table is full for most of a depth-2 block (mean 29.0 of 32), so depth 2 is bound by the entry lifetime, as the plan's budget expects. At depth 4 the history banks bind at W = 8. Each compare now takes two banks, so two ready compares often share one, and the extension takes two more on most of its cycles. Records bind hardest, because 84% of their chain steps are compared and 3,271 of their 4,177 matches reach 8 bytes and are extended. Sparse blocks are bound by their long zero runs, which the selector extends at 8 bytes a cycle.

Compare structure at W = 8
--------------------------

Until this run the model read one history word for a compare at W = 8 and continued 8 bytes at a time in the compare units until the mismatch, and at every W it extended long matches through continuation compares. The RTL reads two words, never continues at W = 8, and leaves a match of W bytes to the selector, which holds further decisions until the extension has stopped. The model now does the same. The before column is the same command on the model before the change, with its W = 8 class runs added for the comparison.

==============================================  ================  ================
figure                                          before            after
==============================================  ================  ================
workload at W = 8, bytes a cycle                6.87              6.98
workload at W = 16, bytes a cycle               6.68              6.59
workload at W = 24, bytes a cycle               6.72              6.73
W = 8, chain grants a cycle                     3.25              3.15
W = 8, grants with four lanes compressing       3.48 (83%)        3.43 (79%)
W = 8, read cycles held for a port credit       555,068           314,453
W = 8, depth 4, occupancy mean                  22.7              23.8
W = 8, depth 4, compares a cycle                1.56              1.07
W = 8, depth 4, held by bank, for a unit        0.43, 20.81       2.24, 0.57
W = 8, lane cycles a block (text, records,      2,469, 3,206,     2,609, 3,440,
sparse, random)                                 3,039, 372        2,418, 371
W = 8, class alone (text, records, sparse)      5.83, 4.33, 4.68  5.58, 4.03, 5.72
==============================================  ================  ================

The two effects nearly cancel on the workload. Sparse blocks gain, because a zero run no longer takes one compare per 8 bytes, which at depth 4 held 20.8 ready compares a cycle for a unit. Records and text lose, because every match of 8 bytes or more now costs the selector at least 11 cycles and two-word compares collide in the banks. At W = 16 the extension replaces continuation compares of 16 bytes, and the workload loses 0.09 bytes a cycle.

Runs that decided
-----------------

W.
  At W = 8 the workload gives 6.95 bytes a cycle against the plan's goal of 6.3, so W = 8 meets it. W = 16 gives 6.67 and W = 24 gives 6.73, so all three pass, and the choice falls to the lane's cell count, as the plan states. In runs record "Compare width" the lane synthesized to 76,136 cells at W = 8 and 80,295 at W = 16, so W = 8 is the design's width. The testbench's workload run in the same record gives 6.317 bytes a cycle at W = 8 and 6.078 at W = 16, which is 9.5% and 7.8% below the model. That difference is not explained by the compare structure, which the model and the RTL now share.

Default configuration.
  The default thresholds and depth table of Interface, section Estimator, reach the goal at W = 8, so they stay unchanged. To check that the text entry matters, ``python3 model/cmp_cycle.py w8_text_d8`` moves entropy class 1, hit class 2 to depth 8, which takes every text block to depth 8.

  ==================  ===========  ===============================  ===========================
  run                 bytes a      text lane cycles a block         depth-8 occupancy mean, max
                      cycle
  ==================  ===========  ===============================  ===========================
  default (w8)        6.95         2,611                            none at depth 8
  text at depth 8     4.27         7,790                            30.9, 32
  ==================  ===========  ===============================  ===========================

  Deep search on text costs more than it gains (the plan expected about 4.3 bytes a cycle), so text stays at depth 2.

Four lanes at depth 2.
  ``python3 model/cmp_cycle.py w8_all_d2`` sets every block to depth 2. The engine gives 6.22 bytes a cycle, with 2.81 chain grants a cycle while all four lanes compress (90% of cycles), against eight banks. Walks that end at a null head, reads served locally and the walk-table limit keep the demand below the 4.5 reads a cycle that the banks are budgeted for. Queueing at the banks still raises the mean round trip from 6 cycles to 8.7, and ready reads then wait for port credits. The loss against the default table comes from the random blocks, which are compressed at depth 2 instead of passed through, while the other classes gain a little.

Traffic of the bench cases
--------------------------

``python3 model/cmp_cycle.py --case tests/cases/*.in.hex`` estimates each case's cycles at W = 8 from the first input beat to the last output beat, counting 9 input cycles for a configuration packet and one a beat for a malformed one. Only the input bytes are used, so the estimate does not depend on the W of the expected outputs.

============  ======  =======
case          blocks  cycles
============  ======  =======
workload      64      37,542
collide       8       5,918
config        16      15,204
hazards       18      18,573
malformed     4       5,909
reset_pre     2       6,294
reset         4       5,875
short         4       5,763
============  ======  =======

Not modelled
------------

The model does not charge history reads for the lookahead window that feeds the hash (one word every four cycles) nor for the position's own bytes in compares, which come from a register window. The selector's extension is assumed to find the sequence register free when it stops. The output FIFO is filled as if the encoder wrote each literal as it is decided. Reset, back-pressure on m_axis_tready and the error beats are not modelled. The W = 24 rows rest on a compare unit that has not been written. The model was not run against the RTL cycle by cycle, and the gap of 8 to 10% to the testbench's workload figures has not been traced.

Merge credit loop
-----------------

Until f9cfc2e the model returned a lane's merge credit 3 cycles after it was spent and gave each lane 4 credits, while the RTL's loop takes 6 edges, so the model let a bypass block out at 16 bytes a cycle where the RTL gave 10.7. With the RTL's 6 credits and its 6-edge loop the model's workload figure moves from 6.983 to 6.948 bytes a cycle at W = 8 and from 6.59 to 6.67 at W = 16 (the tables above). The Results tables above are from the model of f9cfc2e; the section Compare structure gives the figures of its own run.

