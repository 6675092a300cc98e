Release 1.2
===========

Run 013 is the release run of release 1.2. In a fresh clone of commit f85b69a, beside the locked limits,
with ``build/`` linked to an empty folder, ``make signoff THREADS=8`` rebuilt release 1.0 from synthesis to
GDS and its views, signed it off and ran its own checks, showed its GDS and netlist equal to those of the
1.0 release run, built release 1.1 on it, signed it off, ran its own checks and showed its GDS and netlist
equal to those of the 1.1 release run, then built the 1.2 spare stage on the rebuilt 1.1 final database,
its final database, GDS, views and spare list, signed it off and ran the own checks on its final database.
``signoff run signoff/flexen_dba_spare.toml --release`` then ran every check of 1.2 again with the release
bars. All ended in SIGNOFF PASS, and ``make signoff`` exited 0 after 89 minutes.

1.0 and 1.1 rebuilt
-------------------

::

    SIGNOFF PASS flexen_dba: 30 passed; not applicable: frozen, antenna, levels, faults
    sha256sum -c signoff/release-1.0.sha256
    build/flexen_dba/final/flexen_dba.gds: OK
    build/flexen_dba/final/flexen_dba.v: OK
    SIGNOFF PASS flexen_dba_nsr: 31 passed; not applicable: antenna, levels, faults
    sha256sum -c signoff/release-1.1.sha256
    build/flexen_dba_nsr/final/flexen_dba.gds: OK
    build/flexen_dba_nsr/final/flexen_dba.v: OK

The own checks of both pass as in run 011. The skew check now reads each release's extracted parasitics
from its own sign-off run: 21.03 ps on ``clk`` for both, where sign-off reads 21.05 ps, and 1.1 within
1 ps of 1.0 on every clock.

Release 1.2
-----------

The spare stage repeated the development run's layout (run 012, after the via keep-outs): its GDS and
netlist have the SHA-256 of the build on which the DRC review runs (run 014)::

    Spare plan: 44 islands on a 23.0 um lattice, worst reach 23.8 um before placement
    Spare plan: 44 islands, 616 spare cells, 88 tie nets
    Spare plan: 2733 fillers gave way to spares
    Spare plan: worst reach 29.1 um as placed, limit 30.0 um
    Spare route: 150 nets to route, 64590 held
    Spare route: 62 via keep-outs on the branches' flop pins
    Spare: 44 islands, 616 cells, 88 tie nets, 49 clock leaf nets, 137 nets routed again
    Spare check: 0 wiring faults

