run6: frozen outline, own link clock tree, first ECO round
==========================================================

run6 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working checkout at commit
3d7098b, the first run with the 3:2 outline, our own tree for the link clock and the setup and
hold repair after the antenna diodes. It was the first run of the 78 MHz revision too. It
stopped three times, each time on a fault of our own configuration or scripts, and each fault
was fixed before the clean-checkout run (run7) reached that step.

Layout
------

The floorplan stage took the frozen outline from the settings::

    Outline: core 2472.96 x 1648.32 um, cells 349827 um2, macros 1525700 um2, starting utilization 46.01%
    Macro rows: strip buffer 65.60 to 463.10 um, road bank 1190.30 to 1587.80 um, middle band 727.20 um

The floorplan check first failed on the core::

    FAIL core at the frozen outline  (6.90 5.44) to (2479.86 1651.04) um, frozen (6.90 4.76) to (2479.86 1653.08)

The rows keep the 2.72 um grid of the die's origin, so they start at 5.44 um, the first whole
row above 4.76 um, and end at 1,651.04 um. The check now compares the rows with the frozen core
snapped to that grid, and passes. The core area that sign-off reports, 2,472.96 x 1,645.60 um,
is that of the rows.

Both clock trees came from ``flow/ptc/clock.tcl``::

    Clock tree of clk_core: 2 trunk stages over 2209 um, 8 branches, 30 taps, 229 gates and 22 ungated groups, 467 cells added or cloned
    Clock tree of clk_link: 2 trunk stages over 923 um, 2 branches, 8 taps, 29 gates and 7 ungated groups, 77 cells added or cloned
    Clock balance pass 6: leaves 3.057 to 3.507 ns, 0 drivers made weaker
    Clock balance pass 3: leaves 2.194 to 2.640 ns, 0 drivers made weaker

The figures of the balancing are placement estimates at ss. The layout is byte-identical to
run7's, so the extracted clock figures and the worst path of each group are those of the run7
record.

The repair after the antenna diodes now ends with setup and hold repair at 12.820 ns. It fixed
64 endpoints with 45 resized cells, 3 buffers and 8 pin swaps, and took global route at
12.820 ns from -0.192 to -0.049 ns (-0.058 ns at the stage's end, against -0.221 ns in run5).
The global route had no overflow, and detailed routing took 1,467 s with antenna repair, 0
violations left.

======================== ============== ============== =====================================
Figure                   run5           run6           Source
======================== ============== ============== =====================================
Setup, 13.333 ns         +0.567 ns      +0.569 ns      sign-off, ss
Setup, 12.820 ns         -0.221 ns      -0.058 ns      global route, our flow's estimate
Setup, 12.820 ns         +0.054 ns      +0.056 ns      worst path report, extracted at ss
Hold                     +0.061 ns      +0.031 ns      sign-off, ff
Link clock root slew     0.948 ns       under 0.75 ns  sign-off electrical
Clock-pin slew at tt     183.0 ps       127.1 ps       sign-off clocks
Placed cells             52,523         52,832         sign-off placement
Power                    106.2 mW       106.4 mW       sign-off power
======================== ============== ============== =====================================

Stops
-----

The 75 MHz sign-off run ended SIGNOFF FAIL with every check passing. The two rows of
``signoff/pending`` for the link clock no longer failed, and sign-off refuses a row that nothing
fails under::

    FAIL  electrical   19 of 20 items passed, 143 s
            fail pending/*: nothing fails under the pending row ptc:electrical: remove the row
    FAIL  clocks       16 of 17 items passed, 232 s
            fail pending/*: nothing fails under the pending row ptc:clocks: remove the row

Both rows were removed (commit 2e5347e).

The first ECO round then stopped after the repair, on the first net to reroute::

    Error: eco.tcl, 112 can't set "rerouted(_07857_)": variable isn't array

The list of nets was set up as a plain variable. In the trial on run5's layout the repair had
changed nothing, so the line had never run. Fixed in commit a713d6d.

The 78 MHz sign-off run refused the power workload::

    FAIL  power  fail period/clk_core: the workload test=workload runs clk_core at 13.334 ns, and
          the mode func signs it off at 12.82 ns; pass the bench that period in power.workload
    ERROR ir     the workload's power is not known

The 78 MHz configuration now runs the workload with ``+period_ns=12.82`` (commit d30ea87), and
``signoff run --only power,ir`` on the same layout passed power. Every other check of the 78 MHz
run passed, the frozen check among them (6 of 6 items).

ECO round 1
-----------

The round's start, extracted in a session of its own, read +0.056 ns of setup at 12.820 ns and
+0.032 ns of hold at ff. The worst path runs from ``road[3].u_road/reach_s4[0]`` to
``u_sorter/road[3].u_lane/key_s5[13]``: 15 logic stages and 8 buffers inside a box of 195 x
142 um, so it is logic depth and not wire. With a margin of 0.1 ns the resizer found one
endpoint below it and sized one cell up, which took that path to +0.239 ns. It added 8 hold
buffers at ff, where the worst hold endpoint was ``u_cluster_in/word_s0[12]/D`` at +0.032 ns.
Routing the 20 changed nets needed one antenna pass (4 diodes on 3 nets), after which the round
read +0.246 ns of setup and +0.051 ns of hold. ``checks/eco_cells.py`` counted 12 cells added
(8 hold buffers and 4 diodes) and 1 resized: 13 of 52,832 standard cells, 0.02%.
