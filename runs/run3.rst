run3: first pass to GDS
=======================

run3 is the first ``make signoff THREADS=8`` from synthesis to GDS, at commit 8a741db with the
finishing stage of that commit. Placement repeated run2 exactly. The own clock tree, timing repair
with the tree, global routing, antenna repair, detailed routing, fill and the GDS then ran without
a stop, and the whole ``signoff run`` followed.

==================== ============ ============================================================
Stage                Time (s)     Result
==================== ============ ============================================================
Placement            606          WNS +0.417 ns at 13.333 ns, -0.096 ns at 12.820 ns
Clock tree           133          WNS +0.585 ns and +0.072 ns, hold +0.053 ns
Global route         629          no overflow, 22.5% of the tracks; +0.281 ns and -0.232 ns
Detailed route       1,650        0 violations, then one antenna repair and a second routing
Finish               29           fill, 6_final.odb, .def, .v and .gds
Sign-off             1,099        24 checks passed, 7 failed
==================== ============ ============================================================

The global router's parasitics read 0.9 ns worse than the placement estimate before repair
(-0.628 ns at 13.333 ns), all in the sorter lane's edge-5 key paths, and the repair there brought
it back to +0.281 ns. Extraction then gave +0.587 ns.

Sign-off passed lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc,
constrained, exceptions and goals. The failures, with their cause::

    FAIL  clocks      slew/func/tt_025C_1v80: 660.69 ps (at most 150), u_sorter/road[11].u_lane/key_s5[2]/CLK; 1323 of 4753 pins over
    FAIL  electrical  slew/func/ss_100C_1v60: 97 pins over; worst u_sorter/road[11].u_lane/key_s5[2]/CLK 1.03 ns (at most 0.75)
    FAIL  electrical  capacitance/func/ss_100C_1v60: 4 pins over; worst u_strip_buffer/u_back_odd/u_macro/dout1[26] 75.63 fF (at most 27.56)
    ERROR faults      r3_first_tag_ignored: patch exited with 1
    ERROR record      runs/signoff.csv has no row for ptc
    FAIL  slack, routing, gatesim: nothing fails under the pending row: remove the row

- Clock pins. The leaf balancing had turned 26 leaves of up to 40 sinks into clkbuf_8, clkbuf_4 or
  clkdlybuf4s cells, which gave 0.66 ns of slew at tt. Even full clkbuf_16 leaves of 41 to 56
  sinks reached 0.18 to 0.20 ns there. The fix (commit of run4) keeps every leaf a clkbuf_16
  with at most 28 sinks and weakens the gate or buffer in front of it instead.
- SRAM read pins. Four dout1 pins of the odd strip-buffer macros drove 38 to 76 fF, since the first
  buffer on each sat up to 400 um away. Placement now puts a buf_4 at every read pin in use.
- The R3 and R5 fault patches no longer applied after earlier RTL edits. They were made again
  against the current RTL, and ``signoff run --only faults`` then passed 5 of 5.
- The record check needs a first run with ``--record``, which run4 makes.

Figures of run3 at ss unless stated:

========================= =========================== ==============================================
Figure                    Value                       Source
========================= =========================== ==============================================
Setup slack, func         +0.587 ns at 13.333 ns      sign-off, extracted
Hold slack                +0.041 ns (ff, func)        sign-off
Setup slack, shift        +7.779 ns at 40 ns          sign-off
Core clock insertion      2.690 to 3.265 ns           ``checks/clock_tree.py`` with sign-off's SPEF
Core clock skew           0.575 ns                    same
Static IR drop            0.55% (8.8 mV)              sign-off, ss, fed at the met5 strap ends
Power                     104.5 mW, 68.7 of it macros sign-off, workload run
Cells                     50,133 placed, 472,790 um2  sign-off placement
Wire                      2.59 m, 383,906 vias        sign-off routing
DRC, LVS, antennas        clean                       sign-off
========================= =========================== ==============================================

The scan check shifted through all eight chains of the final netlist (4,753 flops) and failed the
swapped and skipped cases, as it must. The clock tree check failed the database with a delayed
macro clock pin, as it must.
