The 1.1 GHz block signed off with the map-bound mends
=====================================================

Run 039 signs off ``flexen_dba_1g1`` with eco/map_mends/spec.patch (run 038). Synthesis of the mended
sources gives the netlist of run 035 byte for byte (the mend touches only the side lane, which eight banks do
not have), so every layout stage kept its input checksum and the layout, views and picture are those of run
035. The bench, gate-level runs and mutants are new.

Sign-off
--------

Whole sign-off with ``--record``, after the reset run and the directed runs on the final and the synthesized
netlists, then the own checks (``make 1g1-signoff``)::

    figures: bench_map_cycles=3044 bench_report_stall_cycles=0 bench_flood_map_cycles=4984
      bench_half_banks_map_cycles=5856 synth_cells=54674 cell_area_um2=9771.6 power_mw=229.33
      setup_slack_ns=0.022691 hold_slack_ns=0.009465 clock_skew_ns=0.020968 lines_percent=99.41
      branches_percent=98.82 mutants_percent=86.67 control_mutants_percent=95.0
    PASS  bench        17 of 17 items passed, 1188 s
    PASS  gatesim      24 of 24 items passed, 1693 s
    PASS  mutants      2 of 2 items passed, 1816 s
        note: survivor 7 (all): rpt_ingress.sv:132: u_ingress.report_dropped_count[26] stuck at 0
        note: survivor 22 (all): sync_cell.sv:13: u_regs.u_code_sync.stage[0] inverted
        note: survivor 30 (all): sched.sv:480: ... reset_n stuck at 1 ... in the logic of u_sched.request_low
        note: survivor 31 (all): sched_sweep.sv:89: '!retire_group[8]' stuck at 1
        note: survivor 100 (control): bank_pipe.sv:337: 'report_valid || head_valid || config_valid' stuck at 1,
          in the logic of g_bank[7].u_bank.issue_load
    SIGNOFF PASS flexen_dba_1g1: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS slvt_share 0.2% SLVT (110 of 64167 cells; LVT 15.5%, RVT 84.3%), limit 32%
    PASS clock_skew worst skew 21.02 ps over 3 clocks, slow corner, extracted (SS.spef) parasitics, limit 30 ps
    PASS sensor_ir 0.44% worst at u_sensor of 0.63 V: VDD 2.33 mV (0.37%), VSS 2.75 mV (0.44%), limit 2.5%
    PASS rail_ir VDD 2.2846% ..., limit 2.50%; VSS 1.9783% ..., limit 2.50%
    PASS scan_shift 16 chains, longest 906 flops, 16041 bits compared
    PASS lef_pins 292 signal pins and the outline (291.6 BY 145.8) equal to views/sensor_ready/flexen_dba.lef
    PASS route_clean violations 0, setup 13.53 ps, hold 8.37 ps
    CHECK PASSED: 21 items (floorplan check at the final stage)
    PASS reset_x no unknown control output after reset
    PASS sensor_resets, start values 0, 1 and 2, on the final and the synthesized netlist

Mutant 3 of the draw (the gather lane at 24 x lane in bank 3) is now caught by ``final_lanes`` in the
``races`` run, so the level's row in signoff/pending is gone. The control draw keeps one survivor (95%), bank
7's issue clock gate held open.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 035
     - Run 039
   * - verdict
     - SIGNOFF FAIL, mutants (25 of 30, listed miss)
     - SIGNOFF PASS, 29 checks
   * - mutants, all and control
     - 83.3% and 95.0%
     - 86.7% and 95.0%
   * - bench runs ``races`` and ``exact``
     - 101,239 and 255,133 edges
     - 247,383 and 264,171 edges (``final_lanes``, ``side_estimate``)

Every other figure is that of run 035, from the same layout. Not checked here: DRC beyond sign-off's 90
windows.
