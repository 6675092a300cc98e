Trial synthesis and the bank count
==================================

The first full synthesis of the RTL (slow corner, LVT and RVT, registers kept under their RTL names) was
made at both accepted bank counts.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - cells (no macros)
     - flops
     - clock gates
     - cell area
   * - 8
     - 53,810
     - 13,348
     - 71
     - 7,874 um2
   * - 4
     - 37,547
     - 9,314
     - 39
     - about 5,500 um2

Eight banks come nearest the planned 80,000 cells once scan, the clock tree and repair are added (61,325
cells after the first closed route, run 002), so ``NUM_BANKS`` stays at 8. At 4 banks the flood case of
doc/plan.rst would also miss the 8,000-cycle map budget.

The synthesis estimate met 909 ps with 16 ps to spare. The worst paths were the bank contract macro's read
data into the loop's room compare, and the report input's 14-bit index subtract, which left about 40 ps
before any wire delay. The subtract was then moved behind the input register (cycle 1). The HEC first came
out as a chain of XOR gates and missed by about 400 ps until synthesis rebuilt XOR networks as trees.
