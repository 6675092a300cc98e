The 1.2 GHz grade signed off with the map-bound mends
=====================================================

Run 040 signs off ``flexen_dba_1g2`` with eco/map_mends/spec.patch (run 038). As at the 1.1 GHz level
(run 039), synthesis gives the netlist of run 036 byte for byte, so the layout, views and picture are those
of run 036; the bench at 833 ps, gate-level runs and mutants are new.

Sign-off
--------

Whole sign-off with ``--record``, after the reset run and the directed runs on the final and the synthesized
netlists, then the own checks (``make grade-checks``)::

    figures: bench_map_cycles=3044 bench_report_stall_cycles=0 bench_flood_map_cycles=4984
      bench_half_banks_map_cycles=5856 synth_cells=55593 cell_area_um2=9927.2 power_mw=251.27
      period_ns=0.833 setup_slack_ns=0.020598 hold_slack_ns=0.009775
    PASS  frozen       5 of 5 items passed, 286 s
    PASS  bench        17 of 17 items passed, 936 s
    PASS  gatesim      24 of 24 items passed, 1624 s
    PASS  mutants      2 of 2 items passed, 1724 s
        note: survivors 7, 22, 30 and 31 (all) and 100 (control), as at the 1.1 GHz level (run 039)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flexen_dba_1g2: 30 passed; not applicable: antenna, levels, faults, record
    PASS slvt_share 0.3% SLVT (181 of 65571 cells; LVT 21.0%, RVT 78.7%), limit 32%
    PASS clock_skew worst skew 23.93 ps over 3 clocks, fast corner, extracted (FF.spef) parasitics, limit 30 ps
    PASS sensor_ir 0.37% worst at u_sensor of 0.63 V: VDD 1.67 mV (0.26%), VSS 2.31 mV (0.37%), limit 2.5%
    PASS rail_ir VDD 1.9659% ..., limit 2.28%; VSS 1.7778% ..., limit 1.92%
    PASS scan_shift 16 chains, longest 906 flops, 16041 bits compared
    PASS lef_pins 292 signal pins and the outline (291.6 BY 145.8) equal to views/sensor_ready/flexen_dba.lef
    PASS route_clean violations 0, setup 11.37 ps, hold 6.54 ps
    CHECK PASSED: 21 items (floorplan check at the final stage)
    PASS spare_cells 44 islands, 616 cells, worst reach 29.92 um (cell hold10503)
    PASS reset_x no unknown control output after reset

The mutants are 26 of 30 and 19 of 20 (86.7% and 95.0%, run 036: 83.3% and 95.0%), and the grade's row in
signoff/pending is gone. Every other figure is that of run 036, from the same layout; the frozen table holds
it to the 1.1 GHz level's final database of run 035 (ports, pins, pin order, outline, M9).

Not checked here: DRC beyond sign-off's 90 windows.
