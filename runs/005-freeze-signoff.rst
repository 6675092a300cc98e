Whole sign-off at RTL freeze
============================

This run froze the RTL and the outline, and its files are those of the commit that adds this record. Its
flow is the one from run 004, with the clock trim on the global routes, at eight threads. The RTL has one change from run 004: the snapshot gather register is
written one lane at a time under constant selects. Synthesis gave the same 53,228 cells and 7,848 um2 as
before, and the routed design came out with the same cells as run 004 (61,670). The outline is now fixed
at 291.6 x 145.8 um in the flow settings. The flow took about 20 minutes from synthesis to the hand-off
views, and the whole ``signoff run`` took about 20 minutes more.

::

    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
    OPEN  record       0 of 1 items passed
            error run: runs/signoff.csv has no row for flexen_dba: run once with --record, and commit it
    SIGNOFF OPEN flexen_dba (not signed off): 27 passed; open: mutants, record;
            not applicable: frozen, antenna, rebuilt, levels, faults

The mutation check ran to the end for the first time. In run 003 its reference run (no mutant on) failed
test=exact: the netlist that the check writes from its reading of the RTL turned the gather register's
variable part-select write into a part-select with a negative base, ``_14744_[$signed(_05882_) +: 64]``,
and the simulator evaluates a negative base as zero, so every snapshot of a history row landed in lane 0.
A four-line case showed the simulator's result against the language's rule. Control logic passed with 18
of 20 caught. Over all modules, 24 of 30 were caught against 26 needed. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the benches missed it
   * - 7
     - bit 26 of the REPORT_DROPPED counter's adder input stuck at 0
     - the counter would need 2^26 dropped reports
   * - 18
     - bank 6's gather clock gate always enabled
     - only matters when a report of that bank passes the loop while a history row waits to be written,
       and a later report of that map number reads the row
   * - 21
     - first stage of the sensor code synchronizer inverted
     - the code is taken on each change of the toggle, and inverting the level changes no change after reset
   * - 26
     - sensor macro clocked on the falling edge
     - the model's codes arrive half a sensor cycle earlier, inside the crossing's uncertainty
   * - 28
     - sweep retirement ignoring the end-of-sweep bit
     - no result is waiting once the last group has retired
   * - 32
     - bit 5 of K stuck at 1 in bank 4's copy of the last written row
     - needs a report three cycles behind another operation on the same Alloc-ID in that bank, with that
       bit of K at 0

Mutants 18 and 32 get better bench runs next.

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +20.5 ps (func, SS; ``u_regs.alloc_base[0]`` to ``u_map.s2_alloc_id[12]``)
   * - hold slack, worst
     - +6.7 ps (func and shift, FF)
   * - clock skew, port skew, clock slew
     - 21.1 ps, 11.1 ps, 39.1 ps
   * - power at the workload (typical)
     - 232.5 mW
   * - static IR drop, worst rail
     - 1.87% (13.1 mV, VDD)
   * - IR drop at the sensor's pins (checks/sensor_ir.tcl)
     - 0.36% (VSS)
   * - coverage, lines and branches
     - 99.48%, 98.66%
   * - placed cells, synthesized cells
     - 61,670, 53,228
   * - die area
     - 42,515 um2 (291.6 x 145.8 um)
   * - wire length, vias
     - 574,233 um, 650,276
   * - DRC, LVS, routing, antenna
     - pass (90 of 450 windows), pass, pass, not applicable

The project's own checks on this database all passed: the floorplan check (20 items, 60.1% at the
floorplan), the routed stage (0 router violations, setup +10.4 ps and hold +8.0 ps in the flow's own
timing), the scan shift through all 16 chains (16,355 bits compared), SLVT share 3.4%, clock skew at the
clock stage 20.2 ps, the four-state reset simulation on the RTL and on the final netlist, and the routed
netlist proved equal to the RTL. The gate simulation passed all eleven bench runs on both netlists from
three seeds and from all ones.
