# FLEXEN-DBA

FLEXEN-DBA is the upstream dynamic bandwidth allocation engine of one 50G-PON OLT port. Every 125 us frame it
corrects each of 1,024 Alloc-IDs' reported backlog for the grants still in flight, allocates the upstream frame
in four levels (fixed, assured, non-assured, best effort) with weighted round robin inside each level and each
contract's maximum as a cap, and streams the bandwidth map to the PON MAC as 64-bit allocation structures with
start times, burst overhead and HEC. It is one flat ASAP7 block, `flexen_dba`, at 1.1 GHz, with 33 SRAM macros
and a thermal and voltage sensor macro. The chip places eight copies.

![flexen_dba floorplan](doc/flexen_dba.png)

The final layout of release 1.2 with wiring hidden: memories in blue (contract, history and estimate
memories of each bank in its column, active lists and map buffers along the south edge), the sensor in
yellow inside its orange 6 um ring, standard cells in grey, the 44 spare-cell islands in green, report, map
and frame-sync pins in yellow on the south edge and the west-edge pins in cyan. `make spare-picture` draws
it (`make doc-picture` draws release 1.0's).

## Status

Release 1.2, commit f85b69a, signed off by run 013 (runs/013-release-1.2.rst). In a clean clone with an
empty `build/`, `make signoff` rebuilt release 1.0 from synthesis to GDS, showed its GDS and netlist equal
to those of the 1.0 release run, signed it off, built the 1.1 ECO on it and showed its GDS and netlist
equal to those of the 1.1 release run, signed that off, built the 1.2 spare stage on the rebuilt 1.1
database and signed it off too: SIGNOFF PASS for `signoff/flexen_dba.toml`, `signoff/flexen_dba_nsr.toml`
and `signoff/flexen_dba_spare.toml`, with every own check passing for each.
`signoff run signoff/flexen_dba_spare.toml --release` then passed with nothing open. Every figure below is
release 1.2's from run 013 unless the row names another run. Later commits change only the run records,
the README, the release notes, the plan's, review's and integration notes' wording, the picture, two CI
steps (the order of the 1.2 proof, and the checks that the 1.2 goals run takes), the DRC review's list of
unchecked windows, its choice of seeds and its seed list (run 014), the release record of 1.2 for `make
check-release-1.2`, and the bench's option for the S8 reset rule with its CI step (run 015). `.ci/run`
with an empty HOME passed on a fresh clone of a802a2c in 35 minutes, beside other runs on the same cores
(run 013), and on a fresh clone of 19ec76e, which holds every CI change since, in 22 minutes (1,341 s),
beside the DRC review's last runs (run 015).

Release 1.2 adds 616 spare cells in 44 islands to the signed-off 1.1 layout, so that a later functional fix
can be made on metal alone (doc/plan.rst, section Release 1.2): every placed cell has an island within
30 um, no cell of 1.1 moved, was resized or removed, and only the 88 tie nets and 49 clock leaf nets were
routed again, on M1 to M3, with the wiring of M4 to M7 kept. The function is release 1.1's. Release 1.1
gave burst profile bit 16 the meaning `nsr` (doc/interface.rst, doc/release_notes.rst), a change that
software sees, made as an ECO on the 1.0 layout.

The RTL of release 1.0 is frozen from commit 542b6ae on, and stays as it is; release 1.1's change is the
patch eco/nsr/spec.patch, which make applies to a copy. The outline is fixed at 291.6 x 145.8 um, the
smallest 2:1 outline that holds the frozen synthesis (7,848 um2 of cells and the macros) at 62%. Limits are
the specification's. Figures that rest on the memories' typical-only views (memory timing, memory power and
the IR drop) are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 909 ps, >= 0 | +20.5 ps | run 013, sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +6.7 ps | run 013, sign-off slack |
| AXI4-Lite clock, sensor clock, scan shift | 1,818 ps, 20 ns, 10 ns | met in both modes | run 013, sign-off slack |
| port budgets (410/365 ps south, 910 ps AXI) | as stated | met, port register skew 11 ps at most | run 013, sign-off sdc and clocks |
| clock skew | | 21.0 ps (own check, extracted: 21.03 ps) | run 013, sign-off clocks and checks/clock_skew.tcl |
| map complete after frame_sync | <= 8,000 cycles | 3,028 (workload), 3,993 (one bank flooded) | run 013, bench |
| report stall cycles in the workload | 0 | 0 | run 013, bench |
| report to estimate written | <= 7 cycles | 6 edges after acceptance | bench assertions |
| SLVT share | <= 32% | 3.4% | run 013, checks/slvt_share.tcl |
| starting utilization | 62% | 60.1% at the floorplan, 64.6% with the spares | run 013, floorplan check and sign-off placement |
| static IR drop per rail, at SS | <= 2.5% | 2.30% (VDD), 1.97% (VSS) | run 013, sign-off ir |
| IR drop at the sensor's pins, at SS | <= 2.5% | 0.44% | run 013, checks/sensor_ir.tcl |
| sensor at 45% / 60%, ring free, no M1 to M3 over it | exact | passes, spares and their wires included | run 013, floorplan and spare checks |
| south pin order against the MAC order | exact | 138 of 138 | run 013, floorplan check |
| scan chains | 16, by clock | 16 chains shift (chain 10: 925 flops), 16,386 bits compared; 88 spare flops off the chains | run 013, checks/scan_chains.tcl and shift bench |
| spare islands | every placed cell within 30 um of one; about 1% of cells | 44 islands of 14 cells, worst reach 29.1 um; 616 cells, 1.0% | run 013, checks/spare_cells.tcl |
| spares against the 1.1 database | ports, pins, pin order, outline, placement, clock tree, logic, M4 to M7 kept | 616 added, 0 removed, 0 resized, 0 moved, 137 nets routed again, M4 to M7 unchanged | run 013, sign-off frozen and goals |
| slack against 1.1 | within 2 ps at every corner and mode | within 1.03 ps (setup at TT) | run 013, sign-off slack |
| equivalence with the 1.1 RTL | proved | equivalent | run 013, sign-off equiv; `make spare-equiv` and CI |
| 1.0 and 1.1 rebuilds equal to their releases | SHA-256 of GDS and netlist | equal | run 013, `make check-release-1.0` and `check-release-1.1` |
| coverage, lines and branches | >= 90% | 99.48%, 98.66% | run 013, sign-off coverage |
| mutants, all and control | 26/30 and 14/20 | 27/30 and 19/20 | run 013, sign-off mutants |
| cells | planned about 54,000 (first estimate 80,000, corrected by trial synthesis), at most 108,000 | 53,898 in the 1.1 reference synthesis, 62,287 placed | run 013 |
| die area | 42,514 to 42,516 um2 | 42,515 um2 | run 013 |
| power at the workload | | 229.5 mW at SS, 232.5 mW at TT (run 007), mostly memory estimates | run 013, sign-off power |
| DRC, LVS, routing | clean | pass; DRC on sign-off's 90 of 450 windows, and on 430 of them (95.6%) over the release run and 65 further seeds, all passing | runs 013 and 014 |
| hand-off views against the committed ones | equal | equal within the check's tolerance, for 1.0, 1.1 and 1.2 | run 013, sign-off rebuilt |

The testbench's twelve runs (`workload`, `flood`, `exact`, `overhead`, `forward`, `wrap`, `overload`,
`full`, `resets`, `reset_commands`, `registers`, `races`) pass on the RTL of each release in CI and in gate
simulation on the netlists of each. From random start values (`make bench-random-start`, seeds 1 to 5) they
pass too, but for one listed miss (below). The 1.1 bench fails its `exact` run on the 1.0 RTL, as it must
(`make nsr-bench-1.0`). doc/design_review.rst names the run that covers each review case, E1 to E3 of the
1.1 ECO, P1 to P5 of the spares and F1 to F4 of the findings on release 1.1 among them. The block is flat,
so sign-off times it whole and there is no hierarchy whose flat timing could differ from its parts.

