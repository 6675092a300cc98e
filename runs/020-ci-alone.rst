CI timed alone
==============

Run 020 times the test command alone on the machine. In a fresh clone of commit edf3e42 (release 1.4 with
the derivative's locked limits added), with no lock beside it and an empty HOME, ``.ci/run`` ran
``make -j3 ci THREADS=8`` and exited 0 after 1,997 s (33 minutes, 13:30 to 14:03). No other build,
simulation, layout or sign-off ran on the machine meanwhile. Beside it a few file copies of the
derivative's sources (``make b4-src``, under a second) ran once.

This is the CI of release 1.4: the bench with coverage and mutants, the block's flow through detailed
routing with its proof and early sign-off, the 1.1 to 1.3 ECO stages with their benches, proofs and frozen
tables, and the grade's bench, flow through detailed routing, proofs and frozen table against 1.3. The
grade's layout stages ran beside the block's, as ``-j3`` allows:

.. list-table:: Layout stages in the log, seconds
   :header-rows: 1

   * - Stage
     - Block
     - Grade
   * - floorplan
     - 2
     - 36
   * - place
     - 11
     - 11
   * - cts
     - 52
     - 56
   * - route
     - 456
     - 724

Lines from the log::

    PASS  bench        17 of 17 items passed, 123 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_map_cycles=3028 bench_report_stall_cycles=0 bench_flood_map_cycles=3993 die_area_um2=42515 core_area_um2=41637 cell_area_um2=9742.8
    SIGNOFF PARTIAL flexen_dba_1g2 (not signed off): 5 passed; not applicable: lock; ...

Run 019 gave 3,039 s for the same CI beside the clean-clone ``make signoff``, and run 017 1,795 s alone
before the grade's steps. The grade's steps thus add about 200 s alone, and CI stays within the 60 minutes
that review case G3 allows.
