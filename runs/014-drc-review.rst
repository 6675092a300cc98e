DRC review under further seeds
==============================

Run 014 reviews the release 1.2 GDS with sign-off's drc check under further seeds, to see more of the die
than the 90 of 450 windows (10 um, on a 30 x 15 grid of 9.72 um) that one run checks. Each seed ran as
``signoff run signoff/flexen_dba_spare.toml --only drc --seed N -j 4 --out build/drc_review/seed_N``
through ``make drc-review``, on a GDS whose SHA-256 (9de5bdd8...) equals run 013's, and the release run's
own drc folder joins them. ``checks/drc_windows.py`` places every checked window on the grid from its GDS
and joins the runs. A seed takes 13 to 16 minutes at four cores.

The review reached 95% of the die's windows: with the release run, 65 seeds checked 430 of the 450
windows (95.6%), every one of them passing with no violation beyond the rules that stock blocks break
too. The release's own sign-off run stays as it was.

What it found
-------------

Seed 1, on the first 1.2 layout (before commit f85b69a), failed on two V1 corner-spacing faults at the
ends of the spare stage's clock branches, in windows that the sign-off sample had not drawn. The stage was
fixed and the release run (run 013) made on the fixed layout; runs/012-spare-islands.rst gives the cause
and the fix. Every seed below ran on the fixed layout and passed, with no violation beyond the rules that
stock blocks break too.

Seeds and windows
-----------------

Seeds 1 to 40 ran in turn. After them a seed brought one or two unchecked windows on average, since the
draw favours windows dense in cells and by then most of those had been checked, while a window with no
cells is drawn about once in 50 seeds. Seeds 41 to 408 were therefore picked by their draw
(``make drc-review-screen``, signoff/drc_screen.py): each run was started as ``drc-review`` starts it,
its windows were placed once it had written them, and it went on to its result only where at least three
of them (two once fewer than 40 were left) had been checked by no other run; any other run was stopped
seconds after writing its windows, long before it had a result, and its folder removed, so that it
counts for nothing. The screen log
(``build/drc_review/screen.log``) holds every seed started:

- 25 seeds kept and run to their result: 53, 57, 59, 66, 67, 101, 104, 108, 129, 133, 166, 185, 218,
  232, 236, 241, 245, 263, 275, 289, 322, 332, 371, 373 and 402;
- 341 seeds stopped by their draw: 196 held no unchecked window, 117 one and 28 two
  (seed 109 was read twice, once on each side of a restart of the screen);
- seeds 47 and 48, stopped when the screen was restarted before their draw was read.

Once the disk filled and the runs then in progress failed: seeds 108 and 129 (kept) and the runs not yet
read (133 to 139 and 141 to 164). Their folders were removed and they were started again; seed 133 was
then kept and the others stopped by their draw. Each kept run's copy of the final database is removed
when it ends, as nothing reads it again.

