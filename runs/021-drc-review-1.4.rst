DRC review of release 1.4 under further seeds
=============================================

Run 021 reviews the release 1.4 GDS, the 1.2 GHz grade ``flexen_dba_1g2``, with sign-off's drc check
under further seeds, as run 014 did for release 1.2. The release run checked 90 of the die's 450 windows
(10 um, on a 30 x 15 grid of 9.72 um). The review reached 349 windows (77.6%), short of the 95% it aimed
at, and every one of them passes with no violation beyond the rules that stock blocks break too. The
release's own sign-off run stays as it was.

The GDS
-------

``make check-release-1.4 THREADS=8`` ran no layout stage. It merged the GDS from the final DEF again,
because the merge script's file time had moved past the GDS's, and wrote the same bytes::

    build/flexen_dba_1g2/final/flexen_dba_1g2.gds: OK
    build/flexen_dba_1g2/final/flexen_dba_1g2.v: OK

The GDS's SHA-256 is ``bc816f1b6391dc0374ede1b526508ffe76d43abbc0f653ea743faaa89469822b``, the entry of
signoff/release-1.4.sha256. The drc folder of the release run (``signoff run signoff/flexen_dba_1g2.toml
--release``, run 019) names the same digest for its GDS input, so it joins the review as
``build/drc_review_1.4/release``, a hard-linked copy that ``make drc-review-1.4`` makes. checks/drc_windows.py
holds every run to that one GDS and to the file as it stands.

Two seed folders of an earlier attempt in ``build/drc_review_1.4`` (seeds 1 and 2) held no report, and
66 and 67 of their 90 windows had a result. They were removed, and both seeds ran again.

Seeds
-----

Each seed ran as ``signoff run signoff/flexen_dba_1g2.toml --only drc --seed N -j 4 --out
build/drc_review_1.4/seed_N``, started by ``nice -n 15 make drc-review-1.4-screen``, which runs
signoff/drc_screen.py from seed 1 with at most two drc runs at a time (``--decks 1 --screens 1``) and the
stop file ``build/drc_review_1.4/stop``. A seed was kept where its draw held at least three windows that
no other run had checked or was checking, and stopped seconds after its draw otherwise, its folder
removed. Each kept run's copy of the final database was removed when it ended. The screen log
(``build/drc_review_1.4/screen.log``) holds every seed started, 1 to 46:

- 25 seeds kept and run to their result: 1 to 11, 13 to 16, 18, 20, 21, 24 to 26, 30, 31, 34 and 37;
- 21 seeds stopped by their draw: 7 held no unchecked window (28, 33, 36, 39, 41, 43, 44), 5 one (12, 17,
  29, 32, 35) and 9 two (19, 22, 23, 27, 38, 40, 42, 45, 46).

A draw took about two minutes and a kept seed 11 to 14 minutes in all. Seeds 24 and 25 took 55
minutes, because the review's processes were suspended from 16:24 to 17:07 UTC while run 028 timed CI
alone, and went on at the usual pace after that. From seed 26 on, 5 of 21 draws were kept. The screen was
halted through its stop file at 18:06 UTC, after seed 46, to end the review within the session, and no
seed was started after that.

Results
-------

