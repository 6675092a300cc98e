CI on the corrected levels
==========================

Run 033 runs the test command, ``.ci/run`` (``make -j3 ci THREADS=8``), in a fresh clone of commit 4d461a8,
the last commit that changes what CI builds, with no lock beside it and an empty HOME. It ran beside the
three sign-offs of runs 030 to 032, at low priority, so its time says nothing about the 30-minute aim, and
no run alone was made.

It exited 0 after 8,883 s, the last lines being those of the grade's frozen table::

    PASS  frozen       5 of 5 items passed (against the 1.1 GHz level's final database)
    SIGNOFF PARTIAL flexen_dba_1g2 (not signed off): 5 passed; not applicable: lock
    exit 0 after 8883 s

Every step that CI runs gave what the working build gave: the bench with coverage and mutants at the 1.1
GHz level and the derivative, the grade's bench at 833 ps, random starts from five seeds at each level (60 of
60 runs each), ``make corrections-bench-1.3`` (5 cases failing at 8 banks and 7 at 4, each with its bug),
the proofs of the reference and routed netlists, the three flows through detailed routing with the same
router results and slack as runs 030 to 032, the early sign-offs, the floorplan checks (with the
derivative's wrong settings failing), the routed checks (with the derivative's wrong reports failing) and
the grade's frozen table against the 1.1 GHz level. Two earlier CI runs failed and were stopped: on commit e69bb2d, sign-off's design check (19 bench runs, at
most 12) and the derivative's mutants (80%, the retire side's round compare unseen); on commit 127d20a, the
derivative's mutants again, since a single resume case missed the round compare in all but one round. Both
were mended before this run.
