run9: fresh clone for release 1.1, and the 78 MHz trial rounds
===============================================================

run9 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build
folder. The clone started at commit 41391b7, which had the power round as round 2. Two commits
that change only ``eco/`` and ``flow/scripts/eco.tcl`` were pulled before the ECO stage: f2738e0
(antenna repair at no ratio margin) and 24b8f3a (round 3). No stage before the ECO reads those
files, so the 75 MHz half of the run is the run of 41391b7, and the 78 MHz half that of 24b8f3a.
The run is therefore not at one commit, and the rounds it ran are now trial rounds (ECO rounds of
the 78 MHz revision), so its 78 MHz result is a record of the trial, not of the revision.

The 75 MHz revision came out byte for byte as in release 1.0::

    SIGNOFF PASS ptc: 30 passed; not applicable: frozen, rebuilt, levels, record

======================================= ==================================================================
File                                    SHA-256
======================================= ==================================================================
``ptc/6_final.odb``                     145d0399edfbd208ae83629c07f40322dca75d3dd4b0ccda9dc21e2c18b1aea1
``ptc/6_final.gds``                     5853fedd731fe5fd2898f2a5ec311148d9423bde404888a172648b089ad85366
``ptc_78/round1.odb`` (release 1.0)     df09b53ee9253638092995281020bb4fd3a7326431edda180db5c0bfa5b94f0d
``ptc_78/6_final.gds`` (release 1.0)    631aa079920126d3695053c8210e7a91bb57b4b8d7860cb6ad2b96ea6739f770
======================================= ==================================================================

The last two rows are release 1.0's 78 MHz layout, which run9 rebuilt as its round 1 and which the
working checkout's build holds as the revision. Setup at 13.333 ns is +0.569 ns, hold at ff
+0.031 ns and the power 106.39 mW, as in run7 and run8.

=============================== ============= =============================================
Step                            Time          Result
=============================== ============= =============================================
synthesis to GDS                about 44 min  placement 488 s, detailed route 1,371 s
``signoff run`` 75 MHz          17 min        SIGNOFF PASS
ECO round 1                     563 s         13 cells touched, release 1.0's layout
=============================== ============= =============================================

The same layout after trial round 3, built in the working checkout at 24b8f3a, was signed off
there: 106.94 mW, +0.253 ns setup, +0.057 ns hold, 2.88% of the cells touched, and 60 pins over
the slew limit (ECO rounds of the 78 MHz revision, Trial round 3).

The 78 MHz revision as it now stands, round 1 only, was signed off again in the working checkout,
at the content of the commit that lands this record, with the power goal added to its limits::

    OPEN  goals        7 of 8 items passed
          fail power_mw: 108.39 (at most 106.4) [open: ...]
    SIGNOFF OPEN ptc_78 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

``make handoff`` then built both revisions' views there with the supply pins in every Liberty
model: the chip-level OpenSTA check passed on all six models, failed on the raw model as it
must, and the supply script refused its three bad models.

The 78 MHz half of run9 ran trial rounds 1 to 3 (24b8f3a) and failed as the working checkout's
sign-off of the same layout did::

    SIGNOFF FAIL ptc_78 (not signed off): 29 passed; failed: electrical; open: goals;
        not applicable: rebuilt, levels, record

Its record check also failed, since the trial's figures differ from those recorded for release
1.0. The figures that ``--record`` wrote into the clone's runs/signoff.csv were not taken over.
The own checks of the 75 MHz revision (four-state, floorplan, clock tree, scan, each with its
failing case) passed and failed their bad inputs again. The rest of the run (the 78 MHz own
checks, ``make hashes`` and ``make views``) was still running when this record was written.
