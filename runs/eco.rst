ECO rounds of the 78 MHz revision
=================================

The 78 MHz revision is the frozen 75 MHz layout of run7 after the rounds below, each a file in
``eco/`` applied by ``flow/scripts/eco.tcl`` (Plan, Second stepping). Timing is sign-off's, at ss
for setup and ff for hold in ``func`` at 12.820 ns, with parasitics extracted from the layout.
Cells touched are counted by ``checks/eco_cells.py`` against the 52,832 standard cells of the
frozen layout (fill, decap and taps aside), of which 3% is 1,584.

======== ========== ========== ========== ============= ============= ==========================
Round    WNS (ns)   TNS (ns)   Hold (ns)  Cells touched Cumulative    Run, commit
======== ========== ========== ========== ============= ============= ==========================
frozen   +0.056     0.0        +0.031     \-            \-            run7, d30ea87
1        +0.246     0.0        +0.054     13            0.02%         run7, d30ea87
======== ========== ========== ========== ============= ============= ==========================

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

Sign-off passed after this round, so no second round was run.
