Derivative: trial synthesis, outline and floorplan
==================================================

Run 026 takes the 4-bank derivative ``flexen_dba_b4`` from its patched sources to a placed database in an
outline of its own (doc/plan.rst, Release 1.5). It ran as ``make b4-synth`` and ``make b4-place`` on the
working checkout at 870e470 to 63ab070.

Trial synthesis
---------------

Synthesis at 909 ps with the block's settings took 37,668 cells and 5,507.1 um2, against 53,255 cells and
7,851.6 um2 for the 8-bank block of 1.3. The plan had estimated 38,000 cells and 5,500 um2. Synthesis's own
estimate of the layout (wires, clock tree and port buffers) met the 909 ps clock by 5 ps. From the cell
report (build/flexen_dba_b4/synth/cells.txt)::

    cells           37668
    flops            9322
    clock_gates        39
    share_L         11.5%

Outline
-------

With 17,155 um2 of macros and the sensor, 22,662 um2 must fit at 62% of the core. The floorplan stage
computes the smallest 2:1 outline on the 2.7 um height step: 275.4 x 137.7 um at 61.1%, since 270.0 x 135.0
would be 63.6%. ::

    Outline 275.400 x 137.700 um, cells 5507 um2, macros 17155 um2, utilization 61.1%
    Bank channels 24.45 um west, 26.22 um east

Floorplan and placement
-----------------------

The macro places are those of the plan's table. The first placement judged the arrangement. Cell area over
the row area that no macro covers, by region:

.. list-table:: Region densities at placement
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Cells (um2)
     - Density
   * - bank 0 to 3 channels above the estimate files
     - 1,482 to 1,605
     - 349 to 736
     - 21.8% to 49.5%
   * - bank 0 to 3 channels below them
     - 761 to 824
     - 16 to 394
     - 1.9% to 51.6%
   * - west band
     - 2,306
     - 1,181
     - 51.2%
   * - east band
     - 2,408
     - 972
     - 40.4%
   * - centre below the sensor
     - 2,402
     - 1,357
     - 56.5%
   * - centre above the sensor
     - 1,076
     - 116
     - 10.8%
   * - whole core
     - 17,261
     - 6,651
     - 38.5%

No region reaches the 65% that the channels were sized for. The densest is the centre below the sensor,
which holds the ingress, the map builder and the south pins' logic. Bank 3's channel below its estimate
files and the band under the east edge column stay nearly empty.

Placed timing at SS in the mission mode, with the scan flops in, the clock gates, 5% OCV and 27 ps of
uncertainty, endpoints within 30 ps:

::

    Class bank_loop       worst    -27.7 ps,     7 failing, u_dba.g_bank[0].u_bank.u_estimate.g_select.read_stack$_DFFE_PP_/QN -> u_dba.g_bank[0].u_bank.loop_room_max[13]$_DFF_P_/D
    Class other           worst     -5.8 ps,     1 failing, u_dba.u_sched.u_grant.r1_request[0]$_DFFE_PP_/QN -> u_dba.u_sched.u_grant.r2_unused[15]$_DFFE_PP_/D
    Class contract_read   worst     -3.9 ps,     2 failing, u_dba.g_bank[0].u_bank.u_contract.g_stack[0].u_macro/rd_out[47] -> u_dba.g_bank[0].u_bank.loop_room_cap[15]$_DFF_P_/D

The worst path is 3.0% of the period, within the 5% that the plan allows at placement, so no macro moved and
no RTL changed. It is the new select between the estimate halves (the registered row bit ``read_stack``)
into the bank loop's room compare, and the contract read into the loop follows it at -3.9 ps, against
+22.8 ps at 1.3 without a select. The repair behind the trees closes both (run 027: +23.7 ps for the bank
loop and +29.6 ps for the contract read after the trees).

A variant with each estimate pair moved so that its pin edges stand midway between M5 straps (run 027)
placed within 2 points of these densities and at -26.9 ps, then on the map builder's path to map
buffer 3 at the east edge.

.. image:: 026-b4-placed.png
   :width: 100%
