# FLEXEN-DBA

FLEXEN-DBA is the upstream dynamic bandwidth allocation engine of one 50G-PON OLT port. Every 125 us frame it
corrects each of 1,024 Alloc-IDs' reported backlog for the grants still in flight, allocates the upstream frame
in four levels (fixed, assured, non-assured, best effort) with weighted round robin inside each level and each
contract's maximum as a cap, and streams the bandwidth map to the PON MAC as 64-bit allocation structures with
start times, burst overhead and HEC. It is one flat ASAP7 block, `flexen_dba`, at 1.1 GHz, with 33 SRAM macros
and a thermal and voltage sensor macro. The chip places eight copies.

![flexen_dba floorplan](doc/flexen_dba.png)

The final layout of release 1.1 with wiring hidden: memories in blue (contract, history and estimate
memories of each bank in its column, active lists and map buffers along the south edge), the sensor in
yellow inside its orange 6 um ring, standard cells in grey, report, map and frame-sync pins in yellow on
the south edge and the west-edge pins in cyan. `make picture FLOW_PICTURE_STAGE=final
FLOW_PICTURE_STYLE=floorplan FLOW_PICTURE_DEF=build/flexen_dba_nsr/final/flexen_dba.def
FLOW_PICTURE=doc/flexen_dba.png` draws it (`make doc-picture` draws release 1.0's, which differs by three
cells).

## Status

Release 1.1, commit 76b180c (tag v1.1), signed off by run 011 (runs/011-release-1.1.rst). In a clean clone
with an empty `build/`, `make signoff` rebuilt release 1.0 from synthesis to GDS and its views, showed its
GDS and netlist equal to those of the 1.0 release run, signed it off, built the 1.1 ECO on the rebuilt 1.0
routed database, and signed that off too: SIGNOFF PASS for `signoff/flexen_dba.toml` and for
`signoff/flexen_dba_nsr.toml`, with every own check passing for each.
`signoff run signoff/flexen_dba_nsr.toml --release` then passed with nothing open. Every figure below is
release 1.1's from run 011 unless the row names another run. Later commits change only the run records,
the README, the release notes and the picture.

Release 1.1 gives burst profile bit 16 the meaning `nsr`: structures of an ONU that sends no buffer status
reports carry DBRu 0 (doc/interface.rst, doc/release_notes.rst). It is a change that software sees. It was
made as an ECO on the signed-off 1.0 layout, with placement, pins and clock tree kept (doc/plan.rst,
section Release 1.1): one register and one chain end inverter added, one tie cell removed, no cell moved,
8 nets routed again.

