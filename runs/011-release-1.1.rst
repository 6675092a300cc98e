Release 1.1
===========

Run 011 is the release run of release 1.1. In a fresh clone of commit 76b180c, beside the locked limits,
with ``build/`` linked to an empty folder, ``make signoff THREADS=8`` rebuilt release 1.0 from synthesis to
GDS and its views, signed it off and ran its own checks, showed its GDS and netlist equal to those of the
1.0 release run (``make check-release-1.0``), then built release 1.1's patched sources, reference netlist,
patch and ECO stage on the rebuilt 1.0 routed database, its final database, GDS and views, signed it off
and ran the own checks on its final database. ``signoff run signoff/flexen_dba_nsr.toml --release`` then
ran every check of the ECO again with the release bars. All ended in SIGNOFF PASS, and ``make signoff``
exited 0 after 48 minutes: 14 for the 1.0 flow and views (the router 12 of them), 17 for 1.0's sign-off
and checks, 2 for the ECO and its views, 15 for the ECO's sign-off and checks.

1.0 rebuilt
-----------

::

    SIGNOFF PASS flexen_dba: 30 passed; not applicable: frozen, antenna, levels, faults
    sha256sum -c signoff/release-1.0.sha256
    build/flexen_dba/final/flexen_dba.gds: OK
    build/flexen_dba/final/flexen_dba.v: OK

Every figure and own check of 1.0 equals run 009's (scan shift 16,355 bits, SLVT 3.4%, skew 20.2 ps after
the tree, sensor IR 0.44%, floorplan 20 of 20, route clean).

Release 1.1
-----------

The ECO stage repeated run 010 exactly: the same patch, the same cells added and removed, and a GDS and
netlist byte-equal to run 010's::

    ECO register u_map.s3_nsr$_DFF_P_ (SDFHx1_ASAP7_75t_R) beside u_map.s3_profile[0]$_DFF_P_
    ECO removed u_map.s4_header[36]$_DFF_P__4844 (TIEHIx1_ASAP7_75t_R), no longer read
    ECO scan: u_map.s3_nsr$_DFF_P_ joins chain 10 behind u_map.s3_profile[0]$_DFF_P_, 0.8 um away
    ECO scan: chain 10 gains an end inverter
    ECO: 2 cells added (u_map.s3_nsr$_DFF_P_, scan_out_inverter_10), 1 removed
         (u_map.s4_header[36]$_DFF_P__4844), 7 nets to route

The sign-off run inside ``make signoff``::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed
    figures: bench_map_cycles=3028 bench_report_stall_cycles=0 bench_flood_map_cycles=3993 synth_cells=53898
      die_area_um2=42515 core_area_um2=41637 cell_area_um2=9464.1 wire_length_um=5.7428e+05 power_mw=229.41
      period_ns=0.909 setup_slack_ns=0.020527 hold_slack_ns=0.006714 timed_endpoints=58520 exceptions=14
      excepted_endpoints=70 max_delays_ns=22.727
    SIGNOFF PASS flexen_dba_nsr: 31 passed; not applicable: antenna, levels, faults

The release run (``--release``)::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 52 of 43184 compare points rest on 20000 random cycles
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS flexen_dba_nsr: 31 passed; not applicable: antenna, levels, faults

The release report has the release flag set and no check left out. It took 14 minutes.

The frozen figures (2 cells added, 1 removed, 0 resized, 0 moved, 8 nets rerouted), the slack at every
corner, the clock skew (21.1 ps), the IR drop (VDD 2.2973%, VSS 1.9741%), the power (229.41 mW at SS),
coverage (99.48% and 98.66%) and the mutant scores (27 of 30 and 19 of 20, survivors 7, 21, 28 and 96)
equal run 010's, whose record has the before-and-after table. The eight rerouted nets are exactly those
whose pins changed: the new register's clock leaf, scan enable, data input and output, the scan input it
takes from ``s3_profile[0]``, the old and the new input of ``scan_out_gate_10``, and the removed tie
cell's net.

