Release 1.3: the sensor ready fix on metal alone
================================================

Run 016 is the development run of release 1.3, in the working checkout at commits 025512e to e26ec52,
with the locked limits and ``make ... THREADS=8``. make rebuilt releases 1.0 to 1.2 from synthesis and
showed each equal to its release record, built the 1.3 function (the patched sources, the reference
netlist, the benches and the proofs), ran the metal-only stage on the rebuilt 1.2 final database, and
signed 1.3 off once with ``--record``. The release run of 1.3 is run 017.

Base
----

::

    sha256sum -c signoff/release-1.0.sha256     flexen_dba.gds: OK   flexen_dba.v: OK
    sha256sum -c signoff/release-1.1.sha256     flexen_dba.gds: OK   flexen_dba.v: OK
    sha256sum -c signoff/release-1.2.sha256     flexen_dba.gds: OK   flexen_dba.v: OK

Function
--------

eco/sensor_ready/spec.patch applies after the 1.1 patch. The specification (doc/interface.rst, Sensor and
Resets) gains the 1.3 behaviour of ``SENSOR_CODE``; the RTL gives ``reset_sync`` a register output
(``reset_stage_n``, its ``stage[1]`` without the scan bypass), adds ``u_sensor_ready_sync`` on ``clk``
(two flops, the second holding the complement of the first, as the QN-only spare flops do) and loads the
AXI side's code register on ``code_arrived && sensor_ready``; the model gains the code count; the bench's
``resets`` run gains the directed cases of review case S8, also available alone as ``+test=sensor_resets``
for gate-level runs:

- the sensor reset alone with the sensor stopped;
- the toggle set to 1 by one code, then all three resets at their minimum lengths, falling 1.1 to 2.7 ns
  after a ``sensor_clk`` edge, so that the AXI side leaves reset about 38 ns before the sensor domain
  clears its toggle; ``SENSOR_CODE`` is read back to back from the AXI release on and must read 0, and the
  next code must count once;
- a sensor reset alone with the toggle at 1 while the AXI side reads ``SENSOR_CODE``: code and count kept;
- an AXI reset alone with the toggle at 1: the register reads 0 and the next code counts once;
- the loss window: the first code after an enable is captured at a fixed ``sensor_clk`` edge, and
  ``sensor_rst_n`` falls at 49 offsets from 4 ns after that edge to 8 ns before it; a code captured 5.45 ns
  (three ``axi_clk`` cycles) or more before the fall must count once, and none may count twice.

Results (commands of eco/sensor_ready/bench.mk):

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make sensor-ready-bench``
     - sign-off's lock, design and bench checks on the 1.3 RTL: PASS, bench 17 of 17 items
   * - ``make sensor-ready-bench-1.2``
     - the 1.3 bench on the 1.2 RTL fails its ``resets`` run, as it must: "resets: all three with the
       toggle at 1: SENSOR_CODE reads 00010400, expected 00000000" (count 1, the held code's SELECT)
   * - ``make sensor-ready-random-start``
     - 240 of 240 runs pass from random start seeds 1 to 20, with no reset order rule and no listed miss
   * - ``make sensor-ready-random-start-1.2``
     - the ``resets`` run from seeds 1 to 3 on the 1.2 RTL fails, 3 of 3, on ``SENSOR_CODE``, as it must
   * - loss window (``resets``, every seed)
     - codes captured up to 2.75 ns before a sensor reset lost, from 2.50 ns counted (the AXI clock's
       phase decides between them), bound 5.45 ns
   * - ``make sensor-ready-equiv``
     - the reference netlist proved equivalent to the patched RTL (35 s)
   * - ``make sensor-ready-equiv-bad``
     - the 1.1 reference netlist against the patched RTL: a difference found, as it must
   * - ``make sensor-ready-equiv-direct``
     - the stage's netlist directly against the patched RTL: no answer, twice: guided by the patched
       synthesis's records it stopped after about 1,200 s with no relation found between the registers,
       and guided by the 1.1 synthesis's records after about 1,500 s the same way. The layout is proved
       against the RTL in two steps instead: the reference netlist against the RTL (above), and sign-off's
       equiv check of the layout against the reference netlist (13,357 of 13,357 registers' next states,
       112 of 112 outputs). Listed in the README.

