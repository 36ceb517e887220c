run7: clean checkout to SIGNOFF PASS for both revisions
=======================================================

run7 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build
folder. The clone started at commit 3d7098b and took commits 2e5347e (pending rows), a713d6d
(ECO driver) and d30ea87 (78 MHz power workload) while the flow ran, each before the step that
reads the changed file. No stage before them has any of those files among its inputs, so every
result is that of d30ea87. The layouts of both revisions are byte-identical to run6's (SHA-256
of ``6_final.odb``, ``6_final.gds`` and ``round1.odb``), which shows again that the flow repeats
exactly at 8 threads.

=============================== ============= =============================================
Step                            Time          Result
=============================== ============= =============================================
synthesis to GDS                53 minutes    placement 638 s, detailed routing 1,628 s
``signoff run`` 75 MHz          21 minutes    SIGNOFF PASS ptc: 30 passed
ECO round 1                     12 minutes    13 cells touched (0.02%)
``signoff run`` 78 MHz          23 minutes    SIGNOFF PASS ptc_78: 31 passed
own checks, both revisions      about 20      all pass, each fails its bad input
                                minutes
=============================== ============= =============================================

The verdicts::

    SIGNOFF PASS ptc: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ptc_78: 31 passed; not applicable: rebuilt, levels, record

``record`` is not applicable because the run wrote runs/signoff.csv rather than comparing with
it. ``rebuilt`` has no committed view to compare, and ``levels`` no hardened block inside.

Figures
-------

========================== ================== ================== =======================================
Figure                     75 MHz             78 MHz             Source
========================== ================== ================== =======================================
Setup slack, func, ss      +0.569 ns          +0.246 ns          sign-off, 13.333 and 12.820 ns
Setup slack, func, tt, ff  +4.883, +5.318 ns  +4.570, +5.061 ns  sign-off
Hold slack, ff             +0.031 ns          +0.054 ns          sign-off
Setup slack, shift         +7.269 ns          +7.269 ns          sign-off, 40 ns
Core clock insertion, skew 3.304, 0.463 ns    the same           ``checks/clock_tree.py``, ss, extracted
Link clock insertion, skew 2.602, 0.432 ns    the same           same
Clock-pin slew at tt       127.1 ps           127.1 ps           sign-off clocks
Worst slew at ss           0.577 ns           0.577 ns           sign-off electrical, SRAM address pin
Static IR drop             0.55%              0.56%              sign-off, VPWR, ss
Power                      106.4 mW           108.4 mW           sign-off, workload at the period
Placed cells               52,832             52,844             sign-off placement
Cell area                  488,547 um2        488,642 um2        same
Wire                       2.570 m            2.570 m            sign-off routing
Mutants                    30 of 30, 20 of 20 30 of 30, 20 of 20 sign-off mutants
========================== ================== ================== =======================================

Worst paths
-----------

``make paths`` on the 75 MHz layout, at ss in ``func`` with sign-off's parasitics. Each group's
worst path is the same at both periods. Stages count logic cells and buffers after the launch
pin, and the box spans the path's pins in um.

========================= ======================================= ============ ======== ======== ===========================
Group                     Start and end                           Stages       13.333   12.820   Box
========================= ======================================= ============ ======== ======== ===========================
SRAM read                 ``u_strip_buffer/u_back_even/u_macro/`` 0 + 2        +4.474   +4.218   (420, 463) to (1326, 480)
                          ``dout1[25]`` to ``back_even_s2[25]``
window to road unit       ``u_window/back_s3[7]`` to              6 + 3        +6.241   +5.728   (555, 554) to (1378, 801)
                          ``road[0].u_road/lower_s4[3]``
road unit to sorter       ``road[3].u_road/reach_s4[0]`` to       15 + 8       +0.569   +0.056   (940, 578) to (1135, 720)
                          ``u_sorter/road[3].u_lane/key_s5[13]``
merge to trigger          ``u_sorter/u_merge/bin_s8[1]`` to       6 + 0        +8.905   +8.392   (1621, 823) to (1698, 852)
                          ``u_trigger_out/trg_data[19]``
cluster inputs            ``clu_data[25]`` to                     1 + 5        +2.974   +2.661   (755, 1593) to (1238, 1658)
                          ``u_road_bank/bank[1].mask[2]``
trigger outputs           ``u_trigger_out/trg_data[18]`` to       0 + 2        +4.365   +4.052   (1654, 858) to (2486, 866)
                          ``trg_data[18]``
link domain               ``hit_tag[5]`` to                       6 + 16       +7.362   +7.362   (0, 262) to (1404, 839)
                          ``u_hit_link/gap_s0``
========================= ======================================= ============ ======== ======== ===========================

The limiting group in the report's own lines::

    road_sorter, road unit to sorter
      start road[3].u_road/reach_s4[0]/Q (clk_core)
      end   u_sorter/road[3].u_lane/key_s5[13]/D (clk_core)
      arrival 14.830  required 15.399  slack 0.569  endpoints below zero 0
      stages 23: logic 15, inverters 0, buffers 8
      box (939.6, 577.8) to (1135.1, 719.7), 195.4 x 141.9
      longest hop 136.0, load_slew1030/X to _40528_/C

The same report on the 78 MHz layout gives +0.251 ns for that group at 12.820 ns and leaves the
others unchanged. What limits each group is discussed in the Timing margins document, and the
ECO round in the ECO record.

Own checks
----------

The floorplan check passed on the placed database and on the 78 MHz layout, and failed its
mutant with the old die, a turned macro, a pin on the east edge and two chains that trade
clocks::

    ok   die at the frozen outline          (0.00 0.00) to (2486.76 1657.84) um, frozen (0.00 0.00) to (2486.76 1657.84)
    ok   core rows at the frozen outline    (6.90 5.44) to (2479.86 1651.04) um, frozen (6.90 5.44) to (2479.86 1651.04)
    ok   die aspect 3:2                     2486.76 x 1657.84 um, 1.50000
    ok   starting utilization               46.09% (target 46% +- 0.5)
    FAIL die at the frozen outline          (0.00 0.00) to (2493.20 1670.08) um, frozen (0.00 0.00) to (2486.76 1657.84)
    FAIL die aspect 3:2                     2493.20 x 1670.08 um, 1.49286

The starting utilization reads 46.09% against the rows' area (1,645.60 um tall) and 46.01%
against the frozen core.

The clock tree check judged both clocks at ss in both revisions, the four-state check passed
and failed its patch, the scan check shifted through all eight chains (4,753 flops) of both final
netlists and failed the swapped and skipped chains, the worst path report found every group and
failed a group that matches nothing, and the ECO count passed with 13 cells and failed both of
its mutants.

Nothing was left unchecked. The SRAM paths, power and IR drop rest on the macro's typical-only
view and stated power, so those figures are estimates, as sign-off notes.

Release 1.0
-----------

After the record was committed (commit 457d66e), ``signoff run --release`` ran on both
configurations with run7's build in the clean clone, each with its own ``--out``::

    SIGNOFF PASS ptc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ptc_78: 32 passed; not applicable: rebuilt, levels

Both runs also passed the record check against runs/signoff.csv (18 and 19 figures) and the
five review-finding faults.
