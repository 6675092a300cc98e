The 1.2 GHz grade laid out anew on the corrected RTL
====================================================

Run 031 lays out the grade, ``flexen_dba_1g2``, from the corrected RTL at 833 ps with its own flow
(flow/flexen_dba_1g2/), as release 1.4 did from the 1.3 RTL. All stages ran at eight threads.

The first layout, with the first version of the blocks, passed the route stage's estimate at -59.6 ps:
the order queue's read pointer to ``r1_grant`` across the banks' result heads, and one bank loop. After the
ECO stage's clock trim and repair it closed at +2.9 ps, and sign-off's slack check read +4.8 ps. The second,
with the smaller block sizing (run 029, Area of the blocks), closed at +3.7 ps. The third, with the core's
base loaded from the registered reset state (run 030), is the one signed off.

.. list-table:: Stages of the third layout, eight threads
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis at 833 ps
     - 56,380 cells, 8,240.1 um2 (release 1.4: 53,748 and 7,900), 13,600 registers
     -
   * - floorplan
     - 291.6 x 145.8 um, 61.0% at the floorplan
     - 43 s
   * - routing
     - 44 spare islands (worst reach 25.5 um), no router violation, +12.7 ps setup and +7.0 ps hold on the
       route stage's estimate
     - 557 s
   * - ECO (clock trim on extracted wires, then repair)
     - +17.4 ps setup at SS, +10.0 ps hold at FF, no violation
     - 399 s

Sign-off
--------

Whole sign-off with ``--record``, the own checks (``make grade-checks``) and the simulations::

    figures: setup_slack_ns=0.02326 hold_slack_ns=0.009965 power_mw=250.83 ir_drop_pct=1.9662
      synth_cells=56380 placed_cells=66635 clock_skew_ns=0.01619 clock_latency_ns=0.42298
      lines_percent=99.27 branches_percent=98.66 mutants_percent=86.67 control_mutants_percent=90.0
    PASS  frozen       5 of 5 items passed (ports, pins, pin order, outline, layer M9: 0 changes)
    SIGNOFF PASS flexen_dba_1g2: 30 passed; not applicable: antenna, levels, faults, record
    PASS slvt_share 0.1% SLVT (65 of 66635 cells; LVT 20.8%, RVT 79.1%), limit 32%
    PASS clock_skew worst skew 14.32 ps over 3 clocks, slow corner, extracted (SS.spef) parasitics, limit 30 ps
    PASS sensor_ir 0.36% worst at u_sensor of 0.63 V: VDD 1.65 mV (0.26%), VSS 2.29 mV (0.36%), limit 2.5%
    PASS rail_ir VDD 1.9662% ..., limit 2.28%; VSS 1.7781% ..., limit 1.92%
    PASS lef_pins 292 signal pins and the outline (291.6 BY 145.8) equal to views/sensor_ready/flexen_dba.lef
    PASS scan_shift 16 chains, longest 942 flops, 16686 bits compared
    PASS route_clean violations 0, setup 12.74 ps, hold 7.04 ps
    PASS reset_x no unknown control output after reset
    PASS sensor_resets, start values 0, 1 and 2, on the final and on the reference netlist
    FAIL spare_cells 1 of 66635 cells lie beyond 30.0 um of every island; worst reach 30.08 um (cell hold10834)

The spare check misses by 0.08 um: a hold buffer that the ECO stage's repair added after the islands were
placed lies 30.08 um from the nearest one, while the route stage's islands reached every cell within 25.5
um. The miss is listed in signoff/pending (``grade_spare_reach``); a placement of the ECO stage's buffers
that keeps the islands' reach, or islands planned with room for them, is the next work. The frozen table now starts from the 1.1 GHz level's final database (run 030), so the grade stays a drop-in
for it. The record check was not applicable, since ``--record`` rewrote the grade's figures of release 1.4.
Mutant survivors are those of run 030 (7, 22, 29, 30; control 100, 111). The views in views/1g2/ are those
that ``make grade-views`` writes from this layout; release 1.4's stay at its commit.
