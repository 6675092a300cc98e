ECO for burst profile bit 16 (nsr)
==================================

Run 010 is the first run of the release 1.1 ECO (doc/plan.rst, section Release 1.1) and its first whole
sign-off. The 1.0 database was the release build of run 009, whose GDS and netlist ``make
check-release-1.0`` found equal to the recorded SHA-256. On it, ``make nsr-eco nsr-final nsr-gds nsr-views``
built the ECO in ``build/flexen_dba_nsr`` at 8 threads, and ``signoff run signoff/flexen_dba_nsr.toml
--record`` signed it off and wrote the ``flexen_dba_nsr`` rows of runs/signoff.csv. The code is that of
commit 476f2e7, with the configuration and checks that the next commits added. The ECO stage took one
minute, the sign-off run 15.

The patch
---------

The cone comparison (flow/eco_cones.tcl) found two endpoints whose function differs between the 1.0
synthesis and the reference synthesis of the patched RTL, both in the map builder::

    eco_cones: 2 endpoints changed:
      changed u_map.s4_header[36]$_DFF_P_/D
      new u_map.s3_nsr$_DFF_P_/D
    eco_cones: 1 registers added: u_map.s3_nsr$_DFF_P_
    eco_cones: 0 cone cells added, 0 cells of the old netlist no longer read

The reference synthesis has 670 more cells than 1.0 (53,898 against 53,228), spread over the whole
netlist by sizing, so a structural comparison would have called most cones changed. By function, the new
register's D is the profile memory's read data bit 16 and ``s4_header[36]`` takes its QN, with no gate
between. The ECO stage then did this::

    ECO register u_map.s3_nsr$_DFF_P_ (SDFHx1_ASAP7_75t_R) beside u_map.s3_profile[0]$_DFF_P_
    ECO u_map.s4_header[36]$_DFF_P_/D moved from net4844
    ECO removed u_map.s4_header[36]$_DFF_P__4844 (TIEHIx1_ASAP7_75t_R), no longer read
    ECO scan: u_map.s3_nsr$_DFF_P_ joins chain 10 behind u_map.s3_profile[0]$_DFF_P_, 0.8 um away
    ECO scan: chain 10 gains an end inverter
    ECO: 2 cells added (u_map.s3_nsr$_DFF_P_, scan_out_inverter_10), 1 removed
         (u_map.s4_header[36]$_DFF_P__4844), 7 nets to route

The first try of the stage added three more cells. Its ``repair_design`` found a slew violation on the new
end inverter's output, because the inverter stood at the chain's last flop, far from its ``scan_out``
gate, and buffered it with two BUFx2 and an HB1xp67, an ``xp`` cell that the placement and tree stages bar.
The stage now places the inverter beside the gate, behind the buffers that already carry the long wire,
and sets the flow's list of barred cells. The run then added no buffer. Timing repair, with every old cell
and net held, found no setup or hold violation on the patch.

.. image:: 010-eco-patch.png

The new register (``u_map.s3_nsr``) in the routed ECO database, beside ``s3_profile[0]``, ``s3_fwi``
and ``s3_ploam``, drawn by ``make picture`` with ``FLOW_PICTURE_AREA``.

Frozen table against the 1.0 database
-------------------------------------

Sign-off's ``frozen`` check compared the ECO's final DEF with 1.0's. Fill cells are not counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Goal
   * - cells added
     - 2
     - at most 6 (twice the written patch of 3)
   * - cells removed
     - 1
     - at most 6
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 8
     -

Ports, pins, pin order and outline have 0 changes. Placement and clock tree have one listed change each,
the removed tie cell and the new clock sink.

Sign-off
--------

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 52 of 43184 compare points rest on 20000 random cycles
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 7 (all), survivor 21 (all), survivor 28 (all), survivor 96 (control)
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flexen_dba_nsr: 30 passed; not applicable: antenna, levels, faults, record

Before and after, from sign-off's figures of run 009 (1.0) and run 010 (1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, run 009
     - 1.1, run 010
   * - setup slack func SS / FF
     - +20.5 ps / +244.8 ps
     - +20.5 ps / +244.1 ps
   * - hold slack func SS / FF
     - +24.5 ps / +6.7 ps
     - +24.5 ps / +6.7 ps
   * - setup slack shift SS / FF
     - +1,599.5 ps / +1,787.9 ps
     - +1,599.5 ps / +1,787.9 ps
   * - clock skew, port register skew
     - 21.1 ps, 11.1 ps
     - 21.1 ps, 11.1 ps
   * - static IR drop at SS, VDD / VSS
     - 2.2973% / 1.9741%
     - 2.2973% / 1.9741%
   * - power at the workload, SS
     - 229.41 mW
     - 229.41 mW
   * - placed cells, wire length
     - 61,670, 574,233 um
     - 61,671, 574,284 um
   * - coverage, lines / branches
     - 99.48% / 98.66%
     - 99.48% / 98.66%
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The worst paths of the design stay where they were in 1.0 (``u_regs.alloc_base[0]`` to
``u_map.s2_alloc_id[12]`` for setup at SS, a scan input of ``g_bank[0].u_bank.loop_room_max[7]`` for hold
at FF). The survivors are the four of 1.0, each explained in runs/007-clean-rebuild.rst and
runs/008-bench-collisions.rst. No new line of the patch is among them.

