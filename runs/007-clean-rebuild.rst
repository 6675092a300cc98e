Clean rebuild against the new limits
====================================

Run 007 is ``make signoff`` in a fresh clone of commit 45a84ab, with ``build/`` linked to an empty folder,
so every stage from synthesis to GDS and the hand-off views was rebuilt from committed files at 8 threads,
followed by the whole ``signoff run`` and the project's own checks. The limits were those of that commit:
the cell ceiling of 108,000, the outline goal on ``die_area_um2`` and the goal of at most 8,000 cycles on
``bench_flood_map_cycles``. The RTL is that of the freeze and the bench that of run 006. Synthesis to the
final database took 15 minutes (the router 13.5 of them), the sign-off run about 26 minutes and the own checks
2 minutes.

::

    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    figures: bench_map_cycles=3028 bench_report_stall_cycles=0 bench_flood_map_cycles=3993 synth_cells=53228
      die_area_um2=42515 core_area_um2=41637 cell_area_um2=9463.7 wire_length_um=5.7423e+05 power_mw=232.47
      period_ns=0.909 setup_slack_ns=0.020527 hold_slack_ns=0.006714 timed_endpoints=58514 exceptions=14
      excepted_endpoints=70 max_delays_ns=22.727
    SIGNOFF PASS flexen_dba: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock comparison was not applicable in the clone, which has no locked folder beside it. In the working
checkout ``signoff lock`` passes on the same limits file.

Comparison with runs 005 and 006
--------------------------------

Runs repeat exactly at a fixed thread count, and they did. All 104 figures of the sign-off report equal
run 006's except the bench's own simulation time (6.5 s and 6.7 s). The synthesized netlist, the final DEF,
netlist and SPEF, the abstract and the three timing models have the same SHA-256 as the build of runs
005 and 006. The merged GDS differs only in the date fields of its library and structure headers (one
BGNLIB and 375 BGNSTR records), which the layout writer stamps with the time of the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
     - Run 007
   * - setup slack, func, SS
     - +20.5 ps
     - +20.5 ps
     - +20.5 ps
   * - hold slack, FF
     - +6.7 ps
     - +6.7 ps
     - +6.7 ps
   * - synthesized and placed cells
     - 53,228 and 61,670
     - same
     - same
   * - die area
     - 42,515 um2
     - same
     - same
   * - power at the workload, TT
     - 232.5 mW
     - 232.5 mW
     - 232.5 mW
   * - static IR drop, TT power
     - 1.87%
     - 1.87%
     - 1.87%
   * - map cycles, workload and one bank flooded
     - 3,028 and 3,993
     - same
     - same
   * - coverage, lines and branches
     - 99.48% and 98.66%
     - same
     - same
   * - mutants, all and control
     - 24/30 and 18/20
     - 26/30 and 18/20
     - 26/30 and 18/20

The own checks all passed: scan chains and shift (16 chains, longest 924 flops, 16,355 bits compared),
SLVT 3.4%, clock skew 20.2 ps at the clock stage, IR drop at the sensor's pins 0.36%, the routed stage
clean (0 violations, setup +10.4 ps and hold +8.0 ps in the flow), the floorplan check (20 items), and the
four-state reset simulation on the RTL and on the final netlist.

IR drop and its corner
----------------------

Sign-off's power and IR checks ran at the typical corner in runs 003 to 007, which was the default. The
13.1 mV of drop there is 1.87% of 0.70 V. The specification sets its IR target at SS, 0.63 V and 100 C, and
with the SRAM power fixed in mW the slow corner also draws the most current. The same layout checked with
``--only power,ir`` at SS gave::

    PASS  power        5 of 5 items passed
            total 229.4 mW on the run test=workload, mode func, corner SS
    PASS  ir           2 of 2 items passed
            drop/VDD 2.2973 % (at most 2.5), 14.5 mV at g_bank[0].u_bank.u_estimate.g_stack[0].u_macro
            drop/VSS 1.9741 % (at most 2.5), 12.4 mV at g_bank[5].u_bank.u_estimate.g_stack[0].u_macro

and the sensor's pins 0.44% (VSS 2.76 mV). Sign-off now runs power and IR at SS. Both worst nodes sit at
an estimate memory, whose 3 mW is the specification's estimate, so the drop is an estimate too. The drop
leaves 0.20% of 0.63 V (1.3 mV) per rail for the chip's grid up to the block's M9 pins (doc/integration.rst,
section Power).

Worst setup endpoints, func, SS
-------------------------------

From sign-off's endpoint slacks of this run (timing/func/SS), the ten worst:

