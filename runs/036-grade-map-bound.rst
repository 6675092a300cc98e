The 1.2 GHz grade laid out on the map-bound RTL
===============================================

Run 036 lays out the corrected RTL with eco/map_bound/spec.patch (run 034) at 833 ps as ``flexen_dba_1g2``,
with its own flow, and signs it off against the 1.1 GHz level's final database (run 035) as its frozen start.
All stages ran at eight threads. As for the 1.1 GHz level, a build of the views at four threads laid it out
again up to its ECO stage, and the eight-thread stages were rebuilt; their final database is the first run's
to the byte, so the final stage was not redone.

.. list-table:: Stages, eight threads
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis at 833 ps
     - 55,627 cells, 8,062.8 um2 (run 031: 56,380 and 8,240.1), 13,093 registers; the layout estimate meets
       the clock by 22 ps
     -
   * - floorplan
     - 291.6 x 145.8 um, the pins and M9 supply pins of 1.3
     - 31 s
   * - routing
     - no router violation; +11.4 ps setup and +6.5 ps hold on the route stage's estimate
     - 640 s
   * - ECO (clock trim, slew repair, spare reach)
     - 127 cells added, worst hold 9.9 ps after the slew repair, worst spare reach 29.92 um with no cell
       moved
     - 397 s

Sign-off
--------

Whole sign-off with ``--record``, the own checks (``make grade-checks``) and the simulations::

    figures: setup_slack_ns=0.020598 hold_slack_ns=0.009775 power_mw=251.27 ir_drop_pct=1.9659
      synth_cells=55593 placed_cells=65571 clock_skew_ns=0.02387 lines_percent=99.41 branches_percent=98.82
      mutants_percent=83.33 control_mutants_percent=95.0
    PASS  frozen       5 of 5 items passed
    FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    SIGNOFF FAIL flexen_dba_1g2 (not signed off): 29 passed; failed: mutants
    PASS slvt_share 0.3% SLVT (181 of 65571 cells; LVT 21.0%, RVT 78.7%), limit 32%
    PASS clock_skew worst skew 20.31 ps over 3 clocks, slow corner, extracted (SS.spef) parasitics, limit 30 ps
    PASS sensor_ir 0.37% worst at u_sensor of 0.63 V: VDD 1.67 mV (0.26%), VSS 2.31 mV (0.37%), limit 2.5%
    PASS rail_ir VDD 1.9659% ..., limit 2.28%; VSS 1.7778% ..., limit 1.92%
    PASS scan_shift 16 chains, longest 906 flops, 16041 bits compared
    PASS lef_pins 292 signal pins and the outline (291.6 BY 145.8) equal to views/sensor_ready/flexen_dba.lef
    PASS route_clean violations 0, setup 11.37 ps, hold 6.54 ps
    PASS spare_cells 44 islands, 616 cells, worst reach 29.92 um (cell hold10503)
    PASS reset_x no unknown control output after reset
    PASS sensor_resets, start values 0, 1 and 2, on the final and the synthesized netlist

The grade's RTL text is the 1.1 GHz level's, so the draw of mutants is the same and so are the five survivors
(runs/035-1g1-map-bound.rst, Mutants). The miss is listed in signoff/pending.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 031 (corrected RTL)
     - Run 036
   * - verdict
     - SIGNOFF PASS, 30 checks; own spare check 30.08 um (listed)
     - SIGNOFF FAIL, mutants 25 of 30 (29 checks pass); own checks pass
   * - setup / hold slack at SS / FF
     - +23.3 / +10.0 ps
     - +20.6 / +9.8 ps
   * - power at the workload, SS
     - 250.8 mW
     - 251.3 mW
   * - static IR drop, VDD / VSS
     - 1.97% / 1.78%
     - 1.97% / 1.78%
   * - mean ``clk`` latency at SS
     - 423.0 ps
     - 401.5 ps
   * - spare reach
     - 30.08 um
     - 29.92 um

Not checked here: DRC beyond sign-off's 90 windows.
