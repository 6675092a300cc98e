# FLEXEN-DBA

FLEXEN-DBA is the upstream dynamic bandwidth allocation engine of one 50G-PON OLT port. Every 125 us frame it
corrects each of 1,024 Alloc-IDs' reported backlog for the grants still in flight, allocates the upstream frame
in four levels (fixed, assured, non-assured, best effort) with weighted round robin inside each level and each
contract's maximum as a cap, and streams the bandwidth map to the PON MAC as 64-bit allocation structures with
start times, burst overhead and HEC. It is one flat ASAP7 block, `flexen_dba`, at 1.1 GHz, with 33 SRAM macros
and a thermal and voltage sensor macro. The chip places eight copies.

![flexen_dba floorplan](doc/flexen_dba.png)

The final layout with wiring hidden: memories in blue (contract, history and estimate memories of each
bank in its column, active lists and map buffers along the south edge), the sensor in yellow inside its
orange 6 um ring, standard cells in grey, report, map and frame-sync pins in yellow on the south edge and
the west-edge pins in cyan. `make doc-picture` draws it from the final stage.

## Status

Release 1.0, commit 1b1b07d (tag v1.0), signed off by run 009 (runs/009-release.rst): in a clean clone
with an empty `build/`, `make signoff` rebuilt every stage from synthesis to GDS and the hand-off views and
ended in SIGNOFF PASS with 30 checks passed, the lock and the rebuilt views among them, and every own check
passed; `signoff run signoff/flexen_dba.toml --release` then passed too. Every figure below is from run 009
unless the row names another run. Later commits change only the run records, the README and the
integration notes.

The RTL is frozen from commit 542b6ae on (doc/plan.rst, section RTL freeze). The outline is fixed at
291.6 x 145.8 um, the smallest 2:1 outline that holds the frozen synthesis (7,848 um2 of cells and the
macros) at 62%, and an RTL change needs a reason from a report, a review case or a failing test. Limits
are the specification's. Figures that rest on the memories' typical-only views (memory timing, memory
power and the IR drop) are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 909 ps, >= 0 | +20.5 ps | run 009, sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +6.7 ps | run 009, sign-off slack |
| AXI4-Lite clock, sensor clock, scan shift | 1,818 ps, 20 ns, 10 ns | met in both modes | run 009, sign-off slack |
| port budgets (410/365 ps south, 910 ps AXI) | as stated | met, port register skew 11 ps at most | run 009, sign-off sdc and clocks |
| clock skew | | 21.1 ps | run 009, sign-off clocks |
| map complete after frame_sync | <= 8,000 cycles | 3,028 (workload), 3,993 (one bank flooded) | run 009, bench |
| report stall cycles in the workload | 0 | 0 | run 009, bench |
| report to estimate written | <= 7 cycles | 6 edges after acceptance | bench assertions |
| SLVT share | <= 32% | 3.4% | run 009, checks/slvt_share.tcl |
| starting utilization | 62% | 60.1% at the floorplan, 64.4% routed | run 009, floorplan check |
| static IR drop per rail, at SS | <= 2.5% | 2.30% (VDD), 1.97% (VSS) | run 009, sign-off ir |
| IR drop at the sensor's pins, at SS | <= 2.5% | 0.44% | run 009, checks/sensor_ir.tcl |
| sensor at 45% / 60%, ring free, no M1 to M3 over it | exact | passes | run 009, floorplan check |
| south pin order against the MAC order | exact | 138 of 138 | run 009, floorplan check |
| scan chains | 16, by clock | 16 chains shift, 16,355 bits compared | run 009, checks/scan_chains.tcl and shift bench |
| equivalence of the routed netlist with the RTL | proved | equivalent | run 009, sign-off equiv, and CI |
| coverage, lines and branches | >= 90% | 99.48%, 98.66% | run 009, sign-off coverage |
| mutants, all and control | 26/30 and 14/20 | 27/30 and 19/20 | run 009, sign-off mutants |
| cells | planned about 54,000 (first estimate 80,000, corrected by trial synthesis), at most 108,000 | 53,228 synthesized, 61,670 placed | run 009 |
| die area | 42,514 to 42,516 um2 | 42,515 um2 | run 009 |
| power at the workload | | 229.4 mW at SS, 232.5 mW at TT (run 007), mostly memory estimates | run 009, sign-off power |
| DRC, LVS, routing | clean | pass (DRC on 90 of 450 windows) | run 009 |
| hand-off views against the committed ones | equal | abstract equal, 0 entries differ in each timing model | run 009, sign-off rebuilt |

