Power of the 78 MHz revision
============================

Release 1.0 of the 78 MHz revision draws 108.4 mW at ss on the sustained workload at 12.820 ns,
2.0 mW more than the 75 MHz revision. Release 1.1 must bring it to 106.4 mW by ECO rounds on the
routed layout, within the 3% cell budget and without spending any margin that the Timing
margins promise. This record reads where the power goes, chooses the rounds from that reading,
and gives what they reached.

Where the power is
------------------

Sign-off's per-instance table of run8 (``power/instances.tsv`` of the ``ptc_78`` run on the
layout after round 1) sums to 60.4 mW. Sign-off then adds the stated 6 mW of each macro, 48.0 mW
in all, for 108.4 mW. ``eco/power_report.py`` sorts the table by cell class, and lays each cell
without a unit in its name to the unit of the first register or macro that it drives, since flat
synthesis keeps unit names on registers only.

=========================== ======= ========= ========= =========
Class                       Cells   Total mW  Internal  Switching
=========================== ======= ========= ========= =========
Macros (view only)          8       21.23     21.01     0.14
Buffers and inverters       7,506   13.02     3.60      9.37
Flip-flops                  4,753   12.37     10.27     2.03
Clock tree                  440     7.31      2.88      4.43
Other logic                 34,313  5.10      2.38      2.59
Clock gates                 258     1.36      1.02      0.34
=========================== ======= ========= ========= =========

The macros' part is the view's internal power for each clock edge, which no data-path edit can
change. Flip-flops, clock gates and the clock tree are frozen. What the rounds can reach is the
buffers and the other logic, 18.1 mW, and the goal asks for 2.0 mW of it, a ninth.

==================== ======= ========= =====================
Unit                 Cells   Total mW  Of it buffers (mW)
==================== ======= ========= =====================
Sorter               36,914  14.42     5.25
Clock tree           440     7.31      \-
Road units (12)      5,088   7.13      2.24
Strip buffer         949     3.78      2.93
Road bank            556     1.83      1.17
Window               1,162   1.16      0.38
Other units          2,157   3.51      1.05
==================== ======= ========= =====================

The buffers are where the power is spent for nothing but distance. By the repair that placed them:

========================================== ====== ========= ==========
Origin (name prefix)                       Cells  Total mW  Internal
========================================== ====== ========= ==========
Long-wire repeaters (``wire``)             1,735  5.10      1.55
Synthesis buffers and inverters            4,174  3.40      0.65
Fanout buffers (``load_slew``, ``max_cap``) 1,005 2.81      0.86
SRAM read buffers (``read_buffer``)        256    1.35      0.43
Port buffers                               227    0.30      0.09
Setup repair (``rebuffer``)                109    0.06      0.02
========================================== ====== ========= ==========

The largest single users, from ``eco/power_top.tcl`` with sign-off's parasitics at ss, are all
long-wire repeaters of the same kind::

    instance   cell    total_uW  int_uW  slack_ns  slew_ns  load_pF  fanout  span_um
    wire3489   buf_16    42.16    10.15    4.218    0.335    0.232     43      864
    wire3495   buf_16    40.38    10.21    4.399    0.346    0.216     45      758
    wire3491   buf_16    39.57    10.05    4.388    0.344    0.215     45      774
    wire3494   buf_16    38.04    10.00    4.420    0.330    0.205     45      781
    wire2862   buf_12    33.86     7.13    4.384    0.354    0.195     32      791
    wire3262   buf_16    28.63     9.74    4.487    0.231    0.139      1      636

Each carries one bit of the back window from a strip buffer SRAM to the road units, which all
read it, so the net spans 450 to 900 um with 23 to 45 loads. The busiest read data toggle
1.1e8 times a second, against 8.6e6 for the average cell output, and three quarters of these
buffers' power is the switching of their own wire. That wire stays as long as the road
units are spread over the band, so the rounds cannot shorten it. They have 4.2 ns of setup slack,
so they can be made weaker where the slew allows, and a chain of repeaters on one of these nets
can lose a stage.

What limits each kind of edit:

* Slew. The SDC holds every pin at 0.75 ns. A buffer made weaker or taken out raises the slew at
  its loads, and a slow input edge raises the load's internal power too, so each edit is judged
  with its loads' power, and kept under 0.6 to 0.65 ns so that the wires of the reroute have room.
* Timing. Setup must keep +0.20 ns at 12.820 ns and hold +0.050 ns at ff. An edit is kept only
  where the paths through it keep 0.3 ns more than the worst slack of the layout, and the whole
  set of a round must leave the worst setup and hold slack of the layout as they were.
* Budget. At most 1,584 cells may be touched in all rounds, 13 of them already by round 1, and
  every rerouted net can bring an antenna diode, which counts as well.

Approaches
----------

