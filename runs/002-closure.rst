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

The global router left an overflow of 786 on its first pass, in gcells beside the west edge of the
column next to the sensor ring (x about 108 um), where the ring leaves no rows. Its reroute passes and the
detailed router resolved it. The scan-enable tree's slew and the unextracted clock delay nets are open and
listed in signoff/pending. The floorplan check passed all 20 items on this database, and the scan shift
simulation passed on all 16 chains (16,355 bits compared). Power, IR drop, DRC and LVS were not run on it.
