# FLEXEN-DBA

FLEXEN-DBA is the upstream dynamic bandwidth allocation engine of one 50G-PON OLT port. Every 125 us frame it
corrects each of 1,024 Alloc-IDs' reported backlog for the grants still in flight, allocates the upstream frame
in four levels (fixed, assured, non-assured, best effort) with weighted round robin inside each level and each
contract's maximum as a cap, and streams the bandwidth map to the PON MAC as 64-bit allocation structures with
start times, burst overhead and HEC. It is one flat ASAP7 block, `flexen_dba`, at 1.1 GHz, with 33 SRAM macros
and a thermal and voltage sensor macro, and since release 1.4 also a 1.2 GHz grade of the same block,
`flexen_dba_1g2`, that takes the same slot. The chip places eight copies. Release 1.5, in progress, adds
`flexen_dba_b4`, the same function at four banks in a smaller outline of its own.

![flexen_dba floorplan](doc/flexen_dba.png)

The final layout of releases 1.2 and 1.3 (1.3 changes wiring only) with wiring hidden: memories in blue (contract, history and estimate
memories of each bank in its column, active lists and map buffers along the south edge), the sensor in
yellow inside its orange 6 um ring, standard cells in grey, the 44 spare-cell islands in green, report, map
and frame-sync pins in yellow on the south edge and the west-edge pins in cyan. `make spare-picture` draws
it (`make doc-picture` draws release 1.0's).

## Status

### Release 1.5, the 4-bank derivative (in progress, not released)

![flexen_dba_b4 floorplan](doc/flexen_dba_b4.png)

The derivative's first full pass with wiring hidden, drawn as the pictures above (`make b4-picture
B4_PICTURE_STAGE=final`): each bank's contract and history halves in two columns facing its channel, its
two estimate files back to back in that channel, the active lists and map buffers along the south edge,
the sensor at 45% and 60% in its ring, and the 44 spare islands in green.

`flexen_dba_b4` is the function of release 1.3 at `NUM_BANKS` = 4 (doc/plan.rst, section Release 1.5): a
one-module top, rtl/flexen_dba_b4.sv, instantiates the block at four banks with the 1.3 ports, and its
views carry the top's name. `IDENTIFIER` reads 0xDBA0_0104. Its bench is the 1.3 bench with the derivative's
patch (flow/flexen_dba_b4/bench.patch), which changes the bank count, the DUT's module, the initialization
bound and the `wrap` run's timing, each for a stated reason (review case D1, run 025). The outline is fixed
at 275.4 x 137.7 um (37,922.6 um2 of die), the smallest 2:1 outline on the 2.7 um step that holds the
trial synthesis (37,668 cells, 5,507.1 um2) and the macros at 62%: 61.1% at the floorplan (run 026). The
first full pass (run 027, on commit f8c6a67) went through routing, GDS and a whole sign-off, which left three
router markers at one estimate file's write-mask ties; an ECO patch that merges the tie nets that the
router names cleared them, and the pass then gave SIGNOFF PASS (28 checks) with every own check passing.
The route stage itself keeps four markers, listed in signoff/pending by count, layer and type for CI's
routed check. The figures below are those of run 027's final sign-off, on commit bc75747, which records
them in runs/signoff.csv, unless the row names run 025 or 026. `.ci/run` with the derivative's steps
passed alone on a fresh clone of 7d8d103 in 2,430 s (run 028). The route stage's markers, the views, the
integration notes, the DRC review and the release are the next work.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 909 ps, >= 0 | +22.9 ps; worst class the south inputs | run 027, sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +10.9 ps | run 027, sign-off slack |
| AXI4-Lite clock, sensor clock, scan shift | 1,818 ps, 20 ns, 10 ns | met in both modes | run 027, sign-off slack |
| port budgets (410/365 ps south, 910 ps AXI) | as for 1.3 | met | run 027, sign-off sdc and clocks |
| map complete after frame_sync; report stalls | <= 8,000 cycles; 0 | 3,419 and 5,901 (one bank flooded); 0 | run 025, sign-off goals |
| bench | the 1.3 bench at 4 banks, twelve runs | pass; 240 of 240 random-start runs; directed S8 runs pass on RTL and on the reference and final netlists | runs 025 and 027 |
| coverage, mutants | >= 90%; 26/30 and 14/20 | 99.48% and 98.67%; 26/30 and 19/20 | run 025, sign-off coverage and mutants |
| trial synthesis | about 38,000 cells (plan) | 37,668 cells, 5,507.1 um2 | run 026 |
| outline and starting utilization | smallest 2:1 outline at or under 62% | 275.4 x 137.7 um, 61.1% (one step smaller 63.6%); 65.4% placed with spares | runs 026 and 027, floorplan check |
| SLVT share | <= 32% | 0.1% (63 of 46,276 cells) | run 027, checks/slvt_share.tcl |
| static IR drop at SS, each rail | <= 2.5% | VDD 1.79%, VSS 1.77% | run 027, sign-off ir and checks/rail_ir.tcl |
| IR drop at the sensor's pins | <= 2.5% | 0.37% | run 027, checks/sensor_ir.tcl |
| power at the workload, SS | | 227.1 mW (4.4 mW leakage; memories and sensor 216.0 mW, estimates) | run 027, sign-off power |
| clock skew and latency | | clk 20.6 ps by sign-off, 13.5 ps by the own check at SS; mean register arrival 401 ps | run 027 |
| scan | 16 chains by clock | 16 chains shift, 11,169 bits compared; synchronizer first stages and 88 spare flops off the chains | run 027, `make b4-checks` |
| spare islands | every placed cell within 30 um of one | 44 islands of 14 cells, worst reach 25.1 um | run 027, checks/spare_cells.tcl |
| floorplan, pins, sensor ring | the block's rules | 20 of 20 items | run 027, floorplan check |
| DRC, LVS | clean | pass; DRC on sign-off's 90 of 450 windows | run 027 |
| routing | clean | clean after the ECO tie merge; the route stage keeps 4 listed markers | run 027, sign-off routing |
| equivalence | proved | reference and routed netlists equal to the derivative's RTL; the layout to the reference netlist | run 027, `make b4-equiv`, `b4-route-equiv`, sign-off equiv |

Open for the derivative:

- The route stage leaves four M5 end-of-line markers at the west pin edges of two half-0 estimate files,
  between the tie nets of neighbouring write-mask pins; the ECO stage's tie merge clears them, but why the
  router meets them on the west-facing files alone is not found (run 027, signoff/pending `b4_route_drc`).
- The flood run lists 128 of the flooded bank's 256 Alloc-IDs, so the plan's worst case at 4 banks (about
  8,900 cycles with every Alloc-ID of that bank in every level) is not run by any bench (run 025).
- The `overhead` run's report offsets were set for the 8-bank timing; at 4 banks no frame lands after the
  grant update of index 40, yet the run passes, so that case is weaker at 4 banks (run 025).
- Five mutants survive at 4 banks (10, 15, 28, 30 and 102 of the control set), none shown by any run; read,
  not proved (run 025).
- Views, integration notes, the DRC review beyond sign-off's windows and `--release` are not done.

### Release 1.4, the 1.2 GHz grade

![flexen_dba_1g2 floorplan](doc/flexen_dba_1g2.png)

The grade's final layout with wiring hidden, drawn as the picture above (`make grade-picture`): the same
outline, macro columns, sensor, ring and pins as 1.3, its own placement, and its 44 spare islands in green.

Release 1.4 adds `flexen_dba_1g2`, the function of release 1.3 at `clk` 833 ps and `axi_clk` 1,666 ps, laid
out anew from the 1.3 RTL in the outline of 1.3 with its ports, pin shapes, pin order and M9 supply pins
(doc/plan.rst, section Release 1.4; doc/integration.rst, section Release 1.4). Its development run is run
018 (runs/018-grade-1g2.rst), with the comparison against 1.3 by path class, and its release run is run 019
(runs/019-release-1.4.rst): `make signoff` in a fresh clone of c7d7dca, beside the locked limits, rebuilt
and signed off releases 1.0 to 1.3, each equal to its release record, and the grade, whose GDS and netlist
equal run 018's; `signoff run signoff/flexen_dba_1g2.toml --release` passed with nothing left out. The
figures below are the grade's from run 018, on commit 862281b, which run 019 repeats. The grade needed no
RTL change of its own. `.ci/run` with an empty HOME passed alone on the machine on a fresh clone of edf3e42 in 1,997 s
(run 020); run 019 had timed it beside the release run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 833 ps, >= 0 | +19.2 ps; every path class at +19 ps or more | run 018, sign-off slack, flow/flexen_dba_1g2/class_slack.py |
| hold slack, SS and FF, both modes | >= 0 | +10.3 ps | run 018, sign-off slack |
| AXI4-Lite clock, sensor clock, scan shift | 1,666 ps, 20 ns, 10 ns | met in both modes | run 018, sign-off slack |
| port budgets (410/365 ps south, 910 ps AXI) | as for 1.3, in ps | met, port register skew 8.6 ps at most | run 018, sign-off sdc and clocks |
| trial synthesis area | <= 8,660 um2 | 7,900 um2, 53,748 cells | run 018 |
| SLVT share | <= 32% | 0.2% (118 of 63,532 cells) at the end, 0.0% placed, 0.1% after the trees and after routing | run 018, checks/slvt_share.tcl, `make grade-stage-power` |
| static IR drop at SS, VDD | <= 2.28% (the grade's share) | 1.97% | run 018, sign-off ir and checks/rail_ir.tcl |
| static IR drop at SS, VSS | <= 1.92% (the grade's share) | 1.78% | run 018, checks/rail_ir.tcl |
| IR drop at the sensor's pins | <= 2.5% | 0.36% | run 018, checks/sensor_ir.tcl |
| power at the workload, SS | | 250.0 mW (4.53 mW leakage; memories and sensor 235.5 mW, estimates) | run 018, sign-off power |
| starting utilization | 62% | 60.2% at the floorplan, 65.1% placed with the spares | run 018, floorplan check and sign-off placement |
| ports, pins, pin order, outline and M9 against 1.3 | unchanged | 0 changes each; the abstract's 292 signal pins and outline equal to 1.3's | run 018, sign-off frozen, `make grade-check-lef` |
| clock skew and latency | | clk 27.2 ps at SS (own check's bar 30 ps), mean clk latency 414.3 ps (1.3: 361.3 ps) | run 018, checks/clock_skew.tcl on extracted parasitics |
| map complete after frame_sync; report stalls | <= 8,000 cycles; 0 | 3,028 and 3,993 (one bank flooded); 0 | run 018, bench at 833 ps |
| bench | the locked bench, twelve runs | pass at 833 ps; 240 of 240 random-start runs; directed S8 runs pass on the final netlist from start values 0, 1 and 2, and on the reference netlist (run 022) | run 018, sign-off bench, `make grade-random-start`, `grade-gate-bench`, `grade-gate-bench-synth` |
| equivalence | proved | reference and routed netlists equal to the grade's RTL; the layout to the reference netlist | run 018, `make grade-equiv`, `grade-route-equiv`, sign-off equiv |
| scan | 16 chains by clock | 16 chains shift, 16,385 bits compared; 88 spare flops and every synchronizer's first stage, `u_sensor_ready_sync`'s included, off the chains | run 018, `make grade-checks` |
| spare islands | every placed cell within 30 um of one | 44 islands of 14 cells, worst reach 28.9 um; none used | run 018, checks/spare_cells.tcl |
| coverage, mutants | >= 90%; 26/30 and 14/20 | 99.48% and 98.66%; 27/30 and 19/20 | run 018, sign-off coverage and mutants |
| DRC, LVS, routing | clean | pass; DRC on sign-off's 90 of 450 windows | run 018 |

### Release 1.3, the 1.1 GHz grade

Release 1.3, commit aa5cb1b, signed off by run 017 (runs/017-release-1.3.rst). In a clean clone with an
empty `build/`, `make signoff` rebuilt releases 1.0, 1.1 and 1.2, showed the GDS and netlist of each equal
to those of its release run, signed each off with its own checks, built the 1.3 metal-only stage on the
rebuilt 1.2 final database, and signed it off with its own checks: SIGNOFF PASS for
`signoff/flexen_dba.toml`, `signoff/flexen_dba_nsr.toml`, `signoff/flexen_dba_spare.toml` and
`signoff/flexen_dba_sensor_ready.toml`. `signoff run signoff/flexen_dba_sensor_ready.toml --release` then
passed with nothing open. Every figure below is release 1.3's from runs 016 and 017 unless the row names
another run; run 016 is the development run of 1.3 (runs/016-sensor-ready.rst), with the before-and-after
table against 1.2. Later commits change only the run records, the README, the release notes, the
design review's, plan's and integration notes' wording, the DRC review's target and seed list for 1.3
(run 016) and the release record of 1.3 for `make check-release-1.3`. `.ci/run` with an empty HOME passed alone on the machine on a fresh clone of 6acdd37, which holds every CI change, in 30 minutes (1,795 s), against 1,373 s before the 1.3 steps (run 017).

Release 1.3 fixes review case S8 on metal alone, on the spares of 1.2: `SENSOR_CODE` now takes a code only
while the sensor domain is out of reset, so it reads 0 after any allowed reset sequence until the first
code after the sensor domain's release, and the chip needs no reset order (doc/interface.rst, sections
Sensor and Resets; doc/plan.rst, section Release 1.3). Five spares are wired in (two synchronizer flops, an
AO22 and two inverters), 15 nets are routed again on M1 to M7, and no cell is added, removed, resized or
moved, so the base layers of 1.2 tape out unchanged. Release 1.2 added 616 spare cells in 44 islands to
the 1.1 layout; release 1.1 gave burst profile bit 16 the meaning `nsr`, a change that software sees, made
as an ECO on the 1.0 layout.

![release 1.3 fix, routed](runs/016-sensor-ready.png)

The fix in the routed 1.3 layout (x = 84 to 158 um, y = 51 to 82 um), its four cells and the nets routed
again in magenta over the other signal wiring in grey, supply hidden: the two synchronizer flops beside the
sensor domain's reset stage, and the AO22 and inverter beside the AXI side's code register logic (run 016,
`make sensor-ready-fix-picture`).

The RTL of release 1.0 is frozen from commit 542b6ae on, and stays as it is; releases 1.1 and 1.3 change it
by the patches eco/nsr/spec.patch and eco/sensor_ready/spec.patch, which make applies to a copy. The outline
is fixed at 291.6 x 145.8 um, the smallest 2:1 outline that holds the frozen synthesis (7,848 um2 of cells
and the macros) at 62%. Limits are the specification's. Figures that rest on the memories' typical-only
views (memory timing, memory power and the IR drop) are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 909 ps, >= 0 | +20.5 ps | runs 016 and 017, sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +6.7 ps | runs 016 and 017, sign-off slack |
| AXI4-Lite clock, sensor clock, scan shift | 1,818 ps, 20 ns, 10 ns | met in both modes | runs 016 and 017, sign-off slack |
| the new crossing, `sensor_clk` into `clk` | one `clk` period, latency ignored, no hold check (its own constraint file) | met; the one path from `sensor_clk` into `clk` | runs 016 and 017, sign-off slack, crossings and exceptions |
| port budgets (410/365 ps south, 910 ps AXI) | as stated | met, port register skew 10 ps at most | runs 016 and 017, sign-off sdc and clocks |
| clock skew | | 21.2 ps (own check on extracted parasitics, within 1 ps of 1.2 on every clock); mean `clk` latency 2.0 ps later than 1.2's at SS, from the fix's wires beside a level-1 tree net | runs 016 and 017, sign-off clocks and checks/clock_skew.tcl |
| map complete after frame_sync | <= 8,000 cycles | 3,028 (workload), 3,993 (one bank flooded) | runs 016 and 017, bench |
| report stall cycles in the workload | 0 | 0 | runs 016 and 017, bench |
| report to estimate written | <= 7 cycles | 6 edges after acceptance | bench assertions |
| `SENSOR_CODE` after any allowed reset sequence | 0 until the first code after the sensor domain's release | met: the directed S8 cases pass on the 1.3 RTL and netlist, 240 of 240 random-start runs pass without a reset rule; the same cases fail on the 1.2 RTL | run 016, `make sensor-ready-bench`, `sensor-ready-bench-1.2`, `sensor-ready-random-start`, `sensor-ready-gate-bench` |
| SLVT share | <= 32% | 3.4% | runs 016 and 017, checks/slvt_share.tcl |
| starting utilization | 62% | 60.1% at the floorplan, 64.6% with the spares | run 013, floorplan check and sign-off placement |
| static IR drop per rail, at SS | <= 2.5% | 2.30% (VDD), 1.97% (VSS) | runs 016 and 017, sign-off ir |
| IR drop at the sensor's pins, at SS | <= 2.5% | 0.44% | runs 016 and 017, checks/sensor_ir.tcl |
| sensor at 45% / 60%, ring free, no M1 to M3 over it | exact | passes, spares and their wires included | run 017, floorplan and spare checks |
| south pin order against the MAC order | exact | 138 of 138 | run 017, floorplan check |
| scan chains | 16, by clock | 16 chains shift (chain 5: 925 flops with its new end inverter), 16,385 bits compared; 86 spare flops and the new synchronizer's first stage off the chains | runs 016 and 017, checks/scan_chains.tcl and shift bench |
| spare islands | every placed cell within 30 um of one; about 1% of cells | 44 islands of 14 cells, worst reach 29.1 um; 616 cells, 5 in use in 1.3, 611 free | runs 016 and 017, checks/spare_cells.tcl with the used list |
| the fix against the 1.2 database | ports, pins, pin order, outline, base layers, placement, clock tree, M8, M9, V7, V8 kept; cells added, removed, resized, moved 0; nets routed again at most 15 | 0 changes to each; 0, 0, 0, 0; 15 nets routed again, on M1 to M7 | runs 016 and 017, sign-off frozen and goals |
| slack against 1.2 | | worst slack of each corner and mode unchanged or better (func FF setup +0.4 ps, func TT setup +3.3 ps); 2,645 endpoint checks moved by more than 2 ps, each class named and explained | run 016, flow/compare_slack.py |
| equivalence with the 1.3 RTL | proved | the reference netlist equivalent to the patched RTL, and the layout to the reference netlist | runs 016 and 017, `make sensor-ready-equiv` and sign-off equiv; CI |
| 1.0, 1.1 and 1.2 rebuilds equal to their releases | SHA-256 of GDS and netlist | equal | runs 016 and 017, `make check-release-1.0`, `-1.1` and `-1.2` |
| coverage, lines and branches | >= 90% | 99.48%, 98.66% | runs 016 and 017, sign-off coverage |
| mutants, all and control | 26/30 and 14/20 | 27/30 and 19/20 | runs 016 and 017, sign-off mutants |
| cells | planned about 54,000 (first estimate 80,000, corrected by trial synthesis), at most 108,000 | 53,255 in the 1.3 reference synthesis, 62,287 placed | runs 016 and 017 |
| die area | 42,514 to 42,516 um2 | 42,515 um2 | runs 016 and 017 |
| power at the workload | | 229.5 mW at SS (4.59 mW leakage), 232.5 mW at TT (run 007), mostly memory estimates | runs 016 and 017, sign-off power |
| DRC, LVS, routing | clean | pass; DRC on sign-off's 90 of 450 windows, and on every one of the 20 windows that hold a net routed again by the fix over the release run and further seeds, all passing; release 1.2: 430 windows (run 014) | runs 016, 017 and 014 |
| hand-off views against the committed ones | equal | equal within the check's tolerance, for 1.0 to 1.3 | run 017, sign-off rebuilt |

The testbench's twelve runs (`workload`, `flood`, `exact`, `overhead`, `forward`, `wrap`, `overload`,
`full`, `resets`, `reset_commands`, `registers`, `races`) pass on the RTL of each release in CI and in gate
simulation on the netlists of each. In release 1.3 the `resets` run also takes the directed cases of review
case S8, which `+test=sensor_resets` runs alone for gate-level simulation of the 1.3 netlist. From random
start values they pass too: on 1.3 from seeds 1 to 20 with no listed miss and no reset rule (`make
sensor-ready-random-start`), on 1.0 to 1.2 from seeds 1 to 5 with S8 as their listed miss (`make
bench-random-start`). The 1.1 bench fails its `exact` run on the 1.0 RTL (`make nsr-bench-1.0`), and the 1.3
bench its `resets` run on the 1.2 RTL (`make sensor-ready-bench-1.2`), as they must. doc/design_review.rst
names the run that covers each review case, E1 to E3 of the 1.1 ECO, P1 to P5 of the spares, M1 to M4 of
the 1.3 fix and F1 to F4 of the findings on release 1.1 among them. The block is flat, so sign-off times it
whole and there is no hierarchy whose flat timing could differ from its parts.

Closed: the specification with release 1.1's profile bit and release 1.3's sensor code over resets, the
full-size RTL and testbench, RTL freeze and the outline, constraints by mode, the floorplan, power grid,
scan, clock trees and routing through GDS, the functional ECO of release 1.1 on the 1.0 layout, the spare
islands of release 1.2 on the 1.1 layout, the metal-only fix of release 1.3 on the 1.2 spares (review case
S8, closed for 1.3 blocks), each with its own sign-off configuration and frozen table, the hand-off views of
the four releases held to their final databases, whole sign-off runs from a clean rebuild that pass with
their records, the release bars, and the project's own checks (scan shift, four-state reset, floorplan and
pin order, SLVT, sensor-pin IR drop, clock skew on extracted parasitics, routed cleanliness, spare reach and
contents with the used list) on the final databases. Release 1.4 adds the 1.2 GHz grade: synthesis within
its area budget, a new layout in the slot of 1.3 with its own grid, tree and spare islands, every target of
the specification met at 833 ps with the grade's drop shares (review cases G1 to G5), its views, its
sign-off configuration with a frozen table against 1.3, and its own checks (those above, each rail's drop
against its share and the abstract against 1.3's, each with a bad input). signoff/pending holds no row of the grade.

Open: none of the targets.

- S8 stays a listed miss of releases 1.0 to 1.2, whose blocks need `axi_rst_n` released no earlier than
  `sensor_rst_n` at power-on (doc/integration.rst, section Resets; every random-start run passes under that
  rule, run 015).
- The direct proof of the 1.3 stage's netlist against the patched RTL gave no answer within its budget
  twice (run 016), was refused once for want of a reset length and gave no answer again after 2,812 s with
  the three resets named (run 024); the layout is proved against the RTL in two steps, the reference
  netlist against the RTL and sign-off's equiv check of the layout against the reference netlist.
- Three mutants survive that no bench run can show (7, 21 and 28 of 1.0 to 1.2, numbered 7, 22 and 29 in
  1.3; runs/007), and one in the control set (96, 97 in 1.3) on which a formal check outside sign-off passed
  (runs/008).
- DRC runs on sample windows: for 1.2 on 430 of the die's 450 windows (95.6%) over its release run and 65
  further seeds (run 014); for 1.3 on every window that holds a net routed again by the fix (runs 016 and
  017), all passing. The memories and the sensor have no layout in the kit, so DRC and LVS take them as
  their LEF pins.
- The IR drop at SS leaves the chip 0.20% of the supply on VDD up to the block's M9 pins
  (doc/integration.rst, section Power), and rests on the memories' estimated power. The grade's drop
  (1.97% and 1.78%) leaves the chip 0.31% and 0.14% beyond the 0.22% and 0.58% that its grid takes at the
  grade's current.
- The gate-level bench takes the kit's cell models with each flop's output updated as an RTL register's
  (models/cell_models.py), because the simulator ran the kit's flop primitives as blocking assignments, so
  a flop fed from another through inverters took its new value on the same edge, and the reference
  netlists failed on that race: first at `u_core_reset.stage[1]` on the first `clk` edge after reset
  (run 022). The directed S8 runs now pass on the reference and final netlists of 1.3 and of the grade, and
  the sign-off of each runs them on the reference netlist too.
- The grade's clock trunks carry the double-spacing rule on 99.70% of their M4 to M7 wire (the rest is
  taper at clock-gate pins) and see 19% less coupling per micron than 1.3's, read from the routed database
  (run 023, `make grade-check-clock-rule`); sign-off itself still holds those nets to the LEF spacing.
- For the grade, the DRC review under further seeds reached 349 of the die's 450 windows (77.6%), all
  passing, over its release run and 25 seeds, short of the 95% reached for 1.2; 101 windows stay unchecked,
  83 of them without cells (run 021, `make drc-review-1.4`).

## Release

Five releases, all built by `make signoff` from this tree. Each is named by its commit; the repository
holds no release tags. doc/release_notes.rst says what changed.

| Release | Commit | Signed off by | Views |
|---|---|---|---|
| 1.0 | 1b1b07d | run 009 (runs/009-release.rst), and rebuilt equal in runs 011, 013 and 017 | `make views` into `build/flexen_dba/views/`; abstract and timing models committed under views/ |
| 1.1 | 76b180c | run 011 (runs/011-release-1.1.rst), and rebuilt equal in runs 013 and 017 | `make nsr-views` into `build/flexen_dba_nsr/views/`; abstract and timing models committed under views/nsr/ |
| 1.2 | f85b69a | run 013 (runs/013-release-1.2.rst), and rebuilt equal in run 017 | `make spare-views` into `build/flexen_dba_spare/views/`; abstract, timing models and spare list committed under views/spare/ |
| 1.3 | aa5cb1b | run 017 (runs/017-release-1.3.rst) | `make sensor-ready-views` into `build/flexen_dba_sensor_ready/views/`; abstract, timing models and spare list committed under views/sensor_ready/ |
| 1.4 (1.2 GHz grade) | c7d7dca | run 019 (runs/019-release-1.4.rst) | `make grade-views` into `build/flexen_dba_1g2/views/`; abstract, timing models and spare list committed under views/1g2/ |

Each release's views are the merged GDS, the final netlist with scan stitched, the LEF abstract, Liberty
timing models at SS, TT and FF (each written in a session of its own corner with that corner's
parasitics), the SPEF of each RC corner and the SDC of each mode; release 1.1 adds the ECO's scan chain
list, which 1.2 keeps, release 1.2 the spare list, and release 1.3 its own chain list, spare list and
constraint file, which its SDC views carry after the block's. Sign-off holds the committed abstract and
timing models to the rebuilt ones. The run records list the SHA-256 of the GDS and netlist of each release.
The sensor's views are under views/ and its simulation model under models/. doc/integration.rst says how
to place, connect, time and power the block, and how a metal-only fix uses the spares.

Open at release 1.3:

- signoff/pending holds no row of releases 1.0 to 1.4: no target is missed and no check is waived.
- DRC ran on sign-off's 90 of the die's 450 windows in the release run, and under further seeds until
  every window that holds a net routed again by the fix was checked (runs 016 and 017), all passing. The
  memories and the sensor have no layout in the kit, so DRC and LVS take them as their LEF pins.
- S8 stays a listed miss of releases 1.0 to 1.2, with their integration rule.
- The direct proof of the stage's netlist against the patched RTL gave no answer; the two-step proof
  stands in (above).
- Surviving mutants: 7, 22 and 29 of the whole set, which no bench run can show (runs/007-clean-rebuild.rst),
  and 97 of the control set, on which a formal check outside sign-off passed (runs/008-bench-collisions.rst);
  numbered 7, 21, 28 and 96 in 1.0 to 1.2.
- Estimates: memory timing (typical-only views with a 10% derate), memory and sensor power (216.0 of
  229.5 mW at SS) and with them the IR drop, which leaves the chip 0.20% of the supply (1.3 mV) on VDD and
  0.53% on VSS up to the block's M9 pins.
- The rtl check rests on random simulation for 52 of 43,190 compare points (one map buffer memory's write
  data), in releases 1.1 to 1.3.
- 611 spares stay free for a later metal-only fix (views/sensor_ready/spare_cells.csv).

Open at release 1.4: as at 1.3, and the grade's DRC review at 77.6% of the windows (run 021). The grade's 616 spares are all free (views/1g2/spare_cells.csv); its spare
gates are held with dont_touch, which a metal-only fix must clear on the gates that it uses.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the specification to verify from.
- [doc/plan.rst](doc/plan.rst): how the block works, its budgets, floorplan and clocking.
- [doc/design_review.rst](doc/design_review.rst): the cases that broke the plan, and what covers each.
- [doc/integration.rst](doc/integration.rst): what the chip team needs to place, time and power the block.
- [doc/release_notes.rst](doc/release_notes.rst): what each release changed, and what software must know.
- [eco/nsr/](eco/nsr/): release 1.1's specification patch and make include.
- [eco/spare/](eco/spare/): release 1.2's make include and the spare checks' targets.
- [eco/sensor_ready/](eco/sensor_ready/): release 1.3's specification patch, used spares, benches, stage and checks.
- [runs/](runs/): the table of layout runs and a record of each run that decided something.
- [tools/README.rst](tools/README.rst): which tool runs each step, with versions.

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, KLayout, Verilator, the
synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, and the `signoff`
command, which is the project's sign-off. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks beside the flow through detailed routing, equivalence of the routed netlist with the RTL, the early sign-off of the placed design, the floorplan and scan check, and the routed stage's violations and slack; the bench from random start values and its failure with the 1.0 reset drive; for release 1.1 its bench, its failure on the 1.0 RTL, the ECO stage on the routed 1.0 database and the proof of its netlist against the patched RTL; for release 1.2 the spare stage on the 1.1 database, the proof of its netlist against the 1.1 RTL, its routed checks and sign-off's frozen table and goals; for release 1.3 its bench with the directed S8 cases, their failure on the 1.2 RTL, random starts from five seeds without the reset rule and their failure on the 1.2 RTL, the metal-only stage on the 1.2 database, its routed checks, the proof of the reference netlist against the patched RTL and sign-off's equiv, frozen table and goals; for the 1.2 GHz grade its bench at 833 ps, random starts from five seeds, the proof of its reference netlist, its flow through detailed routing with the early sign-off, the floorplan check and routed cleanliness, the proof of the routed netlist and sign-off's frozen table against 1.3; for the 4-bank derivative its bench at four banks with coverage and mutants, random starts from five seeds, the proof of its reference netlist, its flow through detailed routing with the early sign-off, the floorplan and scan check, routed cleanliness and the proof of the routed netlist |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `views` | one stage of release 1.0 and the stages before it, each redone only when its inputs' content changes |
| `make nsr-src`, `nsr-synth`, `nsr-patch`, `nsr-eco`, `nsr-final`, `nsr-gds`, `nsr-views` | release 1.1: the patched sources, the reference synthesis, the cone comparison, the ECO stage on the routed 1.0 database, and its final database, GDS and views (eco/nsr/nsr.mk) |
| `make nsr-equiv`, `nsr-bench`, `nsr-bench-1.0`, `nsr-checks` | release 1.1: equivalence with the patched RTL, the patched bench, the patched bench failing on the 1.0 RTL, and the own checks on the ECO's final database |
| `make spare-eco`, `spare-final`, `spare-gds`, `spare-views`, `spare-list` | release 1.2: the spare stage on the 1.1 final database, and its final database, GDS, views and spare list (eco/spare/spare.mk) |
| `make spare-equiv`, `spare-checks`, `spare-picture` | release 1.2: equivalence with the 1.1 RTL, the own checks on the final database (with the checks' bad inputs), and the README picture |
| `make bench-random-start` | every bench run from five random start seeds, with listed misses (tb/bench.mk) |
| `make bench-random-start-rule` | the same runs with `axi_rst_n` released after `sensor_rst_n`, the S8 integration rule, with no listed miss |
| `make sensor-ready-src`, `sensor-ready-synth`, `sensor-ready-eco`, `sensor-ready-final`, `sensor-ready-gds`, `sensor-ready-views`, `sensor-ready-list` | release 1.3: the patched sources, the reference synthesis, the metal-only stage on the 1.2 final database, and its final database, GDS, views and spare list (eco/sensor_ready/) |
| `make sensor-ready-bench`, `sensor-ready-bench-1.2`, `sensor-ready-random-start`, `sensor-ready-random-start-1.2`, `sensor-ready-gate-bench`, `sensor-ready-gate-bench-synth`, `sensor-ready-gate-bench-bad` | release 1.3: the patched bench, its failure on the 1.2 RTL, random starts from 20 seeds without the reset rule and their failure on the 1.2 RTL, the directed S8 run on a netlist (`SENSOR_READY_GATE_NETLIST`) and on the reference netlist, and the 1.1 reference netlist failing it |
| `make sensor-ready-equiv`, `sensor-ready-equiv-bad`, `sensor-ready-equiv-direct` | release 1.3: the reference netlist against the patched RTL, the 1.1 reference netlist failing it, and the direct proof of the stage's netlist (no answer, run 016) |
| `make sensor-ready-checks`, `sensor-ready-signoff`, `sensor-ready-picture` (the same as `sensor-ready-fix-picture`), `sensor-ready-drc-review` | release 1.3: the own checks with their bad inputs, the sign-off with its four-state reset run, the routed picture of the fix, and the DRC review of the windows that hold its nets |
| `make drc-review` | sign-off's drc check on release 1.2 under the review's seeds, and the union of the windows checked (signoff/drc_review.mk) |
| `make drc-review-screen` | further seeds of that check, kept only where their draw holds unchecked windows (signoff/drc_screen.py) |
| `make drc-review-1.4`, `drc-review-1.4-screen`, `drc-review-1.4-bad` | the same review on the grade's GDS (run 021) |
| `make sensor-ready-fix-picture` | run 016's picture of the 1.3 fix's window, the fix drawn over the dimmed wiring |
| `make sensor-ready-equiv-direct-reset` | the direct proof of the 1.3 stage's netlist with the resets named (no answer, run 024) |
| `make doc-picture` | release 1.0's floorplan picture, from its final stage |
| `make grade-src`, `grade-synth`, `grade-place`, `grade-route`, `grade-final`, `grade-gds`, `grade-views` | the 1.2 GHz grade: its sources, synthesis at 833 ps, layout stages and hand-off views (flow/flexen_dba_1g2/) |
| `make grade-bench`, `grade-random-start`, `grade-equiv`, `grade-equiv-bad`, `grade-route-equiv`, `grade-gate-bench`, `grade-gate-bench-synth`, `grade-gate-bench-bad`, `grade-reset-sim` | the grade's bench at 833 ps, random starts, proofs of its reference and routed netlists (and a netlist without the 1.3 fix failing), the directed S8 runs on a netlist and on the reference netlist (and the 1.1 reference netlist failing them) and the four-state reset run |
| `make grade-check-clock-rule`, `grade-check-clock-rule-bad` | the grade's clock rule by layer and the coupling onto its trunks against 1.3, and two stripped copies of the DEF failing it (run 023) |
| `make b4-src`, `b4-synth`, `b4-floorplan`, `b4-place`, `b4-cts`, `b4-route`, `b4-eco`, `b4-final`, `b4-gds`, `b4-picture` | the 4-bank derivative: its patched sources, synthesis, layout stages and picture (flow/flexen_dba_b4/) |
| `make b4-bench`, `b4-bench-full`, `b4-random-start`, `b4-sensor-resets`, `b4-reset-sim`, `b4-gate-bench`, `b4-gate-bench-synth`, `b4-equiv`, `b4-route-equiv` | the derivative's bench at four banks, with coverage and mutants, random starts, the directed S8 runs on RTL and netlists, the four-state reset run and the proofs of its reference and routed netlists |
| `make b4-early`, `b4-check-floorplan`, `b4-check-route`, `b4-checks`, `b4-signoff` | the derivative's early sign-off, floorplan and routed checks (each after its failure on wrong inputs), its own checks and its sign-off |
| `make b4-check-floorplan-bad`, `b4-check-floorplan-bad-layout`, `b4-check-route-bad` | the floorplan check failing on settings with a 5 um ring or an empty outline, and on a floorplan and placement made from each, and the routed check failing on a marker that signoff/pending does not list, on a listed marker missing and on a row without its count, layer and type |
| `make grade-checks`, `grade-signoff`, `grade-stage-power`, `grade-picture` | the grade's own checks with their bad inputs, its sign-off, the SLVT share and leakage by stage, and its picture |
| `make signoff` | the five releases and the derivative from a clean checkout to GDS (the releases' hand-off views too), `make check-release-1.0`, `-1.1`, `-1.2` and `-1.3`, `signoff run` for each, and the project's own checks on each |
| `make check-release-1.4` | the grade's rebuilt GDS and netlist against the SHA-256 of its release run |
| `make checks` | scan shift through every chain, SLVT share, clock skew and the sensor pins' IR drop, on release 1.0 |

`.ci/run` runs `make -j3 ci` on a clean checkout.