.. list-table::
   :header-rows: 1

   * - Slack
     - Endpoint
     - Startpoint
     - Class
   * - 20.5 ps
     - ``u_map.s2_alloc_id[12]``
     - ``u_regs.alloc_base[0]``
     - configuration register into the map path
   * - 20.5 ps
     - ``u_ingress.report_dropped_count[30]``
     - ``u_ingress.report_dropped_count[0]``
     - counter
   * - 23.1 ps
     - ``g_bank[2].u_bank.loop_room_cap[13]``
     - contract macro ``rd_out[49]``
     - SRAM read into the loop
   * - 23.7 ps
     - ``g_bank[6].u_bank.write_row[53]``
     - ``g_bank[6].u_bank.loop_cap_off``
     - bank loop
   * - 25.0 ps
     - ``g_bank[6].u_bank.write_row[56]``
     - ``g_bank[6].u_bank.loop_cap_off``
     - bank loop
   * - 25.3 ps
     - ``g_bank[6].u_bank.write_row[39]``
     - ``g_bank[6].u_bank.loop_cap_off``
     - bank loop
   * - 25.7 ps
     - ``g_bank[3].u_bank.loop_sum_wrapped[24]``
     - ``g_bank[3].u_bank.read_index[3]``
     - bank loop
   * - 26.3 ps
     - ``g_bank[3].u_bank.loop_sum_wrapped[23]``
     - ``g_bank[3].u_bank.read_index[3]``
     - bank loop
   * - 27.3 ps
     - ``g_bank[6].u_bank.write_row[58]``
     - ``g_bank[6].u_bank.loop_cap_off``
     - bank loop
   * - 27.4 ps
     - ``g_bank[1].u_bank.loop_cap_at_max``
     - contract macro ``rd_out[42]``
     - SRAM read into the loop

The worst of each class, and what limits it:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, SS
     - Hold, FF
     - What limits it
   * - configuration registers into the map path
     - +20.5 ps
     - +33.5 ps
     - the add of ``ALLOC_BASE`` to the structure's Alloc-ID in one cycle of the map pipeline
   * - counters
     - +20.5 ps
     - +42.7 ps
     - the 32-bit increment of ``REPORT_DROPPED`` in one cycle
   * - SRAM read into the loop
     - +23.1 ps
     - +140.2 ps
     - the contract macro's clock-to-output (typical-only view with 10% derate) ahead of the room compare
   * - bank loop
     - +23.7 ps
     - +14.4 ps
     - the one-cycle forwarding compare, saturating subtract and select that the specification fixes
   * - south inputs (``rpt_*``, ``frame_sync``, ``map_ready``)
     - +32.7 ps
     - +25.0 ps
     - 410 ps of input delay into the report decode (``rpt_data[50]`` into the run length)
   * - south outputs (``map_*``, ``rpt_ready``)
     - +226.9 ps
     - +71.7 ps
     - 365 ps of output delay from the output registers
   * - AXI inputs and outputs
     - +491.8 ps and +499.2 ps
     - +20.7 ps and +89.8 ps
     - 910 ps each way on the 1,818 ps clock
   * - reset pins into the gated outputs (maximum delay)
     - +185.0 ps
     - no hold check
     - ``rst_n`` through the output gating to ``map_valid``, bound at one ``clk`` period
   * - sensor to AXI crossing (maximum delay)
     - +1,314 ps
     - no hold check
     - the held code into ``SENSOR_CODE``, bound at one ``axi_clk`` period
   * - scan data inputs (``SI``) in func
     - +521 ps
     - +6.7 ps
     - hold from a neighbouring flop's output through the scan mux, where no logic lies between

The ten worst hold endpoints at FF are all scan data inputs: +6.7, +7.5, +7.8, +8.0, +8.8, +9.0, +9.2, +9.2,
+9.3 and +9.5 ps, at ``g_bank[0].u_bank.loop_room_max[7]``, ``g_bank[1].u_bank.loop_contract[50]``,
``g_bank[5].u_bank.loop_row[30]``, ``g_bank[2].u_bank.loop_contract[7]``,
``u_sched.g_bank[2].u_result.storage[1][4]``, ``u_sched.g_bank[3].u_result.storage[0][1]``,
``u_sched.frame_config[34]``, ``g_bank[7].u_bank.loop_cap_at_max``, ``g_bank[1].u_bank.loop_room_cap[8]``
and ``u_xbar.request_index[0]``. The 8 ps of hold uncertainty is already taken off each figure.

The worst setup path starts at ``ALLOC_BASE``, a configuration register that software may write at any
time. No proof or bench assertion shows that it is stable while a map is built, so the path stays timed
at one cycle.

Mutant survivors
----------------

Run 006 left six survivors. After reading each:

- Mutant 7 (bit 26 of ``REPORT_DROPPED``'s adder stuck at 0) changes the count only after 2^26 dropped
  reports. At one dropped report a cycle that is 61 ms of simulated time, over a thousand times the
  longest bench run, and the counter cannot be loaded from outside, so no bench run can show it.
- Mutant 21 (the first stage of the sensor code's toggle synchronizer inverted) inverts the synchronized
  toggle and ``toggle_seen`` alike. ``code_arrived`` compares the two, so it fires on every change exactly
  as before, also after a sensor reset alone. The two differ only while the synchronizer still holds its
  power-up value, which is inside the resets at power-up. No bench run can show it.
- Mutant 28 (``!retire_group[8]`` stuck at 1 in the sweep) lets a retire group of 256 fire. By then every
  bank has issued and had popped all of its results (256 groups of four lanes cover the 1,024 indices), so
  no result is ready and the sweep stops on the next cycle. No bench run can show it.
- Mutant 26 (the sensor macro clocked on its falling edge) is now caught: the sensor's simulation model
  checks the 2 ns setup and 1 ns hold of ``enable`` and ``select`` and launches ``code`` and ``valid`` 3 ns
  after its clock. In a copy with the clock inverted at the macro, the ``resets`` and ``registers`` runs
  fail with "pvt_sensor: enable or select changed 0.000 ns after the clock edge, hold is 1 ns", as does the
  four-state reset simulation. On the design the bench (17 items) and the gate simulations (24 items) pass.
- Mutants 96 and 106 (bank 7's issue and configuration handshake) are taken up by directed cases in run
  008.
