Clock trim on the global routes
===============================

Run 003 passed every timing check of sign-off, but its clock skew figure on ``clk`` was 33 ps, over the
flow's own target of 30 ps, while the clock stage had measured 20 ps on its placement estimate. The routed
clock wires spread the arrivals: on run 003's extracted routed database the registers of ``clk`` reached
from 367 to 405 ps at the slow corner (37 ps). The global routes foresee that spread. Timed on them, the
clock stage's database of this run read 51 ps before any change.

The routing stage now trims the ``clk`` tree once more, with the same step as the clock stage, right after
global routing and before timing repair, inside the incremental global route, so that resized cells and new
delay buffers are routed with the repair. It resized 343 cells and delayed 67 leaves. The stage takes about
eight minutes longer at four threads (twelve in all), most of it in the trim's timing updates on the global
routes.

The flow and RTL are commit 961915e with this change to flow/ (flow/clock_trim.tcl, route.tcl).

.. list-table:: Sign-off timing group (``--only`` slack, clocks, electrical, constrained, sdc, exceptions, parasitics)
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - setup slack, func SS
     - +33 ps
     - +21 ps
   * - hold slack, func and shift FF
     - +8 ps
     - +7 ps
   * - hold slack, func and shift SS
     - +23 ps
     - +25 ps
   * - clock skew (sign-off figure)
     - 33 ps
     - 21 ps
   * - port skew, clk at SS
     - 5 ps
     - 7 ps
   * - clock pin slew at TT
     - 40 ps
     - 39 ps
   * - clk skew at the flops, extracted, SS and FF
     - 37 ps, 27 ps
     - 23 ps, 23 ps
   * - hold buffers
     - 1,963
     - 1,927
   * - cells, cell area
     - 61,648, 9,460 um2
     - 61,670, 9,464 um2
   * - SLVT share
     - 4.1%
     - 3.4%
   * - router violations
     - 0
     - 0

All seven checks of the group passed, with no pending row. The worst setup path of run 004 at SS now runs from
``u_regs.alloc_base[0]`` on ``axi_clk`` into ``u_map.s2_alloc_id[12]`` on ``clk`` (+21 ps), where run 003's ran
from a contract macro's read data into the loop's cap compare (+33 ps). The mean arrivals of ``clk`` and
``axi_clk`` differ by 11 ps in both runs, as the balance step of the clock stage left them, so the change is
local to the registers of that path. It was not analysed further. The clock skew check on the clock
stage read 20 ps, the scan shift simulation passed on the placed and the final netlist, the floorplan check
passed its 20 items, and the routed netlist was proved equal to the RTL (scan_en held at 0).

Power, IR drop, DRC, LVS and the bench were not run on this database.
