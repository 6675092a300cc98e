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
