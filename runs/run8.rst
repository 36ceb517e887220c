run8: one commit, clean checkout, both revisions and the views
==============================================================

run8 repeats run7 with no change during the run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
and then ``make views THREADS=8`` in a fresh clone with an empty build folder, at commit
198ef46 from start to end. Both targets exited 0::

    SIGNOFF PASS ptc: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ptc_78: 31 passed; not applicable: rebuilt, levels, record
    eco cells check: PASS, 13 of 52,832 standard cells touched (0.02%), limit 3.0%
    signoff exit 0
    views exit 0

The final databases of both revisions are byte-identical to run7's (SHA-256 of
``ptc/6_final.odb`` and ``ptc_78/6_final.odb``), and the recorded figures in runs/signoff.csv did
not move, so every figure of the run7 record holds for run8. Every own check passed and failed
its bad input again: the floorplan check on both layouts and its mutant, the four-state check
and its patch, the clock tree check of both clocks on both layouts and the delayed sink, the
scan shift through all eight chains of both netlists and the swapped and skipped chains, the
worst path report on both layouts and the mistyped group, and the ECO count with its two
mutants.

``make views`` wrote the hand-off views of both revisions into ``build/handoff/ptc_75/`` and
``build/handoff/ptc_78/``: GDS, LEF abstract, Verilog with and without supplies, Liberty and SPEF
at ss, tt and ff, and the SDC of each mode, each listed with its SHA-256 in ``MANIFEST.txt``.

=============================== ============= =============================================
Step                            Time          Result
=============================== ============= =============================================
synthesis to GDS                46 min        placement 628 s, detailed route 1,323 s
``signoff run`` 75 MHz          17 min        SIGNOFF PASS
ECO round 1                     486 s         13 cells touched
``signoff run`` 78 MHz          16 min        SIGNOFF PASS
own checks, both revisions      8 min         all pass
``make views``                  about 3 min   both revisions
=============================== ============= =============================================

The whole ``make signoff`` took 1 hour 35 minutes, against about 2 hours for run7, which shared
the machine with a second run and CI.