Closed: the specification with release 1.1's profile bit, the full-size RTL and testbench, RTL freeze and
the outline, constraints by mode, the floorplan, power grid, scan, clock trees and routing through GDS, the
functional ECO of release 1.1 on the 1.0 layout, the spare islands of release 1.2 on the 1.1 layout, each
with its own sign-off configuration and frozen table, the hand-off views of the three releases held to their
final databases, whole sign-off runs from a clean rebuild that pass with their records, the release bars,
and the project's own checks (scan shift, four-state reset, floorplan and pin order, SLVT, sensor-pin IR
drop, clock skew on extracted parasitics, routed cleanliness, spare reach and contents) on the final
databases. signoff/pending is empty.

Open: none of the targets. DRC has seen 430 of the die's 450 windows (95.6%; 308 of the 311 that hold
standard cells) over the release run and 65 further seeds, every one passing (run 014). Its first seed
found two V1 spacing faults of the first spare layout, fixed before the release run. From a random start seed, the `registers` run reads one
power-on code in `SENSOR_CODE` when all resets are released at their minimum lengths (doc/design_review.rst, S8), a fault of the RTL of every
release so far, listed as a miss, with an integration rule, under which every random-start run passes
(run 015), until an RTL release fixes it. Three mutants
survive that no bench run can show (7, 21 and 28, runs/007), and one in the control set (96) on which a
formal check outside sign-off passed (runs/008); the patched RTL has the same four. The IR drop at SS
leaves the chip 0.20% of the supply on VDD up to the block's M9 pins (doc/integration.rst, section Power),
and rests on the memories' estimated power. The memories and the sensor have no layout in the kit, so DRC
and LVS take them as their LEF pins.

