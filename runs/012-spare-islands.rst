Spare islands on the release 1.1 layout
=======================================

Run 012 is the development run of the release 1.2 spare stage (doc/plan.rst, section Release 1.2) and its
first whole sign-off. The 1.1 database was rebuilt in this tree and ``make check-release-1.1`` found its
GDS and netlist equal to run 011's SHA-256. On it, ``make spare-eco spare-final spare-gds spare-views``
built the spares in ``build/flexen_dba_spare`` at 8 threads, and ``signoff run
signoff/flexen_dba_spare.toml --record`` signed them off (SIGNOFF PASS, 30 checks) and wrote the
``flexen_dba_spare`` rows of runs/signoff.csv. The code is that of commit 8335d30. The spare stage takes
half a minute, the sign-off run 20 minutes. The via keep-outs described below came after this run's
sign-off and change the wiring of 49 leaf nets at their branch ends; run 013 signs off that layout.

.. image:: 012-spare-islands.png

The final layout in the floorplan style, with the 616 spare cells in green (``make spare-picture``).

Holding the other wiring
------------------------

Three tries of the routing step were compared with the 1.1 final DEF, net by net. With the tie nets and
clock leaf nets routed in place and every other net under ``set_dont_touch``, the router changed 123 old
nets, 85 of them on M4 to M7, to make way, exactly as with no hold at all. With every other net made
special for the routing call, only the 52 leaf nets changed, but 36 of them on M4 to M7: the incremental
global route takes a net apart once it gains a pin. That try also left 107 violations, most of them
old M2 wires that now crossed a spare flop's pins and could no longer move. Two fixes followed:

- Sites under signal wires on M1 and M2, or their vias, count as taken when the islands are placed.
- A spare flop's clock is routed on a branch net of its own to the nearest flop of its leaf net, with
  the leaf net held too, and the branch is merged into the leaf net after routing.

The stage then changed no wire of an old net on M4 to M7, with no router violation and no wiring fault::

    Spare plan: 44 islands on a 23.0 um lattice, worst reach 23.8 um before placement
    Spare plan: 402910 fillers taken out
    Spare plan: 44 islands, 616 spare cells, 88 tie nets
    Spare plan: 2733 fillers gave way to spares
    Spare plan: worst reach 29.1 um as placed, limit 30.0 um
    Spare route: 150 nets to route, 64590 held
    Spare: 44 islands, 616 cells, 88 tie nets, 49 clock leaf nets, 137 nets routed again

The 150 routed nets are the 88 tie nets and 62 clock branches, which end in 49 leaf nets.

Via spacing at the branch ends
------------------------------

The first seed of the DRC review (run 014) drew windows that the sign-off sample had not, and found two
violations that stock blocks do not have::

    fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances, both with a 5 nm M2 end-cap : 23nm' at (88.44, 22.35)
    fail rule/V1.S.3: 1 of 'Min. corner-to-corner spacing between two V1 instances, both without a 5 nm M2 end-cap : 30nm' at (134.72, 26.67)

Both are a clock branch's via on a flop's clock pin, 20 nm corner to corner from the via of the leaf net
that already lands on that pin. While the branch was routed the leaf net was special, and the router
keeps only the technology LEF's 18 nm cut spacing from a special net's via; after the merge the two are
one net. A scan of the DEF for V1 pairs closer than 30 nm corner to corner found 13 such pairs, all at
branch ends, and none in the 1.1 layout. The stage now puts a V1 obstruction 30 nm around each leaf
via on a branch's target pin while it routes, and removes it before the database is saved. The same
scan then finds no such pair, the leaf nets still keep their wiring on M4 to M7, and seed 1 passes on
the new GDS. Giving the router a 30 nm V1 spacing by a rule file was tried first: the router kept it in
the saved database, where the check of the whole layout then counted 2.3 million violations against
it, so it was dropped. The sign-off run below was made before this change; run 013 signs off the
changed layout.

Clock skew from a far island
----------------------------

