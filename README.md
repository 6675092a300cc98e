# FLEXEN-DBA

FLEXEN-DBA is the upstream dynamic bandwidth allocation engine of one 50G-PON OLT port. Every 125 us frame it
corrects each of 1,024 Alloc-IDs' reported backlog for the grants still in flight, allocates the upstream frame
in four levels (fixed, assured, non-assured, best effort) with weighted round robin inside each level and each
contract's maximum as a cap, and streams the bandwidth map to the PON MAC as 64-bit allocation structures with
start times, burst overhead and HEC. It is one flat ASAP7 block, `flexen_dba`, at 1.1 GHz, with 33 SRAM macros
and a thermal and voltage sensor macro. The chip places eight copies.

![flexen_dba layout](runs/flexen_dba.png)

## Status

Not signed off. The last whole sign-off run (run 003, on the routed database of commit ab2cb6e) passed 26
of its 29 checks. The figures below come from that run unless another run is named. Limits are the
specification's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 909 ps, >= 0 | +33 ps | run 003, sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +8 ps | run 003 |
| AXI4-Lite clock, sensor clock, scan shift | 1,818 ps, 20 ns, 10 ns | met in both modes | run 003 |
| port budgets (410/365 ps south, 910 ps AXI) | as stated | met, port skew 15 ps | run 003, sdc and clocks |
| map complete after frame_sync | <= 8,000 cycles | 3,028 (workload), 3,993 (one bank flooded) | bench, CI |
| report stall cycles in the workload | 0 | 0 | bench, CI |
| report to estimate written | <= 7 cycles | 6 edges after acceptance | bench assertions |
| SLVT share | <= 32% | 3.9% | checks/slvt_share.tcl on run 002 |
| starting utilization | 62% | 60.1% at the floorplan, 64.4% routed | floorplan check, run 003 |
| static IR drop per rail | <= 2.5% | 1.87% | run 003, sign-off ir |
| IR drop at the sensor's pins | <= 2.5% | 0.36% | checks/sensor_ir.tcl on run 003 |
| sensor at 45% / 60%, ring free, no M1 to M3 over it | exact | passes | floorplan check on the routed database |
| south pin order against the MAC order | exact | 138 of 138 | floorplan check on the routed database |
| scan chains | 16, by clock | 16 chains shift, 16,355 bits compared | checks/scan_chains.tcl and shift bench |
| equivalence of the routed netlist with the RTL | proved | equivalent | CI |
| coverage, lines and branches | >= 90% | 99.5%, 98.7% | run 003 |
| mutants | 26/30 and 14/20 | not run: reference run fails as read for mutation | signoff/pending |
| cells | about 80,000 | 53,228 synthesized, 61,648 placed | run 003 |
| power at the workload (typical) | | 232 mW, 216 mW of it SRAM estimates | run 003 |
| DRC, LVS, routing | clean | pass (DRC on 90 of 450 windows) | run 003 |

The testbench's ten runs (`workload`, `flood`, `exact`, `forward`, `wrap`, `overload`, `full`, `resets`,
`reset_commands`, `registers`) all pass on the RTL in CI and in gate simulation on both netlists (run 003).
doc/design_review.rst names the run that covers each review case. Case S3 (overhead credited back while
another Alloc-ID of the ONU needs it) has no directed test yet: it rests on the model comparison of the
`exact` and `full` runs.

Figures that rest on the SRAMs' typical-only Liberty (macro timing, SRAM power and the IR drop) are
estimates.

Closed: the specification, the full-size RTL and testbench, constraints by mode, the floorplan, power grid,
scan, clock trees and routing through GDS, a whole sign-off run, and the project's own checks (scan shift,
four-state reset, floorplan and pin order, SLVT, sensor-pin IR drop, clock skew, routed cleanliness).

Open, each listed in signoff/pending: the mutant check, whose reference run fails on the RTL as it is read
for mutation, and the sign-off record (runs/signoff.csv). RTL freeze is not declared yet, so coverage is
not in CI, and the outline (291.6 x 145.8 um) is still computed from synthesis. The hand-off views are
built by `make views` but not yet compared by sign-off.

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
| `make ci` | the test command: sign-off's lock, design and bench checks, the flow through detailed routing, equivalence of the routed netlist with the RTL, the early sign-off of the placed design, and the floorplan and scan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `views` | one stage and the stages before it, each redone only when its inputs' content changes |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then `signoff run` and the project's own checks |
| `make checks` | scan shift through every chain, SLVT share, clock skew and the sensor pins' IR drop |

`.ci/run` runs `make ci` on a clean checkout.
