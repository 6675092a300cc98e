Gate-level simulation of the reference netlists
===============================================

Run 022 finds why the directed S8 runs (``+test=sensor_resets``) failed on the reference synthesis
netlists of release 1.3 and of the 1.2 GHz grade from every start value, while the RTL, the proofs and the
final netlists passed (run 018). The fault is the simulation's. The gate-level bench runs in Verilator,
which evaluates the kit's flop primitives with blocking assignments, so where one flop feeds another
through inverters alone the second can take the first one's new value on the same clock edge. The fix is in
the project's copy of the cell models for that bench. No RTL, constraint, bench or layout file changed, and
no netlist was rebuilt.

Failure
-------

``make sensor-ready-gate-bench GATE_FLOP_MODELS=kit`` and ``make grade-gate-bench GATE_FLOP_MODELS=kit``
run the bench as before this run, with the kit's models copied unchanged::

    FAIL sensor_resets, start values 0: ERROR at 1523.795 ns: resets: toggle set: one code after it:
         register 044 reads 00000000, expected 00010400 (mask ffff0c00)           (1.3, and from 1 and 2)
    FAIL sensor_resets, start values 0: ERROR at 1504.953 ns: resets: toggle set: one code after it:
         register 044 reads 00000000, expected 00010400 (mask ffff0c00)           (grade, and from 1 and 2)

``SENSOR_CODE`` never takes a code, and its count stays at 0.

First divergence
----------------

We traced the 1.3 reference netlist and the 1.3 RTL in the same bench run (seed 1, start values 0),
sampling all 13,355 registers of the netlist 100 ps after every falling edge of ``clk``. A trace module
that instantiates the bench read each flop by its RTL name (the instance name without the synthesis suffix,
QN inverted) and was not committed. A register counted as diverging when it had been equal in both runs for
16 samples or more and then differed. This leaves out registers without a reset, such as
``u_map.frame_cycles``, which counts from its power-up value and so differs from the first sample.

The first registers to diverge are the second and third stages of the core and AXI reset synchronizers, at
the first rising edge of ``clk`` after the resets are released (edge 33 of the run, on which ``axi_clk``
rises too). ``u_core_reset.stage[1]`` is the instance ``u_core_reset.stage[1]$_DFF_PN0_``, a
DFFASRHQNx1 on ``clk``. With the kit's models all three stages rise on that edge. In the RTL, and in the
netlist with the fixed models, they rise one edge apart:

.. list-table:: ``u_core_reset`` stage[0], stage[1], sync_stage
   :header-rows: 1

   * - ``clk`` edge
     - RTL
     - netlist, kit's flops
     - netlist, fixed flops
   * - 32
     - 0 0 0
     - 0 0 0
     - 0 0 0
   * - 33
     - 1 0 0
     - 1 1 1
     - 1 0 0
   * - 34
     - 1 1 0
     - 1 1 1
     - 1 1 0
   * - 35
     - 1 1 1
     - 1 1 1
     - 1 1 1

The code path fails the same way. The AXI side's two-flop synchronizer of the sensor's code toggle and
the register behind it (``u_regs.u_code_sync.stage[0]``, ``stage[1]`` and ``u_regs.toggle_seen``) all take
the new toggle on one ``axi_clk`` edge (edge 1247). ``code_arrived``, which is ``stage[1] != toggle_seen``,
is therefore never high at an edge, so ``SENSOR_CODE`` is never loaded. In the RTL and in the fixed
netlist the three registers change at edges 1269, 1271 and 1273, and ``sensor_code_count[0]`` rises at
1273. The two netlist runs with the kit's and the fixed flops start from the same state, and they already
differ in 165 registers after the first clock edge, in pipeline registers such as ``u_xbar.request_op``
and ``u_map.s4_header``.

Cause
-----

Verilator turns each flop primitive (``altos_dff``) into a block of blocking assignments in the clock
edge's evaluation. It also folds an inverter or buffer between two flops into the reader's condition. The
code that Verilator wrote for the AXI toggle of the 1.3 reference netlist, with names shortened, reads the
state of ``stage[1]`` right after assigning it::

    if (axi_clk & ~stage0_IQN) stage1_IQN = 0U;
    if (axi_clk &  stage0_IQN) stage1_IQN = 1U;
    if (axi_clk & ~stage1_IQN) toggle_seen_IQN = 0U;
    if (axi_clk &  stage1_IQN) toggle_seen_IQN = 1U;

Which flop of a chain takes the new value depends on the order in which Verilator evaluates the cells, so
the race is not seen in every chain. In the final netlists almost every flop is an SDFH whose scan
multiplexer Verilator keeps as a separate variable, computed before the edge, so those flops read the old
value and the runs passed. The few flops there that are not on a chain (reset and synchronizer stages)
still read their neighbour's state directly in the generated code (``u_core_reset.stage[1]`` into
``u_core_reset.sync_stage``, for example), so the models did not keep the race out of the final netlists
either. It reached no check there.

The clock gates are not involved. Their latch keeps the kit's primitive, as in the RTL runs, and every run passes once only the
flops are changed. This is no design fault, because the netlists are proved equal to the RTL and behave as
the RTL does once the flops update as registers do.

