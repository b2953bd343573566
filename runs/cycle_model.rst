Cycle model
===========

The cycle model (model/cmp_cycle.py) steps the four lanes, the chain partition and the merge one core_clk cycle at a time, with the structure and the latencies of the plan, sections Lane, Chain partition and Round trip and throughput. Every block's walk is taken from the reference model (model/cmp_model.py) on the block's own data, so the candidates, check bits, match lengths, early ends and depth are those that the RTL will see. Each walk-table entry follows the chain itself and takes its compares and chain reads as they become ready, and a position is retired only when its candidates agree with the reference walk (an assertion in the model). The command is::

    python3 model/cmp_cycle.py

It runs the nine runs below on two worker processes in about 25 s and prints three tables and the line ``FIGURE bytes_per_cycle 6.678`` for the design's W of 16. The figure counts input bytes over the cycles from the first input beat to the last output beat, with the source always valid and the sink always ready.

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
compare                 two units a lane, each reading W/8 aligned history words at banks c[5:3] and up, result after 3 cycles, issued oldest first to units whose banks are all free
continuation            a further compare of W bytes from the next aligned word while every byte so far is equal, until the mismatch or the limit 4,091 - p is found, each after the result of the one before
chain reads             issued as soon as a candidate is known and the depth allows, through two request slots a lane, served from the packing register or write buffer (2 cycles) until the word's write credit has returned
chain partition         4-entry queue a port, oldest request whose bank has no write pending offered, one access a bank a cycle, writes first, reads by budget credit then round robin over eight ports, credit reloaded to 4 x depth every 16 cycles
chain latencies         grant at the earliest 1 cycle after the request, reply usable 5 cycles after the grant (6-cycle round trip), port credit back 3 cycles after the grant
chain writes            one word every 4 compressing cycles, 2 write credits a lane, credit back 2 cycles after the write
select                  in order, at most 2 positions a cycle, cancels covered entries, which stay until their chain reads return
output                  32-beat FIFO a lane, bytes produced as sequences close, 4 merge credits, merge one beat a cycle round robin
block flow              dispatcher to the lowest lane with a free buffer, 256-cycle load, descriptor 4 cycles after the last beat, next block 2 cycles after the last position, bypass at 16 bytes a cycle
======================  ===========================================================================================

Results
-------

Throughput against W on the workload, default configuration.

=====  ======  ===========  ===========  ====================  =================
W      cycles  bytes a      chain        grants a cycle with   mean chain round
               cycle        grants a     four lanes            trip (cycles)
                            cycle        compressing
=====  ======  ===========  ===========  ====================  =================
8      38,149  6.87         3.25         3.48 (83%)            8.74
16     39,253  6.68         3.34         3.61 (76%)            8.89
24     39,035  6.72         3.30         3.60 (80%)            9.05
=====  ======  ===========  ===========  ====================  =================

The percentage is the share of cycles in which all four lanes compress. About 11% of chain reads are served from the lane's own packing register or write buffer.

Walk table and history reads by depth, summed over the lanes' compressing cycles. Held compares are ready compares that waited a cycle, either because one of their banks was taken by the other compare of that cycle (history-read stall) or because both units were busy.

=====  =====  ============  ============  ===========  ============  ============
W      depth  lane cycles   occupancy     compares a   held by bank  held for a
                            mean, max     cycle        a cycle       unit a cycle
=====  =====  ============  ============  ===========  ============  ============
8      2      39,514        28.8, 32      1.49         0.17          2.36
8      4      99,954        22.7, 32      1.56         0.43          20.81
16     1      2,055         8.9, 13       0.06         0.00          0.00
16     2      41,251        28.8, 32      0.91         0.27          0.16
16     4      99,687        22.6, 32      1.31         1.40          8.20
24     2      41,501        28.8, 32      0.89         0.52          0.16
24     4      99,042        22.5, 32      1.13         2.27          4.29
=====  =====  ============  ============  ===========  ============  ============

Rate of each class at W = 16. The lane rate is 4,096 bytes over the cycles from a block's start in its lane to its last position. The class-alone runs stream 16 blocks of one class through the engine.

=========  ==========  ==============  ===========  ===========================
class      mode        lane cycles a   lane bytes   engine bytes a cycle, class
                       block           a cycle      alone
=========  ==========  ==============  ===========  ===========================
text       depth 2     2,577           1.59         5.87
records    depth 4     3,766           1.09         3.55
sparse     depth 4     2,463           1.66         5.64
random     bypass      374             10.96        13.72
=========  ==========  ==============  ===========  ===========================

The walk table is full for most of a depth-2 block (mean 28.8 of 32), so depth 2 is bound by the entry lifetime, as the plan's budget expects. At depth 4 the two compare units bind on records, where most candidates match for 4 to 15 bytes and every step is compared. Sparse blocks are bound by their long zero runs, whose matches are extended 16 bytes per compare result.

Runs that decided
-----------------

W.
  At W = 16 the workload gives 6.68 bytes a cycle against the target of 6.3, so W stays at 16. W = 8 gives 6.87, because walks end after 8 equal bytes and records then take fewer steps, and W = 24 gives 6.72. All three values pass, so the choice among them falls to the lane's cell count at first synthesis, as the plan states.

Default configuration.
  The default thresholds and depth table of doc/interface.rst reach the target, so they stay unchanged. To check that the text entry matters, ``python3 model/cmp_cycle.py w16_text_d8`` moves entropy class 1, hit class 2 to depth 8, which takes every text block to depth 8.

  ==================  ===========  ===============================  ===========================
  run                 bytes a      text lane cycles a block         depth-8 occupancy mean, max
                      cycle
  ==================  ===========  ===============================  ===========================
  default (w16)       6.68         2,577                            none at depth 8
  text at depth 8     3.85         8,222                            30.9, 32
  ==================  ===========  ===============================  ===========================

  Deep search on text costs more than it gains (the plan expected about 4.3 bytes a cycle), so text stays at depth 2.

Four lanes at depth 2.
  ``python3 model/cmp_cycle.py w16_all_d2`` sets every block to depth 2. The engine gives 6.88 bytes a cycle, with 3.02 chain grants a cycle while all four lanes compress (90% of cycles), against eight banks. Walks that end at a null head, reads served locally and the walk-table limit keep the demand below the 4.5 reads a cycle that the banks are budgeted for. Queueing at the banks still raises the mean round trip from 6 cycles to 8.6, and ready reads then wait for port credits.

Traffic of the bench cases
--------------------------

``python3 model/cmp_cycle.py --case tests/cases/*.in.hex`` estimates each case's cycles from the first input beat to the last output beat, counting 9 input cycles for a configuration packet and one a beat for a malformed one.

============  ======  =======
case          blocks  cycles
============  ======  =======
workload      64      39,253
config        16      14,770
hazards       18      20,507
malformed     4       5,641
reset_pre     2       6,703
reset         4       5,477
short         4       5,431
============  ======  =======

Not modelled
------------

The model does not charge history reads for the lookahead window that feeds the hash (one word every four cycles) nor for the position's own bytes in continuation compares, which come from a register window in the model. The output FIFO is filled as if the encoder wrote each literal as it is decided. Reset, back-pressure on m_axis_tready and the error beats are not modelled. The RTL has not been run against these figures. The bench's workload figure replaces them once it runs.
