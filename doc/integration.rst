Integration notes
=================

``flexen_dba`` is a flat hard block. The chip places eight copies, one per PON port, each abutting its PON
MAC on the south edge. This page lists what the chip team needs to place, connect, time and power it.

Hand-off views
--------------

``make views`` builds every view from the routed database into ``build/flexen_dba/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``flexen_dba.gds``
     - cells and macros merged; the sensor is a black box and the chip merges its own cell
   * - LEF abstract
     - ``flexen_dba.lef``
     - pins, obstructions on M1 to M7, supply pins on M9
   * - Liberty
     - ``flexen_dba_SS.lib``, ``flexen_dba_TT.lib``, ``flexen_dba_FF.lib``
     - one session a corner, from an SDC without driving cells
   * - netlist
     - ``flexen_dba.v``
     - after the ECO stage, scan stitched
   * - parasitics
     - ``flexen_dba.spef``
     - the router's extraction
   * - constraints
     - ``flexen_dba.func.sdc``, ``flexen_dba.shift.sdc``
     - the block's own, in ps and fF
   * - sensor
     - ``pvt_sensor.lef``, ``pvt_sensor_{ss,tt,ff}.lib``, ``pvt_sensor.sv``
     - the views the block was built with

Clocks
------

``clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` rising on every other ``clk`` rising
edge at the block's pins. The block balances its two trees to each other and times the paths between them
as synchronous, so the chip must keep the two pins aligned within the clock uncertainty. ``sensor_clk`` is
50 MHz from a chip pin and asynchronous.

The mean clock arrival at the block's registers, from the clock pin, in sign-off run 006:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 359 ps
     - 258 ps
     - 201 ps
   * - ``axi_clk``
     - 349 ps
     - 246 ps
     - 186 ps
   * - ``sensor_clk``
     - 196 ps
     - 138 ps
     - 104 ps

The chip's tree should allow for this latency when it balances the block's clock pins against its own
registers.

Port timing
-----------

The MAC abuts the south edge. Inputs from it are timed with 410 ps of input delay, and outputs to it with
365 ps of output delay, against the mean clock arrival at the block's registers. The AXI4-Lite ports allow
910 ps outside the block in each direction. South pins follow the MAC's bit order in
``flow/flexen_dba/south_pin_order.txt``, west to east, on M5 and M7.

Resets
------

Each reset is asynchronous at its pin and must be held for the minimum length that doc/interface.rst
gives. The resets may be asserted in any order. In scan mode they act directly.

Power
-----

Supply pins are the M9 straps of VDD and VSS. The block's limit of 2.5% static drop per rail is
counted from those straps. The chip's own drop up to the straps is the chip's share and comes on top,
so the chip grid must hold its drop at the straps to the rest of the chip-level budget.

Sensor
------

The sensor is the analog team's hard macro. It sits with its lower-left corner at 45% of the block's width
and 60% of its height, inside a 6 um ring free of cells, with no wiring on M1 to M3 over it or the ring.
Its M5 supply pins join the block grid from M6.

Scan
----

Sixteen chains, 14 on ``clk``, one on ``axi_clk`` and one on ``sensor_clk``. Scan shift runs at 100 MHz with
``scan_mode`` and ``scan_en`` high, and every port has 3 ns outside the block in that mode.