Fix
---

models/cell_models.py writes the copies of the kit's models for the gate-level bench, for RVT and, renamed,
for LVT and SLVT, as the make recipes did before. In each of the 17 flop cells it replaces the primitive by
an always block on the cell's clock edge with a nonblocking assignment, and in DFFASRHQNx1 also on its set
and reset, with reset over set as in the kit's table. Every flop of an edge then samples before any output
changes, as RTL registers do. Latches and clock gates keep the kit's primitive, and the script stops on any
other sequential primitive. The bench is two-state, so the primitive's unknown-value rows had no effect
there. The four-state runs (``reset-sim``, ``check-scan``) keep the kit's models unchanged.

``sensor-ready-gate-bench`` and ``grade-gate-bench`` take the fixed copies by default, and
``GATE_FLOP_MODELS=kit`` gives the old behaviour. ``sensor-ready-gate-bench-synth`` and
``grade-gate-bench-synth`` run the directed cases on the reference netlists. ``sensor-ready-signoff`` runs
the first after the four-state reset run, and ``grade-signoff`` runs the second after the final netlist's
gate run. The bad inputs ``sensor-ready-gate-bench-bad`` and ``grade-gate-bench-bad`` run the 1.1 reference
netlist, whose function 1.2 keeps. They must fail as the 1.2 RTL does, and they do (1.3's bench below, the grade's at 255.621 ns and
1366.509 ns)::

    FAIL sensor_resets, start values 0: ERROR at 278.915 ns: sensor_resets: SENSOR_CODE after the first
         reset: register 044 reads 00010fff, expected 00000000 (mask ffffffff)
    ERROR at 1383.655 ns: resets: all three with the toggle at 1: SENSOR_CODE reads 00010400, expected
         00000000 (mask ffffffff)

Before and after
----------------

``sensor_resets`` from start values 0, 1 and 2, with seed 1. The 1.3 runs are at 909 ps and the grade's at
833 ps. The RTL rows come from the random-start bench's build, which takes the kit's clock gate model and no
cell copy.

.. list-table::
   :header-rows: 1

   * - Design
     - Kit's flops (before)
     - Fixed flops (after)
     - Wall time a start, after
   * - 1.3 reference netlist
     - fail, 3 of 3 (about 37 s to the stop at 12 us)
     - pass, 3 of 3, lost up to 2.75 ns, counted from 2.50 ns, bound 5.45 ns
     - 3.1 to 3.7 s
   * - grade reference netlist
     - fail, 3 of 3
     - pass, 3 of 3, lost up to 2.50 ns, counted from 2.00 ns, bound 5.00 ns
     - 3.2 to 3.7 s
   * - 1.3 final netlist
     - pass, 3 of 3 (run 016)
     - pass, 3 of 3, figures as the RTL's
     - 13.1 to 14.0 s
   * - grade final netlist
     - pass, 3 of 3 (run 018, 349 s for start 0)
     - pass, 3 of 3, figures as the RTL's
     - 14.8 to 15.5 s
   * - 1.3 RTL
     - pass, 3 of 3, 2.75 / 2.50 / 5.45 ns
     - unchanged
     -
   * - grade RTL
     - pass, 3 of 3, 2.50 / 2.00 / 5.00 ns
     - unchanged
     -
   * - 1.1 reference netlist (bad input)
     -
     - fail on ``SENSOR_CODE`` as the 1.2 RTL, both benches
     -

With the fixed flops a run at gate level takes seconds, so we also ran the whole bench on the reference
netlists, from random start values (``+verilator+rand+reset+2``) and seed 1. Each of its twelve runs
passes, in 3 to 11 s on the 1.3 netlist and in 3 to 14 s on the grade's at 833 ps. With the kit's flops
the 1.3 netlist fails all twelve, ten on a map, grant or contract check and two (``overhead``, ``wrap``) at
a 300 s time-out::

    FAIL workload: ERROR at 37952.005 ns: workload frame 0: map 0 has 252 structures, expected 512
    FAIL overload: ERROR at 30870.385 ns: overload frame 0: map 0 structure 255 has a bad HEC or parity: ...
    FAIL reset_commands: ERROR at 29522.675 ns: reset_commands: core reset at offset 0: contract 10 reads
         0020000c800005dc, neither old 03a0280c800005dc nor new 0300000000000064

Run 018 had seen other runs than the directed one fail on the grade's reference netlist.

What failed or went unchecked
-----------------------------

- The trace module, the comparison and the whole-bench runs are not make targets and are not committed.
  The trace ran once, on the 1.3 reference netlist from start values 0, and the grade's netlist was not
  traced. The grade's whole bench was not run with the kit's flops.
- The whole bench ran at gate level on the two reference netlists, from one start value, outside make.
  Sign-off takes the directed runs alone, as before, and no final netlist ran the whole bench.
- The race was read from the code of Verilator 5.046. Another version may order the cells differently.
- ``sensor-ready-signoff`` runs no gate-level bench on the 1.3 final netlist, so 1.3's sign-off now
  simulates the reference netlist at gate level but not the layout's.
