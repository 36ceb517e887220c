run14: release 1.3, revision B of the second stepping
======================================================

run14 is a fresh clone of commit 551519a with an empty build folder, on 8 threads, with no change
to the clone during the run. That commit adds revision B (KEY_MIN) with its RTL in ``rtl_b/``,
its bench and model under ``PTC_REV_B``, the functional ECO stage ``key_min`` and the sign-off
configuration ``ptc_78b``. Later commits change only records, documents and the ``pictures``
target::

    make signoff THREADS=8
    make views THREADS=8
    signoff run signoff/ptc.toml --release --out build/release/ptc
    signoff run signoff/ptc_78.toml --release --out build/release/ptc_78
    signoff run signoff/ptc_78b.toml --release --out build/release/ptc_78b

The three release checks ran side by side once ``make views`` had ended. ``make signoff`` ran
without ``--record``, so the record check compared every figure with runs/signoff.csv, whose
``ptc_78b`` rows came from sign-off's run on the working checkout's layout at 57b4e4f.

Verdicts
--------

::

    SIGNOFF PASS ptc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF OPEN ptc_78 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
    OPEN  goals        7 of 8 items passed, 0 s
          fail power_mw: 107.19 (at most 106.4) [open: ...]
    SIGNOFF OPEN ptc_78b (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

``ptc`` passes. ``ptc_78`` and ``ptc_78b`` are open on the pending power goal alone (107.04 and
107.19 mW against 106.4 mW), with 31 checks passed each, the record check among them.
``ptc_78b``'s equivalence and RTL checks compare its layout with revision B's synthesized netlist
and RTL, and its frozen check holds ports, pins, pin order, outline, placement and the clock tree
against release 1.2's 78 MHz layout, with the 32 new sinks as the only listed changes.

Hashes
------

============================ ==================================================================
File                         SHA-256
============================ ==================================================================
``ptc/6_final.odb``          145d0399edfbd208ae83629c07f40322dca75d3dd4b0ccda9dc21e2c18b1aea1
``ptc/6_final.gds``          5853fedd731fe5fd2898f2a5ec311148d9423bde404888a172648b089ad85366
``ptc_78/6_final.odb``       d8e6d38810360f619cc286980c5e5bdb1fc8f59f326c7ba2c3c1f81944c6059c
``ptc_78/6_final.gds``       9b3d9e18866ce69e59b49c58dd47fd387b50afed6d12610ccf235f077855dd9d
``ptc_78b/6_final.odb``      6a4f77eb94d826be6deb8b4931caa9131584c7868795c94dfe9e6960f75c926d
``ptc_78b/6_final.gds``      f560628fd57ff1f66fdab0d1fac0af2acad2805890a1a7fe6c5ad916a8704481
============================ ==================================================================

The 75 MHz database and GDS are release 1.0's, and the 78 MHz database and GDS release 1.2's,
byte for byte; rounds 1 and 4 gave df09b53e... and 6245a463... as before, so the round driver's
new settings leave rounds 1 to 5 as they were. Revision B's DEF, netlist, GDS and chain report
are byte for byte those of the working checkout's stage at the same scripts (GDS f560628f...).
Its database file differs from the working checkout's (8ec1ea24...) in 420,340 of its
166,566,793 bytes at the same size, as release 1.2's round-5 database did; the cause was not
found, and sign-off's figures of both are the same.

Steps
-----

=============================== ============= ==================================================
Step                            Time          Result
=============================== ============= ==================================================
synthesis to GDS                2,610 s       placement 541 s, detailed route 1,277 s
``signoff run`` 75 MHz          about 20 min  SIGNOFF PASS
ECO rounds 1 to 5               2,749 s       512, 712, 406, 367 and 752 s
``signoff run`` 78 MHz          about 19 min  SIGNOFF OPEN, only the power goal
revision B synthesis, ECO       878 s         38 s and 840 s
``signoff run`` revision B      about 22 min  SIGNOFF OPEN, only the power goal
own checks, hashes, antennas    about 6 min   all pass, each fails its bad input
``make views``                  386 s         the three layouts' views
=============================== ============= ==================================================

``make signoff`` exited 0 after 10,808 s (3 h 0 min).

Revision B
----------

The stage ``key_min`` took 840 s: the patch, then 12 nodes above the antenna margin after the
first route and none after the second pass, with 21 diodes. Sign-off of revision B against
release 1.2's 78 MHz layout:

=============================== ======================== ========================
Figure                          ``ptc_78`` (release 1.2) ``ptc_78b``
=============================== ======================== ========================
Setup at 12.820 ns, ss          +0.238 ns                +0.240 ns
Hold at ff, func and shift      +0.056 ns                +0.056 ns
Scan shift setup at ss          +7.272 ns                +7.133 ns
Clock-pin slew at tt            127.7 ps                 130.1 ps
Power                           107.04 mW                107.19 mW
Static IR drop                  0.56% (8.9 mV)           0.56% (8.9 mV)
Placed cells                    52,700                   52,860
Cells added (sign-off)          \-                       139, none removed, resized or moved
Cells touched (ours)            \-                       160, diodes included (budget 300)
=============================== ======================== ========================

``clk_core`` reads 3.275 ns of insertion and 0.440 ns of skew at ss, ``clk_link`` 2.591 and 0.442
ns. The worst path of each group at 12.820 ns (``make paths-78b``) is the sorter's lane at
+0.240 ns; the sorter merge to trigger register group, where the compare and force gates sit,
keeps +5.508 ns (+8.396 before), the cluster inputs +1.595 ns and the trigger outputs +3.716 ns of
their budgets.

Own checks
----------

On the 75 MHz layout each own check passed and failed its bad input as it must: four-state reset
(and the patched RTL with a valid without reset), floorplan and scan order (and the mutated
floorplan), clock tree (and the delayed sink), scan shift through all eight chains of 4,753 flops
(and its two broken chains), and worst paths (and a group that matches nothing). On the 78 MHz
layout the floorplan, clock tree, scan shift and worst-path checks passed, and the ECO cell count
passed at 1,554 cells (2.94%) and failed both of its mutants.

On revision B's layout each passed and failed a bad input made from that layout:

- floorplan and scan order, with chains of 612 and 613 core flops (and the mutated layout),
- clock tree (and a delayed sink),
- scan shift through all eight chains of 4,785 flops with the ECO's chain report (and the report
  with two neighbours swapped, and the netlist with a flop skipped),