In the first sign-off of the stage, sign-off's clock skew read 22.83 ps against 1.1's 21.05 ps. Per
corner, from its sink latencies: SS unchanged at 21.05 ps, TT 20.31 ps (1.1: 16.49) and FF 22.83 ps
(1.1: 19.53), the latest sink at TT and FF being ``spare_07_dff_0``. Island 07 serves three cells near the
south edge at x = 247 um, and the nearest flop of an ungated ``clk`` leaf net was 36.7 um from it, so its
flops hung at the end of the longest branch. An island more than 12 um from every leaf flop now moves
towards the nearest one as far as its own cells' reach allows. Island 07 moved 20.8 um and its branches
shrank to 16.5 um, and sign-off's skew came back to 21.05 ps, set at SS by the same two 1.1 sinks.

Before and after
----------------

Sign-off figures of run 011 (release 1.1) and of this run; the own checks on both final databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 011)
     - 1.2 (run 012)
   * - Setup slack, func SS / TT / FF
     - +20.527 / +169.401 / +244.100 ps
     - +20.528 / +169.968 / +243.403 ps
   * - Hold slack, func SS / TT / FF
     - +24.491 / +14.398 / +6.714 ps
     - +24.491 / +14.398 / +6.714 ps
   * - Setup slack, shift SS / TT / FF
     - +1599.532 / +1719.683 / +1787.851 ps
     - +1599.475 / +1719.646 / +1787.824 ps
   * - Hold slack, shift SS / TT / FF
     - +24.491 / +14.398 / +6.714 ps
     - +24.491 / +14.398 / +6.714 ps
   * - Clock skew (sign-off, largest over corners)
     - 21.050 ps
     - 21.049 ps
   * - Own skew check on ``clk``, SS / TT / FF
     - 21.03 / 16.42 / 19.51 ps
     - 21.03 / 17.07 / 19.93 ps
   * - Mean ``clk`` latency, SS / TT / FF
     - 359.30 / 258.42 / 200.69 ps
     - 359.38 / 258.49 / 200.74 ps
   * - Port register skew, worst
     - 11.09 ps
     - 11.17 ps
   * - Clock slew, worst
     - 39.1 ps
     - 39.5 ps
   * - Leakage and total power at SS, workload
     - 4.593 mW, 229.41 mW
     - 4.594 mW, 229.53 mW
   * - Static IR drop at SS, VDD / VSS
     - 2.2973% / 1.9741%
     - 2.2975% / 1.9744%
   * - IR drop at the sensor's pins
     - 0.44% (VSS)
     - 0.44% (VSS)
   * - SLVT share
     - 3.4% (2,124 of 61,671 cells)
     - 3.4% (2,124 of 62,287 cells)
   * - Placed cells, cell area, utilization
     - 61,671, 9,464.1 um2, 64.42%
     - 62,287, 9,539.2 um2, 64.60%
   * - Wire length, vias
     - 574,284 um, 650,296
     - 574,980 um, 652,659
   * - Nets routed again
     - 8 (against 1.0)
     - 137 (against 1.1)

Every slack is within 0.7 ps of 1.1's, inside the plan's 2 ps. The own skew check holds each clock
within 1 ps of 1.1 at each corner; ``clk`` at TT moved most (+0.65 ps), where a leaf net with a spare
branch carries the latest sink, ``u_xbar.bank_report[237]``. The spares add 75 um2 of cells and 1 uW of
leakage at SS.

Sign-off
--------

