ECO rounds of the 78 MHz revision
=================================

The 78 MHz revision is the frozen 75 MHz layout of run7 after the rounds below, each a file in
``eco/`` applied by ``flow/scripts/eco.tcl`` (Plan, Second stepping). Timing is sign-off's, at ss
for setup and ff for hold in ``func`` at 12.820 ns, with parasitics extracted from the layout.
Cells touched are counted by ``checks/eco_cells.py`` against the 52,832 standard cells of the
frozen layout (fill, decap and taps aside), of which 3% is 1,584.

======== ========== ========== ========== ============= ============ ========== ==========================
Round    WNS (ns)   TNS (ns)   Hold (ns)  Cells touched Cumulative   Power (mW) Run, commit
======== ========== ========== ========== ============= ============ ========== ==========================
frozen   +0.056     0.0        +0.031     \-            \-           \-         run7, d30ea87
1        +0.246     0.0        +0.054     13            0.02%        108.39     run7, d30ea87
2        +0.227     0.0        +0.053     1,288         2.46%        107.01     working checkout, 1857e05
3        +0.250     0.0        +0.053     53            2.54%        107.03     working checkout, 1857e05
4        +0.250     0.0        +0.052     2             2.54%        107.03     run11, 1857e05
5        +0.238     0.0        +0.056     213           2.94%        107.04     run13, 8f315bc
======== ========== ========== ========== ============= ============ ========== ==========================

Rounds 2 and 3 give our own extraction at the end of the round and sign-off's power on the
round's layout (``signoff run --only power``, in the working checkout at the layouts that
``make eco THREADS=8`` built there); round 4 gives sign-off's figures of run11, the fresh-clone
run of release 1.1, and round 5, the revision's layout, those of run13, the fresh-clone run of
release 1.2. The cumulative share counts every cell touched by the rounds up to that one against
the frozen layout (``checks/eco_cells.py``): 1,341 cells after round 4 and 1,554 after round 5.
Round 4 gives one cell that round 2 made smaller its frozen size back, so that cell no longer
counts; a cell touched in any round counts 1,561 (2.95%). Round 1's row is release 1.0's.

The trial rounds below were tried for release 1.1 and are not part of the revision:

======== ========== ========== ========== ============= ============ ========== ==========================
Trial    WNS (ns)   TNS (ns)   Hold (ns)  Cells touched Cumulative   Power (mW) Run, commit
======== ========== ========== ========== ============= ============ ========== ==========================
trial 2  +0.082     0.0        +0.054     1,412         2.70%        \-         working checkout, 41391b7
trial 3  +0.253     0.0        +0.057     114           2.88%        106.94     working checkout, 24b8f3a
trial 5  +0.216     0.0        +0.052     119           2.76%        106.81     working checkout, b84c6b7
======== ========== ========== ========== ============= ============ ========== ==========================

Trial 5 was tried for release 1.2 on the layout after round 4 (Trial round 5 below). Its setup and
hold are our own extraction at the end of the round, its power sign-off's; it ran in the working
checkout at b84c6b7 with the scripts of commit 1eaa425.

The frozen row is the 75 MHz layout timed at 12.820 ns: setup from the worst path report with
sign-off's parasitics of that layout, hold from sign-off's 75 MHz run, which does not depend on
the period.

Round 1
-------

The worst paths at 12.820 ns (``make paths`` on the frozen layout) left only one group close to
the period::

    road_sorter, road unit to sorter
      start road[3].u_road/reach_s4[0]/Q (clk_core)
      end   u_sorter/road[3].u_lane/key_s5[13]/D (clk_core)
      arrival 14.830  required 14.886  slack 0.056  endpoints below zero 0
      stages 23: logic 15, inverters 0, buffers 8
      box (939.6, 577.8) to (1135.1, 719.7), 195.4 x 141.9
      longest hop 136.0, load_slew1030/X to _40528_/C

The path is a chain of compares inside one lane, within 200 um, so its cause is logic depth and
not a wire, a detour or a fanout. Every other group had more than 2.6 ns to spare. Hold at ff
was +0.031 ns at ``u_cluster_in/word_s0[12]/D``. The round therefore asks the resizer for 0.1 ns
of setup margin at 12.820 ns and 0.05 ns of hold margin at ff, with registers and clock cells
frozen, so that the revision keeps some margin over the extraction and the typical-only SRAM
view::

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    ECO 1: 9 cells added or resized, 20 nets to reroute
    [INFO GRT-0015] Inserted 4 diodes.

One cell sized up took the lane key path from +0.056 to +0.239 ns, after which the worst path
of the block starts in the window and ends at the same lane key. Routing the changed nets left
antenna violations on 3 nets, which one pass of diodes and rerouting cleared. The frozen check
of sign-off found no change to ports, logic, clock tree, pins, pin order or outline, and
counted 8 cells added, 1 resized and 26 nets rerouted. Our own count adds the 4 diodes.

======================== ============== ==============
Figure                   Frozen layout  After round 1
======================== ============== ==============
Setup at 12.820 ns, ss   +0.056 ns      +0.246 ns
Hold, ff                 +0.031 ns      +0.054 ns
Road unit to sorter      +0.056 ns      +0.251 ns
Placed cells             52,832         52,844
Power at 78 MHz          \-             108.4 mW
Static IR drop           \-             0.56%
======================== ============== ==============

Sign-off passed after this round. Release 1.0 ended here.

Round 2
-------

