Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no part in writing it, and each row below is a fault that they showed with a concrete case. The plan and Interface have been corrected for all of them. The last column names the test or run that checks each fix, with its commit where the result has changed since the plan was corrected at 9a4fbec.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - finding
     - severity
     - fix or reason for none
     - covered by
   * - O1. History read ports cap the lane. A 16-byte compare at an unaligned candidate reads three of the eight history banks (2.875 on average), and two such windows overlap at 5 of 8 offsets, so in-order issue gives about 1.4 compares a cycle where depth 2 needs 3.4. The budget counted only chain reads.
     - serious
     - A compare reads the two aligned words that hold the candidate's first bytes (9 to 16 bytes, so at W = 8 a compare never continues). Compares issue out of order to four different banks. History reads are a row of the throughput budget and of the cycle model.
     - Runs record "Cycle model" (0.27 and 1.40 compares a cycle held by a bank conflict at depths 2 and 4) and bench run workload (6.078 bytes a cycle). Both run.
   * - O2. The walk table was sized from chain requests in flight (12) instead of positions in flight. A depth-2 search holds its entry for about 14 cycles, so 16 entries carry about 1.1 positions a cycle, and depth 8 gives about 0.5 bytes a cycle. Pointers rejected by their check bits cost a step without being counted.
     - serious
     - 32 entries, sized by Little's law for a depth-4 search. A lane's rate is the least of the walk-table, compare, history-read, chain-port and bank limits. Each pointer followed counts toward the depth, and the default depth table is part of the throughput budget.
     - Runs record "Cycle model" (occupancy 28.8 of 32 at depth 2, 22.6 at depth 4). Run.
   * - O3. A walk can read a chain word that is still being packed. In a structured block, position 8j + 2 finds 8j at the head and asks for 8j's chain entry at about cycle h + 3, before word j is complete at h + 4, so it reads the lane's entry from its previous block and the output depends on data that the model does not see.
     - serious
     - A chain read of a word that is still in the packing register or the lane's write buffer is served from there.
     - Bench run hazards (zero runs of 6 to 17 bytes at word starts, depth 2 and above, checked beat by beat against the model). Passes.
   * - O4. The head table had no valid bit and was never cleared. After power-up a head read returns X. After a reset in mid-block and a resend of the same block to the same lane, a stale entry above the position gives a negative offset. Between blocks, a stale entry can point at a position that was not inserted in the current block.
     - serious
     - 256 valid bits per lane, one per head word, cleared at each block start and at reset. An entry in an invalid word reads as null, and a head candidate must lie below its own position.
     - Bench runs first (first block after power-up), reset and reset_load (mid-block reset and resend to the same lane), reset_busy and hazards (consecutive blocks sharing strings in one lane), and the four-state simulation after reset (scripts/fourstate.sh). All pass.
   * - O5. The plan stated that every position is inserted. Under the pair rule about a quarter of the positions are neither looked up nor inserted, and in runs of one byte value every odd position is dropped.
     - minor
     - The pair rule is part of the output definition, and a dropped position's chain slot holds the null pointer (4,095).
     - Bench run hazards (long runs of one byte value, against the model). Passes.
   * - L1. Registering m_axis_tready at its pin drops or reorders a beat. When the sink lowers tready in the cycle after a transfer, the output register still sees the registered 1 and loads the next beat over one that was never taken.
     - serious
     - m_axis_tready is not registered. It drives the output registers' load enable directly, with about 440 ps after its 420 ps input delay.
     - Bench runs backpressure and stalls (tready toggling every cycle and in bursts, with an assertion that the output holds while valid is high and ready low). Pass.
   * - L2. A configuration packet that follows a block's last beat is applied before that block's decision is made, so the block is classified with the new thresholds.
     - serious
     - A configuration packet is applied only after the estimator has issued the previous block's decision, and s_axis_tready is held low until then.
     - Bench run config (a configuration packet right after a block, against the model). Passes.
   * - L3. A short data packet leaves the next histogram RAM partly uncleared, and a packet of more than 256 beats can drive a bin to 256. The next valid block is then misclassified.
     - serious
     - A data packet of any length other than 256 beats is discarded with one error beat for its tag. Counting stops at beat 256, and s_axis_tready stays low until the next RAM is clear.
     - Bench run malformed (an 8-beat and a 300-beat packet, each followed by a valid block). Passes.
   * - L4. The stream ports accept transfers for several edges after rst_n falls, because their registers are reset through the registered tree.
     - minor
     - s_axis_tready and m_axis_tvalid are gated by the synchronizer's asynchronously asserted output.
     - Bench runs reset, reset_load and reset_busy (an assertion that no transfer completes while rst_n is low). Pass.
   * - L5. The plan named a reset-synchronizer cell that the PDK does not have.
     - minor
     - cmp_reset_sync uses DFFASRHQNx1_ASAP7_75t, which has SETN, RESETN and a QN output only.
     - Runs record "First synthesis" (the top maps the two stages to DFFASRHQNx1). Run.
   * - B1. The outlines did not follow from the starting utilizations. At 150 x 85 um a lane holds about 2,800 um2 of cells in 8,750 um2 of free core, which is 32% against 46%, and the chain partition came to about 33% against 44%. The height came from the banks and the width from the 2:1 rule alone.
     - serious
     - The partitions are sized from their utilizations (lane about 120 x 84 um, chain partition about 105 x 180 um). The die is about 414 x 207 um, and the remaining 45 um of width is top-level area at the ends of the partition band, where the estimator and its SRAMs stand.
     - The floorplan check on the placed partitions (lane 46.1%, chain 43.6%), runs record "Placement". The partitions pass. The lane's cells came to about three times the planning figure, so the lanes now stand in two columns of two beside the chain partition, and the top's outline is 541.73 x 271.62 um, 1.99:1 (floorplan of f328664, doc/integration.rst). Closed.
   * - B2. The chain banks give about 4.3 reads a cycle, not 5.5. With one request register per port the crossbar is an input-queued switch with head-of-line blocking (0.62 of 8), less the writes, while four lanes at depth 2 need about 5.6. The budget also counted chain steps although depth 1 makes no chain read.
     - serious
     - Each port has a four-entry queue, and about 4.5 reads a cycle are budgeted. Depth is counted as zlib counts its chain length.
     - Runs record "Cycle model" (four lanes at depth 2 take 3.02 grants a cycle). Run.
   * - B3. Choosing W by cell count alone could miss the goal of 6 bytes a cycle. The requirements give 5 at W = 8, and at W = 24 two four-word windows overlap at 7 of 8 offsets.
     - serious
     - W is chosen among the values at which the cycle model gives at least 6.3 bytes a cycle, and then as the one nearest 20,000 lane cells.
     - Runs record "Cycle model" (6.98, 6.59 and 6.73 bytes a cycle at W = 8, 16 and 24) and runs record "Compare width" (76,136 lane cells and 6.317 bytes a cycle in the testbench at W = 8, against 80,616 and 6.078 at W = 16), which records the choice of 8. W = 24 was not built.
   * - B4. About five hold buffers on each of some 5,100 SRAM inputs, for a 55 ps hold at every corner, would add about 26,000 cells.
     - minor
     - SRAM clock pins are tapped about 50 ps ahead of the registers that feed them.
     - The tree stages of the rebuild at 6060d1f and ae96a38 added 3,521 hold buffers in the lane and 857 in the chain partition, and both partitions' whole runs met hold (+10.4 ps and +4.9 ps), runs record "Rebuild for the RTL comparison". The SRAM clock pins are hung on the register tree after it is built, at a tap about 50 ps ahead of the leaves. How many of those hold buffers stand on SRAM inputs was not counted.
   * - R1. Two chain replies can reach one lane port in one cycle. A port's queue holds reads for two free banks, both are granted at once, one reply is lost and the lane hangs.
     - serious
     - Each port offers at most one queued read a cycle, the oldest whose bank has no write pending, ahead of bank arbitration. The starvation rule of the first ECO keeps this rule.
     - An assertion in cmp_chain that no port is granted by two banks in a cycle, which fails in every bench run with the planted fault tests/faults/two_grants_one_port.patch, and bench runs hazards, workload and collide (bank conflicts). The cycle model includes the rule. All pass.
   * - R2. A late chain reply for a cancelled or finished walk can be taken by the next user of its walk-table entry, so the output depends on contention.
     - serious
     - An entry whose walk has ended can take a new position, but it issues no chain read until the late reply of its previous walk has returned, and that reply is discarded, also across block boundaries.
     - An assertion in the walk table that every chain reply answers an entry with a read out, which fails in the workload, config and malformed runs with the planted fault tests/faults/late_reply_new_owner.patch, and bench run hazards (long matches at depth 8 with chain reads outstanding, checked beat by beat against the model). All pass.
   * - R3. The throughput budget counted four compares a cycle, but a lane has two compare units. Depth 2 then gives about 1.18 bytes a cycle (2 / 1.7), and the planned corpus mix about 5.4 bytes a cycle.
     - serious
     - The compare-unit limit is a row of the throughput budget and of the cycle model, and the default depth table is set from the cycle model (text at depth 2).
     - Runs record "Cycle model" (6.68 bytes a cycle) and the bench run workload (6.078 bytes a cycle). Both run.
   * - R4. The top's IR-drop analysis could carry none of the partitions' current.
     - serious
     - The partitions' power is drawn at their M6 supply pins at the top, because the sign-off takes each hardened block's power from its own run unless told otherwise, and the M7 straps are sized for it.
     - The top's sign-off ir check at f328664 read 3.70% on VDD and 3.87% on VSS against 1.8%, with the drop at the middle of the west lanes' M6 pins. The floorplan now adds M7 straps over each column of partitions, and the top's whole run at b2f6bab, the first with those straps, read 0.50% on VDD and 0.96% on VSS (runs record "Top rebuilt on the new views"). Passes.
