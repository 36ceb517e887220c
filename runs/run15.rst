run15: release 1.4, spare cells in revision B and revision B1
==============================================================

run15 is a fresh clone of commit f382eb2 with an empty build folder, on 8 threads, with no change
to the clone during the run. That commit adds the spare-cell stage ``spares`` to revision B, the
metal-only stage ``stepping`` of revision B1 with its RTL, bench and model, the mask list, and
the fourth sign-off configuration ``ptc_78b1``. ``make signoff`` now sends each sign-off run to
the background while the next stages are built::

    make signoff THREADS=8
    make views THREADS=8

The release checks, ``signoff run CONFIG --release``, run one at a time on the same build once
``make views`` has ended.

Verdicts
--------

``make signoff THREADS=8`` (four sign-off runs, each in the background while the next stages
built)::

    SIGNOFF PASS ptc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF OPEN ptc_78 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
    SIGNOFF OPEN ptc_78b (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
    SIGNOFF FAIL ptc_78b1 (not signed off): 30 passed; failed: record; open: goals; not applicable: rebuilt, levels
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ptc_78b1: run once with --record, and commit it

``ptc`` passes, and ``ptc_78`` and ``ptc_78b`` are open on the pending power goal alone, as in
run14. ``ptc_78b1`` passed 30 checks, is open on the power goal (107.20 mW) and failed the
record check: its rows in runs/signoff.csv, from sign-off's ``--record`` run on the working
checkout's identical layout, were committed at efc77e5, after the release commit. The release
commit therefore does not give SIGNOFF OPEN for ``ptc_78b1`` from a fresh clone, and a new
release run at a commit that holds the rows is needed.

The layouts of revisions B and B1 are those of the working checkout at 8626b53, byte for byte in
DEF, netlist and GDS. Revision B1's stage moved the same three vias and drew the same li1 square.

Figures
-------

======================== ============ ============ ============ ============
Figure (sign-off)        ``ptc``      ``ptc_78``   ``ptc_78b``  ``ptc_78b1``
======================== ============ ============ ============ ============
Setup WNS at ss          +0.569 ns    +0.238 ns    +0.239 ns    +0.239 ns
Hold at ff               +0.031 ns    +0.056 ns    +0.056 ns    +0.056 ns
Shift setup at ss        +7.269 ns    +7.273 ns    +7.129 ns    +7.132 ns
Power                    106.39 mW    107.04 mW    107.19 mW    107.20 mW
Clock-pin slew at tt     127.1 ps     127.7 ps     130.2 ps     131.2 ps
Static IR drop           0.55%        0.56%        0.56%        0.56%
Placed cells             52,832       52,700       53,624       53,624
Cells added              \-           8            755          0
Nets rerouted            \-           3,834        551          22
======================== ============ ============ ============ ============

Hashes
------

SHA-256 of the final databases and GDS (``make hashes``, build/final.sha256):

============ ==================================================================== ===========
Layout       SHA-256                                                              Release 1.3
============ ==================================================================== ===========
ptc odb      145d0399edfbd208ae83629c07f40322dca75d3dd4b0ccda9dc21e2c18b1aea1     same
ptc gds      5853fedd731fe5fd2898f2a5ec311148d9423bde404888a172648b089ad85366     same
ptc_78 odb   d8e6d38810360f619cc286980c5e5bdb1fc8f59f326c7ba2c3c1f81944c6059c     same
ptc_78 gds   9b3d9e18866ce69e59b49c58dd47fd387b50afed6d12610ccf235f077855dd9d     same
ptc_78b odb  10e7a19a3b1fa0d830348d219d0823649ea369fa69a53837d09ffffcfe5f35d5     6a4f77eb...
ptc_78b gds  88adb1143fc00a2e584a13c521fe202df02c1da0d700242f106530e883ab6d26     f560628f...
ptc_78b1 odb b411d3baf67b8915183e6655beb252054ea0c692fa8a60cbc568d13e355ad59d     \-
ptc_78b1 gds f673941f34105dee254781837e4b80687fe5cdc4930c86d9b842902a517afa96     \-
============ ==================================================================== ===========

``ptc`` and ``ptc_78`` are release 1.0's and 1.2's layouts byte for byte. Revision B has a new
database and GDS, since its spare cells are added.

Own checks
----------

Every own check passed on the four layouts and failed its bad input: four-state reset, floorplan
and scan order, clock tree, scan shift through all eight chains, worst paths, the ECO cell counts
(the 3% of the 78 MHz rounds at 2.94%, revision B's patch at 160 of 300 with 764 spares apart,
revision B1 at 0), the antenna margin (no net above 70% on any of the four, round 4's layout
failing) and the mask list (mcon, met1 to met4 and their vias on revision B1; revision B against
the 78 MHz layout failing). ``make signoff`` took 9,411 s (2 h 37 min) and exited 2, on
``ptc_78b1``'s verdict alone.

Views
-----

``make views THREADS=8`` exited 0 at 19:43 UTC. It wrote the views of the four layouts, revision
B1's into ``build/handoff/ptc_78b1/`` (GDS, LEF, Liberty at ss, tt and ff, netlists, SPEF and
SDC), and the chip-level model check passed on all twelve models and failed on the raw one, as
it must.

Not done in this run
--------------------

The release checks (``signoff run --release``, one configuration at a time) were not run. They,
and a fresh-clone ``make signoff`` at a commit that holds ``ptc_78b1``'s rows in
runs/signoff.csv, remain for the next release run.