Release 1.1 asks the 78 MHz revision to draw no more than the 75 MHz one, 106.4 mW at ss on the
sustained workload. Round 2 is the power round. It is trial round 2 (below), less every edit that
left a slow net behind it in a routed run, since the trial's layout broke the slew limit on 60
pins. ``eco/power_slow.tcl`` lists the nets with a pin over 0.65 ns at ss in two routed runs:
the layout of trial round 2 (101 nets), and a first routing of the round with the trial's 29
nets over 0.7 ns left out (71 nets). ``eco/power_round.py --slow`` then leaves out the removal
that joined each such net and the resize of its driver: 48 removals and 44 resizes. The 0.65 ns
bound keeps 0.1 ns to the limit, because the same joined net can route differently once its
neighbours change: ``net2537``, with the same two buffers on it, read 0.59 ns in the trial and
0.97 ns in the first routing, where its route grew from 1,365 to 1,582 um.

The round takes out 376 buffers and sizes down 893 cells::

    ECO: 376 buffers listed, 376 removed
    ECO 2: 893 cells added or resized, 2628 nets to reroute
    [INFO ANT-0002] Found 13 net violations.
    [INFO GRT-0015] Inserted 19 diodes.
    [INFO ANT-0002] Found 0 net violations.
    round2_end             setup wns   0.227 ns ... (slow)   hold wns   0.053 ns ... (fast)

Setup fell from +0.246 to +0.227 ns, under the 0.25 ns that the rounds aim at, and two nets were
left over 0.7 ns, ``net2555`` at 0.717 ns (its driver sized down) and ``net2602`` at 0.729 ns (a
joined net driven by a ``buf_16``), both under the 0.75 ns limit.

Round 3
-------

``eco/power_revert.tcl`` on the layout of round 2 with its extraction works on every path below
0.25 ns at 12.820 ns: a cell on it that round 2 made smaller gets its frozen size back, and a
buffer or gate with an output slew over 0.2 ns is made one size stronger (52 cells, after which
no path was below 0.25 ns). Then the driver of each net with a pin over 0.7 ns is made one size
stronger (``wire2556``). It no longer inserts buffers, since ``insert_buffer`` crashed on this database
(Trial round 4). A net whose driver is already the largest of its kind is only listed, and no
round is written while such a net is over 0.75 ns: ``net2602`` stayed at 0.729 ns.

Routed, the round gave +0.250 ns setup and +0.053 ns hold, for 0.02 mW more than round 2. Two
of its larger cells, moved by the
legalizer, added load and wire to two nets, ``u_sorter/lane_key_s6[21]`` (0.739 ns, 30 to 40 um)
and ``_19892_`` (0.701 ns).

Round 4
-------

``eco/power_revert.tcl`` on the layout of round 3 found no path below 0.25 ns and sized up the
drivers of those two nets, ``_57854_`` back to its frozen ``o21ai_2`` and ``_55324_`` to
``a211oi_2``. Routed, it left setup at +0.250 ns and hold at +0.053 ns by our extraction, and
only ``net2602`` over 0.7 ns, at 0.729 ns.

