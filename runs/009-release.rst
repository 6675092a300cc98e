Release 1.0
===========

Run 009 is the release run. In a fresh clone of commit 1b1b07d, beside the locked limits, with ``build/``
linked to an empty folder, ``make signoff THREADS=8`` rebuilt every stage from synthesis to GDS and the
hand-off views from committed files, ran the whole ``signoff run`` and the project's own checks. Then
``signoff run signoff/flexen_dba.toml --release`` ran every check again with the release bars. Both ended
in SIGNOFF PASS. This is the first whole run with sign-off's power and IR checks at SS, with the committed
views compared with the rebuilt ones, and with the lock compared. Synthesis to the hand-off views took
15 minutes (the router 13 of them), the sign-off run and the own checks 25 minutes, and the release run
22 minutes.

Sign-off
--------

The release run (``--release``; the run inside ``make signoff`` gave the same lines and figures)::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 52 of 43181 compare points rest on 20000 random cycles
    PASS  power        5 of 5 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    figures: bench_map_cycles=3028 bench_report_stall_cycles=0 bench_flood_map_cycles=3993 synth_cells=53228
      die_area_um2=42515 core_area_um2=41637 cell_area_um2=9463.7 wire_length_um=5.7423e+05 power_mw=229.41
      period_ns=0.909 setup_slack_ns=0.020527 hold_slack_ns=0.006714 timed_endpoints=58514 exceptions=14
      excepted_endpoints=70 max_delays_ns=22.727
    SIGNOFF PASS flexen_dba: 30 passed; not applicable: frozen, antenna, levels, faults

The report's release flag is set and no check was left out. The four checks that are not applicable have
nothing to judge: no outline freeze is configured (the outline is held by the ``die_area_um2`` goal), the
kit has no antenna rules, no macro is a hardened block, and the project lists no faults of its own.

Selected items of the report:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS / TT / FF
     - +20.5 ps (``u_regs.alloc_base[0]`` to ``u_map.s2_alloc_id[12]``) / +169.0 ps / +244.8 ps
   * - hold, func, SS / TT / FF
     - +24.5 ps / +14.4 ps / +6.7 ps, each at ``g_bank[0].u_bank.loop_room_max[7]``, a scan data input
   * - setup and hold, shift, worst corner
     - +1,599.5 ps (SS) and +6.7 ps (FF)
   * - output setup and hold, func
     - +184.9 ps at SS, +71.7 ps at FF
   * - clock skew, port register skew, clock slew
     - 21.1 ps, 11.1 ps, 39.1 ps (limit 60)
   * - power at the workload, SS
     - 229.4 mW: memories and sensor 216.0 (estimates), registers 7.6, clock 5.1, logic 0.7; leakage 4.6
   * - static IR drop, SS, 0.63 V
     - VDD 2.2973% (14.5 mV) and VSS 1.9741% (12.4 mV), both beside an estimate memory
   * - LVS
     - 0 shorts, 0 of 64,591 nets open, 0 of 294 ports without a label
   * - DRC
     - 0 violations in 90 of 450 windows, 258 rules; 86,676 markers in the 16 rules that stock blocks break
   * - coverage, lines and branches
     - 99.48% (1,339 of 1,346) and 98.66% (588 of 596)
   * - mutants, all and control
     - 27 of 30 (90%) and 19 of 20 (95%); survivors 7, 21, 28 and 96
   * - committed views against rebuilt
     - the abstract equal, 0 entries differ in each timing model

Own checks
----------

All passed in the same clone::

    PASS reset_x no unknown control output after reset           (RTL and final netlist)
    PASS scan_shift 16 chains, longest 924 flops, 16355 bits compared
    PASS slvt_share 3.4% SLVT (2124 of 61670 cells; LVT 9.1%, RVT 87.4%), limit 32%
    PASS clock_skew worst skew 20.2 ps over 3 clocks, limit 30 ps
    PASS sensor_ir 0.44% worst at u_sensor of 0.63 V: VDD 2.34 mV (0.37%), VSS 2.76 mV (0.44%), limit 2.5%
    PASS route_clean violations 0, setup 10.37 ps, hold 8.02 ps
    CHECK PASSED: 20 items                                        (floorplan check on the final stage)