Every estimate below comes from OpenSTA on the layout of run8 after round 1, with sign-off's
activity of that run and our own extraction of the layout. A removal is judged on the placement
estimate instead, because a joined net has no extracted parasitics. Edits are measured in
batches of cells that are not each other's neighbours, since the power of the whole block is
propagated again after each edit, which takes seconds. Two trial rounds were routed in the
working checkout to see what the router and the antenna repair make of each kind of edit.

Sizing down
~~~~~~~~~~~

``eco/power_plan.tcl`` tries every smaller size of each unfrozen cell above 0.3 uW, keeps the
size that saves most with the cell's and its neighbours' power, ranks the cells, and checks the
best of them together. A size is kept with its output slew under 0.65 ns and its delay 0.3 ns
inside the slack through it, and the whole set must leave the worst setup and hold slack of the
layout as they were. On its own, with 1,530 cells, it found an estimated 1.64 mW, 1.1 uW a cell.

Routing that set (trial r2a) broke the antenna rule on 87 nets: a smaller cell has less gate
area, so the ratio of a long net into it grows. The repair put in 744 diodes, and 1,530 resizes
with 744 diodes are far over the budget. The plan therefore also runs ``check_antennas`` on each
candidate set and gives back every size on a net that breaks the rule. With that check, 1,100
cells save an estimated 0.75 mW, 0.68 uW a cell, since many of the best sizes sit at the ends of
long nets.

Taking buffers out
~~~~~~~~~~~~~~~~~~

``eco/power_removal.py`` runs ``eco/power_removal.tcl`` on the 2,100 unfrozen buffers that draw
most. Port buffers stay, since the port budgets were set with them, and so do buffers on
``scan_en`` or before a scan input, because the removals are judged in ``func`` only. It keeps
the removals with a saving, their loads' slew at most 0.6 ns, 0.33 ns of setup slack over the
layout's worst and 0.12 ns of hold slack, then takes them all out at once and gives back every
removal that a path or a slew over a floor runs through, until none does. Of 1,033 buffers
tried alone, 759 were kept and 501 held together, for an estimated 0.83 mW, 1.6 uW a cell.

``remove_buffers`` moves the loads onto the routed net of the driver, which incremental global
routing cannot follow (GRT-0703), and a full global route in the round gave every net new guides,
so the router started over with 8,600 violations. The round driver therefore joins both nets
into a new, unrouted net (``remove_routed_buffers`` in ``flow/scripts/eco.tcl``). Routing the
501 joined nets (trial r2b) then broke the antenna rule on 59 of them. The repair took 315
diodes, and its second pass stopped on a clock net of the sorter merge, which is frozen
(ODB-0373). A repair by jumpers alone changed nothing. The trial route of round 2
(``ECO_TRIAL=1``) names the nets, and the 58 removals whose joined net broke the rule are left
out, which leaves 443.

Moving cells
~~~~~~~~~~~~

The switching of the wires is the larger part of the buffers' power, so we also estimated what
moving cells would save. For each unfrozen cell, the place that minimizes the wire length of its
nets weighted by their activity gives an upper bound, at 0.187 fF/um (the layout's wire
capacitance over its wire length). The best 1,000 moves together would save at most 0.24 mW,
0.24 uW a cell, less than either edit above, before legalization and rerouting take their share.
No round moves cells.

Trial round 2
~~~~~~~~~~~~~

Removals save more for each cell touched, so round 2 takes the removals first and sizes only
cells that share no net with a removed buffer, since their savings were measured with the
buffer in place. The plan with those cells excluded found 950 resizes worth an estimated
0.73 mW, and 1,100 were worth only 0.01 mW more. A trial route of the 443 removals and 1,100
resizes still broke the antenna rule on 32 nets, and its repair put in 322 diodes. The second
trial route of the 443 removals with the 950 resizes named those nets, and ``eco/power_round.py``
left out the 19 removals and 13 resizes on them. Trial round 2 is therefore 424 removals and 937
resizes, 1,361 cells, estimated at about 1.4 mW. The commands were::

    python3 eco/power_removal.py --signoff SIGNOFF --db build/ptc_78/round1.odb \
        --work W --output W/removals.txt --source "run8 (78 MHz layout after round 1)"
    ECO_TRIAL=1 ECO_ROUND=2 ECO_FILE=CANDIDATE ECO_DIR=T ECO_START=build/ptc_78/round1.odb \
        openroad -exit flow/scripts/eco.tcl
    PLAN_EXCLUDE=W/removals.txt PLAN_BUDGET=950 PLAN_DB=build/ptc_78/round1.odb \
        PLAN_SPEF_SLOW=build/ptc_78/round1_end_slow.spef \
        PLAN_SPEF_FAST=build/ptc_78/round1_end_fast.spef openroad -exit eco/power_plan.tcl
    openroad -python -exit eco/power_round.py --db build/ptc_78/round1.odb \
        --removals W/removals.txt --plan PLAN --antenna T/reports/round2_trial_antennas.rpt \
        --joined TRIAL_LOG --budget 1500 --round 2 --output eco/trials/round2.tcl