Sign-off of the layout after round 4 in run11 (fresh clone at 1857e05, the same database as the
working checkout's, SHA-256 6245a463...) passed every check but the pending power goal, slack,
electrical, frozen, equivalence, antennas, routing, DRC, LVS and IR among them::

    fail power_mw: 107.03 (at most 106.4) [open: ...]
    SIGNOFF OPEN ptc_78 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record

Setup is +0.250 ns at ss and hold +0.052 ns at ff in both modes, the worst slew 0.641 ns at an
SRAM address pin, and sign-off counts 8 cells added, 376 removed, 934 resized and 31 moved
(2.55%). The power is 107.03 mW, 1.36 mW under round 1's.

Round 5
-------

Release 1.2 gives the 78 MHz revision the antenna margin of the 75 MHz one. The base flow
repairs at a ratio margin of 30%, which OpenROAD counts as 30% off the limit: the repair acts on
every ratio above 70% of its limit. The 75 MHz layout's worst ratio is 69.9%. Rounds 2 to 4
repaired at no margin, and release 1.1's layout after round 4 has 74 nets above 70% of a limit,
40 of them above 77% and the worst at 99.5% (``word_s0[26]``, met2 side area 397.9 of 400).

The nets
~~~~~~~~

``flow/scripts/antenna_margin.py --margin 30 --list`` on ``check_antennas -verbose`` of the
layout after round 4 gives one node for each of the 74 nets, and ``eco/antenna_nets.py`` reads
them against the DEF of the frozen layout and of each round. The table below is its output
(generated, not edited; the first 40 rows are the nets above 77%)::

    python3 flow/scripts/antenna_margin.py R4/antennas_verbose.rpt --margin 30 --list NODES \
        --lef TECH_LEF --lef CELL_LEF --diode sky130_fd_sc_hd__diode_2
    python3 eco/antenna_nets.py NODES build/checks/antennas_verbose.rpt "75 MHz=build/ptc/6_final.def" \
        "round 1=build/ptc_78/round1.def" ... "round 4=build/ptc_78/round4.def"

Share is the worst ratio as a share of its limit, at the worst pin, on the layer named. Diodes
counts the diodes already on the net, Wire its routed length on each layer, Rerouted by the
rounds whose layout changed the net's wiring and why, At 75 MHz the net's worst share on the
frozen layout, and Needs the diodes that the node's limit asks for to come under 70%.

================================= ===== ===== =============================================================================== ================================= ===== ====== ====================================== ================= ========= =====
Net                               Share Layer Worst pin (cell)                                                                Driver                            Sinks Diodes Wire, um by layer                      Rerouted by       At 75 MHz Needs
================================= ===== ===== =============================================================================== ================================= ===== ====== ====================================== ================= ========= =====
word_s0[26]                       99.5% met2  wire2747/A (buf_4)                                                              u_cluster_in/word_s0[26]/Q        2     0      met1 55, met2 185, met3 14             round 2 (resized) 16.6%     1
net2581                           98.0% met3  wire2581/A (buf_4)                                                              wire2582/X                        1     0      met1 4, met2 129, met3 500             round 2 (resized) 16.3%     8
net2203                           94.5% met1  _31844_/A (buf_4)                                                               load_slew2204/X                   1     0      met1 320, met2 468                     round 2 (pins)    18.9%     1
net1185                           94.3% met3  _51401_/B1 (a21oi_1)                                                            wire1186/X                        8     0      met1 62, met2 62, met3 245, met4 98    round 2 (resized) 62.8%     1
front_odd_s2[14]                  94.2% met3  _69642_/C (and3b_1)                                                             u_strip_buffer/front_odd_s2[14]/Q 4     0      met1 15, met2 60, met3 184, met4 20    round 2 (resized) 9.3%      1
net2198                           90.3% met3  output490/A (buf_4)                                                             wire2199/X                        1     6      met1 18, met2 6, met3 533              round 2 (resized) 68.1%     7
hit_back_s1[53]                   90.2% met1  wire2656/A (buf_4)                                                              u_hit_link/back_s1[53]/Q          2     0      met1 136, met2 404                     round 2 (resized) 15.1%     1
_14168_                           89.6% met2  _48733_/C (and3_1)                                                              _48454_/X                         11    0      met1 94, met2 126, met3 194, met4 27   round 2 (pins)    40.0%     1
net2196                           89.0% met3  output492/A (buf_4)                                                             wire2197/X                        1     5      met1 6, met2 6, met3 525               round 2 (resized) 68.6%     6
net1822                           88.1% met3  _35413_/A (buf_2)                                                               wire1823/X                        4     2      met1 17, met2 174, met3 425, met4 365  round 2 (pins)    8.3%      5
net2195                           87.7% met3  output493/A (buf_4)                                                             wire2196/X                        1     6      met1 14, met2 13, met3 541             round 2 (resized) 68.0%     6
_14952_                           87.4% met2  _51032_/A (and2_1)                                                              _51010_/X                         10    2      met1 63, met2 224, met3 317            round 2 (pins)    7.7%      1
net2168                           86.8% met3  output520/A (buf_4)                                                             wire2169/X                        1     6      met1 9, met2 4, met3 537               round 2 (resized) 67.7%     6
net2183                           86.5% met3  output505/A (buf_4)                                                             wire2184/X                        1     6      met1 15, met2 21, met3 533             round 2 (resized) 67.3%     6
net1292                           86.3% met3  _51216_/A (nor2_2)                                                              wire1293/X                        9     0      met1 46, met2 84, met3 241, met4 83    round 2 (resized) 43.3%     1
net2169                           86.0% met3  output519/A (buf_1)                                                             wire2170/X                        1     6      met1 13, met2 11, met3 534             round 2 (resized) 68.3%     7
net2186                           85.6% met3  output502/A (buf_1)                                                             wire2187/X                        1     6      met1 24, met2 28, met3 531             round 2 (resized) 67.4%     7
net2795                           85.4% met4  u_cluster_in/word_s1[17]/D (sdfxtp_1)                                           wire2796/X                        1     4      met1 7, met2 28, met3 217, met4 307    round 2 (resized) 65.7%     5
net2115                           85.1% met3  _46616_/A0 (mux2i_1)                                                            load_slew2116/X                   8     0      met1 54, met2 182, met3 638, met4 143  round 2 (pins)    14.8%     1
net2351                           85.0% met4  road[2].u_road/road_s3[1]/D (sdfxtp_1)                                          load_slew2352/X                   1     12     met1 2, met2 48, met3 6, met4 425      round 2 (resized) 69.6%     7
net2352                           84.8% met4  road[2].u_road/road_s3[0]/D (sdfxtp_1)                                          load_slew2353/X                   1     12     met1 11, met2 47, met3 10, met4 424    round 2 (resized) 68.8%     7
net1823                           84.2% met3  _35834_/A (buf_1)                                                               wire1824/X                        2     2      met1 2, met2 24, met3 333, met4 184    round 2 (resized) 50.4%     4
net2197                           84.0% met3  output491/A (buf_4)                                                             wire2198/X                        1     5      met1 38, met2 8, met3 496              round 2 (resized) 67.3%     5
_14933_                           83.7% met3  _51346_/A1 (a21o_1)                                                             _50986_/X                         10    0      met1 148, met2 122, met3 206, met4 55  round 2 (pins)    13.2%     1
_10225_                           83.3% met3  _44062_/A (nand3_1)                                                             _43523_/X                         10    0      met1 65, met2 69, met3 183, met4 73    round 2 (pins)    13.5%     1
net2752                           83.1% met2  wire2751/A (buf_12)                                                             wire2753/X                        5     0      met1 200, met2 603, met3 158, met4 445 round 2 (pins)    11.9%     1
net1750                           83.0% met3  _43813_/A (buf_1)                                                               load_slew1751/X                   3     2      met1 24, met2 43, met3 434, met4 498   round 2 (pins)    5.4%      3
net2636                           82.7% met3  wire2636/A (buf_4)                                                              wire2637/X                        1     0      met1 14, met2 50, met3 378             round 2 (resized) 10.1%     4
net2653                           82.5% met4  u_strip_buffer/bank[2].data[27]/D (sdfxtp_1)                                    wire2654/X                        1     4      met1 19, met2 24, met3 224, met4 298   round 2 (resized) 68.5%     4
net2150                           82.3% met3  load_slew2150/A (buf_16)                                                        wire2151/X                        8     0      met1 10, met2 438, met3 608, met4 35   round 2 (pins)    5.9%      1
net2657                           81.9% met4  u_strip_buffer/bank[2].data[25]/D (sdfxtp_1)                                    wire2658/X                        1     5      met1 25, met2 13, met3 213, met4 311   round 2 (resized) 64.9%     4
net2673                           81.5% met4  u_strip_buffer/bank[3].data[14]/D (sdfxtp_2)                                    wire2674/X                        1     5      met1 5, met2 12, met3 531, met4 323    round 2 (resized) 67.7%     4
net2757                           79.9% met4  u_strip_buffer/u_front_odd/u_macro/addr1[0] (sky130_sram_1kbyte_1rw1r_32x256_8) wire2758/X                        2     0      met2 22, met3 688, met4 241            round 2 (pins)    25.5%     4
net2689                           79.7% met3  u_strip_buffer/bank[3].data[7]/D (sdfxtp_1)                                     wire2690/X                        1     15     met1 27, met2 6, met3 439              round 2 (resized) 65.2%     5
_09632_                           79.6% met3  _44623_/A (nor2_1)                                                              _44366_/X                         10    0      met1 110, met2 180, met3 225, met4 78  round 2 (pins)    4.0%      1
_12292_                           79.1% met3  _47870_/A1 (a21oi_1)                                                            _47689_/X                         10    0      met1 79, met2 16, met3 309, met4 95    round 2 (pins)    22.0%     1
net2298                           78.3% met3  _51932_/A0 (mux4_2)                                                             wire2299/X                        1     21     met1 42, met2 16, met3 514             round 2 (resized) 66.4%     5
net2363                           77.2% met3  _52001_/A0 (mux4_2)                                                             wire2364/X                        1     21     met1 36, met2 19, met3 506             round 2 (resized) 65.8%     4
net1705                           77.1% met4  _43799_/A (buf_2)                                                               load_slew1706/X                   1     9      met1 4, met2 25, met3 2, met4 332      round 2 (resized) 68.2%     3
net3068                           77.0% met3  u_road_bank/bank[2].address[4]/D (sdfxtp_1)                                     load_slew3069/X                   3     2      met1 97, met2 340, met3 533, met4 14   round 2 (resized) 68.1%     3
net2343                           76.9% met3  _51938_/A (inv_1)                                                               load_slew2344/X                   2     12     met1 76, met2 40, met3 392, met4 446   round 2 (pins)    13.7%     2
_00335_                           76.6% met2  _32832_/A (nor2_1)                                                              _32756_/X                         10    0      met1 63, met2 204, met3 246, met4 67   round 2 (pins)    40.3%     1
_09618_                           76.4% met3  _44473_/A (xnor2_1)                                                             _44349_/X                         10    0      met1 16, met2 49, met3 344, met4 148   round 2 (pins)    12.4%     1
net2300                           76.3% met4  road[9].u_road/coarse[2]/D (sdfxtp_1)                                           wire2301/X                        1     6      met1 2, met2 22, met3 23, met4 286     round 2 (resized) 67.2%     2
net2127                           76.0% met3  _46626_/A0 (mux2i_1)                                                            load_slew2128/X                   8     4      met1 99, met2 108, met3 611, met4 214  round 2 (pins)    17.1%     1
u_sorter/u_merge/key_l2[7]        75.9% met3  u_sorter/u_merge/key_s7[7]/D (sdfxtp_2)                                         _69098_/Y                         1     23     met1 33, met2 40, met3 538             round 2 (pins)    1.3%      4
hit_front_s1[22]                  75.9% met3  wire3508/A (buf_4)                                                              u_hit_link/front_s1[22]/Q         2     0      met2 12, met3 80, met4 221             round 2 (resized) 28.1%     1
net2353                           75.6% met3  _51933_/A0 (mux4_2)                                                             wire2354/X                        1     21     met1 49, met2 28, met3 507             round 2 (resized) 67.1%     4
net2656                           75.2% met4  u_strip_buffer/bank[2].data[26]/D (sdfxtp_1)                                    wire2657/X                        1     9      met1 10, met2 20, met3 186, met4 337   round 2 (resized) 69.6%     2
net1278                           74.9% met3  _52027_/B (nor2_1)                                                              wire1279/X                        1     9      met1 15, met2 27, met3 523             round 2 (resized) 69.2%     2
net1781                           74.8% met4  _37121_/A (buf_2)                                                               wire1782/X                        2     1      met2 16, met3 59, met4 465             round 2 (resized) 67.1%     2
net538                            74.8% met3  u_sorter/u_merge/tie_s7[0]/D (sdfxtp_1)                                         wire539/X                         1     6      met1 20, met2 4, met3 283              round 2 (resized) 68.8%     2
net2688                           74.5% met4  u_strip_buffer/bank[2].data[8]/D (sdfxtp_2)                                     load_slew2689/X                   1     8      met1 6, met2 17, met3 2, met4 306      round 2 (resized) 66.5%     2
net2304                           74.2% met4  road[9].u_road/road_s3[1]/D (sdfxtp_1)                                          wire2305/X                        1     7      met1 16, met2 30, met3 17, met4 291    round 2 (resized) 67.1%     2
net2663                           74.1% met4  u_strip_buffer/bank[2].data[20]/D (sdfxtp_2)                                    wire2664/X                        1     7      met1 7, met2 21, met3 6, met4 292      round 2 (resized) 66.1%     2
net2667                           73.6% met3  u_strip_buffer/bank[3].data[18]/D (sdfxtp_2)                                    wire2668/X                        1     22     met1 49, met2 194, met3 507            round 2 (resized) 65.1%     3
net2723                           73.4% met2  wire2722/A (buf_16)                                                             load_slew2724/X                   3     0      met1 157, met2 715, met3 73, met4 175  round 2 (pins)    7.7%      1
net2179                           73.4% met3  output509/A (buf_1)                                                             wire2180/X                        1     11     met1 106, met2 33, met3 435            round 2 (resized) 56.4%     2
net1787                           73.1% met3  wire1781/A (buf_4)                                                              load_slew1788/X                   1     1      met2 13, met3 313, met4 48             round 2 (resized) 12.0%     1
net2658                           73.1% met4  u_strip_buffer/bank[2].data[24]/D (sdfxtp_1)                                    wire2659/X                        1     12     met1 17, met2 25, met3 173, met4 364   round 2 (resized) 67.7%     2
net2348                           73.0% met4  road[2].u_road/offset[0]/D (sdfxtp_1)                                           wire2349/X                        1     15     met1 6, met2 32, met3 104, met4 402    round 2 (resized) 67.4%     2
net2302                           73.0% met4  road[9].u_road/coarse[0]/D (sdfxtp_1)                                           wire2303/X                        1     7      met1 3, met2 22, met3 6, met4 287      round 2 (resized) 64.8%     1
net2310                           72.9% met4  road[8].u_road/offset[0]/D (sdfxtp_1)                                           wire2311/X                        1     22     met1 22, met2 63, met3 87, met4 489    round 2 (resized) 68.9%     2
net2306                           72.1% met4  road[8].u_road/offset[4]/D (sdfxtp_1)                                           wire2307/X                        1     23     met1 12, met2 35, met4 498             round 2 (resized) 68.9%     2
net2308                           72.1% met4  road[8].u_road/coarse[1]/D (sdfxtp_1)                                           wire2309/X                        1     11     met1 28, met2 196, met3 87, met4 347   round 2 (resized) 69.1%     1
net1281                           72.1% met3  _51992_/B (nor2_1)                                                              wire1282/X                        1     10     met1 15, met2 18, met3 521             round 2 (resized) 60.4%     1
u_sorter/road[3].u_lane/key_l4[8] 71.6% met3  u_sorter/road[3].u_lane/key_pair_s6[8]/D (sdfxtp_1)                             _59493_/X                         1     2      met1 58, met2 36, met3 221             round 2 (resized) 65.8%     1
net1884                           71.4% met4  _43587_/A (buf_1)                                                               load_slew1885/X                   1     5      met1 2, met2 15, met3 2, met4 319      round 2 (resized) 64.4%     1
net2061                           71.1% met2  wire2061/A (buf_4)                                                              wire2062/X                        4     0      met1 30, met2 141, met3 316            round 2 (resized) 16.0%     1
net528                            70.9% met3  wire528/A (buf_2)                                                               wire529/X                         1     0      met2 16, met3 207                      round 2 (resized) 18.3%     1
net2303                           70.6% met4  road[9].u_road/offset[0]/D (sdfxtp_1)                                           wire2304/X                        1     8      met1 5, met2 27, met3 2, met4 292      round 2 (resized) 64.6%     1
net530                            70.4% met3  wire530/A (buf_2)                                                               wire531/X                         1     0      met2 3, met3 206                       round 2 (resized) 22.6%     1
_00343_                           70.3% met2  _33024_/A (nor2_1)                                                              _32767_/X                         10    1      met1 244, met2 229, met3 167           round 2 (pins)    11.5%     1
net2338                           70.0% met4  road[3].u_road/offset[0]/D (sdfxtp_1)                                           wire2339/X                        2     1      met1 10, met2 13, met3 100, met4 434   round 2 (resized) 63.2%     1
================================= ===== ===== =============================================================================== ================================= ===== ====== ====================================== ================= ========= =====

Every one of the 74 nets was rerouted by round 2 and by no later round. Round 2 took 20 of them
over whole, joined across a buffer that it removed, which made them longer (``word_s0[26]`` went
from 16.6% to 99.5%). On the other 54 it resized a connected cell, mostly a smaller driver or
sink, and the router rerouted the net to the moved pin. Either raises the share: a smaller sink
has less gate area under the same wire, and a smaller driver brings less drain diffusion, and
so a lower limit, to the node. The trigger-output nets (``output490`` to ``output520``), which
already had five or six diodes each, lost either: round 2 sized the repeater that drives
``net2198`` from ``buf_16`` to ``buf_2``, and the output buffer ``output519`` from ``buf_4`` to
``buf_1``. Round 2
repaired only nets over their limit (``antenna_margin 0``), since at 30% the repair of its
trial asked for 296 diodes, so these nets kept ratios between 70% and 100%. No clock net is among
them. The nodes lie on met3 (41), met4 (23), met2 (8) and met1 (2).

Jumpers or diodes
~~~~~~~~~~~~~~~~~

The installed ``repair_antennas`` takes ``-jumper_only`` and ``-diode_only``. A jumper is a
piece of the global route: the global router lifts the violating segment two layers up, onto the
next layer of the same direction, with vias at both ends, and saves it as a guide marked as a
jumper for the detailed router. We read the global router's source in OpenROAD's public
repository (a version with the same options) and ran the installed one twice on the layout after
round 4:

- On the routed layout it inserts no jumper. It looks for jumpers only when no net of the block
  has detailed wiring, and with ``-jumper_only`` it adds no diode either. Run as it stands, it
  found the same 74 nodes at a 30% margin (``Found 74 antenna violations``) and changed no guide
  and no cell.
- On a scratch copy with every signal wire removed, it checks wires that it builds from the
  guides. That model found 142 nodes, not the same ones, and put 65 jumpers on 49 nets; only 7
  of the 74 got one. ``word_s0[26]``, the worst, already had a met3 jumper guide from the base
  flow, and the detailed router still ran 185 um of met2 to its gate.
- 64 of the 74 nodes are on met3 or met4. Their jumper layer would be met5 or above, and signals
  here use met1 to met4, so no jumper can serve them.

A route-only round could therefore serve at most the 10 nodes on met1 and met2, and the guide
model gave only 4 of those a jumper (``_14168_``, ``_14952_``, ``net2203`` and ``net2752``). Their
guides would have had to be carried from the scratch copy into the routed layout, with no
assurance that the router follows them. Round 5 uses diodes for every node instead, placed at the
violating gates; the 4 nodes take one diode each.

The round
~~~~~~~~~

``eco/round5.tcl`` is generated by ``eco/antenna_round.py`` from the node list of the layout
after round 4. It sets the margin to 30% and caps the round's diodes at the 243 cells left of the
3% budget, and puts on each node the diodes that its limit needs, beside its worst gate::

    python3 eco/antenna_round.py NODES 5 30 243 "the layout of round 4 (release 1.1)" \
        --spaced net2198 > eco/round5.tcl

The number comes from the kit's antenna tables: a metal layer's side-area limit is 400 with no
diffusion on the node and grows by 400 per um2 of diffusion above 0.0225 um2, so one
``diode_2`` (0.4347 um2) takes a bare node's limit to 2,774 and adds 174 to a node that already
has diffusion. ``antenna_margin.py`` reads the node's present diffusion back from its present
limit and adds diodes until 70% of the limit reaches the ratio. A bare node takes one diode (32
of the 74); a node that already has diffusion, from diodes or a driver's output, takes more, up
to 8 (``net2581``), and the trigger-output nets 2 to 7 each. That is 200 diodes in the round file.

One net, ``net2198``, is rerouted with the wider-spacing rule of trial round 5 on met2 to met4
(``assign_routing_rule``, ``--spaced net2198``), which keeps its neighbouring tracks free. A
first run without any rule (working checkout, the round file of 83f69d9) rerouted the nine trigger-output nets
together, and the router put them on neighbouring met3 tracks over 430 um: ``net2198``, which
round 2 left on a ``buf_2``, went from 0.072 to 0.124 pF by sign-off's extraction, 0.046 pF of it
coupling to ``net2187``, and its slew at ss from 0.618 to 1.056 ns, over the 0.75 ns limit at 15
pins. The route was no longer than before (541 um of met3 against 533); only its neighbours
changed. No other pin broke the slew limit, since the other trigger-output nets keep their
``buf_4`` to ``buf_16`` repeaters. A second run gave the rule to all 74 nets: after the first
route 15 nets were above 70% and 2 over their limit, and they asked for about 75 more diodes,
past the cap, since the spaced wires took longer paths. The rule therefore stays on the one net
that needs it.

From round 5 on, ``flow/scripts/eco.tcl`` runs its antenna loop on the margin and not on
violations: after each detailed route it reads ``check_antennas -verbose``, and while a node is
above 70% of its limit it adds the diodes that the node needs beside its worst gate, legalizes
only the new diodes, reroutes their nets and routes again, within the round's cap. Rounds 1 to 4
keep their loop on violations, so that their layouts stay as released. The round moves and
resizes no cell, and clock nets stay dont-touch as in every round.

Record
~~~~~~

run13 (fresh clone at 8f315bc, 8 threads) built round 5 in 803 s on the layout after round 4,
whose SHA-256 is release 1.1's (6245a463...)::

    round5_start   setup wns 0.250 ns ... (slow)   hold wns 0.053 ns ... (fast)
    ECO: rule eco_spaced on 1 nets
    ECO 5: 200 cells added or resized, 74 nets to reroute
    ECO 5: antenna pass 1, 4 nodes above the margin
    ECO 5: antenna pass 2, 1 nodes above the margin
    ECO 5: antenna pass 3, 0 nodes above the margin
    ECO 5: 213 diodes added, 0 nodes left above the margin
    round5_end     setup wns 0.238 ns ... (slow)   hold wns 0.056 ns ... (fast)

The round file's 200 diodes left 4 nodes above 70% after the first route (``net2179``,
``net2581``, ``net2757`` and ``net1278``); the loop gave them
12 more, and one more to ``net2179`` in the second pass. The incremental global routes gave no
overflow warning and wrote no congestion report, and each of the three detailed routes ended with
no violation (the second and third passed through 33 and 8 on the way). Sign-off of the layout
in run13:

