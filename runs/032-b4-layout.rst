The 4-bank derivative laid out again on the corrected RTL
=========================================================

Run 032 lays out ``flexen_dba_b4`` from the corrected RTL at four banks, in its outline, now fixed in its
settings (275.4 x 137.7 um), with its own flow (flow/flexen_dba_b4/). All stages ran at eight threads.

The first version of the blocks put the derivative's synthesis at 6,092.6 um2 of cells, 62.7% in the fixed
outline, and the floorplan check failed its utilization item. The block sizing was made smaller (run 029,
Area of the blocks), and the synthesis now fits at 61.97%.

.. list-table:: Stages, eight threads
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis at 909 ps
     - 40,081 cells, 5,830.1 um2 (1.3 at four banks: 37,668 and 5,507.1), 9,565 registers
     -
   * - floorplan
     - 275.4 x 137.7 um, 61.97% at the floorplan (target 62%)
     - 2 s
   * - routing
     - 44 spare islands (worst reach 22.5 um); 4 M5 end-of-line markers between write-mask tie nets at the
       west pin edges of the half-0 estimate files of banks 0 and 2, as in run 027 and listed in
       signoff/pending; +8.2 ps setup and +7.9 ps hold on the route stage's estimate
     - 728 s
   * - ECO (clock trim, tie merge, repair)
     - the tie nets of each of the two files merged (2 tie cells removed), no violation left; +15.3 ps
       setup at SS, +10.8 ps hold at FF
     - 243 s

``make b4-check-route`` holds the route stage to the pending row's count, layer and type::

    PASS route_clean violations 4 (4 Lef58EolKeepOut on M5), setup 8.23 ps, hold 7.90 ps

Sign-off
--------

Whole sign-off with ``--record``, the own checks (``make b4-checks``) and the simulations::

    figures: setup_slack_ns=0.029655 hold_slack_ns=0.010738 power_mw=227.72 ir_drop_pct=1.7911
      synth_cells=40081 placed_cells=48446 clock_skew_ns=0.01983 clock_latency_ns=0.39643
      lines_percent=99.27 branches_percent=98.67 mutants_percent=86.67 control_mutants_percent=95.0
      bench_map_cycles=3437 bench_flood_map_cycles=5724
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst hold7471/Y 0.4424 ns (at most 0.32), hold8566/Y 0.3351 ns (at most 0.32)
        fail slew/shift/SS: 2 pins over; worst hold7471/Y 0.4424 ns (at most 0.32), hold8566/Y 0.3351 ns (at most 0.32)
    SIGNOFF FAIL flexen_dba_b4 (not signed off): 27 passed; failed: electrical
    PASS slvt_share 0.1% SLVT (26 of 48446 cells; LVT 17.6%, RVT 82.4%), limit 32%
    PASS clock_skew worst skew 14.30 ps over 3 clocks, slow corner, extracted (SS.spef) parasitics, limit 30 ps
    PASS sensor_ir 0.37% worst at u_dba.u_sensor of 0.63 V: VDD 1.28 mV (0.20%), VSS 2.35 mV (0.37%), limit 2.5%
    PASS rail_ir VDD 1.7911% ..., limit 2.50%; VSS 1.7684% ..., limit 2.50%
    PASS scan_shift 16 chains, longest 654 flops, 11502 bits compared
    CHECK PASSED: 21 items (floorplan check at the final stage, outline 275.400 x 137.700 um, 62.0%)
    PASS spare_cells 44 islands, 616 cells, worst reach 26.42 um (cell hold8400)
    PASS reset_x no unknown control output after reset
    PASS sensor_resets, start values 0, 1 and 2, on the final netlist

Two hold buffers that the ECO stage's repair added drive their loads too slowly at SS. The miss is listed in
signoff/pending with its figures; a slew repair behind the hold repair, as a scripted patch of the ECO
stage, and a whole sign-off after it are the next work. Mutant survivors: 6, 10, 15 and 30 of the whole set
and 102 of the control set, none shown by a run; the retire side's round compare (survivors 1 and 26 of the
first draw) is now caught by ``block_resume``.
