Timing margins
==============

Both revisions of ``ptc`` are timed by sign-off with parasitics extracted from the final layout,
5% OCV on cells and wires, 10% on the SRAM macros, 0.4 ns of setup and 50 ps of hold
uncertainty, and propagated clocks. The 75 MHz revision runs the core clock at 13.333 ns and the
78 MHz revision at 12.820 ns. The link clock runs at 25 ns in both, and the ``shift`` mode runs
both clocks at 40 ns. The 75 MHz figures below come from run7, the clean-checkout ``make signoff``
at commit d30ea87, and the 78 MHz figures from run13, the fresh-clone run of release 1.2 at
commit 8f315bc, unless a line says otherwise.

Slack by mode and corner
------------------------

=========== ========= ====================== ====================== ====================== ======================
Revision    Mode      Setup ss (ns)          Setup tt, ff (ns)      Hold ss, tt (ns)       Hold ff (ns)
=========== ========= ====================== ====================== ====================== ======================
75 MHz      func      +0.569                 +4.883, +5.318         +0.211, +0.084         +0.031
75 MHz      shift     +7.269                 +9.825, +10.951        +0.211, +0.084         +0.031
78 MHz      func      +0.238                 +4.038, +4.996         +0.298, +0.125         +0.056
78 MHz      shift     +7.273                 +9.827, +10.952        +0.298, +0.125         +0.056
Revision B  func      +0.240                 +4.041, +4.997         +0.294, +0.125         +0.056
Revision B  shift     +7.133                 +9.750, +10.903        +0.298, +0.125         +0.056
=========== ========= ====================== ====================== ====================== ======================

Setup binds at ss and hold at ff. Every recovery, removal, pulse width and minimum period check
also passes, with at least 0.27 ns of removal slack at ss on the core reset (0.275 ns in the
78 MHz layout).

Worst path of each group
------------------------

``checks/worst_paths.py`` gives the worst setup path of each group at ss in ``func`` with
sign-off's parasitics. The 12.820 ns column of the 75 MHz layout is what the ECO started from,
the next is release 1.2's layout after ECO rounds 1 to 5 (run13), and the last is revision B's
layout in the working checkout at 551519a. Revision B's compare and force gates sit in the
sorter merge to trigger register group, which keeps 5.5 ns.

================================ =============== =============== =============== ===============
Group                            75 MHz layout,  75 MHz layout,  78 MHz layout,  Revision B,
                                 13.333 ns       12.820 ns       12.820 ns       12.820 ns
================================ =============== =============== =============== ===============
SRAM read to capture flop        +4.474          +4.218          +4.228          +4.228
window to road unit              +6.241          +5.728          +4.937          +4.952
road unit to sorter              +0.569          +0.056          +0.238          +0.240
sorter merge to trigger register +8.905          +8.392          +8.396          +5.508
cluster inputs                   +2.974          +2.661          +1.592          +1.595
trigger outputs                  +4.365          +4.052          +3.707          +3.716
link domain (25 ns)              +7.362          +7.362          +6.573          +6.574
================================ =============== =============== =============== ===============

The road unit to sorter group is the one that limits the core clock. Its worst path runs from a
reach register of road 3 into the key register of that road's sorting lane, through 15 logic
stages and 8 buffers within a box of 195 x 142 um. The path is logic, not wire: the longest
single hop is 136 um. In the 75 MHz layout every other group has over 2.6 ns to spare at
12.820 ns. In release 1.2's 78 MHz layout the road unit to sorter group is still the limit, now
on road 9 (+0.238 ns), and sign-off's worst setup slack is +0.238 ns; release 1.1 had +0.254
and +0.250 ns, and round 5's rerouted nets took the difference. The power rounds spent
slack that other groups had in plenty: 0.8 ns of the window to road unit group and 0.75 ns of the
link group, where buffers were taken out or made smaller, and 1.07 ns of the cluster inputs (next
section).

The SRAM read group launches on the macro's falling edge, as its Liberty describes the read,
and rests on the typical-only macro view with a 10% derate, so its figures are estimates. The
link group's worst path is ``hit_tag[5]`` into ``u_hit_link/gap_s0``, which the placer put near
the centre of the block, 1.4 mm from the pin. It has 7.4 ns to spare.

Port budgets
------------

The budgets outside the block are those of the Interface, Timing at the ports: 6.0 ns (5.8 ns
at 78 MHz) on the cluster inputs, 6.7 ns (6.5 ns) on the trigger outputs and 10.0 ns on the hit
link inputs. The slack left inside the block is +2.974 ns on the cluster inputs and +4.365 ns on
the trigger outputs at 75 MHz. At 78 MHz release 1.0 left +2.661 and +4.052 ns, release 1.1
+1.592 and +3.755 ns, and release 1.2 leaves +1.592 and +3.707 ns: round 2 made two long-wire
repeaters on ``clu_data[24]`` (``wire2935`` and ``wire2936``) and the repeater ahead of the
``trg_data[0]`` output buffer (``wire2199``) smaller, each to ``buf_2``, and round 5 put its
diodes on the trigger-output nets.
Both are still inside the budgets, and the budgets outside the block do not change. The spread of the clock at the
port registers is 0.190 ns on the core clock and 0.086 ns on the link clock at ss, against 0.5
and 0.75 ns.

Clock trees
-----------

``checks/clock_tree.py`` measures every register and macro clock pin with sign-off's
parasitics. The 78 MHz revision keeps the frozen trees. Its figures in run13 differ by up to
15 ps from the base's, through the coupling of the data wires that the ECO rerouted: 3.289 and
0.454 ns for ``clk_core`` and 2.592 and 0.443 ns for ``clk_link`` at ss.

============ ====================== ====================== =====================
Clock        Insertion delay at ss  Skew at ss             Insertion at tt, ff
============ ====================== ====================== =====================
``clk_core`` 3.304 ns (limit 3.5)   0.463 ns (limit 0.7)   1.893 ns, 1.277 ns
``clk_link`` 2.602 ns (limit 3.5)   0.432 ns (limit 0.7)   1.490 ns, 1.007 ns
============ ====================== ====================== =====================

The worst clock-pin slew at tt is 127.1 ps, against 150 ps (``u_config/not_ready[5]/CLK``).

Margin left at 78 MHz
---------------------

At 12.820 ns the 78 MHz revision keeps 0.238 ns of setup slack at ss, about 2% of the period,
and 56 ps of hold at ff, over the +0.20 ns and +0.050 ns that releases 1.1 and 1.2 keep. Its five
ECO rounds spent 1,554 of its 1,584 cells (2.94% of 52,832), round 1 for setup and hold, rounds 2
to 4 for power and round 5 for the antenna margin, with 213 diodes (the run records ECO rounds
and Power of the 78 MHz revision). The power rounds
sized down or took out cells only where the paths through them kept 0.3 ns over the worst slack,
and gave back or sized up cells on every path that fell below 0.25 ns. The limiting
paths sit in the sorting lanes of the middle band and are deep logic, so beyond what sizing
along those lanes gives, a faster core clock would need the lane's compare stages restructured,
which an ECO may not do. The insertion delay of the core clock is 0.196 ns under its cap, and
hold at ff has the least margin in absolute terms.