- worst paths (and a group that matches nothing),
- the functional ECO's cell count, 160 of its budget of 300 with no frozen item changed (and a
  layout with 4,241 cells touched, and the new flops without their allowed names); with rounds 1
  to 5 it counts 1,714 cells (3.24%) against the 75 MHz layout.

The antenna margin check passed on the three final layouts, each with no net above 70% of a
limit (worst 69.9% at 75 MHz, 69.97% on ``net2641`` in both 78 MHz layouts), and failed on
release 1.1's 78 MHz layout (round 4), as it must.

Views and release checks
------------------------

``make views`` exited 0 after 386 s and built the views of the three layouts. The chip-level
OpenSTA check passed on all nine models, failed on the raw model as it must, and the supply
script refused its three bad models. Each MANIFEST names its database by the hashes above
(``ptc_78b``: 6a4f77eb...). The release checks then ran side by side and gave::

    SIGNOFF FAIL ptc (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels
    ERROR routing      5 of 6 items passed, 536 s
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 250 STEP 6614 ;; ...
    FAIL  goals        7 of 8 items passed, 0 s
          fail power_mw: 107.04 (at most 106.4) [open: ...]
    SIGNOFF FAIL ptc_78 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels
    FAIL  goals        7 of 8 items passed, 0 s
          fail power_mw: 107.19 (at most 106.4) [open: ...]
    SIGNOFF FAIL ptc_78b (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels

Three sign-off runs at once, with a CI run beside them, took more than the machine's 48 GB: the
kernel killed one of the ``ptc`` routing check's OpenROAD tiles (out of memory, 8.7 GB resident),
so that check could not run and failed. The ``ptc`` release check was run again alone, on the
same build, and gave::

    PASS  routing      6 of 6 items passed, 292 s
    SIGNOFF PASS ptc: 31 passed; not applicable: frozen, rebuilt, levels

The release bars admit no open item, so the pending power goal fails the ``ptc_78`` and
``ptc_78b`` release checks, and nothing else does; each passed its other 31 checks, record and
faults among them. Release checks are run one at a time from now on.
