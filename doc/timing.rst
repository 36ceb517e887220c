Timing margins
==============

Both revisions of ``ptc`` are timed by sign-off with parasitics extracted from the final layout,
5% OCV on cells and wires, 10% on the SRAM macros, 0.4 ns of setup and 50 ps of hold
uncertainty, and propagated clocks. The 75 MHz revision runs the core clock at 13.333 ns and the
78 MHz revision at 12.820 ns. The link clock runs at 25 ns in both, and the ``shift`` mode runs
both clocks at 40 ns. The figures below come from run7, the clean-checkout ``make signoff`` at
commit d30ea87, unless a line says otherwise.

Slack by mode and corner
------------------------

=========== ========= ====================== ====================== ====================== ======================
Revision    Mode      Setup ss (ns)          Setup tt, ff (ns)      Hold ss, tt (ns)       Hold ff (ns)
=========== ========= ====================== ====================== ====================== ======================
75 MHz      func      +0.569                 +4.883, +5.318         +0.211, +0.084         +0.031
75 MHz      shift     +7.269                 +9.825, +10.951        +0.211, +0.084         +0.031
78 MHz      func      +0.246                 +4.570, +5.061         +0.295, +0.120         +0.054
78 MHz      shift     +7.269                 +9.825, +10.951        +0.295, +0.120         +0.054
=========== ========= ====================== ====================== ====================== ======================

Setup binds at ss and hold at ff. Every recovery, removal, pulse width and minimum period check
also passes, with at least 0.29 ns of removal slack on the core reset.

Worst path of each group
------------------------

``checks/worst_paths.py`` gives the worst setup path of each group at ss in ``func`` with
sign-off's parasitics. The 12.820 ns column of the 75 MHz layout is what the ECO started from.

================================ =============== =============== ===============
Group                            75 MHz layout,  75 MHz layout,  78 MHz layout,
                                 13.333 ns       12.820 ns       12.820 ns
================================ =============== =============== ===============
SRAM read to capture flop        +4.474          +4.218          +4.218
window to road unit              +6.241          +5.728          +5.728
road unit to sorter              +0.569          +0.056          +0.251
sorter merge to trigger register +8.905          +8.392          +8.392
cluster inputs                   +2.974          +2.661          +2.661
trigger outputs                  +4.365          +4.052          +4.052
link domain (25 ns)              +7.362          +7.362          +7.362
================================ =============== =============== ===============

The road unit to sorter group is the one that limits the core clock. Its worst path runs from a
reach register of road 3 into the key register of that road's sorting lane, through 15 logic
stages and 8 buffers within a box of 195 x 142 um. The path is logic, not wire: the longest
single hop is 136 um. Every other group has over 2.6 ns to spare at 12.820 ns. The block's
overall worst setup path in the 78 MHz layout starts in the window instead
(``u_window/front_s4[3]`` to ``u_sorter/road[3].u_lane/key_s5[13]``, +0.246 ns) and ends at the
same lane key.

The SRAM read group launches on the macro's falling edge, as its Liberty describes the read,
and rests on the typical-only macro view with a 10% derate, so its figures are estimates. The
link group's worst path is ``hit_tag[5]`` into ``u_hit_link/gap_s0``, which the placer put near
the centre of the block, 1.4 mm from the pin. It has 7.4 ns to spare.

Port budgets
------------

The budgets outside the block are those of the Interface, Timing at the ports: 6.0 ns (5.8 ns
at 78 MHz) on the cluster inputs, 6.7 ns (6.5 ns) on the trigger outputs and 10.0 ns on the hit
link inputs. The slack left inside the block is +2.974 and +2.661 ns on the cluster inputs and
+4.365 and +4.052 ns on the trigger outputs, for 75 and 78 MHz. The spread of the clock at the
port registers is 0.190 ns on the core clock and 0.086 ns on the link clock at ss, against 0.5
and 0.75 ns.

Clock trees
-----------

``checks/clock_tree.py`` measures every register and macro clock pin with sign-off's
parasitics. The 78 MHz revision keeps the frozen trees, and its figures equal the base's.

============ ====================== ====================== =====================
Clock        Insertion delay at ss  Skew at ss             Insertion at tt, ff
============ ====================== ====================== =====================
``clk_core`` 3.304 ns (limit 3.5)   0.463 ns (limit 0.7)   1.893 ns, 1.277 ns
``clk_link`` 2.602 ns (limit 3.5)   0.432 ns (limit 0.7)   1.490 ns, 1.007 ns
============ ====================== ====================== =====================

The worst clock-pin slew at tt is 127.1 ps, against 150 ps (``u_config/not_ready[5]/CLK``).

Margin left at 78 MHz
---------------------

At 12.820 ns the 78 MHz revision keeps 0.246 ns of setup slack at ss, about 2% of the period,
and 54 ps of hold at ff. The ECO spent 13 of its 1,584 cells (0.02% of 52,832). The limiting
paths sit in the sorting lanes of the middle band and are deep logic, so beyond what sizing
along those lanes gives, a faster core clock would need the lane's compare stages restructured,
which an ECO may not do. The insertion delay of the core clock is 0.196 ns under its cap, and
hold at ff has the least margin in absolute terms.
