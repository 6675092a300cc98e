# FLEXEN-DBA

FLEXEN-DBA is the upstream dynamic bandwidth allocation engine of one 50G-PON OLT port. Every 125 us frame it
corrects each of 1,024 Alloc-IDs' reported backlog for the grants still in flight, allocates the upstream frame
in four levels (fixed, assured, non-assured, best effort) with weighted round robin inside each level and each
contract's maximum as a cap, and streams the bandwidth map to the PON MAC as 64-bit allocation structures with
start times, burst overhead and HEC. It is one flat ASAP7 block, `flexen_dba`, at 1.1 GHz, with 33 SRAM macros
and a thermal and voltage sensor macro. The chip places eight copies.

![flexen_dba layout](runs/flexen_dba.png)

STATUS_TABLE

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