=============================== ======================== ========================
Figure                          After round 4 (run11)    After round 5 (run13)
=============================== ======================== ========================
Setup at 12.820 ns, ss          +0.250 ns                +0.238 ns
Hold at ff (func and shift)     +0.052 ns                +0.056 ns
TNS                             0.0                      0.0
Worst slew at ss                0.641 ns (SRAM address)  0.641 ns (SRAM address)
Power at 78 MHz                 107.03 mW                107.04 mW
Cells touched, all rounds       1,341 (2.54%)            1,554 (2.94%)
Jumpers                         \-                       0
Diodes added by the round       \-                       213
Worst antenna ratio             99.5% (met2,             69.97% (met4,
                                ``word_s0[26]``)         ``net2641``)
Nets above 70% of a limit       74                       0
Nets above 77% of a limit       40                       0
=============================== ======================== ========================

The cell counts are ``checks/eco_cells.py``'s, which counts the diodes: round 5 adds 213 cells,
moves and resizes none, and changes no frozen item. Sign-off's own count leaves antenna diodes
out and stays at 2.54%. The worst ratio after the round is on a net that round 5 did not touch,
at the same 69.97% as after round 4. Setup lost 12 ps on the sorter's lane path, and the
trigger outputs keep +3.707 ns of their budget (+3.755 before), since their nets carry the new
diodes. Sign-off notes that nets with a non-default rule are held to the LEF's spacing, not to
the rule's, which only ``net2198`` has. The DEF, netlist and GDS of round 5 in run13 are byte for
byte those of the working-checkout run of the same commit; the databases differ in their bytes.