The RTL of release 1.0 is frozen from commit 542b6ae on, and stays as it is; release 1.1's change is the
patch eco/nsr/spec.patch, which make applies to a copy. The outline is fixed at 291.6 x 145.8 um, the
smallest 2:1 outline that holds the frozen synthesis (7,848 um2 of cells and the macros) at 62%. Limits are
the specification's. Figures that rest on the memories' typical-only views (memory timing, memory power and
the IR drop) are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 909 ps, >= 0 | +20.5 ps | run 011, sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +6.7 ps | run 011, sign-off slack |
| AXI4-Lite clock, sensor clock, scan shift | 1,818 ps, 20 ns, 10 ns | met in both modes | run 011, sign-off slack |
| port budgets (410/365 ps south, 910 ps AXI) | as stated | met, port register skew 11 ps at most | run 011, sign-off sdc and clocks |
| clock skew | | 21.1 ps | run 011, sign-off clocks |
| map complete after frame_sync | <= 8,000 cycles | 3,028 (workload), 3,993 (one bank flooded) | run 011, bench |
| report stall cycles in the workload | 0 | 0 | run 011, bench |
| report to estimate written | <= 7 cycles | 6 edges after acceptance | bench assertions |
| SLVT share | <= 32% | 3.4% | run 011, checks/slvt_share.tcl |
| starting utilization | 62% | 60.1% at the floorplan, 64.4% routed | run 011, floorplan check |
| static IR drop per rail, at SS | <= 2.5% | 2.30% (VDD), 1.97% (VSS) | run 011, sign-off ir |
| IR drop at the sensor's pins, at SS | <= 2.5% | 0.44% | run 011, checks/sensor_ir.tcl |
| sensor at 45% / 60%, ring free, no M1 to M3 over it | exact | passes | run 011, floorplan check |
| south pin order against the MAC order | exact | 138 of 138 | run 011, floorplan check |
| scan chains | 16, by clock | 16 chains shift (chain 10: 925 flops), 16,386 bits compared | run 011, checks/scan_chains.tcl and shift bench, ECO chain list |
| equivalence of the ECO netlist with the 1.1 RTL | proved | equivalent | run 011, sign-off equiv, `make nsr-equiv` and CI |
| ECO against the 1.0 database | ports, pins, pin order, outline kept; placement and tree kept but for listed cells | 2 cells added, 1 removed, 0 resized, 0 moved, 8 nets rerouted | run 011, sign-off frozen |
| ECO size | at most twice the written patch (3 cells) | 2 added, 1 removed | run 011, sign-off goals |
| 1.0 rebuild equal to the release | SHA-256 of GDS and netlist | equal | run 011, `make check-release-1.0` |
| coverage, lines and branches | >= 90% | 99.48%, 98.66% | run 011, sign-off coverage |
| mutants, all and control | 26/30 and 14/20 | 27/30 and 19/20 | run 011, sign-off mutants |
| cells | planned about 54,000 (first estimate 80,000, corrected by trial synthesis), at most 108,000 | 53,898 in the 1.1 reference synthesis, 61,671 placed | run 011 |
| die area | 42,514 to 42,516 um2 | 42,515 um2 | run 011 |
| power at the workload | | 229.4 mW at SS, 232.5 mW at TT (run 007), mostly memory estimates | run 011, sign-off power |
| DRC, LVS, routing | clean | pass (DRC on 90 of 450 windows) | run 011 |
| hand-off views against the committed ones | equal | equal within the check's tolerance, for 1.0 and 1.1 | run 011, sign-off rebuilt |

The testbench's twelve runs (`workload`, `flood`, `exact`, `overhead`, `forward`, `wrap`, `overload`,
`full`, `resets`, `reset_commands`, `registers`, `races`) pass on the RTL of each release in CI and in gate
simulation on both netlists of each. The 1.1 bench fails its `exact` run on the 1.0 RTL, as it must
(`make nsr-bench-1.0`). doc/design_review.rst names the run that covers each review case, E1 to E3 of the
ECO among them. The block is flat, so sign-off times it whole and there is no hierarchy whose flat timing
could differ from its parts.

Closed: the specification with release 1.1's profile bit, the full-size RTL and testbench, RTL freeze and
the outline, constraints by mode, the floorplan, power grid, scan, clock trees and routing through GDS, the
functional ECO of release 1.1 on the 1.0 layout with its own sign-off configuration and frozen table, the
hand-off views of both releases held to their final databases, whole sign-off runs from a clean rebuild
that pass with their records, the release bars, and the project's own checks (scan shift, four-state
reset, floorplan and pin order, SLVT, sensor-pin IR drop, clock skew, routed cleanliness) on both final
databases. signoff/pending is empty.

Open: none of the targets. Three mutants survive that no bench run can show (7, 21 and 28, runs/007), and
one in the control set (96) on which a formal check outside sign-off passed (runs/008); the patched RTL
has the same four. The IR drop at SS leaves the chip 0.20% of the supply on VDD up to the block's M9 pins
(doc/integration.rst, section Power), and rests on the memories' estimated power. DRC ran on 90 of the
die's 450 windows. The memories and the sensor have no layout in the kit, so DRC and LVS take them as
their LEF pins. On the final databases the own clock skew check's placement estimate reads 41.3 ps for
both releases, above the tree builder's 30 ps target that the 1.0 tree met after it was built (20.2 ps),
so the ECO is held to 1.0's figure read the same way; sign-off's clock skew is 21.1 ps.

## Release

Two releases, both built by `make signoff` from this tree. doc/release_notes.rst says what changed.