The testbench's twelve runs (`workload`, `flood`, `exact`, `overhead`, `forward`, `wrap`, `overload`,
`full`, `resets`, `reset_commands`, `registers`, `races`) all pass on the RTL in CI and in gate simulation on
both netlists. doc/design_review.rst names the run that covers each review case. The block is flat, so
sign-off times it whole and there is no hierarchy whose flat timing could differ from its parts.

Closed: the specification, the full-size RTL and testbench, RTL freeze and the outline, constraints by
mode, the floorplan, power grid, scan, clock trees and routing through GDS, the hand-off views held to the
final database, a whole sign-off run from a clean rebuild that passes with its record, the release bars,
and the project's own checks (scan shift, four-state reset, floorplan and pin order, SLVT, sensor-pin IR
drop, clock skew, routed cleanliness). signoff/pending is empty.

Open: none of the targets. Three mutants survive that no bench run can show (7, 21 and 28, runs/007), and
one in the control set (96) on which a formal check outside sign-off passed (runs/008). The IR drop at SS
leaves the chip 0.20% of the supply on VDD up to the block's M9 pins (doc/integration.rst, section Power),
and rests on the memories' estimated power. DRC ran on 90 of the die's 450 windows. The memories and the
sensor have no layout in the kit, so DRC and LVS take them as their LEF pins.

## Release

Release 1.0 is commit 1b1b07d, tagged v1.0. Run 009 built it from a clean clone with an empty `build/` and
signed it off: `make signoff` (SIGNOFF PASS, 30 checks, and every own check) and
`signoff run signoff/flexen_dba.toml --release` (SIGNOFF PASS with the release bars, nothing open, no
check left out). CI (`.ci/run`) passed on a clean clone of the same commit.

Hand-off views, built by `make views` from the final database into `build/flexen_dba/views/`: the merged
GDS, the final netlist with scan stitched, the LEF abstract, Liberty timing models at SS, TT and FF (each
written in a session of its own corner with that corner's parasitics), the SPEF of each RC corner and the
SDC of each mode. The abstract and the timing models are committed under views/ and sign-off holds them to
the rebuilt ones; runs/009-release.rst lists the SHA-256 of every file of the release build. The sensor's
views are under views/ and its simulation model under models/. doc/integration.rst says how to place,
connect, time and power the block.

Open at release:

- signoff/pending is empty: no target is missed and no check is waived.
- Surviving mutants: 7, 21 and 28 of the whole set, which no bench run can show (runs/007-clean-rebuild.rst),
  and 96 of the control set, on which a formal check outside sign-off passed (runs/008-bench-collisions.rst).
- DRC ran on 90 of the die's 450 windows, sign-off's sample for a die of this size. The memories and the
  sensor have no layout in the kit, so DRC and LVS take them as their LEF pins.
- Estimates: memory timing (typical-only views with a 10% derate), memory and sensor power (216.0 of
  229.4 mW at SS) and with them the IR drop, which leaves the chip 0.20% of the supply (1.3 mV) on VDD and
  0.53% on VSS up to the block's M9 pins.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the specification to verify from.
- [doc/plan.rst](doc/plan.rst): how the block works, its budgets, floorplan and clocking.
- [doc/design_review.rst](doc/design_review.rst): the cases that broke the plan, and what covers each.
- [doc/integration.rst](doc/integration.rst): what the chip team needs to place, time and power the block.
- [runs/](runs/): the table of layout runs and a record of each run that decided something.
- [tools/README.rst](tools/README.rst): which tool runs each step, with versions.

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, KLayout, Verilator, the
synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, and the `signoff`
command, which is the project's sign-off. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make -j2 ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks beside the flow through detailed routing, equivalence of the routed netlist with the RTL, the early sign-off of the placed design, the floorplan and scan check, and the routed stage's violations and slack |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `views` | one stage and the stages before it, each redone only when its inputs' content changes |
| `make doc-picture` | the floorplan picture above, from the final stage |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then `signoff run` and the project's own checks |
| `make checks` | scan shift through every chain, SLVT share, clock skew and the sensor pins' IR drop |

`.ci/run` runs `make -j2 ci` on a clean checkout.
