Runs
====

Each row is one run of the flow. Timing is at ss, 1.60 V, 100 C in ``func`` with 5% OCV, 10% on
the macros and 0.4 ns setup uncertainty; clocks are ideal before the tree. Hold is at ff,
-40 C, 1.95 V. Area is the standard-cell area in the database (taps and buffers included) and
the utilization over the core with the macros.

====== ========= ========= ========== ========= ======== ========= ===== ====================
Run    Stage     WNS (ns)  TNS (ns)   Hold (ns) Overflow DRC       Cells Area, utilization
====== ========= ========= ========== ========= ======== ========= ===== ====================
synth0 synthesis \-        \-         \-        \-       \-        92721 489,000 um2 of cells
place0 place     -4.490    -52.8      0.071     not run  not run   \-    49.3%
run1   place     -0.266    -1.41      0.070     not run  not run   46670 484,800 um2, 49.3%
run2   place     +0.417    0.0        0.070     not run  not run   46670 485,300 um2, 49.3%
run3   sign-off  +0.587    0.0        0.041     0        0         50133 472,790 um2, 50.0%
run4   sign-off  +0.685    0.0        0.059     0        0         52419 481,036 um2, 50.2%
run5   sign-off  +0.567    0.0        0.061     0        0         52523 490,378 um2, 50.4%
run6   sign-off  +0.569    0.0        0.031     0        0         52832 488,547 um2, 50.5%
run7   sign-off  +0.569    0.0        0.031     0        0         52832 488,547 um2, 50.5%
run7   ECO 1     +0.246    0.0        0.054     0        0         52844 488,642 um2, 50.5%
run8   sign-off  +0.569    0.0        0.031     0        0         52832 488,547 um2, 50.5%
run8   ECO 1     +0.246    0.0        0.054     0        0         52844 488,642 um2, 50.5%
run9   sign-off  +0.569    0.0        0.031     0        0         52832 488,547 um2, 50.5%
trial  ECO 3     +0.253    0.0        0.057     0        0         52473 473,701 um2, 50.1%
run11  sign-off  +0.569    0.0        0.031     0        0         52832 488,547 um2, 50.5%
run11  ECO 4     +0.250    0.0        0.052     0        0         52487 474,635 um2, 50.1%
trial  ECO 5     +0.216    0.0        0.052     0        0         52606 474,933 um2, 50.1%
run12  sign-off  +0.569    0.0        0.031     0        0         52832 488,547 um2, 50.5%
run12  ECO 4     +0.250    0.0        0.052     0        0         52487 474,635 um2, 50.1%
run13  sign-off  +0.569    0.0        0.031     0        0         52832 488,547 um2, 50.5%
run13  ECO 5     +0.238    0.0        0.056     0        0         52700 475,168 um2, 50.1%
run14  sign-off  +0.569    0.0        0.031     0        0         52832 488,547 um2, 50.5%
run14  ECO 5     +0.238    0.0        0.056     0        0         52700 475,168 um2, 50.1%
run14  key_min   +0.240    0.0        0.056     0        0         52860 476,985 um2, 50.1%
====== ========= ========= ========== ========= ======== ========= ===== ====================

run1 was made at commit 0a3e902 (placement 704 s on 4 threads). Its WNS at the 78 MHz period
(12.820 ns) is -0.779 ns with a TNS of -53.7 ns. run2, at commit 7ade49a, adds setup repair at
12.820 ns to the placement stage and gives -0.096 ns and -0.41 ns there. The cell count of synth0 and of run1's netlist
(41,348) leaves out buffers and ties; run1's 46,670 is the placed instance count with taps and
repair buffers.

run3, at commit 8a741db on 8 threads, is the first pass to GDS and the first whole sign-off run.
Its figures are sign-off's, with extracted parasitics and propagated clocks; the cell count is
sign-off's placed count without fill, taps and decaps. run4, at commit cfdea2b, ran in a fresh
clone. run5, at commit acb49dd, is the last whole run (SIGNOFF OPEN), and runs/signoff.csv holds
its figures. Both are recorded in the run4 record.

