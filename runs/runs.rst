Runs
====

One row for each run that decided something. The first chain and lane placements ran on the RTL of the commit named, with flow scripts that were committed later in 3026008. The first lane placement ran on lane RTL that was still being edited after 40a2f46 and was committed in 1076255. Timing is setup at SS with an ideal clock unless a row says otherwise. The e5b04e9 rows ran with the assertion guards that 5453812 committed, which synthesis ignores. Hold, overflow and DRC need a clock tree and routing; the sign-off rows give the extracted worst setup and hold over the corners.

=======  =========  =========  ====================  ======  ==========  =====  ========  ===  ============================  ==============================
commit   level      stage      what changed          WNS ps  TNS ps      hold   overflow  DRC  cells, area                   record
=======  =========  =========  ====================  ======  ==========  =====  ========  ===  ============================  ==============================
d2505e6  model      cycle      W = 8, 16, 24         n/a     n/a         n/a    n/a       n/a  6.87, 6.68, 6.72 bytes/cycle  Cycle model
f3d2eb8  cmp_chain  placement  first floorplan       -191.0  -32,514     n/a    n/a       n/a  21,626, 2,750 um2             Placement
3068b13  cmp_chain  placement  port budgets 300/600  +11.2   0           n/a    n/a       n/a  21,446, 2,725 um2             Placement
40a2f46  cmp_lane   placement  first floorplan       -83.6   -60,405     n/a    n/a       n/a  84,715, 10,343 um2            Placement
4eecebe  cmp_lane   placement  budgets, lane timing  +11.7   0           n/a    n/a       n/a  79,638, 10,068 um2            Placement
9a4fbec  cmp_lane   placement  out-of-order slots    +9.0    0           n/a    n/a       n/a  81,724, 10,366 um2            Placement
3026008  cmp_top    placement  placed abstracts      -3,552  -1,933,601  n/a    n/a       n/a  23,194, 3,299 um2             Placement (views before CTS)
7b3d4e9  cmp_lane   placement  W = 8                 +11.8   0           n/a    n/a       n/a  77,484, 9,746 um2             Compare width
e5b04e9  cmp_lane   CTS        area rework, 2:1      +10.7   0           +6.4   n/a       n/a  4,924 hold buffers            Routed partitions
e5b04e9  cmp_lane   glob. rte  NDRs off, 10 iter.    n/a     n/a         n/a    1,319     n/a  53% of resources used         Routed partitions
e5b04e9  cmp_chain  sign-off   first whole run       -78.9   n/a         +0.5   0         0    23,311, 2,897 um2             Routed partitions
5453812  cmp_chain  sign-off   ECO stage             -36.5   n/a         +1.3   0         0    23,480, 2,914 um2             Routed partitions
d098b76  cmp_lane   CTS        gates balanced, HB    -18.4   n/a         +6.4   n/a       n/a  3,332 hold buffers            Lane clock tree
a5b293e  cmp_lane   placement  rows cut, routab.     +19.2   0           n/a    n/a       n/a  55,163, 7,677 um2             Lane congestion
a5b293e  cmp_lane   CTS        rows cut, routab.     -25.9   n/a         +2.9   n/a       n/a  3,351 hold buffers            Lane congestion
a5b293e  cmp_lane   glob. rte  adjustment 0.15       -22.7   n/a         -14.3  0         n/a  43% of resources used         Lane congestion
9d18e4e  cmp_lane   det. rte   first detailed route  n/a     n/a         n/a    0         0    6 passes, 57 min, 8 threads   Lane route
2bfd4bc  cmp_lane   sign-off   first whole run       -76.8   n/a         -6.5   0         0    60,950, 8,410 um2             Lane route
42e0d16  cmp_chain  CTS        SRAMs first, gates    +12.5   n/a         +0.1   n/a       n/a  874 hold buffers              Gated branches after the SRAMs
42e0d16  cmp_chain  sign-off   tree fix, ECO 2bfd4b  -18.7   n/a         +5.5   0         0    22,847, 2,910 um2             Gated branches after the SRAMs
1f1b655  cmp_top    placement  routed views          -198.8  -2,876      n/a    n/a       n/a  22,061, 3,130 um2             Top placement
2d9c114  cmp_top    placement  scan pins, leaves     -32.2   -91.6       n/a    n/a       n/a  21,904, 3,091 um2             Top placement
84390dc  cmp_lane   sign-off   two-round ECO stage   -8.8    n/a         +9.3   0         0    55,477 synth., 8,429 um2      runs/signoff.csv
84390dc  cmp_chain  sign-off   two-round ECO stage   -9.1    n/a         +3.6   0         0    19,707 synth., 2,946 um2      runs/signoff.csv
03f79e2  cmp_top    CTS        own tree stage        -82.8   -2,374      +7.2   n/a       n/a  1,482 hold buffers            Top placement (Top clock tree)
03f79e2  cmp_top    glob. rte  plain clock rule      -45.5   n/a         -42.8  0         n/a  12% of resources used         Top placement (Top global route)
e8d1b01  cmp_top    placement  M5 tracks, scan 200   +10.7   0           n/a    n/a       n/a  21,899 cells                  Top placement (Route stage)
e8d1b01  cmp_top    CTS        reset leaves, branch  -8.1    n/a         -55.4  n/a       n/a  2,540 hold buffers            Top placement (Route stage)
e8d1b01  cmp_top    glob. rte  repair on placement   -89.5   n/a         -46.1  0         n/a  12.1% of resources used       Top placement (Route stage)
e8d1b01  cmp_top    det. rte   no ECO stage          -79.1   n/a         -112   0         0    25 min, 8 threads             Top placement (Route stage)
392d78a  cmp_top    sign-off   first whole run       -79.1   n/a         -120   0         >0   108,889 um2 with macros       Top placement (Sign-off)
6060d1f  cmp_chain  sign-off   arrays to flops, ECO  +7.1    n/a         +4.9   0         0    19,707 synth., 2,949 um2      Rebuild for the RTL comparison
ae96a38  cmp_lane   sign-off   arrays to flops, ECO  -17.2   -71.9       +10.4  0         0    55,237 synth., 8,442 um2      Rebuild for the RTL comparison
f328664  cmp_top    CTS        port register leaves  -42.2   n/a         -52.8  n/a       n/a  2,576 hold buffers            Rebuild for the RTL comparison
f328664  cmp_top    glob. rte  M5 at 2.7 um          -30.3   n/a         -67.1  0         n/a  12.47% of resources used      Rebuild for the RTL comparison
f328664  cmp_top    sign-off   rebuilt, no ECO       -144.3  -7,506      -84.0  0         0    3,618 um2 of cells            Rebuild for the RTL comparison
696bcc4  cmp_lane   det. rte   reset fan-out         -72.9   n/a         -10.0  0         0    frozen outline 184.25 um      Incremental route after an ECO
696bcc4  cmp_lane   ECO        DRT-1231, full rerte  -193.9  n/a         -4.0   0         0    second round -115.4 ps        Incremental route after an ECO
696bcc4  cmp_lane   sign-off   reset fan-out         -115.4  n/a         +1.8   0         0    55,608 synth., 8,467 um2      runs/signoff.csv
696bcc4  cmp_top    ECO        stopped on DRT-1231   -108.9  n/a         -55.2  0         n/a  as routed, before the ECO     Incremental route after an ECO
218d224  cmp_lane   probe      incr. route, no edit  n/a     n/a         n/a    0         0    389 wires cleared, 8.6 min    Incremental route after an ECO
902b367  cmp_top    ECO        new route routine     -10.5   n/a         -4.7   0         0    696bcc4 top, first round      Incremental route after an ECO
44a5d20  cmp_lane   placement  fitted RC, pins       +15.5   0           n/a    n/a       n/a  55,995 placed, 54.7% rows     Lane closure
44a5d20  cmp_lane   glob. rte  margin 55             +4.0    n/a         -0.4   0         n/a  repair reached +55.0          Lane closure
44a5d20  cmp_lane   det. rte   new RC, margin        -20.7   n/a         -21.9  0         0    24.7 ps below the estimate    Lane closure
44a5d20  cmp_lane   ECO        two rounds            +3.9    n/a         -6.4   0         0    hold repair stopped (RSZ-64)  Lane closure
bcd30a0  cmp_lane   sign-off   rebuilt lane          +6.4    n/a         -3.5   0         0    55,608 synth., 8,563 um2      runs/signoff.csv
4e38bb9  cmp_lane   sign-off   residual hold bufs    +6.4    n/a         +9.5   0         0    SIGNOFF PASS, 29 checks       runs/signoff.csv
bcd30a0  cmp_chain  sign-off   own bench, rebuilt    +7.2    n/a         +5.3   0         0    die area 0.04 um2 over goal   runs/signoff.csv
bcd30a0  ECO 1      sign-off   patch, incr. route    -143.8  -12,130     +4.9   0         0    123 cells added, none moved   Incremental route after an ECO
bcd30a0  ECO 1      ECO        timed-copy taps       -118.1  -8,662      +3.2   0         0    150 cells added, none moved   ECO 1 taps on the crossbar
688956b  cmp_chain  sign-off   one site narrower     -4.4    n/a         -0.6   0         0    19,337.98 um2, goal met       Chain partition one site narrower
2baf67c  cmp_chain  sign-off   third ECO round       met     n/a         -0.7   0         0    2 endpoints at FF             Chain partition one site narrower
4976270  cmp_chain  sign-off   input hold margin     +4.0    n/a         +6.7   0         0    IR 1.35% on VSS (limit 1.2)   Chain partition one site narrower
a94a9a1  cmp_chain  sign-off   row under banks held  -5.1    n/a         +10.4  0         0    IR passes, 2 endpoints miss   Chain partition one site narrower
ca7fa5c  cmp_lane   sign-off   rebuilt from synth.   +6.4    n/a         +9.5   0         0    PASS, same as 4e38bb9         runs/signoff.csv
b2f6bab  cmp_chain  sign-off   ECO repair to 15 ps   -0.01   n/a         +10.2  0         1    1 endpoint, 1 M2 spacing      Chain partition one site narrower
b2f6bab  cmp_top    CTS        gated leaves kept     +11.9   n/a         +6.5   n/a       n/a  mean 907.1 ps, 2,039 hold     Top rebuilt on the new views
b2f6bab  cmp_top    glob. rte  final views           -43.2   n/a         -21.9  0         n/a  M7 4.68% used                 Top rebuilt on the new views
b2f6bab  cmp_top    ECO        two rounds            +2.1    n/a         +9.0   0         0    from -96.4 / -30.8 extracted  Top rebuilt on the new views
b2f6bab  cmp_top    sign-off   final views           met     n/a         met    0         n/a  IR 0.96%, slew and skew fail  Top rebuilt on the new views
b2f6bab  flat       func SS    all levels            -30.6   -2,009      +7.6   n/a       n/a  FF: +135.4 / -8.3 ps          Top rebuilt on the new views
b2f6bab  ECO 1      ECO        b2f6bab base          -183.7  n/a         -11.9  0         0    150 cells added, none moved   ECO 1 with the ahead term registered
1947767  cmp_chain  ECO        repair to 25 ps       -2.6    -9.2        +9.6   0         0    rounds -23.4, -2.6 ps         Chain partition narrower
fc1a778  cmp_chain  sign-off   repair to 20 ps       +6.7    0           +10.4  0         0    PASS, 29 checks, 55.14 mW     Chain partition narrower
8423cdc  cmp_top    glob. rte  router up to M8       -38.3   n/a         -15.1  0         n/a  M7 4.03% used, 472,600 um     Stream nets and the router's top layer
8423cdc  cmp_top    ECO        two rounds            +5.9    n/a         +1.0   0         0    from -45.5 / -23.7 extracted  Stream nets and the router's top layer
8423cdc  cmp_top    sign-off   trial, three checks   -1.8    n/a         +6.6   n/a       n/a  6 slew pins, skew 48.7 ps     Stream nets and the router's top layer
af26673  cmp_top    ECO        repeaters, leaf dly   +4.5    n/a         +9.7   0         0    from -40.3 / -23.7 extracted  Stream nets and the router's top layer
af26673  cmp_top    sign-off   final views           -4.7    -6.2        met    0         n/a  slew, skew pass; 53 nets M8   Stream nets and the router's top layer
af26673  flat       func SS    all levels            +5.1    0           -2.7   n/a       n/a  FF: +135.7 / -10.3 ps         Stream nets and the router's top layer
cd386cf  cmp_top    det. rte   range back to M7      n/a     n/a         n/a    0         3    stopped before the ECO stage  Stream nets and the router's top layer
fc1a778  ECO 1      ECO        starved flag          -25.3   n/a         +3.4   0         0    134 cells added, none moved   ECO 1 with a registered starved flag
2baf67c  cmp_top    CTS        new views             +10.6   n/a         +5.6   n/a       n/a  mean 915.4 ps, parts +-10 ps  Top rebuilt on the new views
2baf67c  cmp_top    glob. rte  new views             -23.1   n/a         -34.5  0         n/a  before the ECO stage          Top rebuilt on the new views
2baf67c  cmp_top    ECO        two rounds            -8.3    n/a         +8.5   0         0    6 endpoints fail              Top rebuilt on the new views
2baf67c  cmp_top    sign-off   no drc                -8.3    n/a         >0     0         n/a  equiv, lvs, slew, skew fail   Top rebuilt on the new views
f9cfc2e  cmp_lane   sign-off   6 merge credits       +8.8    n/a         +9.5   0         0    port skew 52.7 ps, one reg.   Short reset pulses and the merge credit loop
7f970f5  cmp_lane   sign-off   port-skew stage       +8.6    n/a         +10.4  0         0    PASS, 50,436 cells, 107.7 mW  runs/signoff.csv
f9cfc2e  cmp_chain  sign-off   rebuilt, unchanged    +6.7    n/a         +10.4  0         0    PASS, 55.14 mW                runs/signoff.csv
c3b23f3  ECO 1      sign-off   order from copies     +1.9    n/a         +10.4  0         0    PASS, 146 cells added         ECO 1 with each lane's order registered beside it
f9cfc2e  cmp_top    glob. rte  6-beat merge queues   -5.6    n/a         -28.3  0         n/a  529,401 um of wire            Short reset pulses and the merge credit loop
f9cfc2e  cmp_top    det. rte   M7 range              n/a     n/a         n/a    0         3    at u_lane0's east edge        Short reset pulses and the merge credit loop
c3b23f3  cmp_top    ECO        edge blockages        +16.1   n/a         +9.9   0         0    from +7.6 / -23.7 as routed   Short reset pulses and the merge credit loop
66888e2  cmp_top    sign-off   whole run, 26 pass    +5.0    n/a         +10.7  0         0    port skew 55.7 ps, 509 mW     Short reset pulses and the merge credit loop
66888e2  flat       func SS    all levels            -6.4    -9.5        +9.7   n/a       n/a  FF: +170.8 / +10.3 ps         Short reset pulses and the merge credit loop
b3a8557  cmp_top    ECO        probe on 66888e2 db   +19.0   n/a         +8.3   0         0    flat reference only           The top's port registers and the flat port budgets
607b90b  cmp_top    glob. rte  final lane views      +1.7    n/a         -22.5  0         n/a  top budgets only              The top's port registers and the flat port budgets
607b90b  cmp_top    det. rte   final lane views      n/a     n/a         n/a    0         3    at the partitions' edges      The top's port registers and the flat port budgets
288a730  cmp_top    ECO 1      port leaves, 25 ps    +12.7   n/a         -13.2  0         0    70 port registers moved       The top's port registers and the flat port budgets
288a730  cmp_top    ECO 2      same                  n/a     n/a         n/a    n/a       3    stopped: clknet_5_16          The top's port registers and the flat port budgets
d7c7377  cmp_top    ECO 2      clock wires kept      -5.2    n/a         +8.5   n/a       0    flat reference only           The top's port registers and the flat port budgets
d7c7377  cmp_top    sign-off   timing only           +0.4    n/a         -1.9   0         n/a  clock slew 93.1 ps at TT      The top's port registers and the flat port budgets
d7c7377  cmp_top    ECO 2      placement estimates   +26.4   n/a         +8.6   n/a       0    probe; was -6.1 ps            The top's port registers and the flat port budgets
d7c7377  cmp_top    ECO 1      hold margin 15 ps     n/a     n/a         n/a    n/a       n/a  stopped: RSZ-0060             The top's port registers and the flat port budgets
da6f969  cmp_top    ECO 2      binding references    +26.8   n/a         +6.5   n/a       0    round 1: +22.0 / -9.2 ps      The top's port registers and the flat port budgets
da6f969  cmp_top    sign-off   timing only           +32.0   n/a         +7.8   0         n/a  e2 clock slew 65.4 ps         The top's port registers and the flat port budgets
9bbdd84  cmp_top    ECO 2      own leaf split        +27.4   n/a         +9.0   n/a       0    round 1: +21.9 / -9.1 ps      The top's port registers and the flat port budgets
5d4c37d  cmp_top    sign-off   whole run, 29 pass    +31.5   n/a         +8.9   0         0    port skew 40.3 ps, 509 mW     The top's port registers and the flat port budgets
5d4c37d  flat       func SS    all levels            +6.7    0           +9.3   n/a       n/a  FF: +170.8 / +5.9 ps          The top's port registers and the flat port budgets
5d4c37d  flat       shift      all levels            n/a     n/a         +7.5   n/a       n/a  FF hold +10.3 ps              The top's port registers and the flat port budgets
29ffbdf  cmp_top    ECO 2      min_hits, 6 delays    n/a     n/a         n/a    n/a       0    67 cells added, none moved    The top's port registers and the flat port budgets
29ffbdf  cmp_top    sign-off   ECO 2, 30 pass        +30.7   n/a         +8.5   0         0    port skew 40.7 ps             The top's port registers and the flat port budgets
=======  =========  =========  ====================  ======  ==========  =====  ========  ===  ============================  ==============================

Bench figures
-------------

The workload run of the top-level testbench prints bytes a cycle (input bytes from the first input beat to the last output beat, source always valid, sink always ready).

==========  ===============  ==========================================
commit      bytes a cycle    note
==========  ===============  ==========================================
40a2f46     5.711            first complete lane
1076255     5.963            walk, compare and select reworked
4eecebe     5.857            issue pick moved a cycle ahead for timing
9a4fbec     6.078            walk-table slots allocated out of order
7b3d4e9     6.317            W = 8, cases at width 8
f9cfc2e     6.43             six merge credits and six-beat merge queues
==========  ===============  ==========================================