Output of ``checks/drc_windows.py``, run as ``make drc-review-1.4`` runs it (DRC_REVIEW_1G2_SEEDS as
committed, with the release run's folder)::

    seed release windows   90 new   90  drc pass  violations 0  stock markers 119604
    seed 1       windows   90 new   58  drc pass  violations 0  stock markers 122785
    seed 2       windows   90 new   31  drc pass  violations 0  stock markers 122031
    seed 3       windows   90 new   20  drc pass  violations 0  stock markers 122595
    seed 4       windows   90 new   19  drc pass  violations 0  stock markers 122870
    seed 5       windows   90 new   14  drc pass  violations 0  stock markers 121503
    seed 6       windows   90 new    7  drc pass  violations 0  stock markers 121630
    seed 7       windows   90 new   10  drc pass  violations 0  stock markers 119947
    seed 8       windows   90 new   13  drc pass  violations 0  stock markers 118944
    seed 9       windows   90 new    4  drc pass  violations 0  stock markers 121463
    seed 10      windows   90 new   10  drc pass  violations 0  stock markers 120424
    seed 11      windows   90 new    3  drc pass  violations 0  stock markers 121321
    seed 13      windows   90 new    5  drc pass  violations 0  stock markers 120020
    seed 14      windows   90 new    5  drc pass  violations 0  stock markers 120898
    seed 15      windows   90 new    5  drc pass  violations 0  stock markers 122348
    seed 16      windows   90 new    7  drc pass  violations 0  stock markers 118280
    seed 18      windows   90 new    7  drc pass  violations 0  stock markers 118711
    seed 20      windows   90 new    5  drc pass  violations 0  stock markers 121099
    seed 21      windows   90 new    5  drc pass  violations 0  stock markers 120132
    seed 24      windows   90 new    5  drc pass  violations 0  stock markers 118345
    seed 25      windows   90 new    4  drc pass  violations 0  stock markers 120971
    seed 26      windows   90 new    5  drc pass  violations 0  stock markers 117123
    seed 30      windows   90 new    6  drc pass  violations 0  stock markers 121022
    seed 31      windows   90 new    4  drc pass  violations 0  stock markers 119000
    seed 34      windows   90 new    4  drc pass  violations 0  stock markers 120144
    seed 37      windows   90 new    3  drc pass  violations 0  stock markers 118406
    union        windows 349 of 450 (77.6%), grid 30 x 15 of 9.72 um
      349 of 450 windows checked (77.6%), below 95%
    FAIL drc_windows 1 problem over 26 runs

The check fails on the share alone, as it must below 95%. No run found a violation, so no window fails.
``make drc-review-1.4-bad`` fails the check on the release run alone ("90 of 450 windows checked (20.0%),
below 95%") and on a folder without a report, as it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Run 021
   * - Runs
     - 1
     - 26 (the release run and 25 seeds)
   * - Windows checked
     - 90 (20.0%)
     - 349 (77.6%)
   * - Windows that hold standard cells, checked
     - 86 of 299
     - 281 of 299
   * - Windows that hold spare cells, checked
     - 16 of 51
     - 50 of 51
   * - Violations
     - 0
     - 0
   * - Markers in the rules that stock blocks break too, per run
     - 119,604
     - 117,123 to 122,870

Still unchecked
---------------

No run checked 101 windows, listed in ``build/drc_review_1.4/unchecked.txt`` by ``make drc-review-1.4``.
By the count of standard cells (fill, tap and decap cells left out) that the grade's final DEF places in
them, by each cell's origin (a count made for this record, not a check of the project):

- 83 hold no standard cell, so the deck would see only wires, vias, straps and pins there (the memories
  and the sensor are black boxes to it). The grade has 151 such windows against 139 in 1.2, and the draw
  reaches one of them about once in 50 seeds, which is why the last seeds brought so few;
- 18 hold cells, most of them few: (column, row) (0, 4) 53 cells, (20, 1) 25, (7, 5) 17, (10, 0) 15,
  (12, 0) 15, (1, 0) 12, (1, 13) 11, (28, 9) 11, (17, 12) 10, (17, 11) 9, (20, 12) 5, (28, 4) 5, (2, 14)
  2, (14, 14) 2, and one each in (3, 13), (26, 14), (27, 14) and (28, 2);
- window (20, 1) is the one that holds spare cells.

Open
----

The grade's DRC review stands at 349 of 450 windows (77.6%), against the 95% aimed at and the 95.6%
reached on release 1.2 with 65 seeds. Reaching 428 windows needs 79 more, most of them among the 83
windows without cells, and only 5 of the last 21 draws were kept. The review can go on with ``make
drc-review-1.4-screen``, which starts no seed that it kept or stopped before; the seeds it keeps then go
into DRC_REVIEW_1G2_SEEDS.
