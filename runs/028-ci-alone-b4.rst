CI with the derivative, timed alone
===================================

Run 028 times the test command with the 4-bank derivative's steps. In a fresh clone of commit 7d8d103, with
no lock beside it and an empty HOME, ``.ci/run`` ran ``make -j3 ci THREADS=8`` and exited 0 after 2,430 s
(41 minutes, 16:24 to 17:05). The DRC review of run 021, the only other work on the machine, was suspended
(its processes stopped with SIGSTOP and resumed after the run), so nothing else ran meanwhile.

The derivative adds its bench at four banks with coverage and mutants, random starts from five seeds, the
proof of its reference netlist, its synthesis and flow through detailed routing, the early sign-off of the
placed design, the floorplan and scan check, router cleanliness under its pending key and the proof of the
routed netlist. Its synthesis and layout ran beside the block's and the grade's, as ``-j3`` allows:

.. list-table:: Layout stages of the derivative in the log, seconds
   :header-rows: 1

   * - Stage
     - Seconds
   * - floorplan
     - 1
   * - place
     - 9
   * - cts
     - 41
   * - route
     - 211

Lines from the log::

    PASS  mutants      2 of 2 items passed, 412 s
    SIGNOFF PARTIAL flexen_dba_b4 (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...
    SIGNOFF PARTIAL flexen_dba_b4 (not signed off): 4 passed; not applicable: lock; not run: design, bench, ...
    CHECK PASSED: 20 items
    PASS route_clean violations 4, setup 5.59 ps, hold 7.89 ps

Both of the derivative's proofs, of the reference and of the routed netlist, ended with the equivalence
checker's exit code for a pass.

The route stage in CI gave the development build's figures (four listed markers, +5.59 ps and +7.89 ps).
Against run 020's 1,997 s, the derivative adds 433 s, and CI stays within 60 minutes, so the frozen
releases' layout re-runs and the grade's frozen table against 1.3 stay in CI (review case D2).