The worst paths through the patch, from ``make nsr-patch-paths`` (mission constraints, the views'
parasitics, one corner a session)::

    PATCH slow  setup to       u_map.s3_nsr$_DFF_P_/D         slack   630.50 ps
    PATCH slow  hold  through  u_map.s3_nsr$_DFF_P_/QN  endpoint u_map.s4_header[36]$_DFF_P_/D  slack 74.77 ps
    PATCH fast  setup to       u_map.s3_nsr$_DFF_P_/D         slack   629.59 ps
    PATCH fast  hold  through  u_map.s3_nsr$_DFF_P_/QN  endpoint u_map.s4_header[36]$_DFF_P_/D  slack 27.49 ps

Checks of our own
-----------------

``make nsr-checks`` on the ECO's final database, and ``make reset-sim`` on the patched RTL and the ECO's
netlist::

    PASS scan_chains 16 chains, 13342 flops, longest 925, 3 falling-edge flops at the head of the sensor chain
    PASS scan_shift 16 chains, longest 925 flops, 16386 bits compared
    PASS slvt_share 3.4% SLVT (2124 of 61671 cells; LVT 9.1%, RVT 87.4%), limit 32%
    PASS clock_skew worst skew 41.3 ps over 3 clocks, each within 1 ps of the baseline clock_skew_1.0.txt
    PASS sensor_ir 0.44% worst at u_sensor of 0.63 V: VDD 2.34 mV (0.37%), VSS 2.76 mV (0.44%), limit 2.5%
    PASS route_clean violations 0, setup 8.80 ps, hold 8.09 ps
    CHECK PASSED: 20 items (floorplan, ring, pin order and sides, macros, chains, scan enable)
    PASS reset_x no unknown control output after reset   (patched RTL, ECO netlist)

Chain 10 now holds 925 flops and ends in an inverter, the other chains are as in 1.0 (doc/integration.rst).
The shift simulation used the ECO's chain list; with the 1.0 list it would expect chain 10 one flop
shorter and not inverted.

The skew check reads clock arrivals with the placement estimate. After the tree, where 1.0 checks it, the
tree met its 30 ps target (20.2 ps in run 009). On a routed database the same estimate reads 41.3 ps, for
the 1.0 final database and the ECO's alike, because the clocks were trimmed on the global routes. The ECO
keeps 1.0's tree, so its database is held to 1.0's table read the same way, within 1 ps. Sign-off's own
clock skew on extracted parasitics is 21.1 ps for both.

``make nsr-equiv`` proved the ECO stage's netlist equivalent to the patched RTL, with ``scan_en`` held at 0
(exit code 0).

The patched bench against the 1.0 RTL (``make nsr-bench-1.0``) fails its exact run at ONU 2's first
structure, and nothing else::

    ERROR ... exact frame 0: map 0 structure 4 is alloc 7 dbru 1 ... model alloc 7 dbru 0 ...
    PASS nsr-bench-1.0 the 1.1 bench fails on the 1.0 RTL in run/test=exact

Each new check was seen to fail once on a bad input: the cone comparison given the 1.0 netlist twice
(``FAIL eco_cones the netlists do not differ at any endpoint``), the bench check given this run's passing
report (``FAIL nsr-bench-1.0 the 1.1 bench passed on the 1.0 RTL``), the release checksum with one digit
of the GDS hash changed (``flexen_dba.gds: FAILED``), and the skew check with a baseline whose ``clk``
skew was set to 30 ps (``FAIL clock_skew ... clk skew 41.3 ps against 30.0 ps in the baseline``).

Not checked
-----------

The cone comparison rests on 256 random patterns per endpoint, so it could miss a change that shows only
under rare inputs. The equivalence proof of the ECO netlist against the patched RTL covers that. DRC ran
on sign-off's 90 of 450 windows, as for 1.0. The run reused 1.0's build, so a clean rebuild of both is
left to the release run.