SIGNOFF is run8's ``ptc_78`` sign-off folder, for its activity. The first trial (501 removals)
left out 58 removals, the second 19 more and 13 resizes.

Result of the trial rounds
--------------------------

Routed with the antenna repair at no ratio margin (51 diodes), trial round 2 took the worst setup
slack at 12.820 ns from +0.246 to +0.082 ns. Trial round 3 (112 cells from
``eco/power_revert.tcl``) brought it back to +0.253 ns. Sign-off on that layout, in the working
checkout at commit 24b8f3a:

============================== ============== ===========================
Figure                         After round 1  After trial round 3
============================== ============== ===========================
Power at ss, 12.820 ns         108.39 mW      106.94 mW
Setup at ss                    +0.246 ns      +0.253 ns
Hold at ff                     +0.054 ns      +0.057 ns
Cells touched (own count)      13, 0.02%      1,521, 2.88%
Static IR drop                 0.56%          0.56%
Pins over the slew limit       0              60 (worst 0.993 ns)
============================== ============== ===========================

The rounds saved 1.45 mW of the 2.0 mW asked, near the 1.4 mW that the estimates gave, and left
the goal 0.54 mW short with 63 cells of the budget left. The slew misses sit on nets that the
removals joined or whose drivers were made smaller, where the trials bounded the slew at the
edited cell's output and on the placement estimate, and not at every load of the routed net.
Trial round 4 mended 47 of the 60 pins by resizes and crashed in ``insert_buffer`` on the last
six nets (ECO rounds of the 78 MHz revision, Trial round 4). That layout is therefore not the
revision. What limits it:

* The budget. Diodes for the antenna rule count, and every edit on a long net raises its ratio.
* The slew limit on the joined nets. A removal saves most on exactly the long, busy nets where
  its driver then has the most wire to drive.
* The frozen parts. Flip-flops, clock gates, the clock tree and the macros' clock-edge power are
  70% of sign-off's per-instance power, and the macros' stated 48 mW comes on top. None of it can
  change in an ECO.

Rounds 2 to 4 of the revision
-----------------------------

Every one of the 29 slow nets of trial round 2 was a net that a removal had joined (20) or whose
driver the round had sized down (9). Round 2 of the revision is therefore trial round 2 less those
edits, found by routing: ``eco/power_slow.tcl`` lists each net with a pin over 0.65 ns at ss in a
routed run, and ``eco/power_round.py --slow`` leaves out the removal that joined it and the
resize of its driver. Two routed runs (the trial, and a first routing without the trial's 29
nets) gave 113 nets, and round 2 became 376 removals and 893 resizes. Rounds 3 and 4, from
``eco/power_revert.tcl``, size up 55 cells for setup and slew (ECO rounds of the 78 MHz revision,
Rounds 2 to 4). The round-2 line above was::

    openroad -python -exit eco/power_round.py --db build/ptc_78/round1.odb \
        --removals W/removals.txt --plan PLAN --antenna T/reports/round2_trial_antennas.rpt \
        --joined TRIAL_LOG --slow S1 --routed TRIAL2_LOG --slow S2 --routed FIRST_LOG \
        --budget 1500 --round 2 --output eco/round2.tcl

with S1 and S2 from ``SLOW_BOUND=0.65 openroad -exit eco/power_slow.tcl`` on the layouts of trial
round 2 and of the first routing. Sign-off of the layout after round 4 (run11, fresh clone at 1857e05):

============================== ============== ===================== ==================
Figure                         After round 1  After trial round 3   After round 4
============================== ============== ===================== ==================
Power at ss, 12.820 ns         108.39 mW      106.94 mW             107.03 mW
Buffers and inverters          13.02 mW       \-                    11.81 mW
Other logic                    5.10 mW        \-                    4.98 mW
Setup at ss                    +0.246 ns      +0.253 ns             +0.250 ns
Hold at ff                     +0.054 ns      +0.057 ns             +0.052 ns
Cells touched (own count)      13, 0.02%      1,521, 2.88%          1,341, 2.54%
Static IR drop                 0.56%          0.56%                 0.56%
Pins over the slew limit       0              60 (worst 0.993 ns)   0 (worst 0.641 ns)
============================== ============== ===================== ==================

The revision saves 1.36 mW of the 2.0 mW asked, 0.09 mW less than the trial that broke the slew
limit, and leaves the goal 0.63 mW short with 243 cells of the budget left. At the 0.68 to
1.6 uW a cell that the approaches above gave on average, those cells would be worth 0.17 to
0.39 mW, and less, since the best edits are taken. No further round was made, and the goal stays in ``signoff/pending`` with 107.03 mW as the best figure. The
limits are the three above: the budget with its diodes, the slew of the long joined nets, and the
frozen 70% of the power.