## Release

Three releases, all built by `make signoff` from this tree. Each is named by its commit; the repository
holds no release tags. doc/release_notes.rst says what changed.

| Release | Commit | Signed off by | Views |
|---|---|---|---|
| 1.0 | 1b1b07d | run 009 (runs/009-release.rst), and rebuilt equal in runs 011 and 013 | `make views` into `build/flexen_dba/views/`; abstract and timing models committed under views/ |
| 1.1 | 76b180c | run 011 (runs/011-release-1.1.rst), and rebuilt equal in run 013 | `make nsr-views` into `build/flexen_dba_nsr/views/`; abstract and timing models committed under views/nsr/ |
| 1.2 | f85b69a | run 013 (runs/013-release-1.2.rst) | `make spare-views` into `build/flexen_dba_spare/views/`; abstract, timing models and spare list committed under views/spare/ |

Each release's views are the merged GDS, the final netlist with scan stitched, the LEF abstract, Liberty
timing models at SS, TT and FF (each written in a session of its own corner with that corner's
parasitics), the SPEF of each RC corner and the SDC of each mode; release 1.1 adds the ECO's scan chain
list, which 1.2 keeps, and release 1.2 the spare list. Sign-off holds the committed abstract and timing
models to the rebuilt ones. The run records list the SHA-256 of the GDS and netlist of each release. The
sensor's views are under views/ and its simulation model under models/. doc/integration.rst says how to
place, connect, time and power the block, and how a metal-only fix uses the spares.

Open at release 1.2:

- signoff/pending is empty: no target is missed and no check is waived.
- DRC ran on sign-off's 90 of the die's 450 windows in the release run; the review under 65 further seeds
  (run 014) has seen 430 of them (95.6%), all passing. The 20 left hold one cell or none. The memories and
  the sensor have no layout in the kit, so DRC and LVS take them as their LEF pins.
- S8: a power-on code in `SENSOR_CODE` when the AXI side leaves reset before the sensor domain has cleared
  its toggle register; a listed miss of the random-start bench, with the integration rule of releasing
  `axi_rst_n` no earlier than `sensor_rst_n`, under which all 60 random-start runs pass
  (`make bench-random-start-rule`, run 015).