Trial round 2
-------------

The rounds below are kept in ``eco/trials/`` and are not part of the 78 MHz revision, because
their layout breaks the slew limit on 60 pins and the round that was to mend them crashed.
Rounds 2 to 4 above were made from them. They
run with ``ECO_FILE=eco/trials/roundN.tcl ECO_ROUND=N`` on the layout of the round before.

Release 1.1 asks the 78 MHz revision to draw no more than the 75 MHz one, 106.4 mW at ss on the
sustained workload. The record Power of the 78 MHz revision reads where the power is and how
the round was chosen. Round 2 takes out 424 buffers and sizes down 937 cells, all generated by
the scripts in ``eco/`` from the layout after round 1 and sign-off's activity of run8::

    ECO: 424 buffers listed, 424 removed
    ECO 2: 937 cells added or resized, 2781 nets to reroute
    [INFO ANT-0002] Found 13 net violations.
    [INFO GRT-0015] Inserted 44 diodes.
    [INFO ANT-0002] Found 3 net violations.
    [INFO GRT-0015] Inserted 7 diodes.
    round2_end   setup wns   0.082 ns ... (slow)   hold wns   0.054 ns ... (fast)

A removed buffer's two nets are joined into a new net that the router routes whole, since
incremental global routing cannot follow ``remove_buffers`` on a routed net (GRT-0703). The
antenna repair of this round works at no ratio margin: at the driver's 30% it put 296 diodes on
the same 13 nets, a diode on every pin of each long net near the limit, and took the ECO to 3.2%
of the cells. Routed, the round lost 0.16 ns of setup at 12.820 ns on paths into the key
registers of the sorting lanes: fanout buffers ahead of the lanes, some of them now smaller,
drive the joined nets of removed buffers, and their slew rose to 0.7 ns. Neither the removal
trials, on the placement estimate, nor the size plan, with each removal's neighbours excluded,
saw the two edits on one path.