Own checks on the ECO's final database::

    PASS scan_chains 16 chains, 13342 flops, longest 925, 3 falling-edge flops at the head of the sensor chain
    PASS scan_shift 16 chains, longest 925 flops, 16386 bits compared
    PASS slvt_share 3.4% SLVT (2124 of 61671 cells; LVT 9.1%, RVT 87.4%), limit 32%
    PASS clock_skew worst skew 41.3 ps over 3 clocks, each within 1 ps of the baseline clock_skew_1.0.txt
    PASS sensor_ir 0.44% worst at u_sensor of 0.63 V: VDD 2.34 mV (0.37%), VSS 2.76 mV (0.44%), limit 2.5%
    PASS route_clean violations 0, setup 8.80 ps, hold 8.09 ps
    CHECK PASSED: 20 items
    PASS reset_x no unknown control output after reset   (patched RTL, ECO netlist)
    PATCH slow  setup to       u_map.s3_nsr$_DFF_P_/D         slack   630.50 ps
    PATCH fast  hold  through  u_map.s3_nsr$_DFF_P_/QN  endpoint u_map.s4_header[36]$_DFF_P_/D  slack 27.49 ps

Scan chains of release 1.1: chains 0 to 13 on ``clk`` of 924 flops (chain 0: 923, with an end inverter),
except chain 10 with 925 and an end inverter; chain 14 on ``axi_clk`` of 387, chain 15 on ``sensor_clk``
of 19.

Views of release 1.1
--------------------

Built by ``make nsr-views`` into ``build/flexen_dba_nsr/views/``. SHA-256 of this run's files, which a
rebuild at 8 threads repeats (run 010 gave the same GDS and netlist):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``flexen_dba.gds``
     - ``7d9d96b526f4aeb9b78732500f8ed4f5b176fe5ac90194fc3ee42ae2fdb85ebf``
   * - ``flexen_dba.v``
     - ``5f4e332805cc3afaa6d93ec88082d4b2c7ba63fb3afa3db42925042b2d99d5f6``
   * - ``flexen_dba.lef`` (committed under views/nsr/, equal to 1.0's)
     - ``d3eb1c700bbf29a69f02bff3c5e5435bf23835bae5f543ad003fb672da5ce294``
   * - ``flexen_dba_ss.lib`` (committed)
     - ``55d955879bd2f537c9a502464457d53035c6836e64a9023dc0fcade6013acd4d``
   * - ``flexen_dba_tt.lib`` (committed)
     - ``870d257a662286500163cde6e440136cb01eb8f87b1e5fdf2135df6ebdaefc7d``
   * - ``flexen_dba_ff.lib`` (committed)
     - ``9d6f00c6ce959e7ebc4d238e03424ddf50c9505c08fd4537f072f60df2499c52``
   * - ``flexen_dba_max.spef``
     - ``1497ed0afd203962efbea74bc8a245a31e9bd1513f0f1e1f9a0769b04f1e10c8``
   * - ``flexen_dba_typical.spef``
     - ``89567afd8a97e9cf79862145b84492cc2f445bb04c652835d4ae3f46333bcbc3``
   * - ``flexen_dba_min.spef``
     - ``7f6cd0908c0a5d4b679e26e1de4af22f3b15989e1f7a3c6fdae812cfb45dc644``
   * - ``scan_chains.txt``
     - ``f0d8a6c366d6b0361b2b175c9343cafbfdcdfefb0848757f3f65b8da059a61e7``

CI
--

A clean clone of commit 667db87 with an empty HOME passed ``.ci/run`` (``make -j3 ci``) in 16 minutes, while
this run's flow ran beside it: the 1.0 bench, coverage and mutants, the 1.1 bench and its failure on the 1.0
RTL, the flow through detailed routing with its netlist proved equivalent, the early sign-off, the
floorplan check, the ECO stage on the routed 1.0 database, its netlist proved equivalent to the patched RTL,
and both routed stages clean. The two commits after it, up to 76b180c, add run 010's record, an option of
the picture script and the integration notes, none of which CI runs.

Not checked
-----------

DRC ran on sign-off's 90 of 450 windows. The memories and the sensor are black boxes in DRC and LVS. Memory
timing, power and the IR drop rest on estimates, as in 1.0.
