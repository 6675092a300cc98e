The 1.1 GHz block laid out anew: flexen_dba_1g1
===============================================

Run 030 lays out the corrected RTL (the 1.3 sources with eco/corrections/spec.patch) at 909 ps as
``flexen_dba_1g1``, with the grade's flow (flow/flexen_dba_1g1/): the block's outline, macro columns and
power grid, the pins of 1.3 placed from its committed abstract, LVT first and SLVT for a second repair on
failing paths, the clock trunks at double spacing, and the 44 spare islands placed before routing. The
releases' ECO stages of 1.1 to 1.3 are not used. All stages ran at eight threads.

First layout and its sign-off
-----------------------------

A layout of the corrected RTL, before the final change below, routed with no violation and closed at +21.4 ps setup (SS) and
+11.1 ps hold (FF) after the ECO stage. Its whole sign-off gave 28 passing checks and failed one::

    FAIL  crossings    6 of 7 items passed, 162 s
        fail reset/rst_n: rst_n to core_alloc_base[0]: stage 1 of 2 (core_alloc_base[0]) must feed one
        flip-flop of its own clock and nothing else, and feeds core_alloc_base[0], u_ingress.bank[0], ...
    SIGNOFF FAIL flexen_dba_1g1 (not signed off): 28 passed; failed: crossings

The core's copy of ``ALLOC_BASE`` took its load enable from the core's synchronous reset. The check then
took that reset as data, and a run with the copy listed on its own found rst_n reaching 1,199 core
registers (``init_count``, the counters, the list pointers) as if unsynchronized. The copy now loads while
``core_in_reset``, the registered reset state, is set, so the reset drives only reset terms, as in 1.3. On a
placement of the changed RTL the crossings check passed with no entry added, and the three levels were laid
out again. That layout's figures, for comparison: setup +31.5 ps and hold +11.0 ps by sign-off, 229.6
mW, drop 2.30%, mutants 86.7% and 90.0%.

The layout
----------

.. list-table:: Stages of the layout signed off, eight threads
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis at 909 ps
     - 55,953 cells, 8,158.3 um2 (1.3: 53,255 and 7,851.6), 13,600 registers
     -
   * - floorplan
     - 291.6 x 145.8 um, 60.8% at the floorplan (target 62%)
     - 42 s
   * - routing
     - 44 spare islands (worst reach 29.8 um), 291 clock nets at double spacing, no router violation,
       +11.0 ps setup and +8.3 ps hold on the route stage's estimate
     - 694 s
   * - ECO (clock trim on extracted wires, then repair)
     - +15.7 ps setup at SS, +9.9 ps hold at FF, no violation
     - 432 s

Sign-off
--------

Whole sign-off with ``--record`` of the layout above, and the level's own checks (``make 1g1-checks``) and
simulations::

    figures: setup_slack_ns=0.014506 hold_slack_ns=0.009594 power_mw=230.11 ir_drop_pct=2.2986
      synth_cells=55953 placed_cells=67000 clock_skew_ns=0.026147 clock_latency_ns=0.40069
      lines_percent=99.27 branches_percent=98.66 mutants_percent=86.67 control_mutants_percent=90.0
    SIGNOFF PASS flexen_dba_1g1: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS slvt_share 0.1% SLVT (97 of 67000 cells; LVT 16.3%, RVT 83.6%), limit 32%
    PASS clock_skew worst skew 17.65 ps over 3 clocks, slow corner, extracted (SS.spef) parasitics, limit 30 ps
    PASS sensor_ir 0.44% worst at u_sensor of 0.63 V: VDD 2.33 mV (0.37%), VSS 2.76 mV (0.44%), limit 2.5%
    PASS rail_ir VDD 2.2986% ..., limit 2.50%; VSS 1.9790% ..., limit 2.50%
    PASS lef_pins 292 signal pins and the outline (291.6 BY 145.8) equal to views/sensor_ready/flexen_dba.lef
    PASS scan_shift 16 chains, longest 942 flops, 16686 bits compared
    PASS route_clean violations 0, setup 11.00 ps, hold 8.29 ps
    CHECK PASSED: 21 items (floorplan check at the final stage)
    PASS reset_x no unknown control output after reset
    PASS sensor_resets, start values 0, 1 and 2, on the final and on the reference netlist

The record check was not applicable, since this run wrote the level's first figures into runs/signoff.csv.
Mutant survivors: 7, 22, 29 and 30 of the whole set (a high bit of ``REPORT_DROPPED_COUNT``, the code
synchronizer's first stage, a result queue's reset into the block sizing, the sweep's group limit) and 100
and 111 of the control set; none was shown by a run, and none was proved equivalent. The views in views/1g1/
are those that ``make 1g1-views`` writes from this layout, which sign-off's rebuilt check holds them to.
