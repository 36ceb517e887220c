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

========================= ============== ============== ======================================
Figure                    75 MHz         78 MHz         Source
========================= ============== ============== ======================================
Setup slack, func, ss     +0.569 ns      +0.246 ns      sign-off, 13.333 and 12.820 ns
Setup slack, func, tt, ff +4.883, +5.318 +4.570, +5.061 sign-off
Hold slack, ff            +0.031 ns      +0.054 ns      sign-off
Setup slack, shift        +7.269 ns      +7.269 ns      sign-off, 40 ns
Core clock insertion, skew 3.304, 0.463  the same       ``checks/clock_tree.py``, ss, extracted
Link clock insertion, skew 2.602, 0.432  the same       same
Clock-pin slew at tt      127.1 ps       127.1 ps       sign-off clocks
Worst slew at ss          0.577 ns       under 0.75 ns  sign-off electrical, SRAM address pin
Static IR drop            0.55%          0.56%          sign-off, VPWR, ss
Power                     106.4 mW       108.4 mW       sign-off, workload at the period
Placed cells              52,832         52,844         sign-off placement
Cell area                 488,547 um2    488,642 um2    same
Wire                      2.570 m        2.570 m        sign-off routing
Mutants                   30 of 30,      30 of 30,      sign-off mutants
                          20 of 20       20 of 20
========================= ============== ============== ======================================

The worst paths of each group at both periods, and what limits them, are in the Timing margins
document. The ECO round is recorded in the ECO record.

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