The continuous integration script, ``.ci/run`` with an empty ``HOME``, passed on a clean clone of the same
commit in 19 minutes: bench, coverage and mutants, the flow through detailed routing, the floorplan and
scan check, the routed stage clean, and the routed netlist equivalent to the RTL.

Against the README and run 007
------------------------------

Every figure of the sign-off report equals run 007's except the power, which sign-off now takes at SS
(229.41 mW against 232.47 mW at TT, within the record's 2%). So that the record holds the corner that
sign-off now uses, ``signoff run signoff/flexen_dba.toml --only power --record`` on the same build wrote
229.412 mW into runs/signoff.csv; no other recorded figure changed. The figures in the README's table are this
run's. The committed abstract and timing models are byte for byte equal to the ones this run rebuilt, and
the floorplan picture in doc/ drawn again from this run's final stage is byte for byte equal to the
committed one. runs/009-release.png is the routed layout of this run (``make picture
FLOW_PICTURE_STAGE=final``, reduced to 1,200 x 600 pixels).

Hand-off files
--------------

Built by ``make views`` into ``build/flexen_dba/views/``. SHA-256 of this run's files, which a rebuild at
8 threads repeats:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``flexen_dba.gds``
     - ``e59ece26fd0a04b48f96118dc0db318ed4506bfdeb368fee7cd1f69aac9b38db``
   * - ``flexen_dba.v``
     - ``cb853c9e4222aa534756053abe43c14d480a482401d1c1aa9e6e293784aaf62e``
   * - ``flexen_dba.lef`` (committed)
     - ``d3eb1c700bbf29a69f02bff3c5e5435bf23835bae5f543ad003fb672da5ce294``
   * - ``flexen_dba_ss.lib`` (committed)
     - ``4ea3b9bc6b0b6ffb2b02a97ebe73e66ab4393506b138761d1ef97f2cc1a9972f``
   * - ``flexen_dba_tt.lib`` (committed)
     - ``d5ece9121be9233eede088b5b0444c68f8c4484951e8a4bc4a5ce5b7aed36b79``
   * - ``flexen_dba_ff.lib`` (committed)
     - ``e5384b05b1165e5fbe08f5eccad75c78702da7bbb398fab38e32881a525a5252``
   * - ``flexen_dba_max.spef``
     - ``637342f9800ea7f782103810a7d1c24a62d42f4ca2ac2dc0ddba795fb3421b4d``
   * - ``flexen_dba_typical.spef``
     - ``b1d7821e9d88ce8cafe2e0242e55209fe00768cefae144f3e1cc3bb752822ced``
   * - ``flexen_dba_min.spef``
     - ``be081c3d2c4fc4d548b080eb9bd8e97e86e0cd2761f962f0a4345d2c31a39376``
   * - ``flexen_dba.func.sdc``
     - ``dde78493e2145c092c8fd58bc449b1124472bcd78241ab11df8a167c6c63c5d0``
   * - ``flexen_dba.shift.sdc``
     - ``d90372db227db72ec6039bf8a5efe2d558908cfd27ab55b033ef4a4ae6d2c8c2``

What stays open
---------------

- Mutants 7, 21 and 28 survive; runs/007-clean-rebuild.rst gives for each why no bench run can show it.
  Mutant 96 survives in the control set; a scratch formal check outside sign-off passed on it, and no
  bench run can show it (runs/008-bench-collisions.rst).
- DRC ran on 90 of the die's 450 windows, as sign-off samples a die of this size.
- The memories and the sensor have no layout in the kit: DRC and LVS take them as their LEF pins, and the
  chip merges their layouts.
- Memory timing rests on typical-only views with a 10% derate, and memory and sensor power (216.0 of
  229.4 mW) on those views and the specification's estimates, so the IR drop is an estimate too. At SS it
  leaves the chip 0.20% of the supply on VDD up to the block's M9 pins.
- The rtl check's comparison rests on random simulation for 52 of 43,181 points, the write data of one map
  buffer's memory. The equiv check of the routed netlist carries no such note, and in CI the equivalence
  tool proved the routed netlist equal to the RTL with ``scan_en`` held at 0.