Output of ``checks/drc_windows.py``, run as ``make drc-review`` runs it (DRC_REVIEW_SEEDS as committed,
DRC_REVIEW_EXTRA=release=build/drc_review/release)::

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
    seed 18      windows   90 new    6  drc pass  violations 0  stock markers 84284
    seed 19      windows   90 new    1  drc pass  violations 0  stock markers 88531
    seed 20      windows   90 new    4  drc pass  violations 0  stock markers 85567
    seed 21      windows   90 new    4  drc pass  violations 0  stock markers 85254
    seed 22      windows   90 new    3  drc pass  violations 0  stock markers 86710
    seed 23      windows   90 new    2  drc pass  violations 0  stock markers 85296
    seed 24      windows   90 new    4  drc pass  violations 0  stock markers 84664
    seed 25      windows   90 new    4  drc pass  violations 0  stock markers 85570
    seed 26      windows   90 new    6  drc pass  violations 0  stock markers 84709
    seed 27      windows   90 new    3  drc pass  violations 0  stock markers 82680
    seed 28      windows   90 new    0  drc pass  violations 0  stock markers 88109
    seed 29      windows   90 new    1  drc pass  violations 0  stock markers 86124
    seed 30      windows   90 new    1  drc pass  violations 0  stock markers 86182
    seed 31      windows   90 new    3  drc pass  violations 0  stock markers 83534
    seed 32      windows   90 new    1  drc pass  violations 0  stock markers 85301
    seed 33      windows   90 new    1  drc pass  violations 0  stock markers 87098
    seed 34      windows   90 new    3  drc pass  violations 0  stock markers 84772
    seed 35      windows   90 new    1  drc pass  violations 0  stock markers 87047
    seed 36      windows   90 new    1  drc pass  violations 0  stock markers 85859
    seed 37      windows   90 new    0  drc pass  violations 0  stock markers 85676
    seed 38      windows   90 new    1  drc pass  violations 0  stock markers 85688
    seed 39      windows   90 new    0  drc pass  violations 0  stock markers 84103
    seed 40      windows   90 new    3  drc pass  violations 0  stock markers 84817
    seed 53      windows   90 new    3  drc pass  violations 0  stock markers 86359
    seed 57      windows   90 new    4  drc pass  violations 0  stock markers 85555
    seed 59      windows   90 new    3  drc pass  violations 0  stock markers 86327
    seed 66      windows   90 new    3  drc pass  violations 0  stock markers 86924
    seed 67      windows   90 new    3  drc pass  violations 0  stock markers 85498
    seed 101     windows   90 new    3  drc pass  violations 0  stock markers 86152
    seed 104     windows   90 new    4  drc pass  violations 0  stock markers 85098
    seed 108     windows   90 new    4  drc pass  violations 0  stock markers 85509
    seed 129     windows   90 new    3  drc pass  violations 0  stock markers 86286
    seed 133     windows   90 new    3  drc pass  violations 0  stock markers 86446
    seed 166     windows   90 new    3  drc pass  violations 0  stock markers 84532
    seed 185     windows   90 new    3  drc pass  violations 0  stock markers 85573
    seed 218     windows   90 new    4  drc pass  violations 0  stock markers 86004
    seed 232     windows   90 new    3  drc pass  violations 0  stock markers 85025
    seed 236     windows   90 new    3  drc pass  violations 0  stock markers 83312
    seed 241     windows   90 new    3  drc pass  violations 0  stock markers 85594
    seed 245     windows   90 new    2  drc pass  violations 0  stock markers 86123
    seed 263     windows   90 new    2  drc pass  violations 0  stock markers 87267
    seed 275     windows   90 new    2  drc pass  violations 0  stock markers 84155
    seed 289     windows   90 new    2  drc pass  violations 0  stock markers 87409
    seed 322     windows   90 new    2  drc pass  violations 0  stock markers 82510
    seed 332     windows   90 new    2  drc pass  violations 0  stock markers 85202
    seed 371     windows   90 new    2  drc pass  violations 0  stock markers 86061
    seed 373     windows   90 new    2  drc pass  violations 0  stock markers 85239
    seed 402     windows   90 new    2  drc pass  violations 0  stock markers 82162
    union        windows 430 of 450 (95.6%), grid 30 x 15 of 9.72 um
    PASS drc_windows 430 of 450 windows (95.6%) over 66 runs

Of the 20 windows that no run has checked, by the count of standard cells (fill, tap and decap cells
left out) that the 1.2 DEF places in them, by each cell's origin (a count made for this record, not a
check of the project):

- 17 hold no standard cell, so that the deck would see only wires, vias, straps and pins there (the
  memories and the sensor are black boxes to it);
- 3 hold one cell each, at columns 0, 23 and 28 of the bottom row;
- of the 311 windows that hold standard cells, 308 have been checked, and all 65 windows that hold
  spare cells.

Open
----

Nothing of the review: 95.6% of the windows have been checked on the 1.2 GDS. The remaining 20 are
listed in ``build/drc_review/unchecked.txt`` by ``make drc-review``.