Trial round 3
-------------

``repair_timing`` stopped on the joined nets (RSZ-0074, no tree from the global routes), so round
3 is a list from ``eco/power_revert.tcl``. On every path below 0.25 ns at 12.820 ns it gives a
cell that round 2 made smaller its frozen size back (9 cells) and makes each buffer or gate with
an output slew over 0.2 ns one size stronger (103 cells), until no path is left below the floor.
By our extraction of the round-2 layout that gives +0.253 ns of setup and leaves hold at
+0.054 ns.

Sign-off of the layout after trial round 3 (working checkout, commit 24b8f3a) passed slack,
frozen, equivalence, antennas, routing, DRC, LVS, power and IR, with +0.253 ns setup, +0.057 ns
hold and 2.88% of the cells touched by its own count (8 added, 424 removed, 1,032 resized, 60
moved). It failed electrical::

    fail slew/func/ss_100C_1v60: 60 pins over; worst wire2431/A 0.9933 ns (at most 0.75),
        load_slew2432/A 0.9784 ns (at most 0.75)

Our own extraction missed nothing here: it shows the same 60 pins. The power trials had bounded
the slew only at the edited cells' outputs and on the placement estimate.

Trial round 4
-------------

``eco/power_revert.tcl`` on the layout after trial round 3 made 24 drivers of slow nets one size
stronger, which left 13 pins over 0.7 ns on six nets whose drivers are already the largest of
their kind (``nand4_4``, ``mux2i_4`` and three ``buf_16`` repeaters). For those it moves the slow
loads to a new ``buf_8``. ``insert_buffer`` refused loads on frozen registers (RSZ-3006). With
those released for the move it crashed with signal 11, both with the slow loads given as pins
and, for nets with one gate among their loads, with the whole net, so the round never completed.
Rounds 2 to 4 of the revision therefore leave those edits out instead.

