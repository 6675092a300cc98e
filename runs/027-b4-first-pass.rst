Derivative: first full pass
===========================

Run 027 takes the 4-bank derivative from the placed database of run 026 through scan, the clock trees,
spare islands, routing, the ECO stage and GDS (``make b4-gds``), and signs it off whole with its own
checks. It ran on the working checkout at f8c6a67 with the estimate files as in the plan's table. The
first pass (final DEF and GDS SHA-256 1972e18a... and 624ed97c..., rebuilt byte-equal once) left three
router markers in sign-off. Of three attempts on them, recorded below, the third cleared them with an ECO
patch on the tie nets, and the pass with that patch signed off whole: SIGNOFF PASS with 28 checks.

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
   * - ECO stage with the tie merge
     - +16.0
     - +11.0
     - 2 tie cells removed; no router marker
   * - sign-off, extracted
     - +22.9
     - +10.9
     - SS setup, FF hold, both modes (+22.3 ps on the first pass)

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

Sign-off of the first pass
--------------------------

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
unnecessary, so the row was removed. The routing miss stood in signoff/pending with its figure until the
third attempt below.

Sign-off with the tie merge
---------------------------

With the ECO patch of the third attempt, ``signoff run signoff/flexen_dba_b4.toml --record`` on the new final
database, with the routing row gone from signoff/pending::

    PASS  routing      5 of 5 items passed, 640 s
    PASS  slack        45 of 45 items passed, 259 s
    PASS  drc          3 of 3 items passed, 923 s
    PASS  ir           2 of 2 items passed, 1070 s
    figures: bench_map_cycles=3419 bench_report_stall_cycles=0 bench_flood_map_cycles=5901 synth_cells=37668 die_area_um2=37923 core_area_um2=37094 cell_area_um2=6958.6 wire_length_um=4.5349e+05 power_mw=227.13 period_ns=0.909 setup_slack_ns=0.02292 hold_slack_ns=0.010862 ...
    SIGNOFF PASS flexen_dba_b4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds this run's figures. The own checks (``make b4-checks``) all pass on it::

    PASS scan_shift 16 chains, longest 636 flops, 11169 bits compared
    PASS slvt_share 0.1% SLVT (63 of 46276 cells; LVT 17.7%, RVT 82.1%), limit 32%
    PASS clock_skew worst skew 13.48 ps over 3 clocks, slow corner, extracted (SS.spef) parasitics, limit 30 ps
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

The route stage leaves four M5 end-of-line markers and the ECO stage two (sign-off read three), all at
the west pin edge of a half-0 estimate file, between the stubs of the tie nets of neighbouring write-mask
pins. Each estimate file has its 64 write-mask pins tied high, one tie cell a pin, and the placement puts
those tie cells in a column about 1.1 to 2.7 um from the pin edge. The first two attempts did not clear them:

- A patch of the ECO stage moved the tie cells of the named nets two rows away and routed their nets
  again. Detailed placement moved them back next to the pins, and the same markers came back.
- The estimate pairs were moved so that every pin edge stands midway between two M5 straps (0.51 um from
  each), on the reading that bank 2's edge had a strap 0.22 um away. The route stage then left 14 markers
  on three of the four half-0 files, and a short that stopped extraction in the ECO stage, so the change
  was dropped.

Only the half-0 files (pins facing west) show the fault, at the same pins (``wmask_in[43]`` to
``wmask_in[46]``) in each, while the half-1 files, mirrored, route clean. Why the router meets it on the
west-facing files alone is not found.

The third attempt worked on the nets instead of the cells. A second ECO patch,
flow/flexen_dba_b4/eco/20_tie_merge.tcl, reads the route stage's report, and the tie nets that a marker
names on the pins of one macro become one net on the first tie cell. The other tie cell goes and the net
is routed again. It merged two pairs (``wmask_in[44]`` and ``wmask_in[46]`` of bank 0's half-0 file, and
the same pins of bank 2's)::

    ECO tie merge: 2 tie nets of u_dba.g_bank\[0\].u_bank.u_estimate.g_stack\[0\].u_macro now net4275
    ECO tie merge: 2 tie nets of u_dba.g_bank\[2\].u_bank.u_estimate.g_stack\[0\].u_macro now net3939
    ECO tie merge: 2 tie cells removed

and the stage's router report (eco/eco_drc.rpt) lists no violation.

The pins keep their constant value, and sign-off's equiv check proves the layout against the reference
netlist again. The route stage itself keeps its four markers, which signoff/pending lists for CI's routed
check under ``b4_route_drc``.

Unchecked
---------

- DRC ran on sign-off's 90 of the die's 450 windows.
- The route stage keeps its four markers (listed as ``b4_route_drc``); only the ECO stage clears them.
- The views (abstract, timing models, SPEF, spare list) are not written yet, and the integration notes have
  no section on the derivative.
- Power and IR rest on the memories' and sensor's estimated power (216.0 of 227.1 mW).

.. image:: ../doc/flexen_dba_b4.png
   :width: 100%
