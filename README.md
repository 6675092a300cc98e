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

Signed off: run 007, a whole sign-off from a clean clone of commit 45a84ab (`make signoff`), ended in
SIGNOFF PASS with 28 checks passed, and every figure equal to run 006's. Run 008 renewed the bench,
coverage, mutant and gate-simulation figures on that layout with the bench of commit 3aadcac. The power and
IR rows are at SS, from `--only power,ir` on run 007's database (runs/007-clean-rebuild.rst).

The RTL is frozen from commit 542b6ae on (doc/plan.rst, section RTL freeze). The outline is fixed at
291.6 x 145.8 um, the smallest 2:1 outline that holds the frozen synthesis (7,848 um2 of cells and the
macros) at 62%, and an RTL change needs a reason from a report, a review case or a failing test. Limits
are the specification's. Figures that rest on the memories' typical-only views (memory timing, memory
power and the IR drop) are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 909 ps, >= 0 | +20.5 ps | run 007, sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +6.7 ps | run 007, sign-off slack |
| AXI4-Lite clock, sensor clock, scan shift | 1,818 ps, 20 ns, 10 ns | met in both modes | run 007, sign-off slack |
| port budgets (410/365 ps south, 910 ps AXI) | as stated | met, port register skew 11 ps at most | run 007, sign-off sdc and clocks |
| clock skew | | 21.1 ps | run 007, sign-off clocks |
| map complete after frame_sync | <= 8,000 cycles | 3,028 (workload), 3,993 (one bank flooded) | run 008, bench |
| report stall cycles in the workload | 0 | 0 | run 008, bench |
| report to estimate written | <= 7 cycles | 6 edges after acceptance | bench assertions |
| SLVT share | <= 32% | 3.4% | run 007, checks/slvt_share.tcl |
| starting utilization | 62% | 60.1% at the floorplan, 64.4% routed | run 007, floorplan check |
| static IR drop per rail, at SS | <= 2.5% | 2.30% (VDD), 1.97% (VSS) | run 007, sign-off ir |
| IR drop at the sensor's pins, at SS | <= 2.5% | 0.44% | run 007, checks/sensor_ir.tcl |
| sensor at 45% / 60%, ring free, no M1 to M3 over it | exact | passes | run 007, floorplan check |
| south pin order against the MAC order | exact | 138 of 138 | run 007, floorplan check |
| scan chains | 16, by clock | 16 chains shift, 16,355 bits compared | run 007, checks/scan_chains.tcl and shift bench |
| equivalence of the routed netlist with the RTL | proved | equivalent | run 007, sign-off equiv, and CI |
| coverage, lines and branches | >= 90% | 99.48%, 98.66% | run 008 |
| mutants, all and control | 26/30 and 14/20 | 27/30 and 19/20 | run 008 |
| cells | planned about 54,000 (first estimate 80,000, corrected by trial synthesis), at most 108,000 | 53,228 synthesized, 61,670 placed | run 007 |
| die area | 42,514 to 42,516 um2 | 42,515 um2 | run 007 |
| power at the workload | | 229.4 mW at SS, 232.5 mW at TT (run 007), mostly memory estimates | run 007 |
| DRC, LVS, routing | clean | pass (DRC on 90 of 450 windows) | run 007 |
| hand-off views against the committed ones | equal | first compared by the release run | sign-off rebuilt |

The testbench's twelve runs (`workload`, `flood`, `exact`, `overhead`, `forward`, `wrap`, `overload`,
`full`, `resets`, `reset_commands`, `registers`, `races`) all pass on the RTL in CI and in gate simulation on
both netlists. doc/design_review.rst names the run that covers each review case. The block is flat, so
sign-off times it whole and there is no hierarchy whose flat timing could differ from its parts.

Closed: the specification, the full-size RTL and testbench, RTL freeze and the outline, constraints by
mode, the floorplan, power grid, scan, clock trees and routing through GDS, the hand-off views held to the
final database, a whole sign-off run from a clean rebuild that passes with its record, and the project's
own checks (scan shift, four-state reset, floorplan and pin order, SLVT, sensor-pin IR
drop, clock skew, routed cleanliness). signoff/pending is empty.

Open: none of the targets. Three mutants survive that no bench run can show, and one that a proof outside
sign-off shows equivalent (runs 007 and 008). The IR drop at SS leaves the chip 0.20% of the supply on VDD
up to the block's M9 pins (doc/integration.rst, section Power), and rests on the memories' estimated power.
DRC ran on 90 of the die's 450 windows. The memories and the sensor have no layout in the kit, so DRC and
LVS take them as their LEF pins.

## Release

Release 1.0 is made from a clean clone with an empty `build/`: `make signoff`, then
`signoff run signoff/flexen_dba.toml --release`. The hand-off views are built by `make views` into
`build/flexen_dba/views/`; the abstract and the three timing models are committed under views/. The
release run's record goes into runs/ when it ends.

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
