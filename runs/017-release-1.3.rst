Release 1.3
===========

Run 017 is the release run of release 1.3. In a fresh clone of commit aa5cb1b, beside the locked limits,
with ``build/`` linked to an empty folder, ``make signoff THREADS=8`` rebuilt release 1.0 from synthesis to
GDS and its views, signed it off and ran its own checks, showed its GDS and netlist equal to those of the
1.0 release run, then built, signed off and checked releases 1.1 and 1.2 the same way, each equal to its
release run, then built the patched sources and reference synthesis of 1.3, the metal-only stage on the
rebuilt 1.2 final database, its final database, GDS, views and spare list, ran the four-state reset
simulation of its netlist, signed it off and ran the own checks on its final database.
``signoff run signoff/flexen_dba_sensor_ready.toml --release`` then ran every check of 1.3 again with the
release bars. All ended in SIGNOFF PASS, and ``make signoff`` exited 0 after 92 minutes (00:15 to 01:46).

A first clean clone, of e26ec52, signed off 1.0 to 1.2 the same way (SIGNOFF PASS for each, each equal to
its release record) and then stopped at 1.3: its sign-off configuration reads the patched sources and the
reference synthesis, which ``make signoff`` had not built in a clean tree (they existed in the development
checkout of run 016). aa5cb1b makes ``sensor-ready-signoff`` build them first; nothing else changed. That
first clone lay where the locked limits were not beside it, so its lock checks said "not applicable"; the
clone of run 017 lay beside them.

Releases 1.0 to 1.2 rebuilt
---------------------------

::

    SIGNOFF PASS flexen_dba: 30 passed; not applicable: frozen, antenna, levels, faults
    sha256sum -c signoff/release-1.0.sha256     flexen_dba.gds: OK   flexen_dba.v: OK
    SIGNOFF PASS flexen_dba_nsr: 31 passed; not applicable: antenna, levels, faults
    sha256sum -c signoff/release-1.1.sha256     flexen_dba.gds: OK   flexen_dba.v: OK
    SIGNOFF PASS flexen_dba_spare: 31 passed; not applicable: antenna, levels, faults
    sha256sum -c signoff/release-1.2.sha256     flexen_dba.gds: OK   flexen_dba.v: OK

Each ran its own checks as in run 013, all passing.

Release 1.3
-----------

The stage repeated run 016's layout: its GDS and netlist have the SHA-256 of the development build on
which the DRC review ran (signoff/release-1.3.sha256, ``make check-release-1.3``)::

    e83c26338f96a81be8ead3c0cb0f14a4ffcbe8725c99d19401fa1805575c8985  build/flexen_dba_sensor_ready/final/flexen_dba.gds
    019f7e9c6565f2946f062b45867264a060d8dd55ab4d869dbe5ca5d8de72c43e  build/flexen_dba_sensor_ready/final/flexen_dba.v

The sign-off run inside ``make signoff``::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  size, design, structure, grid, placement
    PASS  bench        17 of 17 items passed
    PASS  parasitics, electrical, corners
    PASS  slack        45 of 45 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       11 of 11 items passed
    PASS  coverage, macros, lvs, rtl, clocks, constrained, exceptions, sdc, routing, power, gatesim
    PASS  drc          3 of 3 items passed     (90 of the die's 450 windows)
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        10 of 10 items passed
    PASS  record       18 of 18 items passed   (the figures of run 016)
    SIGNOFF PASS flexen_dba_sensor_ready: 31 passed; not applicable: antenna, levels, faults

Its own checks, with the four-state reset simulation of the final netlist before them (log in
build/flexen_dba_sensor_ready/reset_sim/flexen_dba)::

    PASS reset_x no unknown control output after reset
    PASS scan_shift 16 chains, longest 925 flops, 16385 bits compared
    FAIL scan_chains 1 faults: synchronizer first stage spare_17_dff_1 is on no chain with SE not tied low
         (the bad input, as it must)
    PASS spare_cells 44 islands, 616 cells, worst reach 29.07 um ...; 137 of 137 spare nets routed; 5 in use
    FAIL spare_cells 3 faults: spare_17_dff_1 is in the database but on neither the spare list nor the used
         list; ... (the bad input, as it must)
    PASS slvt_share 3.4% SLVT (2124 of 62287 cells; LVT 9.0%, RVT 87.6%), limit 32%
    PASS clock_skew worst skew 21.15 ps ... slow corner ... each within 1 ps of the baseline (1.2: 21.03)
    PASS clock_skew worst skew 18.01 ps ... typical corner ... each within 1 ps of the baseline (1.2: 17.07)
    PASS clock_skew worst skew 20.73 ps ... fast corner ... each within 1 ps of the baseline (1.2: 19.93)
    PASS sensor_ir 0.44% worst at u_sensor of 0.63 V: VDD 2.34 mV (0.37%), VSS 2.76 mV (0.44%), limit 2.5%
    PASS route_clean violations 0, setup 13.12 ps, hold 6.93 ps
    CHECK PASSED: 20 items (floorplan and pin order, ring and keep-out, scan chains with 1 synchronizer
         first stage off the chains, scan enable)
    FAIL scan_chains ... 86 scan flops left out (without the spare list, as it must)
    FAIL synchronizers_unscanned 1 synchronizer first stages are scan flops (the bad input, as it must)

The skew baselines are 1.2's tables, read the same way from 1.2's sign-off parasitics in the same run.
The typical corner's skew rose by 0.94 ps, within the check's 1 ps; run 016 gives the cause (the fix's
wires beside the level-1 tree net ``clknet_1_0_0_clk``).

Release bars
------------

``signoff run signoff/flexen_dba_sensor_ready.toml --release`` in the same clone, with its own ``--out``,
after ``make signoff``, took 17 minutes::

    PASS  lock, rebuilt, size, design, structure, grid, placement, bench, parasitics, electrical, slack,
          crossings, corners, equiv, frozen, coverage, macros, lvs, rtl, clocks, constrained, exceptions,
          sdc, routing, power, gatesim, drc, mutants, ir, goals, record
    SIGNOFF PASS flexen_dba_sensor_ready: 31 passed; not applicable: antenna, levels, faults

Its report has the release flag set and no check left out (``not_run`` empty), with the figures of run 016:
setup slack 20.531 ps, hold slack 6.714 ps, 229.53 mW, 58,526 timed endpoints, 16 exceptions.

CI
--

``.ci/run`` with an empty HOME, alone on the machine, on fresh clones:

.. list-table::
   :header-rows: 1

   * - Clone
     - Steps
     - Time
   * - 52f0c94 (before the 1.3 steps)
     - ``make -j3 ci`` as of release 1.2
     - 1,373 s (22.9 min), exit 0
   * - 6acdd37 (after them; the CI of release 1.3)
     - the same, and ``ci-sensor-ready`` and ``ci-sensor-ready-layout``
     - 1,795 s (29.9 min), exit 0

The first was timed on 2026-12-24 on a machine of the same kind that was replaced since, so only its
figure and exit status are kept. The second ran at 02:26 to 02:56 on 2026-12-25, after the release run
had ended. In it, the 1.3 bench passed, the 1.3 bench failed its ``resets`` run on the 1.2 RTL as it must,
the random-start runs of seeds 1 to 5 passed on 1.3 and failed on the 1.2 RTL as they must, the reference
netlist proved equivalent to the patched RTL, the stage's routed check passed, and sign-off's lock,
design, bench, placement, frozen, goals and equiv checks passed on the 1.3 database (lock not applicable,
since a CI clone has no locked limits beside it; ``signoff run`` compares them where they lie).

