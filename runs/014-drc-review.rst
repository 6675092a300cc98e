DRC review under further seeds
==============================

Run 014 reviews the release 1.2 GDS with sign-off's drc check under further seeds, to see more of the die
than the 90 of 450 windows (10 um, on a 30 x 15 grid of 9.72 um) that one run checks. Each seed ran as
``signoff run signoff/flexen_dba_spare.toml --only drc --seed N -j 4 --out build/drc_review/seed_N``
through ``make drc-review``, on a GDS whose SHA-256 (9de5bdd8...) equals run 013's, and the release run's
own drc folder joins them. ``checks/drc_windows.py`` places every checked window on the grid from its GDS
and joins the runs. A seed takes 16 minutes at four cores.

What it found
-------------

Seed 1, on the first 1.2 layout (before commit f85b69a), failed on two V1 corner-spacing faults at the
ends of the spare stage's clock branches, in windows that the sign-off sample had not drawn. The stage was
fixed and the release run (run 013) made on the fixed layout; runs/012-spare-islands.rst gives the cause
and the fix. Every seed below ran on the fixed layout and passed, with no violation beyond the rules that
stock blocks break too.

Seeds and windows
-----------------

Output of ``checks/drc_windows.py``, run as ``make drc-review`` runs it, on the release run and seeds 1 to 17::

    seed release windows   90 new   90  drc pass  violations 0  stock markers 86869
    seed 1       windows   90 new   55  drc pass  violations 0  stock markers 87421
    seed 2       windows   90 new   31  drc pass  violations 0  stock markers 85355
    seed 3       windows   90 new   17  drc pass  violations 0  stock markers 84714
    seed 4       windows   90 new   20  drc pass  violations 0  stock markers 87304
    seed 5       windows   90 new   15  drc pass  violations 0  stock markers 85639
    seed 6       windows   90 new   10  drc pass  violations 0  stock markers 85196
    seed 7       windows   90 new   10  drc pass  violations 0  stock markers 85918
    seed 8       windows   90 new    9  drc pass  violations 0  stock markers 85488
    seed 9       windows   90 new    4  drc pass  violations 0  stock markers 86825
    seed 10      windows   90 new    8  drc pass  violations 0  stock markers 83633
    seed 11      windows   90 new    4  drc pass  violations 0  stock markers 85430
    seed 12      windows   90 new    4  drc pass  violations 0  stock markers 86881
    seed 13      windows   90 new    6  drc pass  violations 0  stock markers 85378
    seed 14      windows   90 new    7  drc pass  violations 0  stock markers 85822
    seed 15      windows   90 new    5  drc pass  violations 0  stock markers 85921
    seed 16      windows   90 new    8  drc pass  violations 0  stock markers 84174
    seed 17      windows   90 new    4  drc pass  violations 0  stock markers 86764
    union        windows 307 of 450 (68.2%), grid 30 x 15 of 9.72 um
      307 of 450 windows checked (68.2%), below 95%
    FAIL drc_windows 1 problem over 18 runs

Of the windows that no run has checked yet, by the count of standard cells that the 1.2 DEF places in
them (a count made for this record, not a check of the project):

- 104 windows with no cells, 34 with 1 to 49 cells, 5 with 50 to 199, none with more;
- of the 298 windows that hold standard cells, 259 (86.9%) have been checked;
- of the 65 windows that hold spare cells, 61 have been checked.

Seeds 18 to 20 were started and stopped unfinished when the session's time for runs ended; their
folders hold no report and count for nothing.

The draw favours windows full of cells. The windows with no cells lie over the memories and the sensor,
which DRC takes as black boxes, so the deck sees only the wiring and straps that cross them there; a seed
draws three of them. At four to eight new windows a seed and falling, 95% of the die needs on the order of a
hundred more seeds, about 30 hours at four cores.

Open
----

The review has not reached 95% of the windows. It goes on in later sessions with more seeds (``make
drc-review DRC_REVIEW_SEEDS="..."``; a seed whose report exists is not run again), and the README gives
the share that DRC has seen.
