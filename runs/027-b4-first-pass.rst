Derivative: first full pass
===========================

Run 027 takes the 4-bank derivative from the placed database of run 026 through scan, the clock trees,
spare islands, routing, the ECO stage and GDS (``make b4-gds``), and signs it off whole with its own
checks. It ran on the working checkout at f8c6a67 with the estimate files as in the plan's table. Two
attempts on the router's last faults are recorded below. The layout that was signed off is that of the
first pass, rebuilt byte-equal (final DEF and GDS SHA-256 1972e18a... and 624ed97c...).

Stages
------

.. list-table:: Worst slack by stage, SS setup and FF hold in the mission mode, ps
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Notes
   * - placed (run 026)
     - -27.7
     -
     - bank loop from the estimate select, LVT only
   * - clock trees, LVT repair
     - +23.7
     - +5.3
     - clk latency 399 to 420 ps, skew 21.2 ps; 1,352 hold cells
   * - clock trees, SLVT pass
     - +28.0
     - +4.9
     -
   * - global route and repair
     - +5.6
     - +7.9
     - 44 spare islands, reach 22.4 um; 199 clock nets at double spacing; 1,555 hold cells
   * - detailed route
     - +5.6
     - +7.9
     - 4 router markers
   * - ECO stage (tree trim on extracted wires)
     - +16.0
     - +11.0
     - 76 tree cells changed, 137 cells added; 2 router markers
   * - sign-off, extracted
     - +22.3
     - +10.9
     - SS setup, FF hold, both modes

By path class at sign-off, against release 1.3's own sign-off run (``flow/flexen_dba_1g2/class_slack.py``,
worst endpoint slack at SS in the mission mode, ps):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.3 (8 banks)
     - Derivative
   * - south inputs
     - 33.6
     - 22.3
   * - bank loop
     - 23.7
     - 34.0
   * - contract read into the loop
     - 22.8
     - 41.6
   * - report dropped count
     - 20.5
     - 74.8
   * - ALLOC_BASE into the map
     - 22.8
     - 106.7
   * - other
     - 29.2
     - 58.8

The select between the two contract halves costs the loop no slack in the end: the contract macros sit at
the bank's channel with both halves' pins facing the select, and the tree hangs their clock pins two
levels above their launching registers' leaves, as in 1.3. The worst path of the derivative is a south
input, ``rpt_valid`` into the ingress's same-bank run length.

Sign-off
--------

``signoff run signoff/flexen_dba_b4.toml --record`` (a first run without ``--record`` on the same layout gave
the same figures)::

    PASS  slack        45 of 45 items passed, 388 s
    PASS  ir           2 of 2 items passed, 1500 s
    PASS  drc          3 of 3 items passed, 1680 s
    OPEN  routing      4 of 5 items passed, 1352 s
        fail rules/Lef58EolKeepOut/M5: 3 in .../routing/violations.txt: net4275 and net4277 at 21.360 64.192 um, net4275 and net4277 at 21.372 64.192 um, net4275 and net4277 at 21.384 64.192 um
    FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row flexen_dba_b4:record: remove the row
    figures: bench_map_cycles=3419 bench_report_stall_cycles=0 bench_flood_map_cycles=5901 synth_cells=37668 die_area_um2=37923 core_area_um2=37094 cell_area_um2=6958.7 wire_length_um=4.5348e+05 power_mw=227.13 period_ns=0.909 setup_slack_ns=0.022347 hold_slack_ns=0.010862 ...
    SIGNOFF FAIL flexen_dba_b4 (not signed off): 27 passed; failed: record; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults

27 checks pass. The record check failed only on its own pending row, which the run's record made
unnecessary, so the row is removed and runs/signoff.csv holds the derivative's figures. The routing miss
stands in signoff/pending with its figure. The own checks (``make b4-checks``) all pass::

    PASS scan_shift 16 chains, longest 636 flops, 11169 bits compared
    PASS slvt_share 0.1% SLVT (63 of 46278 cells; LVT 17.7%, RVT 82.1%), limit 32%
    PASS clock_skew worst skew 13.46 ps over 3 clocks, slow corner, extracted (SS.spef) parasitics, limit 30 ps
    PASS sensor_ir 0.37% worst at u_dba.u_sensor of 0.63 V: VDD 1.27 mV (0.20%), VSS 2.34 mV (0.37%), limit 2.5%
    PASS rail_ir VDD 1.7881% (11.26 mV ...), limit 2.50%; VSS 1.7657% (11.12 mV ...), limit 2.50%
    PASS route_clean violations 4, setup 5.59 ps, hold 7.89 ps
    CHECK PASSED: 20 items
    PASS spare_cells 44 islands, 616 cells, worst reach 25.11 um (cell hold7983), island spread 2.15 um, at island 09; 130 of 130 spare nets routed

``route_clean`` passes because signoff/pending lists the route stage's four markers under the
derivative's key (``b4_route_drc``). The four-state reset run passes on the final netlist, the directed S8
runs pass on the final and the reference netlist from start values 0, 1 and 2 (``make b4-reset-sim``,
``b4-gate-bench``, ``b4-gate-bench-synth``), and the reference and routed netlists are proved equal to the
derivative's RTL (``make b4-equiv``, ``b4-route-equiv``).

The router's last faults
------------------------

The route stage leaves four M5 end-of-line markers and the ECO stage two (sign-off reads three), all at
the west pin edge of a half-0 estimate file, between the stubs of the tie nets of neighbouring write-mask
pins. Each estimate file has its 64 write-mask pins tied high, one tie cell a pin, and the placement puts
those tie cells in a column about 1.1 to 2.7 um from the pin edge. Two attempts did not clear them:

- A patch of the ECO stage moved the tie cells of the named nets two rows away and routed their nets
  again. Detailed placement moved them back next to the pins, and the same markers came back.
- The estimate pairs were moved so that every pin edge stands midway between two M5 straps (0.51 um from
  each), on the reading that bank 2's edge had a strap 0.22 um away. The route stage then left 14 markers
  on three of the four half-0 files, and a short that stopped extraction in the ECO stage, so the change
  was dropped.

Only the half-0 files (pins facing west) show the fault, at the same pins (``wmask_in[43]`` to
``wmask_in[46]``) in each, while the half-1 files, mirrored, route clean. The cause is not found. The
miss stands in signoff/pending, and its closure goes with the derivative's closure.

Unchecked
---------

- DRC ran on sign-off's 90 of the die's 450 windows.
- The views (abstract, timing models, SPEF, spare list) are not written yet, and the integration notes have
  no section on the derivative.
- Power and IR rest on the memories' and sensor's estimated power (216.0 of 227.1 mW).

.. image:: ../doc/flexen_dba_b4.png
   :width: 100%
