Releases
========

Each release is one commit of the repository. Its layouts were built in a fresh clone and judged
by sign-off, and the run record of the release holds the verdicts and step times, with the full
SHA-256 of every final database and GDS from release 1.1 on. The 75 MHz layout (``ptc``) has not
changed since release 1.0, so every later release works on the second stepping.

======= ======= ===== ==============================================================================
Release Commit  Run   Main change
======= ======= ===== ==============================================================================
1.4     f382eb2 run15 spare cells in revision B, and revision B1 (``ptc_78b1``) by a metal-only change
1.3     551519a run14 revision B (``ptc_78b``), KEY_MIN added to the 78 MHz layout by an ECO
1.2     8f315bc run13 ECO round 5, which restores the 30% antenna ratio margin at 78 MHz
1.1     1857e05 run11 ECO rounds 2 to 4 for the 78 MHz power, and the fixes of release 1.0's review
1.0     457d66e run7  both steppings signed off, the 78 MHz one after ECO round 1
======= ======= ===== ==============================================================================

The second stepping by release
------------------------------

The table follows the 78 MHz layout through the releases, and release 1.3's column is revision B.
Setup and power are sign-off's figures at ss and 12.820 ns, and hold is at ff. The budget columns
give what is left of the port budgets inside the block (Timing margins, Port budgets).

=============================== ============ ============ ============ ============
Figure                          1.3          1.2          1.1          1.0
=============================== ============ ============ ============ ============
Setup WNS                       +0.240 ns    +0.238 ns    +0.250 ns    +0.246 ns
Hold                            +0.056 ns    +0.056 ns    +0.052 ns    +0.054 ns
Cluster inputs budget left      +1.595 ns    +1.592 ns    +1.592 ns    +2.661 ns
Trigger outputs budget left     +3.716 ns    +3.707 ns    +3.755 ns    +4.052 ns
Power, sustained workload       107.19 mW    107.04 mW    107.03 mW    108.39 mW
Worst antenna ratio             69.97%       69.97%       99.5%        \-
Nets above 70% of a limit       0            0            74           \-
=============================== ============ ============ ============ ============

Release 1.4
-----------

Release 1.4 is commit f382eb2. Revision B becomes the second stepping's all-layer tapeout with 56
groups of spare gates (764 cells, no flip-flop) in its layout, and revision B1 (``ptc_78b1``)
adds the read-only STEPPING code 0x00B1 at address 7 by rewiring nine of them, so that only mcon
and the metal and via layers above it change. ``ptc`` and ``ptc_78`` are unchanged.

- Interface: STEPPING at address 7 on revision B1, 0 there on revisions A and B, writes ignored
  on every revision.
- RTL: ``rtl_b1/ptc_config.sv`` and ``design_b1.json``; ``rtl/`` and ``rtl_b/`` unchanged.
- Bench and model: STEPPING after each reset, in traffic, in the first cycle after a reset and
  after a write, under ``PTC_REV_B1``; address 7 on revisions A and B outside it; three new checks
  that catch the survivors of sign-off's mutant seeds 2 and 3 but one (Verification plan).
- Layout: the stage ``spares`` after ``key_min`` and the stage ``stepping`` of revision B1
  (Plan, Spare cells and Revision B1; ECO rounds, Spare cells in revision B and Revision B1).
- Checks: the mask list, the spare count apart from the patch's budget, and every own check of
  the 78 MHz layouts on revision B1, each failing a bad input.
- The README is short, and this document holds the release history.

run15 (run record run15) built it from a fresh clone: ``ptc`` SIGNOFF PASS and ``ptc_78`` and
``ptc_78b`` SIGNOFF OPEN on the power goal alone, with ``ptc`` and ``ptc_78`` byte for byte as
released. ``ptc_78b1`` passed 30 checks and was open on the power goal, but failed the record
check, since its rows were committed after f382eb2, so the release is not complete. ``make
views`` built all four layouts' views; a release run at a later commit and the release checks
remain.

Release 1.3
-----------

Release 1.3 is commit 551519a. It adds revision B of the second stepping (``ptc_78b``), which is
release 1.2's 78 MHz layout with the KEY_MIN register (address 6) added by a functional ECO.

Verdicts of run14
~~~~~~~~~~~~~~~~~

run14 ran ``make signoff THREADS=8``, ``make views`` and ``signoff run --release`` on the three
configurations in a fresh clone at that commit, with an empty build folder (run record run14).

=========== ============================ ================================ =========== ===========
Config      ``make signoff``             ``signoff run --release``        Database    GDS
=========== ============================ ================================ =========== ===========
``ptc``     SIGNOFF PASS                 SIGNOFF PASS                     145d0399... 5853fedd...
``ptc_78``  SIGNOFF OPEN, power goal     SIGNOFF FAIL, power goal alone   d8e6d388... 9b3d9e18...
``ptc_78b`` SIGNOFF OPEN, power goal     SIGNOFF FAIL, power goal alone   6a4f77eb... f560628f...
=========== ============================ ================================ =========== ===========

