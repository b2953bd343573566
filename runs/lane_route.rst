Lane route
==========

The lane was routed for the first time on the tree and global route of 9d18e4e (runs record "Lane congestion"), and its ECO stage ran at 2bfd4bc. The sign-off run that followed is recorded in runs/signoff.csv.

Detailed route
--------------

The detailed router took six passes and 57 minutes with 8 threads, and left no violation.

====  ==========
pass  violations
====  ==========
0     29,919
1     7,278
2     6,902
3     248
4     4
5     0
====  ==========

ECO stage
---------

On wires extracted from the route, the lane read -65.1 ps of setup and -13.3 ps of hold, and 69 nets were over 280 ps of slew. The stage put a repeater halfway along each of them, repaired setup to +5.0 ps (331 cells resized, 242 of them to a faster flavour) and inserted 151 hold buffers. It then routed the whole design again. A first version of the stage kept the old wires and routed only the nets of the 649 changed cells, but its detailed route stood at 2.9 million violations after 40 minutes of its first pass and was stopped.

The new route undid much of the repair. The flow's own figure after it read -106.4 ps of setup and -5.5 ps of hold, with 79 pins over 0.32 ns of slew. The slow pins are on other long nets than before, at the history read mux, the head table and the output FIFO's write data. Their layers have not been read yet.

Sign-off
--------

``signoff run signoff/cmp_lane.toml --record`` at 2bfd4bc with the pending list of that commit:

============  ===========================================================================
check         result
============  ===========================================================================
slack         setup at SS -76.8 ps on 211 of 17,251 endpoints, hold at FF -6.5 ps on 5
electrical    79 pins over 0.32 ns of slew at SS (worst 0.52 ns), 10 at TT, 8 at FF
rtl           4 outputs, 980 registers and 192 SRAM inputs reported as differing
clocks        pass: port skew 37.8 ps (at most 46.9), clock slew 45.4 ps (at most 60), latency 522 ps
ir            pass: 0.90% static drop
drc, lvs      pass (the deck ran on 46 of the die's 228 windows)
other checks  pass, or failed only because a pending row was still listed for them
============  ===========================================================================

The worst setup path runs through ten gates of the walk table's age order, from u_walk/live[12] to u_walk/older[31]. The launching register drives 32.5 fF and its output slews at 275 ps. The rtl failure has not been traced. The equivalence check against the synthesized netlist passes, so the difference lies between the RTL and the synthesized netlist, or in how the check matches the 59 RTL registers that it found no partner for.

Incremental ECO probe
---------------------

The stopped incremental route had a cause. Extraction in the same session leaves the wires in a form that the detailed router reads as violations. On the chain partition, with 20 buffers inserted, a fresh database started its first pass with 137 violations at 70% of the die, and the same database after extraction had 495,629 at 30%. The ECO stage now reads wires that were extracted in a session of their own (ee82c0c).

A scratch copy of that stage ran on the lane's route of 9d18e4e, with the same repairs as above (69 repeaters, 331 cells resized, 151 hold buffers). It routed the 1,424 nets of the 649 changed cells again and kept every other wire. The detailed route took 21 minutes with 8 threads, in seven passes (8,140, 576, 350, 34, 9, 9, 0 violations). The flow's figure after it read -90.0 ps of setup and +3.0 ps of hold, with 7 pins over 280 ps of slew (worst 0.52 ns), where the full reroute had read -106.4 ps and -5.5 ps in the same figures and sign-off then found 79 pins over 0.32 ns. It was not taken through sign-off. The setup repair had read +5.0 ps, but it timed the new and changed nets without wires (EST-0027), so a second round on the extracted result is needed.

Open
----

A repair made on one set of wires does not survive a full reroute, so the ECO stage now keeps the wires of unchanged nets. Its repairs still time new nets without wires, and the route stage's repairs, made on global-route parasitics, leave too little margin for the long nets of the detailed route. The lane must also be rebuilt on the tree of 42e0d16.
