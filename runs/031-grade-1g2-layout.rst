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