Every verdict in the table has 31 checks passed. The two open configurations have only the
pending power goal open, at 107.19 mW for ``ptc_78b``, and because the release bars admit no
open item, their release checks fail on that goal alone. The first release check of ``ptc`` was
one of three run side by side and lost a routing-check process to the machine's memory limit,
so it was run again alone. The ``ptc`` database and GDS are release 1.0's, and those of
``ptc_78`` are release 1.2's. Every own check passed on the three layouts and failed its bad
input, and ``make views`` built the views of all three layouts.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- KEY_MIN (Interface, Revision B: the minimum key). Every candidate whose key is below it scores
  nothing. The reset value of 0 changes nothing, and 0x88 or more gives the no-match word. The
  frozen RTL in ``rtl/`` is unchanged. ``rtl_b/`` holds revision B's copies of ``ptc_config``,
  ``ptc_cluster_in``, ``ptc_trigger_out`` and ``ptc``, named by ``design_b.json``, and
  ``make rtl-b-diff`` shows the change. No stage is added and the latency stays at 9 cycles.
- The bench and the model apply KEY_MIN per candidate under the bench define ``PTC_REV_B``,
  which at this release only ``design_b.json`` sets, and revision A runs every check unchanged.
  On ``ptc_78b`` there are 16 bench items, 100% line and 100% branch coverage, 30 of 30 and 20 of
  20 mutants killed, and gate-level simulation on revision B's synthesis and on the ECO netlist.
- The functional ECO (``make eco-b``, ``eco/key_min/``) adds 32 scan flops, 73 gates in front of
  the existing logic, 12 taps, 22 scan-hop buffers and 21 antenna diodes, and moves, resizes or
  removes no cell (ECO rounds of the 78 MHz revision, Revision B: the functional ECO).
- That is 160 cells against a budget of 300, or 0.30% of the 52,700 cells of the 78 MHz layout,
  by ``checks/eco_cells.py`` with the 21 diodes included. Sign-off, which leaves diodes out,
  counts 139. Together with rounds 1 to 5 the patch touches 1,714 of the 52,832 cells of the
  75 MHz layout (3.24%). Sign-off counts 1,488 (2.80%) there, in a scratch run of its frozen
  check with the 75 MHz layout as start. The 3% budget covers the timing rounds alone (2.94%),
  and the patch has its own budget of 300 cells.
- Sign-off's equivalence and RTL checks compare the layout with revision B's netlist. Its frozen
  check holds ports, pins, pin order, outline, placement and the clock tree, with the 32 new
  sinks listed, against release 1.2's 78 MHz layout.
- ``signoff/ptc_78b.toml`` carries every limit and goal of ``ptc_78`` and the 300-cell budget.
  The power goal stays pending for ``ptc_78b`` (107.19 mW), as it does for ``ptc_78``.
- ``make signoff`` and ``make views`` now include ``ptc_78b``. The own checks run on its layout
  with bad inputs made from it (``make floorplan-check-78b``, ``clock-check-78b``,
  ``scan-check-78b``, ``paths-78b`` and ``eco-check-78b``), and ``make antenna-margin`` runs on
  all three layouts. CI runs revision B's design, bench, coverage and mutants as well.
- ``ptc`` and ``ptc_78`` are unchanged, which run14 shows by comparing their databases and GDS
  with release 1.2's by SHA-256.

Release 1.2
-----------

Release 1.2 is commit 8f315bc. A fifth ECO round brings the antenna margin of the 78 MHz revision
back to that of the 75 MHz revision, and the margin becomes a check of ``make signoff``.

Verdicts of run13
~~~~~~~~~~~~~~~~~

run13 ran ``make signoff THREADS=8``, ``make views`` and ``signoff run --release`` on both
configurations in a fresh clone at that commit, with an empty build folder (run record run13).
``make signoff`` took 2 h 11 min on 8 threads, before revision B was added.

=========== ============================ ================================ =========== ===========
Config      ``make signoff``             ``signoff run --release``        Database    GDS
=========== ============================ ================================ =========== ===========
``ptc``     SIGNOFF PASS                 SIGNOFF PASS                     145d0399... 5853fedd...
``ptc_78``  SIGNOFF OPEN, power goal     SIGNOFF FAIL, power goal alone   d8e6d388... 9b3d9e18...
=========== ============================ ================================ =========== ===========

Each verdict has 31 checks passed. ``ptc_78`` has only the pending power goal open, and its
release check fails on that goal alone, since the release bars admit no open item. Our antenna
margin check passed on both layouts in the same run, with no net above 70% of an antenna limit,
and it failed on release 1.1's 78 MHz layout, as it must.

From this release on, ``make eco`` copies the last round's files onto ``6_final.*`` only when
they differ. In run13 that copy was made again by ``make views`` while the 78 MHz release check
read the database, so that check had to be run again (run record run13). No layout changed.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The 78 MHz revision has a fifth ECO round (``eco/round5.tcl``) that gives it the 75 MHz
  revision's antenna margin. No ratio is left above 70% of its limit, which is a 30% ratio margin
  as OpenROAD's repair counts it. Release 1.1's 78 MHz layout had 74 nets above 70% (40 above
  77%, the worst at 99.5%), all rerouted by the power round 2, which repaired only nets over their
  limit.
