The 1.1 GHz block laid out on the map-bound RTL
===============================================

Run 035 lays out the corrected RTL with eco/map_bound/spec.patch (run 034) at 909 ps as ``flexen_dba_1g1``,
with the grade's flow (flow/flexen_dba_1g1/), and signs it off. The ECO stage now repairs slew on the
extracted wires behind its hold repair and moves cells beyond the spare reach toward their island. All
stages ran at eight threads. A build of the views at four threads laid the level out again from the same
netlist, and the eight-thread layout was then rebuilt from the same inputs; the figures are the eight-thread
ones.

.. list-table:: Stages, eight threads
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis at 909 ps
     - 54,708 cells, 7,967.6 um2 (run 030: 55,953 and 8,158.3), 13,093 registers; the layout estimate meets
       the clock by 15 ps
     -
   * - floorplan
     - 291.6 x 145.8 um, 60.3% at the floorplan (target 62%)
     - 32 s
   * - routing
     - no router violation; +13.5 ps setup and +8.4 ps hold on the route stage's estimate
     - 567 s
   * - ECO (clock trim, slew repair, spare reach)
     - 136 cells added, worst hold 9.9 ps after the slew repair; one hold buffer of the route stage lay
       33.18 um from its island and was moved (hold9795), worst reach 29.61 um
     - 290 s

Sign-off
--------

Whole sign-off with ``--record``, the own checks (``make 1g1-checks``) and the simulations::

    figures: setup_slack_ns=0.022691 hold_slack_ns=0.009465 power_mw=229.33 ir_drop_pct=2.2846
      synth_cells=54674 placed_cells=64167 clock_skew_ns=0.02097 lines_percent=99.41 branches_percent=98.82
      mutants_percent=83.33 control_mutants_percent=95.0 bench_map_cycles=3044 bench_flood_map_cycles=4984
      bench_half_banks_map_cycles=5856
    FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    SIGNOFF FAIL flexen_dba_1g1 (not signed off): 28 passed; failed: mutants
    PASS slvt_share 0.2% SLVT (110 of 64167 cells; LVT 15.5%, RVT 84.3%), limit 32%
    PASS clock_skew worst skew 21.02 ps over 3 clocks, slow corner, extracted (SS.spef) parasitics, limit 30 ps
    PASS sensor_ir 0.44% worst at u_sensor of 0.63 V: VDD 2.33 mV (0.37%), VSS 2.75 mV (0.44%), limit 2.5%
    PASS rail_ir VDD 2.2846% ..., limit 2.50%; VSS 1.9783% ..., limit 2.50%
    PASS scan_shift 16 chains, longest 906 flops, 16041 bits compared
    PASS lef_pins 292 signal pins and the outline (291.6 BY 145.8) equal to views/sensor_ready/flexen_dba.lef
    CHECK PASSED (floorplan check at the final stage, 21 items)
    PASS spare_cells 44 islands, 616 cells, worst reach 29.61 um (cell hold9804)
    PASS reset_x no unknown control output after reset
    PASS sensor_resets, start values 0, 1 and 2, on the final and the synthesized netlist

Mutants
-------

The first sign-off of this layout, on the bench before the added reset round, gave the same count. Its
survivor 30 named the reset of the scheduler's block-sizing registers; a reset of bank 0's result queue
stuck off, tried by hand on the bench, is caught by the new core reset inside the sweep (run 034's bench),
but the sign-off's mutant is the other group of registers on that reset net, which every level of every
frame loads before use. The five survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no bench run sees it
   * - 3
     - the snapshot lane in the gather register selected by 24 x lane in place of 16 x lane
     - the gather register holds the map being finalized, which no report inside the seven-map window
       carries, so the specification fixes no result for it
   * - 7
     - bit 26 of the dropped-report counter stuck at 0
     - 2^26 dropped reports
   * - 22
     - the first stage of the sensor code's toggle synchronizer inverted
     - the inverted toggle changes at the same edges, so no code is added or lost
   * - 30
     - no reset of ``block_rounds``, ``block_steady``, ``request_high`` and ``request_low``
     - each level's block sizing loads all four before the first pass
   * - 31
     - the sweep's retire allowed past its last group
     - no result waits in the cycle after the last group

Mutant 3 is new to the draw: the draw follows each expression's text, and the snapshot lane's line changed
for the side lane. The miss is listed in signoff/pending.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 030 (corrected RTL)
     - Run 035
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, mutants 25 of 30 (28 checks pass)
   * - setup / hold slack at SS / FF
     - +14.5 / +9.6 ps
     - +22.7 / +9.5 ps
   * - cells synthesized / placed
     - 55,953 / 67,000
     - 54,708 / 64,167
   * - power at the workload, SS
     - 230.1 mW
     - 229.3 mW
   * - static IR drop, VDD / VSS
     - 2.30% / 1.98%
     - 2.28% / 1.98%
   * - mean ``clk`` latency at SS
     - 400.7 ps
     - 412.7 ps
   * - spare reach
     - 29.8 um
     - 29.6 um

Not checked here: DRC beyond sign-off's 90 windows.