| Release | Commit | Signed off by | Views |
|---|---|---|---|
| 1.0 | 1b1b07d, tag v1.0 | run 009 (runs/009-release.rst), and rebuilt equal in run 011 | `make views` into `build/flexen_dba/views/`; abstract and timing models committed under views/ |
| 1.1 | 76b180c, tag v1.1 | run 011 (runs/011-release-1.1.rst) | `make nsr-views` into `build/flexen_dba_nsr/views/`; abstract and timing models committed under views/nsr/ |

Each release's views are the merged GDS, the final netlist with scan stitched, the LEF abstract, Liberty
timing models at SS, TT and FF (each written in a session of its own corner with that corner's
parasitics), the SPEF of each RC corner and the SDC of each mode, and release 1.1 adds the ECO's scan chain
list. Sign-off holds the committed abstract and timing models to the rebuilt ones. The run records list
the SHA-256 of the GDS and netlist of each release. The sensor's views are under views/ and its simulation
model under models/. doc/integration.rst says how to place, connect, time and power the block.

Open at release 1.1:

- signoff/pending is empty: no target is missed and no check is waived.
- Surviving mutants: 7, 21 and 28 of the whole set, which no bench run can show (runs/007-clean-rebuild.rst),
  and 96 of the control set, on which a formal check outside sign-off passed (runs/008-bench-collisions.rst).
- DRC ran on 90 of the die's 450 windows, sign-off's sample for a die of this size. The memories and the
  sensor have no layout in the kit, so DRC and LVS take them as their LEF pins.
- Estimates: memory timing (typical-only views with a 10% derate), memory and sensor power (216.0 of
  229.4 mW at SS) and with them the IR drop, which leaves the chip 0.20% of the supply (1.3 mV) on VDD and
  0.53% on VSS up to the block's M9 pins.
- The rtl check rests on random simulation for 52 of 43,184 compare points (one map buffer memory's write
  data), in both releases.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the specification to verify from.
- [doc/plan.rst](doc/plan.rst): how the block works, its budgets, floorplan and clocking.
- [doc/design_review.rst](doc/design_review.rst): the cases that broke the plan, and what covers each.
- [doc/integration.rst](doc/integration.rst): what the chip team needs to place, time and power the block.
- [doc/release_notes.rst](doc/release_notes.rst): what each release changed, and what software must know.
- [eco/nsr/](eco/nsr/): release 1.1's specification patch and make include.
- [runs/](runs/): the table of layout runs and a record of each run that decided something.
- [tools/README.rst](tools/README.rst): which tool runs each step, with versions.

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, KLayout, Verilator, the
synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, and the `signoff`
command, which is the project's sign-off. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks beside the flow through detailed routing, equivalence of the routed netlist with the RTL, the early sign-off of the placed design, the floorplan and scan check, and the routed stage's violations and slack; for release 1.1 its bench, its failure on the 1.0 RTL, the ECO stage on the routed 1.0 database and the proof of its netlist against the patched RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `views` | one stage of release 1.0 and the stages before it, each redone only when its inputs' content changes |
| `make nsr-src`, `nsr-synth`, `nsr-patch`, `nsr-eco`, `nsr-final`, `nsr-gds`, `nsr-views` | release 1.1: the patched sources, the reference synthesis, the cone comparison, the ECO stage on the routed 1.0 database, and its final database, GDS and views (eco/nsr/nsr.mk) |
| `make nsr-equiv`, `nsr-bench`, `nsr-bench-1.0`, `nsr-checks` | release 1.1: equivalence with the patched RTL, the patched bench, the patched bench failing on the 1.0 RTL, and the own checks on the ECO's final database |
| `make doc-picture` | release 1.0's floorplan picture, from its final stage |
| `make signoff` | both releases from a clean checkout to GDS and the hand-off views, `make check-release-1.0`, `signoff run` for each, and the project's own checks on each |
| `make checks` | scan shift through every chain, SLVT share, clock skew and the sensor pins' IR drop, on release 1.0 |

`.ci/run` runs `make -j3 ci` on a clean checkout.