- Surviving mutants: 7, 21 and 28 of the whole set, which no bench run can show (runs/007-clean-rebuild.rst),
  and 96 of the control set, on which a formal check outside sign-off passed (runs/008-bench-collisions.rst).
- Estimates: memory timing (typical-only views with a 10% derate), memory and sensor power (216.0 of
  229.5 mW at SS) and with them the IR drop, which leaves the chip 0.20% of the supply (1.3 mV) on VDD and
  0.53% on VSS up to the block's M9 pins.
- The rtl check rests on random simulation for 52 of 43,184 compare points (one map buffer memory's write
  data), in releases 1.1 and 1.2.
- No metal-only fix has yet been made on the spares; release 1.3 will be the first.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the specification to verify from.
- [doc/plan.rst](doc/plan.rst): how the block works, its budgets, floorplan and clocking.
- [doc/design_review.rst](doc/design_review.rst): the cases that broke the plan, and what covers each.
- [doc/integration.rst](doc/integration.rst): what the chip team needs to place, time and power the block.
- [doc/release_notes.rst](doc/release_notes.rst): what each release changed, and what software must know.
- [eco/nsr/](eco/nsr/): release 1.1's specification patch and make include.
- [eco/spare/](eco/spare/): release 1.2's make include and the spare checks' targets.
- [runs/](runs/): the table of layout runs and a record of each run that decided something.
- [tools/README.rst](tools/README.rst): which tool runs each step, with versions.

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, KLayout, Verilator, the
synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, and the `signoff`
command, which is the project's sign-off. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks beside the flow through detailed routing, equivalence of the routed netlist with the RTL, the early sign-off of the placed design, the floorplan and scan check, and the routed stage's violations and slack; the bench from random start values and its failure with the 1.0 reset drive; for release 1.1 its bench, its failure on the 1.0 RTL, the ECO stage on the routed 1.0 database and the proof of its netlist against the patched RTL; for release 1.2 the spare stage on the 1.1 database, the proof of its netlist against the 1.1 RTL, its routed checks and sign-off's frozen table and goals |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `views` | one stage of release 1.0 and the stages before it, each redone only when its inputs' content changes |
| `make nsr-src`, `nsr-synth`, `nsr-patch`, `nsr-eco`, `nsr-final`, `nsr-gds`, `nsr-views` | release 1.1: the patched sources, the reference synthesis, the cone comparison, the ECO stage on the routed 1.0 database, and its final database, GDS and views (eco/nsr/nsr.mk) |
| `make nsr-equiv`, `nsr-bench`, `nsr-bench-1.0`, `nsr-checks` | release 1.1: equivalence with the patched RTL, the patched bench, the patched bench failing on the 1.0 RTL, and the own checks on the ECO's final database |
| `make spare-eco`, `spare-final`, `spare-gds`, `spare-views`, `spare-list` | release 1.2: the spare stage on the 1.1 final database, and its final database, GDS, views and spare list (eco/spare/spare.mk) |
| `make spare-equiv`, `spare-checks`, `spare-picture` | release 1.2: equivalence with the 1.1 RTL, the own checks on the final database (with the checks' bad inputs), and the README picture |
| `make bench-random-start` | every bench run from five random start seeds, with listed misses (tb/bench.mk) |
| `make bench-random-start-rule` | the same runs with `axi_rst_n` released after `sensor_rst_n`, the S8 integration rule, with no listed miss |
| `make drc-review` | sign-off's drc check on release 1.2 under the review's seeds, and the union of the windows checked (signoff/drc_review.mk) |
| `make drc-review-screen` | further seeds of that check, kept only where their draw holds unchecked windows (signoff/drc_screen.py) |
| `make doc-picture` | release 1.0's floorplan picture, from its final stage |
| `make signoff` | the three releases from a clean checkout to GDS and the hand-off views, `make check-release-1.0` and `check-release-1.1`, `signoff run` for each, and the project's own checks on each |
| `make checks` | scan shift through every chain, SLVT share, clock skew and the sensor pins' IR drop, on release 1.0 |

`.ci/run` runs `make -j3 ci` on a clean checkout.