- The round puts 213 diodes at the violating gates, as many as each node's limit needs, and moves
  or resizes no cell. Its diode count comes from the kit's tables and takes the pins of one net
  that share a layer and a ratio as one node. The driver's loop then checks the routed result and
  adds what is still short. One weakly driven net, ``net2198``, is rerouted with wider spacing so
  that its slew stays under the limit. The worst ratio is now 69.97% of its limit, on a net that
  round 5 did not touch.
- After the round, setup is +0.238 ns at ss (from +0.250), hold is +0.056 ns at ff (from +0.052)
  and the power is 107.04 mW (from 107.03). All rounds together touch 1,554 of 52,832 cells
  (2.94%) by our count, which includes round 5's diodes. Sign-off leaves diodes out and counts
  2.54%.
- Jumpers were read and tried first. The installed router inserts them only on global routes of
  a block with no detailed wiring, its guide model saw few of these nets, and 64 of the 74
  violations lie on met3 and met4, whose jumper layer would be met5, above the signal layers (ECO
  rounds of the 78 MHz revision, Round 5).
- From round 5 on, the round driver (``flow/scripts/eco.tcl``) repairs every net above the margin,
  not only nets over their limit. Rounds 1 to 4 keep their loop and give release 1.1's databases
  byte for byte (round 4: 6245a463...), so round 5 is the one change to the layout.
- ``make antenna-margin`` is a check. ``make signoff`` fails when a net on either final layout is
  above 70% of an antenna limit, and the check must fail on release 1.1's 78 MHz layout.
- Release 1.1's notes took a 30% ratio margin to leave ratios at 1/1.3, or 77% of their limits.
  OpenROAD's repair counts it as 30% off the limit, so it leaves them at 70%, as the worst ratio
  of 69.9% on the 75 MHz layout shows. The notes, the check and the round now use 70%.
- The 75 MHz revision is unchanged. By SHA-256 its final database is release 1.0's (145d0399...)
  and its GDS is 5853fedd....
- A fourth approach to the 78 MHz power goal, wider spacing of the busiest long nets, was
  estimated and tried (Power of the 78 MHz revision, Fourth approach). Coupling is a third of the
  data nets' switching power (4.45 of 13.78 mW). A routing rule that keeps the neighbouring
  tracks free on met2 to met4 was given to the 1,000 nets that carry the most of it, in trial
  round 5 (``eco/trials/round5.tcl``, on release 1.1's layout). It routed clean and saved 0.22 mW
  (106.81 mW by sign-off's power, the best figure of any layout), but took 119 antenna diodes, and
  the cells left of the budget could not close the rest. The trial is not part of the revision.
  After round 5's diodes, 30 cells of the budget are left.
- The power row of the README's targets table now says that the specification sets no power
  limit, and that 106.4 mW is the 78 MHz revision's release goal.

Release 1.1
-----------

Release 1.1 is commit 1857e05, built by run11. It brings the 78 MHz revision's power down by
three ECO rounds and fixes the review findings of release 1.0.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The 78 MHz revision has three more ECO rounds for power (``eco/round2.tcl`` to
  ``round4.tcl``). They take 376 buffers out and size 893 cells down, then size 55 cells up for
  setup and slew. The revision draws 107.03 mW at ss on the sustained workload, from 108.39 mW,
  with +0.250 ns of setup, +0.052 ns of hold at ff, no pin over the slew limit and 2.54% of the
  cells touched.
- The goal of 106.4 mW is not met. It stands in ``signoff/pending``, with the analysis and the
  approaches in the run record Power of the 78 MHz revision and the rounds in ECO rounds of the
  78 MHz revision.
- The 75 MHz revision is unchanged, and its final database has release 1.0's SHA-256
  (145d0399edfbd208...).

The review findings of release 1.0 are fixed as follows.

=== ========================================================================================
ID  Fix
=== ========================================================================================
P1  the size figure, in the README and the integration notes
P2  the macro power, in the README and the integration notes
P3  supply pins in the Liberty models, with a chip-level OpenSTA check
P4  the SHA-256 of both revisions' final databases and GDS in every run record, written by
    ``make hashes``
=== ========================================================================================

Release 1.0
-----------

Release 1.0 is commit 457d66e, the commit of run7's record. run7 built both steppings from a
fresh clone (commit d30ea87), and the release checks on its build gave SIGNOFF PASS for ``ptc``
with 31 checks and for ``ptc_78`` with 32 (run record run7, Release 1.0). The 78 MHz revision is
the 75 MHz layout after ECO round 1.

The 75 MHz layout of this release (database 145d0399edfbd208..., GDS 5853fedd...) is kept by
every later release, and run8, run9, run11 and run13 repeated it byte for byte. Its power of
106.4 mW became the 78 MHz revision's release goal.