Trial round 5
-------------

``eco/trials/round5.tcl`` gives 1,000 data nets a routing rule of wider spacing on met2 to met4
and reroutes them, to cut the coupling part of their switching power without touching a cell
(Power of the 78 MHz revision, Fourth approach). ``flow/scripts/eco.tcl`` takes the rule with
``assign_routing_rule``, which gives it to each listed net and adds the net to those that the
round reroutes::

    ECO: rule eco_spaced on 1000 nets
    ECO 5: 0 cells added or resized, 1000 nets to reroute
    [INFO GRT-0015] Inserted 111 diodes.
    [INFO GRT-0015] Inserted 8 diodes.
    round5_end   setup wns   0.216 ns ... (slow)   hold wns   0.052 ns ... (fast)

The 119 diodes are the round's only cells; ``checks/eco_cells.py`` counts 1,460 cells touched
in rounds 1 to 4 and the trial together (2.76%), with no frozen item changed. Sign-off's power
on the trial layout is 106.81 mW, 0.22 mW less than after round 4, so the trial does not reach
106.4 mW, and the 124 cells left of the budget cannot close the rest. The trial is not part of
the revision.

The new ``assign_routing_rule`` and reroute list change the round driver, which is an input of
every round. ``make eco THREADS=8`` in the working checkout at 2505cba ran rounds 1 to 4 again
with it and gave the revision's database byte for byte: round 1's ``round1.odb`` has run11's
SHA-256 (df09b53e...), and ``6_final.odb`` after round 4 has release 1.1's (6245a463...).


