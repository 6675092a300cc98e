Sign-off pass
=============

Run 006 is a whole ``signoff run --record`` on the routed database of run 005, with the bench of commit
9842a53: the new ``races`` run and the ``overhead`` run were added, and the layout, RTL and constraints
are those of run 005. The run took about 23 minutes.

::

    PASS  mutants      2 of 2 items passed
            all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
            control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flexen_dba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``races`` run caught the two survivors of run 005 that a short test can reach: bank 6's gather clock
gate held open (35 errors, wrong snapshots after reports streamed through the final pass) and bit 5 of K
stuck at 1 in bank 4's copy of the last written row (3 errors, two reports three cycles apart). The
survivors left are those that no short run reaches:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no bench run catches it
   * - 7
     - bit 26 of the REPORT_DROPPED counter's adder matters after 2^26 dropped reports
   * - 21
     - inverting the first stage of the sensor code synchronizer inverts the toggle, and the code is taken
       on each change, so outputs differ only in the first axi_clk cycles after power-up, inside reset
   * - 26
     - with the sensor macro's clock inverted, code and valid still reach ``sensor_if`` on the same rising
       edge; only timing shows the difference
   * - 28
     - when the sweep's retire count reaches 256 every result has been popped, so ignoring that bit
       changes nothing
   * - 96, 106
     - control logic of bank 7's issue and configuration handshake (the bar passes with them)

All other figures equal run 005's, as the layout is the same: setup +20.5 ps (func, SS), hold +6.7 ps
(FF), clock skew 21.1 ps, power 232.5 mW at the workload (typical), IR drop 1.87%, coverage 99.48% of lines
and 98.66% of branches, DRC on 90 of 450 windows, LVS and routing clean. runs/signoff.csv holds the
recorded figures, and later runs are compared with it.

The project's own scripts ran on the same database after the sign-off run: scan shift through all 16
chains, SLVT share, clock skew at the clock stage, the IR drop at the sensor's pins from this run's IR
results, the routed stage's violations and slack, and the floorplan check on the final database.
The four-state reset simulation passed on the RTL and on the final netlist.