run6, at commit 3d7098b in the working checkout, is the first run on the frozen 3:2 outline with
our own link clock tree. Its 75 MHz layout passed every check, and its stops (stale pending rows,
a fault in the ECO driver, the 78 MHz power workload) were fixed before run7 reached them. run7
is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at commit d30ea87 and the
first SIGNOFF PASS, for both revisions. Its 75 MHz layout is byte-identical to run6's. The ECO
rows are the 78 MHz revision at 12.820 ns, the other rows are at 13.333 ns. run8 repeats run7 at
one commit, 198ef46, with no change during the run, adds ``make views``, and gives
byte-identical layouts. run9, a fresh clone for release 1.1, gave the 75 MHz layout of
release 1.0 byte for byte. The trial row is the 78 MHz layout after the power trial rounds,
built and signed off in the working checkout at 24b8f3a; it is not the revision.
run10, a fresh clone at 5874f4a with the round-1 revision, was started as a fallback and stopped
in the 75 MHz detailed route once rounds 2 to 4 had routed clean in the working checkout. It gave
no result. run11 is the fresh-clone run of release 1.1 at commit 1857e05, one commit with no change
during the run: ``make signoff``, ``make views`` and both release checks. Its 75 MHz layout is
release 1.0's byte for byte, and its 78 MHz layout is the revision after ECO rounds 1 to 4.
The second trial row is trial round 5 of the power (wider spacing of 1,000 nets) on run11's
layout after round 4, routed in the working checkout at b84c6b7 with the scripts of commit
1eaa425; its timing is our own extraction at the end of the round, and it is not the revision.
Two earlier versions of that trial are not rows: one with the rule on met1 too, stopped in its
fourth detailed-routing iteration with 61,481 violations left, and one on 100 nets (ECO_TRIAL
first, then a whole round) that served to find the cause (Power of the 78 MHz revision, Fourth
approach).
run12 is a fresh clone at 14cfd70, after the fourth approach, with the record check on: both
layouts are release 1.1's byte for byte, and it is the first run of ``make antenna-margin``.
run13 is the fresh-clone run of release 1.2 at commit 8f315bc: the 75 MHz layout is release
1.0's byte for byte, and the 78 MHz layout is release 1.1's after ECO round 5, which puts 213
antenna diodes at the violating gates of the 74 nets above 70% of an antenna limit. Three
working-checkout runs of round 5 came before it: the first without a routing rule (the round
file of 83f69d9, ``net2198`` over the slew limit), the second with the rule on all 74 nets
(stopped in its first antenna pass, whose report the parser could not read, with 15 nets above
70%), and the third at 8f315bc, whose DEF, netlist and GDS run13 repeated byte for byte. Two
starts before those were stopped: one that put a single diode on each node (18 nodes were still
above 70% after its first pass, most of them nodes that already had diffusion), and one that
failed when its driver file was edited while it ran.
run14 is the fresh-clone run of release 1.3 at commit 551519a: the 75 MHz and 78 MHz layouts are
release 1.0's and 1.2's byte for byte, and the key_min row is revision B, release 1.2's 78 MHz
layout after the functional ECO that adds KEY_MIN (ECO rounds of the 78 MHz revision, Revision
B). Seven working-checkout starts of that stage came before it, five of which routed; their causes and fixes are in that
record, and the last (at e9f3424) gave the DEF, netlist and GDS that run14 repeated.
run15 is the fresh-clone run of release 1.4 at commit f382eb2, which adds the spare cells to
revision B and revision B1's metal-only change; the stages and trials that led to it are in the
record of the ECO rounds (Spare cells in revision B, Revision B1).

Records:

- `First synthesis and the road count <synth0.rst>`_
- `First placements <place.rst>`_
- `Clock tree trials <clock.rst>`_
- `run3, first pass to GDS <run3.rst>`_
- `run4 and run5, clean checkout to sign-off <run4.rst>`_
- `run6, frozen outline, own link clock tree, first ECO round <run6.rst>`_
- `run7, clean checkout to SIGNOFF PASS for both revisions <run7.rst>`_
- `run8, one commit, clean checkout, both revisions and the views <run8.rst>`_
- `run9, fresh clone for release 1.1, and the 78 MHz trial rounds <run9.rst>`_
- `run11, release 1.1 from a fresh clone at one commit <run11.rst>`_
- `run12, release 1.1 rebuilt from a fresh clone after the fourth power approach <run12.rst>`_
- `run13, release 1.2, the antenna margin back on the 78 MHz revision <run13.rst>`_
- `run14, release 1.3, revision B of the second stepping <run14.rst>`_
- `run15, release 1.4, spare cells in revision B and revision B1 <run15.rst>`_
- `ECO rounds of the 78 MHz revision <eco.rst>`_
- `Power of the 78 MHz revision <power.rst>`_
