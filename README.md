# FLEXEN-DBA

FLEXEN-DBA is the upstream dynamic bandwidth allocation engine of one 50G-PON OLT port. Every 125 us frame it
corrects each of 1,024 Alloc-IDs' reported backlog for the grants still in flight, allocates the upstream frame
in four levels (fixed, assured, non-assured, best effort) with weighted round robin inside each level and each
contract's maximum as a cap, and streams the bandwidth map to the PON MAC as 64-bit allocation structures with
start times, burst overhead and HEC. It is one flat ASAP7 block, `flexen_dba`, at 1.1 GHz, with 33 SRAM macros
and a thermal and voltage sensor macro. The chip places eight copies.

![flexen_dba layout](runs/flexen_dba.png)

## Status

Signed off: run 006, a whole sign-off run on the routed database of run 005 (RTL and layout of commit
542b6ae, the RTL freeze) with the bench of commit 9842a53, ended in SIGNOFF PASS
with 28 checks passed and its figures recorded in runs/signoff.csv. The figures below come from runs 005
and 006, which share the layout. Limits are the specification's.

The RTL is frozen from commit 542b6ae on (doc/plan.rst, section RTL freeze): the outline is fixed at
291.6 x 145.8 um, the smallest 2:1 outline that holds the frozen synthesis (7,848 um2 of cells and the
macros) at 62%, and an RTL change now needs a reason from a report, a review case or a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 909 ps, >= 0 | +20.5 ps | run 005, sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +6.7 ps | run 005 |
| AXI4-Lite clock, sensor clock, scan shift | 1,818 ps, 20 ns, 10 ns | met in both modes | run 005 |
| port budgets (410/365 ps south, 910 ps AXI) | as stated | met, port skew 11 ps | run 005, sdc and clocks |
| clock skew | | 21.1 ps | run 005, clocks |
| map complete after frame_sync | <= 8,000 cycles | 3,028 (workload), 3,993 (one bank flooded) | run 005, bench |
| report stall cycles in the workload | 0 | 0 | run 005, bench |
| report to estimate written | <= 7 cycles | 6 edges after acceptance | bench assertions |
| SLVT share | <= 32% | 3.4% | checks/slvt_share.tcl on run 005 |
| starting utilization | 62% | 60.1% at the floorplan, 64.4% routed | floorplan check, run 005 |
| static IR drop per rail | <= 2.5% | 1.87% | run 005, sign-off ir |
| IR drop at the sensor's pins | <= 2.5% | 0.36% | checks/sensor_ir.tcl on run 005 |
| sensor at 45% / 60%, ring free, no M1 to M3 over it | exact | passes | floorplan check on run 005 |
| south pin order against the MAC order | exact | 138 of 138 | floorplan check on run 005 |
| scan chains | 16, by clock | 16 chains shift, 16,355 bits compared | checks/scan_chains.tcl and shift bench, run 005 |
| equivalence of the routed netlist with the RTL | proved | equivalent | run 005, CI |
| coverage, lines and branches | >= 90% | 99.48%, 98.66% | run 006 |
| mutants | 26/30 and 14/20 | 26/30 and 18/20 | run 006 |
| cells | planned about 54,000 (first estimate 80,000, corrected by trial synthesis), at most 108,000 | 53,228 synthesized, 61,670 placed | run 005 |
| power at the workload (typical) | | 232.5 mW, most of it SRAM estimates | run 005 |
| DRC, LVS, routing | clean | pass (DRC on 90 of 450 windows) | run 005 |

The testbench's twelve runs (`workload`, `flood`, `exact`, `overhead`, `forward`, `wrap`, `overload`,
`full`, `resets`, `reset_commands`, `registers`, `races`) all pass on the RTL in CI and in gate simulation on
both netlists (run 006). doc/design_review.rst names the run that covers each review case.

Figures that rest on the SRAMs' typical-only Liberty (macro timing, SRAM power and the IR drop) are
estimates. The block is flat, so sign-off times it whole and there is no hierarchy whose flat timing could
differ from its parts.

Closed: the specification, the full-size RTL and testbench, RTL freeze and the outline, constraints by
mode, the floorplan, power grid, scan, clock trees and routing through GDS, a whole sign-off run that
passes with its record, and the project's own checks (scan shift, four-state reset, floorplan and pin
order, SLVT, sensor-pin IR drop, clock skew, routed cleanliness). signoff/pending is empty.

Open: none of the targets. Six mutants survive and are explained in runs/006-signoff-pass.rst. The hand-off
views are built by `make views` but not compared by sign-off, and DRC ran on 90 of the die's 450 windows.
The SRAM and sensor macros have no layout in the kit, so DRC and LVS take them as their LEF pins.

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
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then `signoff run` and the project's own checks |
| `make checks` | scan shift through every chain, SLVT share, clock skew and the sensor pins' IR drop |

`.ci/run` runs `make -j2 ci` on a clean checkout.
