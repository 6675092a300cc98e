Timing closed at route
======================

With the scan ports gated, the dead scan drivers removed and the clock stage reworked, the routed database
met setup and hold in both modes at both corners in the flow's own timing:

::

    Scene slow       setup    10.49 hold    22.24
    Scene fast       setup   234.46 hold     7.35
    Scene shift_slow setup  1582.73 hold    22.24
    Scene shift_fast setup  1778.59 hold     7.35
    [INFO DRT-0199]   Number of violations = 0.

A sign-off run of the timing group on this database (``--only`` the timing checks, not a whole run) gave:

::

    slack        pass   setup/func/SS 0.02101 ns, hold/func/FF 0.004099 ns
    clocks       pass   port skew 0.0081 ns (at most 0.04545), clock slew 41 ps
    sdc, constrained, exceptions  pass  (14 exceptions, all with reasons, all matching paths)
    electrical   fail   47 pins over slew, worst scan_enable_1_9/A 0.4055 ns (at most 0.32)
    parasitics   fail   51 of 64090 loaded nets without full parasitics, clkbuf_leaf_*_delay nets

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - worst setup, flow timing
     - -869 ps
     - +10 ps
   * - worst hold, flow timing
     - +1 ps
     - +7 ps
   * - router violations
     - 0
     - 0
   * - cells after routing
     -
     - 61,325
   * - SLVT share
     - 
     - 3.9%

Clock stage
-----------

Each SRAM clock pin now has a BUFx8 of its own, fed from the tree one level above the leaf buffer of its
nearest launching register and placed beside that tree cell, so the tree net gains an input pin and no
wire. Placed at the SRAM instead, the buffers lengthened the tree nets and the skew stayed at 82 ps. The
SRAM clocks arrive on average 50 ps before the registers (slow corner), which cleared the SRAM inputs'
hold: in trial sessions of the clock stage on this placement the SRAM inputs below 5 ps of hold slack fell
from 1,304, with the buffers fed at the level of the leaf buffers (the SRAM clocks then 10 to 30 ps late), to
44.

The tree builder still left the registers behind the clock gates 10 ps later on average than the free ones.
A trim step then walks down the tree and resizes each buffer and clock gate, or changes its threshold
flavour, until the mean arrival of the registers below it is nearest the clock's mean. A leaf that is still
early at its slowest allowed size gets a delay buffer ahead of it (98 leaves). The clock skew check on the
clock stage database read:

.. list-table::
   :header-rows: 1

   * - clk at the flops, placement estimate
     - earliest
     - latest
     - skew
   * - run 001
     - 465 ps
     - 660 ps
     - 195 ps
   * - own SRAM buffers, no trim
     - 369 ps
     - 415 ps
     - 46 ps
   * - run 002, with the trim
     - 383 ps
     - 399 ps
     - 16 ps

On the extracted routed database the skew grew back to 27 ps at the slow corner and 38 ps at the fast
one. Run 004 trims the tree once more on the global routes.

Shift mode in the flow
----------------------

The flow used to time the func constraints alone. A route of this flow before the change met the func mode
but failed hold in the shift mode at both corners, worst at the slow corner:

::

    u_regs.u_code_sync.stage[0]$_DFF_P_/D     -141.95  (sensor_clk toggle into the AXI synchronizer)
    u_axi_reset.stage[0]$_DFF_PN0_/RESETN      -50.99  (removal from axi_rst_n)
    g_bank[1].u_bank.last_row[27]$_DFF_P_/SI   -16.89  (scan_in[2] through its scan_mode gate)
    u_ingress.alloc_id[5]$_DFF_P_/D             -5.06  (rpt_data[55], which the tester drives harder)

The shift mode holds the three clocks synchronous and keeps every port's hold. Behind the tree the flow
now loads both modes, each at the slow and the fast corner, so repair sees these paths. No exception was
added for them.

Hold buffers (R14)
------------------

Hold repair added 811 cells at the clock stage and 1,443 at routing, 2,254 in all, against about 7,300 at
the clock stage of run 001.

Not checked here
----------------

The global router left an overflow of 786 on its first pass, in gcells beside the west edge of the column
next to the sensor ring (x about 108 um), where the ring leaves no rows. Its reroute passes and the detailed
router resolved it. The sign-off failures above were mended before run 003: ``buffer_ports`` now puts a
buffer at each port, repair at placement lifts the case analysis on ``scan_en`` and ``scan_mode`` so that
the scan-enable tree keeps the slew limit, and the trim's delay nets no longer share their names with the
delay buffers, which had left those nets out of the extracted parasitics. The floorplan check passed all
20 items on this database, and the scan shift simulation passed on all 16 chains (16,355 bits compared).
Power, IR drop, DRC and LVS were not run on it.