The directed run ``+test=sensor_resets`` passes on the 1.3 RTL from start values 0, 1 and 2, and fails on
the 1.2 RTL ("resets: all three with the toggle at 1: SENSOR_CODE reads 00010400, expected 00000000").
``make sensor-ready-gate-bench SENSOR_READY_GATE_NETLIST=build/flexen_dba_sensor_ready/final/flexen_dba.v`` ran
it on the 1.3 final netlist with the kit's cell models, from start values 0, 1 and 2::

    PASS sensor_resets, start values 0: resets: codes captured up to 2.75 ns before a sensor reset lost, from 2.50 ns counted, bound 5.45 ns
    PASS sensor_resets, start values 1: (the same)
    PASS sensor_resets, start values 2: (the same)

The whole ``resets`` run was started first at gate level and stopped after ten minutes without an end in
sight; its sensor cases are the same code as ``sensor_resets``.

The stage
---------

``make sensor-ready-eco`` on the rebuilt 1.2 final database (flow/flexen_dba/sensor_ready_eco.tcl)::

    Sensor ready: 528 free spare cells
    Sensor ready: code arrival _040176_ from _080455_, reset term net2180, 4 loads
    Sensor ready: spare_17_dff_1, 0.8 um from u_sensor_reset.stage[1]$_DFF_PN0_
    Sensor ready: spare_17_dff_0, 0.8 um from spare_17_dff_1
    Sensor ready: spare_18_ao22, 11.3 um from _080455_
    Sensor ready: spare_18_inv_1, 1.7 um from spare_18_ao22
    Sensor ready: spare_17_dff_0 joins chain 5 behind u_xbar.result_value[31]$_DFF_P_, 1.4 um away
    Sensor ready: spare_08_inv_0, 17.7 um from scan_out_gate_5
    Sensor ready: chain 5 gains spare_08_inv_0 as its end inverter
    Sensor ready route: 15 nets to route (...), 64668 held
    Sensor ready route: 93 via keep-outs over 71 changed cells
    Sensor ready: 5 spares used (...), 15 nets routed again, no cell added, removed, resized or moved
    Sensor ready: the nets routed again lie in 20 of the die's 450 DRC windows
    Spare check: 0 wiring faults
    Scene slow       setup    13.12 hold    24.95
    Scene fast       setup   246.07 hold     6.93
    Scene shift_slow setup  1590.13 hold    24.95
    Scene shift_fast setup  1783.13 hold     6.93

The stage took 19 s. The spares and nets are those written in doc/plan.rst (section Release 1.3) before the
run. The nets routed again use these layers in the final database:

.. list-table::
   :header-rows: 1

   * - Nets
     - Layers
   * - ``spare_08_lo``, ``spare_17_lo``, ``spare_18_hi``, ``spare_18_lo`` (tie nets that lose a pin)
     - M1 to M3
   * - ``sensor_ready``, ``sensor_ready_stage_n``, ``scan_out_inverter_5_net``
     - M1 to M4
   * - ``_008533_``, ``_011499_``, ``_040176_``, ``scan_enable_0_37_net``, ``sensor_code_load``
     - M1 to M5
   * - ``net5432``
     - M1 to M6
   * - ``net2180``, ``sensor_ready_n``
     - M1 to M7

Sign-off
--------

