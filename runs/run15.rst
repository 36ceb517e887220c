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

Status
------

The run started at 16:58 UTC. This record is written while it runs, and is completed with its
verdicts, hashes and times when it ends.
