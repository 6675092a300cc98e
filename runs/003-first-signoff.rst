First whole sign-off run
========================

The routed database of run 002 (flow and RTL as in commit ab2cb6e) was given to one whole
``signoff run``, every mode and corner, with power and IR at the workload run. It took about 19 minutes.
26 checks passed, 5 were not applicable, and 3 failed:

::

    FAIL  structure    fail unread_input: 23 unread inputs not listed under [[allow]] ...: rpt_data[24] ...
    ERROR mutants      with no mutant on, run test=exact ... does not pass on the RTL as Yosys reads it
    ERROR record       runs/signoff.csv has no row for flexen_dba
    SIGNOFF FAIL flexen_dba (not signed off): 26 passed; failed: mutants, structure, record

The 23 unread inputs are the report word's reserved bits 46:24, which the specification ignores. They are
now listed under ``[[allow]]`` with that reason, which no run has judged yet. The record needs a run with
``--record``. The mutant check's reference run fails in one run of ten on the RTL as Yosys reads it, while
the same run passes in Verilator on the RTL and in gate simulation on both netlists. The clock-gated stage
registers added in this round are the first suspect. That is not diagnosed yet, and both items stand in
signoff/pending.

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +33 ps (func, SS)
   * - hold slack, worst
     - +8 ps
   * - clock skew, port skew, clock slew
     - 33 ps, 15 ps, 40 ps
   * - power at the workload (typical)
     - 232 mW, of which macros 216 mW
   * - static IR drop, worst rail
     - 1.87% (13.1 mV)
   * - IR drop at the sensor's pins (checks/sensor_ir.tcl)
     - 0.36% (VSS)
   * - coverage, lines and branches
     - 99.5%, 98.7%
   * - placed cells, synthesized cells
     - 61,648, 53,228
   * - utilization (cells, taps and macros over the core)
     - 64.4%
   * - die area
     - 42,515 um2 (291.6 x 145.8 um)
   * - DRC, LVS, routing, antenna
     - pass, pass, pass, not applicable (the kit has no antenna rules)

The DRC check ran the kit's deck on 90 of the die's 450 windows. The SRAM and sensor macros have no
layout in the kit and were taken as their LEF pins.