``signoff run signoff/flexen_dba_sensor_ready.toml --record`` wrote the 16 figures of 1.3 into
runs/signoff.csv (committed in cb2d2c7); the run before it had passed every check but ``record``::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      4 of 4 items passed     (abstract equal; 0 entries of the three models differ)
    PASS  equiv        6 of 6 items passed     (13357 of 13357 registers' next states)
    PASS  slack        45 of 45 items passed
    PASS  frozen       11 of 11 items passed   (ports, pins, pin_order, outline, base_layers, placement,
                                                clock_tree, M8, M9, V7, V8: 0 changes each)
    PASS  goals        10 of 10 items passed   (cells added, removed, resized, moved 0; nets_rerouted 15)
    PASS  crossings    7 of 7 items passed     (synchroniser/u_sensor_reset.stage[1]: 1 crossing)
    PASS  exceptions   3 of 3 items passed     (0 of 16 exceptions without a reason)
    PASS  sdc, constrained, clocks, electrical, corners, parasitics, routing, macros, gatesim, power,
          drc (90 of 450 windows), lvs, ir, mutants, coverage, bench, design, rtl, structure,
          placement, grid
    SIGNOFF PASS flexen_dba_sensor_ready: 30 passed; not applicable: antenna, levels, faults, record

The mutant survivors are those of 1.0 to 1.2, renumbered because the patched RTL adds mutation sites:
7 (``REPORT_DROPPED`` bit 26), 22 (the first stage of the sensor code's toggle synchronizer inverted, 21
before), 29 (``!retire_group[8]``, 28 before) and 97 in the control set (bank 7's issue load, 96 before),
each explained in runs/007-clean-rebuild.rst and runs/008-bench-collisions.rst. Coverage is 99.48% of
lines and 98.66% of branches.

Before and after
----------------

1.2 is the sign-off run of the rebuilt 1.2 database in the first clean clone of run 017 (its GDS and
netlist equal to run 013's); 1.3 is this run's sign-off. ``python3 flow/compare_slack.py`` read the
endpoint slacks of both (timing/MODE/CORNER/sta.tsv).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Worst setup slack, func SS / TT / FF (ps)
     - 20.53 / 168.37 / 243.40
     - 20.53 / 171.70 / 243.81
   * - Worst hold slack, func SS / TT / FF (ps)
     - 24.49 / 14.40 / 6.71
     - 24.49 / 14.40 / 6.71
   * - Worst setup slack, shift SS / TT / FF (ps)
     - 1599.47 / 1719.65 / 1787.82
     - 1599.48 / 1719.64 / 1787.82
   * - Worst hold slack, shift SS / TT / FF (ps)
     - 24.49 / 14.40 / 6.71
     - 24.49 / 14.40 / 6.71
   * - ``clk`` at SS, extracted: mean latency, earliest, latest, skew (ps)
     - 359.3, 347.3, 368.4, 21.03
     - 361.3, 348.9, 370.0, 21.15
   * - ``axi_clk`` and ``sensor_clk`` at SS: mean latency and skew (ps)
     - 348.6, 14.13; 195.9, 10.00
     - 348.6, 14.13; 196.0, 10.00
   * - Power at the workload, SS: total and leakage (mW)
     - 229.53, 4.594
     - 229.53, 4.594
   * - Static IR drop at SS: VDD, VSS, at the sensor's pins
     - 2.2975%, 1.9744%, 0.44%
     - 2.2975%, 1.9744%, 0.44%
   * - SLVT share
     - 3.4% (2,124 of 62,287 cells)
     - 3.4% (2,124 of 62,287 cells)
   * - Cells placed; reference synthesis
     - 62,287; 53,898 (1.1 RTL)
     - 62,287; 53,255 (1.3 RTL)
   * - Wire length (um); timed endpoints; exceptions (endpoints)
     - 574,980; 58,520; 14 (70)
     - 575,067; 58,526; 16 (74)
   * - Nets routed again, layers
     - 
     - 15, on M1 to M7 (table above)

2,645 endpoint checks moved by more than 2 ps, in these classes (each with every corner and mode where
it occurs):

- **New timed endpoints**: ``spare_17_dff_1/D``, ``spare_17_dff_0/D`` and ``spare_17_dff_0/SI``, untimed in
  1.2 while their inputs were tied. Setup slack at FF 849.5, 823.8 and 793.8 ps; hold at FF 21.2 ps into
  the second stage. The crossing into ``spare_17_dff_1/D`` is held to one ``clk`` period by the 1.3
  constraint file.
- **The code register's new start point**: the 28 endpoints ``u_regs.sensor_code[*]`` and
  ``u_regs.sensor_code_count[*]`` now start at ``spare_17_dff_0`` (the synchronized *ready*, through the
  inverter and the AO22 into the load enable) instead of ``u_axi_reset.sync_stage``: setup at SS from about
  1,340 to 1,460 ps down to 490 to 620 ps, still the block's widest margins. In shift mode their path from
  ``axi_rst_n`` now runs through the AO22's reset input: -7 to -113 ps, against slacks above 1.5 ns.
- **Chain 5's stitch**: ``u_sched.g_bank[2].u_result.storage[3][12]/SI`` now starts at ``spare_17_dff_0``
  instead of ``u_xbar.result_value[31]``: setup -8.8 ps (FF) and -28.9 ps (SS), hold +11.1 ps (FF).
- **The ``clk`` tree's latency**: the wires of the fix run beside the tree's level-1 net
  ``clknet_1_0_0_clk``, whose extracted capacitance rises from 20.85 to 22.26 fF (+6.8%), and
  ``clknet_leaf_68_clk`` rises from 6.85 to 7.60 fF. No clock wire moved, but the coupling raises the mean
  ``clk`` latency at SS by 2.0 ps (skew 21.03 to 21.15 ps, within the own check's 1 ps). Every path
  between ``clk`` and ``axi_clk`` therefore moves by 2.0 to 3.1 ps the same way: ``clk`` to ``axi_clk`` setup
  worse (``u_xbar.config_ack`` into ``u_regs.estimate_high``, ``estimate_low``, ``contract_high``,
  ``contract_low``, ``profile_data``; ``init_done`` into ``u_regs.s_axi_rdata``, ``state``,
  ``clear_flags``), ``axi_clk`` to ``clk`` setup better (``u_regs.alloc_base`` into ``u_xbar.bank_report``
  and ``u_map.s2_alloc_id``, ``u_regs.config_target`` into ``u_xbar.access_*``), and hold the other way
  (``u_regs.frame_length``, ``max_overhead``, ``poll_*``, ``quantum_setting`` into ``u_sched.frame_config``
  among them). The worst slacks of the block are not among these paths.
- **The port budgets' reference register**: sign-off's port budgets take the ``clk`` register nearest the
  mean latency as reference, which moved from ``g_bank[5].u_bank.loop_snapshot[11]`` to
  ``g_bank[2].u_bank.loop_snapshot[11]`` with the shift above; the 126 (TT setup), 32 (TT hold) and 1,318
  (shift TT setup, from ``rst_n``, ``map_ready``, ``rpt_data`` and ``rpt_valid``) port paths move by +2.5
  to +3.5 ps.
- **Other register paths** (worst change at SS, setup unless named): ``u_sensor_reset.sync_stage/D``
  -13.4 ps of 19.9 ns (hold +9.7 ps; its start's QN net ``_011499_`` gained the first synchronizer flop
  and was routed again); ``g_bank[3].u_bank.result_value[16]``, ``[17]`` and ``[18]`` -6.9 to -7.9 ps;
  ``u_sched.g_list[0].u_list.compact_entry[18]/SI`` -6.2 ps (hold +3.9 ps); ``u_sched.u_sweep.retired_result[29]``
  -4.1 ps; ``g_bank[3].u_bank.loop_sum_plain[0]/SI`` -3.6 ps; ``u_sched.u_grant.survivor_entry[2]/SI``
  -3.0 ps; ``u_sched.u_grant.u_lookup.storage[1][7]/SI`` -2.6 ps; ``u_sched.request[74]``, ``[167]`` and
  ``[260]`` -2.2 ps; ``g_bank[3].u_bank.loop_row[20]/SI`` and ``u_xbar.result_value[95]/SI`` -2.1 ps;
  ``u_sched.g_list[1].u_list.pending_entry[23]/SI`` +2.3 ps; ``u_regs.access_data[14]/SI`` +4.2 ps (hold
  -3.3 ps). These lie in the columns that the fix's wires cross, and two mechanisms account for them: their
  nets run beside the new wires (extracted capacitance up 0.7 to 2.6 fF on ``net5276``, ``_013705_``,
  ``net1207``, ``_017659_``, ``_001177_`` and others), or their launch and capture flops hang under
  different level-1 branches of the ``clk`` tree, one of which slowed (above). They were not traced path by
  path. All are far from the block's worst slacks, which did not move.

The full list, with the start point of each endpoint in each run, is compare_slack.py's output; the
classes above account for every line of it, sorted by a script that compares each endpoint's start points
and whether a port starts or ends the path.

Own checks
----------

On the 1.3 final database, in this checkout (the skew checks need 1.2's sign-off parasitics and ran in
run 017)::

    PASS scan_chains 16 chains, 13343 flops, longest 925, ..., no chain ends on a synchronizer first
         stage, every chained flop enabled from scan_en, 86 spare flops and 1 synchronizer first stages
         off the chains
    PASS scan_shift 16 chains, longest 925 flops, 16385 bits compared
    FAIL scan_chains 1 faults: synchronizer first stage spare_17_dff_1 is on no chain with SE not tied low
         (check-scan-first-stage-bad, as it must)
    PASS spare_cells 44 islands, 616 cells, worst reach 29.07 um ...; 137 of 137 spare nets routed; 5 in use
    FAIL spare_cells 3 faults: spare_17_dff_1 is in the database but on neither the spare list nor the used
         list; ... (check-spares-used-bad, as it must)
    PASS slvt_share 3.4% SLVT (2124 of 62287 cells; LVT 9.0%, RVT 87.6%), limit 32%
    PASS sensor_ir 0.44% worst at u_sensor of 0.63 V: VDD 2.34 mV (0.37%), VSS 2.76 mV (0.44%), limit 2.5%
    PASS route_clean violations 0, setup 13.12 ps, hold 6.93 ps
    FAIL scan_chains / synchronizers_unscanned (check-floorplan-first-stage-bad, as it must)

Picture
-------

runs/016-sensor-ready.png shows the routed final database between x = 84 and 158 um and y = 51 and
82 um, the window of the synchronizer and the qualifier with every wire of the nets routed again around
them: at the left the two synchronizer flops (``spare_17_dff_1`` and ``_0``, at x = 87.5 um, y = 69.1 um,
beside the sensor domain's reset stage), at the right the AO22 and the inverter (``spare_18_ao22`` and
``spare_18_inv_1``, x = 135 to 137 um) beside the AXI side's code register logic, and the long
``sensor_ready_n`` net between them. Chain 5's new end inverter (``spare_08_inv_0``, x = 20.4 um, y = 44.0
um, beside the west edge's ``scan_out`` gate) lies outside the picture. ``make sensor-ready-fix-picture``
draws it in KLayout from the final DEF (eco/sensor_ready/fix_picture.py, 12 s): the fix's four cells and
the 12 of its nets that reach the window, with their 259 vias, in magenta, which no layer takes, over the
other signal wiring in grey, with the supply wiring hidden.

DRC review
----------

Sign-off's drc check ran under further seeds on the 1.3 GDS, each with its own ``--out``, until every one
of the 20 windows that hold a net routed again by the fix (eco/routed_windows.txt of the stage) had been
checked. signoff/drc_screen.py started seeds 1 to 16 with ``--require`` set to those windows: it kept a seed
whose draw held a required window not yet checked and stopped the others seconds after their draw (7, 8,
9, 11, 14, 15 and 16). ``make sensor-ready-drc-review`` then joined the kept seeds with the drc folder of
the development sign-off run, whose GDS has the SHA-256 of the release run's (run 017)::

    seed release windows   90 new   90  drc pass  violations 0  stock markers 86882
    seed 1       windows   90 new   55  drc pass  violations 0  stock markers 87434
    seed 2       windows   90 new   31  drc pass  violations 0  stock markers 85368
    seed 3       windows   90 new   17  drc pass  violations 0  stock markers 84720
    seed 4       windows   90 new   20  drc pass  violations 0  stock markers 87306
    seed 5       windows   90 new   15  drc pass  violations 0  stock markers 85650
    seed 6       windows   90 new   10  drc pass  violations 0  stock markers 85204
    seed 10      windows   90 new   10  drc pass  violations 0  stock markers 83651
    seed 12      windows   90 new    7  drc pass  violations 0  stock markers 86894
    seed 13      windows   90 new   10  drc pass  violations 0  stock markers 85376
    union        windows 265 of 450 (58.9%), grid 30 x 15 of 9.72 um
    required     windows 20, checked 20
    PASS drc_windows 265 of 450 windows (58.9%) over 10 runs

The required windows are columns 0 to 8 of row 4 (the ``scan_out`` end of chain 5 towards the west edge),
column 9 of rows 5 to 7, columns 10 to 15 of row 7 and columns 12 and 15 of row 8 (the synchronizer, the
``sensor_ready`` net and the AO22), in windows of 9.72 um. The release run alone checked 8 of them. ``make
sensor-ready-drc-review-bad`` adds window (0, 0), which no run checked, and the review fails on it, as it
must: "required window at column 0, row 0 was not checked".

