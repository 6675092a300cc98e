The 4-bank derivative laid out on the map-bound RTL and signed off
==================================================================

Run 037 lays out ``flexen_dba_b4`` from the corrected RTL with eco/map_bound/spec.patch (run 034), in its
fixed outline with its own flow, and signs it off. All stages ran at eight threads.

First layout: crossings
-----------------------

Synthesis at the longest search effort (5,789.1 um2, 61.9%) folded the core reset synchronizer's scan bypass
into the next-state logic of the banks' ``init_running`` registers: in the final netlist the raw ``rst_n``
reached an AO221 of three of them through buffers, beside the kept reset net, and the case analysis of
``scan_mode`` no longer cut it. Sign-off's crossings check failed::

    FAIL  crossings    6 of 7 items passed
        fail reset/rst_n: rst_n to u_dba.g_bank[0].u_bank.init_running: stage 1 of 2 (u_dba.g_bank[0].u_bank.init_running)
        must feed one flip-flop of its own clock and nothing else, ...

The other checks of that run passed up to ``sdc``, ``electrical`` among them (the ECO stage's slew repair),
and the run was stopped. The derivative's synthesis script now keeps the reset synchronizer instances in
their own form (tools/synth_top.tcl). The 8-bank levels, synthesized at the block's effort, passed crossings
(runs 035 and 036). Synthesis then gave 39,317 cells and 5,808.9 um2, 61.9% of the outline, and every
``init_running`` register reads the kept reset net.

Second layout
-------------

.. list-table:: Stages, eight threads
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis at 909 ps, longest search
     - 39,317 cells, 5,808.9 um2, 9,602 registers; the layout estimate meets the clock by 4 ps
     -
   * - floorplan
     - 275.4 x 137.7 um, 61.9% at the floorplan (target 62%)
     - 2 s
   * - routing
     - no router violation; +12.4 ps setup and +8.1 ps hold on the route stage's estimate
     - 738 s
   * - ECO (clock trim, slew repair, tie merge, spare reach)
     - 77 cells added, worst hold 11.3 ps after the slew repair, no tie cell to merge, worst spare reach
       23.4 um with no cell moved
     - 285 s

The route stage leaves no marker, so signoff/pending no longer lists the derivative's end-of-line row, and the
routed check's bad cases build their own rows (``make b4-check-route``).

Sign-off
--------

Whole sign-off with ``--record``, the own checks (``make b4-checks``) and the simulations::

    figures: setup_slack_ns=0.028568 hold_slack_ns=0.011196 power_mw=227.50 ir_drop_pct=1.7876
      synth_cells=39283 placed_cells=45919 clock_skew_ns=0.02667 lines_percent=99.42 branches_percent=98.85
      mutants_percent=86.67 control_mutants_percent=90.0 bench_map_cycles=3397 bench_flood_map_cycles=4835
      bench_half_banks_map_cycles=6803
    PASS  electrical   13 of 13 items passed
    PASS  crossings    7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS flexen_dba_b4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS slvt_share 0.2% SLVT (105 of 45919 cells; LVT 17.2%, RVT 82.6%), limit 32%
    PASS clock_skew worst skew 26.72 ps over 3 clocks, slow corner, extracted (SS.spef) parasitics, limit 30 ps
    PASS sensor_ir 0.37% worst at u_dba.u_sensor of 0.63 V: VDD 1.28 mV (0.20%), VSS 2.35 mV (0.37%), limit 2.5%
    PASS rail_ir VDD 1.7876% ..., limit 2.50%; VSS 1.7689% ..., limit 2.50%
    PASS scan_shift 16 chains, longest 656 flops, 11529 bits compared
    CHECK PASSED: 21 items (floorplan check at the final stage, 61.9%)
    PASS spare_cells 44 islands, 616 cells, worst reach 23.40 um (cell hold5776)
    PASS reset_x no unknown control output after reset
    PASS sensor_resets, start values 0, 1 and 2, on the final and the synthesized netlist

The first whole sign-off of this RTL, on the earlier bench, caught 25 of 30 mutants: the side lane of bank 3
never taken survived, since only banks 0 and 1 were flooded. The flood run now also floods bank 3 (run 034's
bench as committed), and the mutant is caught. Survivors left: the estimate stack's read select loaded
without a read, bank 0's result queue without its reset, an inverted clock of one queue gate, and a profile
write taken as a read at the map builder's access.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 032 (corrected RTL)
     - Run 037
   * - verdict
     - SIGNOFF FAIL, electrical (2 hold-buffer outputs over the slew limit)
     - SIGNOFF PASS, 28 checks
   * - setup / hold slack at SS / FF
     - +29.7 / +10.7 ps
     - +28.6 / +11.2 ps
   * - cells synthesized / placed
     - 40,081 / 48,446
     - 39,317 / 45,919
   * - power at the workload, SS
     - 227.7 mW
     - 227.5 mW
   * - static IR drop, VDD / VSS
     - 1.79% / 1.77%
     - 1.79% / 1.77%
   * - flood map, cycles
     - 5,724 (two-report rule)
     - 4,835 (four-report rule)
   * - spare reach
     - 26.4 um
     - 23.4 um

Not checked here: DRC beyond sign-off's 90 windows; the derivative's views, integration notes and release
run (release 1.5 part 2).