Revision B: the functional ECO
------------------------------

Revision B adds KEY_MIN to release 1.2's 78 MHz layout (Plan, Revision B). It is not a round of
the 78 MHz revision: ``make eco-b`` runs the stage ``key_min`` of the round driver with
``eco/key_min/key_min.tcl`` on that revision's final database, into ``build/ptc_78b``, and the
78 MHz revision keeps rounds 1 to 5 and its database. The figures below are from the working
checkout at e9f3424, where the stage ran on 8 threads on release 1.2's database (d8e6d388...)
and gave the database 8ec1ea24..., and from ``signoff run signoff/ptc_78b.toml --record`` on it.
run14, the fresh-clone run of release 1.3, gave the same DEF, netlist and GDS (f560628f...) and
the same sign-off figures, in a database file that differs in bytes (6a4f77eb...).

============================== ============= ============= ==========================================
Figure                         ``ptc_78``    ``ptc_78b``   Note
============================== ============= ============= ==========================================
Setup WNS at ss, 12.820 ns     +0.238 ns     +0.240 ns     road unit to sorter in both
Setup TNS                      0.0           0.0
Hold at ff, func and shift     +0.056 ns     +0.056 ns     no hold buffer was needed
Scan shift setup at ss         +7.272 ns     +7.133 ns
Edge 8 to 9 (merge_trigger)    +8.396 ns     +5.508 ns     the compare and the force gates
Cluster inputs budget left     +1.592 ns     +1.595 ns
Trigger outputs budget left    +3.707 ns     +3.716 ns
Power, sustained workload      107.04 mW     107.19 mW     goal 106.4 mW, pending
Clock-pin slew at tt           127.7 ps      130.1 ps      limit 150 ps
``clk_core`` insertion, skew   3.289, 0.454  3.275, 0.440  ns at ss, ``checks/clock_tree.py``
``clk_link`` insertion, skew   2.592, 0.443  2.591, 0.442  ns at ss
Core chains                    607 to 608    612 to 613    link chain 499 in both
============================== ============= ============= ==========================================

============================== ====== ==================================================================
Cells                          Count  What
============================== ====== ==================================================================
Flops added                    32     KEY_MIN (8, ``sdfrtp_2``) and its carry on edges 1 to 3 (24,
                                      ``sdfxtp_2``)
Gates added                    73     the patch's 68 gates and 5 ``buf_8`` on its nets of 8 to 18 loads
Taps added                     12     ``buf_2`` on the cluster word's data and address nets, each
                                      beside the net's nearest load
Scan buffers added             22     a ``buf_4`` and a ``buf_8`` at the ends of each of 11 scan hops
                                      over 150 um
Antenna diodes added           21     two passes of the margin loop
Removed, resized, moved        0
Total                          160    0.30% of the 52,700 cells of ``ptc_78``; sign-off counts 139,
                                      without the diodes; budget 300
============================== ====== ==================================================================

Against the 75 MHz layout, rounds 1 to 5 and the patch together touch 1,714 of its 52,832 cells
(3.24%) by ``checks/eco_cells.py``, diodes included, and 1,721 counting every cell touched in
any of them. Sign-off's frozen check, run on revision B's layout with the 75 MHz layout as its
start (a scratch configuration, ``--only frozen``), counts 147 added, 376 removed, 934 resized and
31 moved, 1,488 cells without the diodes, 2.80% by the formula of the 78 MHz revision's goal. The
3% of the timing rounds covers rounds 1 to 5 alone (2.94% by ours), and the patch has its own
budget.

.. image:: ptc_78b_key_min.png

The wires of the patch's nets (``make pictures``, every net whose name holds ``key_min``) sit in
the middle band between the configuration registers, the cluster input and the trigger output,
with the long scan hops to the four chains that pass farther away running west and east.

How it got there
~~~~~~~~~~~~~~~~

The patch was first checked without routing: the gates and flops placed and legalized, the
database read by sign-off's equivalence check against revision B's synthesized netlist (PASS,
all registers, with ``scan_en`` at 0). Five routed attempts followed in the working checkout;
each moved a cause rather than a setting.

- Single flops in the nearest gap of each chain gave scan hops of up to 1.4 mm (chains 1, 2, 3
  and 7 run far from the configuration registers), one net needing 40 diodes. Each chain now
  takes its flops as one group in its best gap, and a hop over 150 um gets a driver buffer and a
  ``buf_8`` at the far end, whose larger gate holds the antenna ratio.
- Gates placed at the centre of everything they joined put the write muxes half way between the
  cluster word and the registers, with long nets into the flops. Each gate now starts at the
  cells that it drives.
- ABC sizes each gate for one load. The write select, the two address decodes, the readback
  inverter and the force signal drive 8 to 18 gates and reached 3.4 ns of slew at ss, and the
  ``_4`` sizes still reached 1.06 ns. Those nets now have a ``buf_8``.
- The patch's loads on the cluster word's nets took their slew from about 0.64 ns over 0.75 ns
  at ss. They are now tapped through a ``buf_2`` beside the nearest existing load, through the
  repeaters of the net, and the carry flops drive their 170 um to edge 3 at size 2.

The last attempt routed with 12 nodes above the antenna margin after the first route, among them
one untouched net that the router moved (``u_sorter/u_merge/road_l2[5]``, 10 diodes), and none
after the second pass. Sign-off on it passed every check but the power goal. Our own checks on
the layout passed and failed their bad inputs: floorplan and chain balance (612 to 613), scan
shift through all eight chains with the new chain report, clock tree, worst paths, the cell
count with its budget of 300, and the antenna margin.