From ``build/signoff/flexen_dba_spare/report.json``::

    frozen ports, pins, pin_order, outline, placement, clock_tree, logic: 0 changes each
    frozen layer/M4 .. layer/M7, layer/V3 .. layer/V7: 0 changes each
    goals cells_added 616 (at least 616, at most 616), cells_removed 0, cells_resized 0, cells_moved 0
    goals nets_rerouted 137 (at most 137)
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed   (90 of the die's 450 windows)
    SIGNOFF PASS flexen_dba_spare: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` notes that its exception allows 88 changes each in ``clock_tree`` and ``logic``: the spare
flops as new sinks. The equivalence of the stage's netlist with the 1.1 RTL was proved by ``make
spare-equiv`` (EQUIVALENT, exit 0) as well as by sign-off's equiv check.

Own checks
----------

``make spare-checks`` on the final database, all passing::

    PASS scan_chains 16 chains, 13342 flops, longest 925, ... every chained flop enabled from scan_en, 88 spare flops off the chains
    PASS scan_shift 16 chains, longest 925 flops, 16386 bits compared
    FAIL scan_chains 1 faults: spare flop spare_00_dff_0 QN drives spare_00_inv_0/A   (check-scan-spare-bad, as required)
    PASS spare_cells 44 islands, 616 cells, worst reach 29.07 um (cell _071181_), island spread 3.92 um, at island 18; 137 of 137 spare nets routed
    check-spares-bad: the spare check fails on both bad lists
    PASS slvt_share 3.4% SLVT (2124 of 62287 cells; LVT 9.0%, RVT 87.6%), limit 32%
    PASS clock_skew worst skew 21.03 ps over 3 clocks, slow corner, ... each within 1 ps of the baseline
    PASS sensor_ir 0.44% worst at u_sensor of 0.63 V: VDD 2.34 mV (0.37%), VSS 2.76 mV (0.44%), limit 2.5%
    PASS route_clean violations 0, setup 11.34 ps, hold 6.93 ps
    CHECK PASSED: 20 items   (floorplan and pin order, ring and keep-out, with the spare list)
    FAIL scan_chains 16 chains, 13342 flops chained, 88 scan flops left out   (floorplan check without the list, as required)

The route check's slack is the router's own extraction at the end of the stage, not sign-off's.

The random-start sweep
----------------------

Some random start seeds of the 1.0 bench failed at 0.455 ns with an AXI ready high in reset. A probe
of seed 4 showed the cause at the signals. The bench wrote 0 to ``axi_rst_n`` at time zero, where the
start value was already 0, so the pin never fell. ``u_axi_reset.stage`` kept its start value 10, which
held the AXI domain's asynchronous reset copy high, and ``u_regs``' random ``s_axi_wready`` and
``s_axi_arready`` reached the pins until the first ``axi_clk`` edge cleared the stage::

    start  : rst_n=1 axi_rst_n=0  u_axi_reset.stage=10  aw/w/ar ready=011
    0.455 ns: first axi_clk edge; the bench samples ready=011 before it -> ERROR
    0.455 ns: after the edge stage=00 and the pins are 000

On silicon the stage's reset input is the pin level, and the netlist gates every AXI ready and valid with
it, so the block cannot offer a transfer while ``axi_rst_n`` is low; sign-off's gate simulation, whose
flop models react to the power-on state, passes for the same reason. The bench was at fault. It now
starts the reset pins high and drops them at 0.1 ns, and turns the design's assertions on two
``axi_clk`` edges later. Runs from the default start print what they printed before, figures included
(3028, 0, 3993), and sign-off's bench passes. ``make bench-random-start`` runs all twelve runs from seeds
1 to 5 (60 runs); ``make bench-random-start-bad`` runs them with the 1.0 drive and fails on 30 of 48
runs from seeds 1, 2, 3 and 5 ("... while the core is in reset" or "... the AXI logic is in reset"). Both
run in CI.

The sweep also found a fault that the design has. From seed 4, the ``registers`` run reads
``SENSOR_CODE`` as 000100ac where 0 is expected: at power-on ``code_toggle`` starts at 1 and
``code_held`` at 0x0ac, the AXI side leaves reset after its 29 ns while the sensor domain's synchronous
reset clears the toggle only at 73 ns, and that change crosses as a new code. It stays in the random-start
check as a listed miss (doc/design_review.rst, S8), with the integration rule of releasing
``axi_rst_n`` no earlier than ``sensor_rst_n``. From seeds 1 to 20 it was the only failing run (239 of
240 passed); seeds 13 to 60 showed 6 failures in 576 runs, all of them this one.

Not checked here
----------------

DRC ran on sign-off's 90 windows; run 014 reviews more. The integration rule for S8 was not run in the
bench. The metal-only use of a spare, described in doc/integration.rst, has not been tried.