The sign-off run inside ``make signoff``::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      4 of 4 items passed     (abstract equal; 0 entries of the three models differ)
    PASS  equiv        6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  frozen       17 of 17 items passed
            note: clock_tree: frozen.except allows 88 changes
            note: logic: frozen.except allows 88 changes
    PASS  lvs          7 of 7 items passed
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed     (90 of the die's 450 windows)
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS flexen_dba_spare: 31 passed; not applicable: antenna, levels, faults

Frozen against the 1.1 final database: 0 changes in ports, pins, pin order, outline, placement, clock tree
and logic beyond the 88 spare flops that the exception names, and 0 in each of the layers M4, M5, M6, M7
and V3 to V7. Goals: 616 cells added (written count 616), 0 removed, 0 resized, 0 moved, 137 nets routed
again (at most 137).

Slack against release 1.1 (run 011), in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.1
     - Setup, 1.2
     - Hold, 1.1
     - Hold, 1.2
   * - func SS
     - +20.527
     - +20.528
     - +24.491
     - +24.491
   * - func TT
     - +169.401
     - +168.373
     - +14.398
     - +14.398
   * - func FF
     - +244.100
     - +243.403
     - +6.714
     - +6.714
   * - shift SS
     - +1599.532
     - +1599.475
     - +24.491
     - +24.491
   * - shift TT
     - +1719.683
     - +1719.646
     - +14.398
     - +14.398
   * - shift FF
     - +1787.851
     - +1787.824
     - +6.714
     - +6.714

The largest change is 1.03 ps of setup at TT, inside the plan's 2 ps. The other figures of run 012's
before-and-after table are unchanged but for the last digit: clock skew 21.049 ps, power 229.53 mW at SS
with 4.594 mW of leakage, IR drop 2.2975% on VDD and 1.9744% on VSS, 0.44% at the sensor's pins, SLVT
3.4% of 62,287 cells, 9,539.2 um2 of cells, 574,982 um of wire and 652,662 vias.

The own checks on the 1.2 final database (``make spare-checks``)::

    PASS scan_chains 16 chains, 13342 flops, longest 925, ..., 88 spare flops off the chains
    PASS scan_shift 16 chains, longest 925 flops, 16386 bits compared
    check-scan-spare-bad: the scan check fails on the spare flop whose QN drives a gate
    PASS spare_cells 44 islands, 616 cells, worst reach 29.07 um (cell _071181_), island spread 3.92 um, at island 18; 137 of 137 spare nets routed
    check-spares-bad: the spare check fails on both bad lists
    PASS slvt_share 3.4% SLVT (2124 of 62287 cells; LVT 9.0%, RVT 87.6%), limit 32%
    PASS clock_skew worst skew 21.03 ps ... slow corner ... each within 1 ps of the baseline
    PASS clock_skew worst skew 17.07 ps ... typical corner ... each within 1 ps of the baseline
    PASS clock_skew worst skew 19.93 ps ... fast corner ... each within 1 ps of the baseline
    PASS sensor_ir 0.44% worst at u_sensor of 0.63 V: VDD 2.34 mV (0.37%), VSS 2.76 mV (0.44%), limit 2.5%
    PASS route_clean violations 0, setup 11.34 ps, hold 6.93 ps
    CHECK PASSED: 20 items   (floorplan and pin order, ring and keep-out, with the spare list)
    FAIL scan_chains ... 88 scan flops left out   (the same check without the spare list, as required)

The four-state reset simulation of the 1.2 netlist passed as well.

Release bars
------------

``signoff run signoff/flexen_dba_spare.toml --release --out build/signoff_release/flexen_dba_spare`` in
the same clone, after ``make signoff``, took 27 minutes::

    PASS  lock, rebuilt, size, structure, design, grid, equiv, frozen, bench, coverage, placement,
          parasitics, electrical, slack, corners, crossings, lvs, rtl, macros, exceptions, clocks,
          constrained, sdc, drc, gatesim, routing, power, mutants, ir, goals, record
    SIGNOFF PASS flexen_dba_spare: 31 passed; not applicable: antenna, levels, faults

Its report.json has ``release: true`` and an empty ``not_run`` list, so nothing was left out or open.

Views
-----

Built by ``make spare-views`` into ``build/flexen_dba_spare/views/``. SHA-256 of this run's files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``flexen_dba.gds``
     - ``9de5bdd8b4038c0df6cacadfe1b2de554d988ada4eeb873ca6a5798d0264894a``
   * - ``flexen_dba.v``
     - ``ff6d5c912fdbb7a020e3ef97052e8b49a1a3f06c99b82b15188f5e6ea45d3d7d``
   * - ``flexen_dba.lef`` (committed under views/spare/)
     - ``89e44d8d4a4503b10f18d9172aa16ae2277e82801e57440f986d98ea64bf8352``
   * - ``flexen_dba_ss.lib`` (committed)
     - ``f21c3c83eb2526f44e1cd6099512ce104cdaf1d142983f863ace584d5c94d71f``
   * - ``flexen_dba_tt.lib`` (committed)
     - ``a2e1a6ac7703d2023593300e64103ed503bb5f3112742f982ffc8ee803ab150e``
   * - ``flexen_dba_ff.lib`` (committed)
     - ``30fcb1dabfea9a90fc88bbea8c32f79aa90dd9098601cbd33ceabe4275d6eca4``
   * - ``spare_cells.csv`` (committed)
     - ``9015c1d2b545384c73ba7f820bb18224eea516d3d36186bbdc3af64c7fe1a0e1``

The GDS and netlist SHA-256 are also in signoff/release-1.2.sha256, for ``make check-release-1.2``.
The README picture (``make spare-picture``) was drawn from the same layout.

CI
--

``.ci/run`` with an empty HOME, on a fresh clone of a802a2c (this commit with the CI fix below and the
release record), passed in 35 minutes (2,093 s), while the release-bar run above and one DRC review
seed ran beside it on the same cores::

    bench from random starts: 0 of 60 runs failed, 1 listed as misses, seeds 1 2 3 4 5
    bench from random starts: 41 of 60 runs failed, 0 listed as misses, seeds 1 2 3 4 5   (1.0 drive, as required)
    PASS route_clean violations 0, setup 10.37 ps, hold 8.02 ps      (1.0 routed stage)
    Verdict: EQUIVALENT (exit 0) ...                                  (1.0, 1.1 and 1.2 netlists)
    PASS route_clean violations 0, setup 11.34 ps, hold 6.93 ps      (1.2 spare stage)
    SIGNOFF PARTIAL flexen_dba_spare: 6 passed   (lock, design, bench, placement, frozen, goals)
    exit 0 after 2093 s

A first CI run on a25e4ce failed at its last step after 25 minutes: the 1.2 goals were checked with
``--only lock,frozen,goals``, and the locked goals on bench and die-area figures had nothing to read.
The step now also runs the design, bench and placement checks (d9583b2), which took 2.4 minutes by
themselves. That first run, with only one DRC seed beside it, reached its last step after 25 minutes,
so CI should take about 27 minutes on its own; the 35 minutes above were measured under load, and reach
the limit that CI may take. CI was not timed alone.

Not checked here
----------------

DRC in the release run covered sign-off's 90 windows; run 014 covers more. The integration rule for S8
(doc/design_review.rst) was not run in the bench. No metal-only fix has been made on the spares.
