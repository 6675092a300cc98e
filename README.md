# FLEXEN-DBA

FLEXEN-DBA is the upstream dynamic bandwidth allocation engine of one 50G-PON OLT port. Every 125 us frame it
corrects each of 1,024 Alloc-IDs' reported backlog for the grants still in flight, allocates the upstream frame
in four levels (fixed, assured, non-assured, best effort) with weighted round robin inside each level and each
contract's maximum as a cap, and streams the bandwidth map to the PON MAC as 64-bit allocation structures with
start times, burst overhead and HEC. It is one flat ASAP7 block, `flexen_dba`, at 1.1 GHz, with 33 SRAM macros
and a thermal and voltage sensor macro. The chip places eight copies. The same RTL also makes a 1.2 GHz grade
that takes the same slot and a 4-bank derivative in a smaller outline of its own.

![flexen_dba_1g1 floorplan](doc/flexen_dba_1g1.png)

The 1.1 GHz block as the current tree lays it out (`flexen_dba_1g1`, run 035), wiring hidden: memories in
blue (contract, history and estimate memories of each bank in its column, active lists and map buffers along
the south edge), the sensor in yellow inside its orange 6 um ring, standard cells in grey, the 44 spare-cell
islands in green, report, map and frame-sync pins in yellow on the south edge and the west-edge pins in cyan.
`make 1g1-picture` draws it.

## Status

The tree holds the RTL of release 1.3 with the corrections of five design faults (eco/corrections/spec.patch;
doc/design_review.rst, Findings on release 1.3), the mends of the map bound and the report rate
(eco/map_bound/spec.patch; Findings on the corrections) and the mends of those (eco/map_mends/spec.patch;
Findings on the map-bound mends), laid out anew at three levels, none released yet:

| Level | What it is | Flow |
|---|---|---|
| `flexen_dba_1g1` | the 1.1 GHz block, in the outline, pins and M9 supply pins of 1.3 | the grade's flow at 909 ps (flow/flexen_dba_1g1/) |
| `flexen_dba_1g2` | the 1.2 GHz grade, a drop-in for the 1.1 GHz block | flow/flexen_dba_1g2/ at 833 ps |
| `flexen_dba_b4` | the same function at `NUM_BANKS` = 4, outline fixed at 275.4 x 137.7 um | flow/flexen_dba_b4/ at 909 ps |

Levels 2 and 3 run blocks of rounds that the free capacity holds in full, with the outcome of the sequential
order, so a map completes within the bound for small values of `QUANTUM` (doc/plan.rst, sections Scheduling
and Frame cycle budget). `rpt_ready` keeps the four-report rule of 1.3 at both bank counts. At four banks a
report of one estimate macro runs in a side lane beside an operation of the other, so a flooded bank holds
the map to 4,835 cycles where it took 8,740 without it, and operations wait only one cycle behind a report of
their index, so a pass no longer keeps pace with reports that arrive in its own order (8,645 cycles before,
6,826 now, in the worst set-up found; sections Report path and bank pipeline and Side lane at four banks;
run 034). An estimate command waits behind a side-lane report of its index as an operation does (run 038). A
report that meets a change of the base reaches one of its own rows, the core keeps its base
through an AXI reset alone, `MAP_CYCLES` follows the last started frame, and the AXI handshake assertions
hold through an AXI reset. The releases' ECO stages of 1.1 to 1.3 are not needed by these layouts and have
left the build and CI; they run at commit e4d55a6 (section Release).

The figures below are those of the whole sign-off of each level with `--record` (runs 039 to 041, recorded
in runs/signoff.csv at commit f21c708), unless the row names another run. The mends leave the 8-bank
netlists unchanged, so the 1.1 GHz level and the grade keep their layouts of runs 035 and 036, with new
sign-offs of the mended bench; the derivative is laid out anew (run 041).

| Target | Limit | `flexen_dba_1g1` | `flexen_dba_1g2` | `flexen_dba_b4` | Source |
|---|---|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 909 / 833 / 909 ps, >= 0 | +22.7 ps | +20.6 ps | +29.3 ps | runs 039 to 041, sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +9.5 ps | +9.8 ps | +9.9 ps | sign-off slack |
| AXI4-Lite clock, sensor clock, scan shift | 2 x `clk`, 20 ns, 10 ns | met | met | met | sign-off slack |
| port budgets (410/365 ps south, 910 ps AXI), port register skew | as stated | met, port register skew 14.6 ps | met, port register skew 14.9 ps | met, port register skew 9.6 ps | sign-off sdc and clocks |
| map complete after `frame_sync`, every register setting | <= 8,000 cycles | workload 3,044, flood 4,984, half_banks 5,856; worst bench case 5,886 (runs 034 and 038) | the same cycles at 833 ps | workload 3,397, flood 4,835, half_banks 6,803; worst bench case 6,826 (runs 034 and 038) | sign-off goals, run 034 |
| `rpt_ready` under a same-bank flood | four reports in five cycles | 400 in 499 cycles | the same | 400 in 499 cycles | bench `report_rate` (run 034) |
| report stall cycles in the workload | 0 | 0 | 0 | 0 | run 034, sign-off goals |
| bench | twelve runs | pass, coverage 99.41% and 98.82% | pass at 833 ps, coverage 99.41% and 98.82% | pass at 4 banks, coverage 99.42% and 98.85% | sign-off bench and coverage |
| mutants, all and control | at least 85% and 70% | 86.7% and 95.0% | 86.7% and 95.0% | 86.7% and 90.0% | sign-off mutants |
| the current bench on older RTL | each case fails | 5 of 5 on 1.3, 1 of 1 on the corrected RTL | the same RTL | 7 of 7 on 1.3, 2 of 2 on the corrected RTL, 1 of 1 on the map-bound RTL | `make corrections-bench-1.3`, `map-bound-bench-before`, `map-mends-bench-before` |
| cells, synthesis and placed | at most 108,000 | 54,674 synthesized, 64,167 placed | 55,593 synthesized, 65,571 placed | 39,430 synthesized, 47,050 placed | sign-off size and placement |
| starting utilization | 62% | 60.3% | 60.6% | 61.9% | floorplan check |
| SLVT share | <= 32% | 0.2% (110 of 64,167 cells) | 0.3% (181 of 65,571 cells) | 0.1% (50 of 47,050 cells) | checks/slvt_share.tcl |
| static IR drop per rail, at SS | 2.5% (grade: 2.28% VDD, 1.92% VSS) | VDD 2.28%, VSS 1.98% | VDD 1.97%, VSS 1.78% | VDD 1.79%, VSS 1.77% | sign-off ir and checks/rail_ir.tcl |
| IR drop at the sensor's pins | <= 2.5% | 0.44% | 0.37% | 0.37% | checks/sensor_ir.tcl |
| power at the workload, SS (memories and sensor estimated) | | 229.3 mW (4.50 mW leakage, 216.0 mW memories and sensor) | 251.3 mW (4.55 mW leakage, 235.5 mW memories and sensor) | 227.3 mW (4.44 mW leakage, 216.0 mW memories and sensor) | sign-off power |
| clock skew and mean `clk` latency at SS | | skew 21.0 ps, latency 413.8 ps | skew 20.3 ps (23.9 ps at FF), latency 401.5 ps | skew 15.0 ps (19.6 ps at FF), latency 422.4 ps | sign-off clocks |
| floorplan, pins, sensor ring, scan chains | the specification's figures | 21 of 21 items | 21 of 21 items | 21 of 21 items | floorplan check at the final stage |
| spare islands | every placed cell within 30 um of one | 44 islands of 14 cells, worst reach 29.6 um | 44 islands of 14 cells, worst reach 29.9 um | 44 islands of 14 cells, worst reach 22.2 um | checks/spare_cells.tcl |
| DRC, LVS, routing | clean | clean: DRC on sign-off's 90 windows, LVS, routing, no router violation | the same | the same | sign-off drc, lvs, routing |
| equivalence | proved | the reference and routed netlists to the RTL; the layout to the reference netlist | the same | the same | `make 1g1-equiv 1g1-route-equiv grade-equiv grade-route-equiv b4-equiv b4-route-equiv`; sign-off equiv |
| against the 1.1 GHz level | ports, pins, pin order, outline, M9 kept | | 0 changes to each | | sign-off frozen |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 28 checks | whole sign-off with `--record` |

Closed: the five faults of 1.3 mended at both bank counts, each with a bench case that fails on the 1.3 RTL
(`make corrections-bench-1.3`, in CI); the four-report rule on `rpt_ready` at both bank counts, with the
flooded-bank bound at four banks met by the side lane, and passes that no longer keep pace with reports in
their own order, each with a bench case that fails on the corrected RTL (`make map-bound-bench-before`, in
CI); the estimate command that could read the row from before a side-lane report of its index, mended with
a bench case that fails on the map-bound RTL (`make map-mends-bench-before`, in CI) and a design rule that
fires there too; a bench case for reports of the map being finalized, which catches a wrong snapshot lane in
every bank at both bank counts (run 038); the map bound for every register setting, with blocks of rounds
that keep the sequential order's outcome (the bench's directed and random cases against the model, and 514
set-ups outside the bench at each bank count, run 034); the derivative's slew misses and the grade's spare
reach, mended in the ECO stage of every level; the derivative's last router markers, routed again in its ECO
stage; the three levels signed off with SIGNOFF PASS and passing their own checks and proofs (runs 039 to
041); the derivative's outline fixed in its settings and held by the floorplan check, which states the
specification's figures itself and fails on a wrong setting; router markers held to the count, layer and
type of a pending row, and failing otherwise.

Open:

- A report stream inside the interface's rules for the map bound holds a pass for as long as it lasts: a
  flood of one bank whose fourth report in every run of four names the same Alloc-ID leaves that bank's free
  cycles each behind a report of that Alloc-ID, so its own operation never issues and the pass waits behind
  it (doc/design_review.rst, case E3). A probe at 8 banks held the map past 30,000 cycles (run 038). A MAC
  sends one report for each burst, so the stream needs bursts of one Alloc-ID five cycles apart; no mend
  and no bench case yet.
- The 8,000-cycle bound for every register setting rests on the budget's argument for the steady passes
  and on the directed and random runs, not on a proof (doc/plan.rst, Frame cycle budget). The slowest case
  found is 6,826 cycles at four banks, 512 Alloc-IDs in two banks with reports in their own order
  (`half_banks` in the `exact` run). Apart from case E3 above, no report stream chosen against a pass was
  tried.
- The derivative's control mutant 97 survives: with the index compare of bank 1's wait behind a side report
  inverted, an operation of the side report's index reads the row from before that report. The bench keeps
  estimates deep wherever it floods a bank, so no map shows the stale row, and the design rule that catches
  it (run 038) is left out of mutant runs. The bars are met (18 of 20 control mutants); no bench case yet.
- The derivative's release 1.5 part 2 (its views, integration notes, DRC review and release run) is not done.
- DRC ran on sign-off's 90 of the die's 450 windows in each run; the reviews of releases 1.2 (95.6%) and 1.4
  (77.6%) were not repeated on the new layouts. The memories and the sensor have no layout in the kit, so
  DRC and LVS take them as their LEF pins.
- Estimates: memory timing (typical-only views with a 10% derate), memory and sensor power, and with them
  the IR drop.
- The rtl check rests on random simulation for 52 compare points (one map buffer memory's write data), of
  42,398 at the 1.1 GHz level and 31,925 at the derivative, as in releases 1.1 to 1.4. The mutant
  survivors of each level are listed in runs 039 to 041.
- The route and ECO stages do not apply the synthesis's barred cells, so the weak xp cells that the hold
  repair picks remain in the layouts (the ECO stage's slew repair sizes those over the limit).
- `route_setup` and `route_hold` rows of signoff/pending would still waive any negative slack (none is
  listed), and the floorplan check still reads a few settings (core margin, macro grid, scan exclusions) from
  the file that it checks.
- The empty map's `MAP_CYCLES` of 0 is written when its final pass ends, four cycles after its sequence;
  a frame started inside those cycles would see that 0 after its start.
- The whole of `make -j3 ci` was not run on a clean clone in this session. A clean clone of commit d121108,
  with an empty HOME, ran the derivative's jobs (`make ci-b4 ci-b4-layout`) beside the sign-offs at low
  priority and passed: its bench with coverage and mutants, `map-mends-bench-before`, 60 runs from random
  starts, synthesis, layout to the routed database (the same three route-stage markers), the proofs, the
  early sign-off and the floorplan and routed checks with their bad cases. The 8-bank levels' jobs ran in the
  working tree: their whole sign-offs, the proofs of their reference and routed netlists, random starts from
  five seeds (0 of 60 runs failed at each), and `corrections-bench-1.3` and `map-bound-bench-before` with the
  current bench.

## Release

Five releases have been made, each named by its commit; the repository holds no release tags.
doc/release_notes.rst says what each changed, and what the corrections above change.

| Release | Commit | Signed off by | Views |
|---|---|---|---|
| 1.0 | 1b1b07d | run 009 (runs/009-release.rst), and rebuilt equal in runs 011, 013 and 017 | abstract and timing models under views/ |
| 1.1 | 76b180c | run 011 (runs/011-release-1.1.rst), and rebuilt equal in runs 013 and 017 | under views/nsr/ |
| 1.2 | f85b69a | run 013 (runs/013-release-1.2.rst), and rebuilt equal in run 017 | under views/spare/ |
| 1.3 | aa5cb1b | run 017 (runs/017-release-1.3.rst) | under views/sensor_ready/ |
| 1.4 (1.2 GHz grade) | c7d7dca | run 019 (runs/019-release-1.4.rst) | at c7d7dca under views/1g2/, which now holds the corrected grade's |

Releases 1.1 to 1.3 were ECOs on the 1.0 database: a functional ECO (eco/nsr/), spare islands (eco/spare/)
and a metal-only fix (eco/sensor_ready/). Their patches, stage scripts, make targets and sign-off
configurations stay in the tree, but the layouts above need none of their stages, so `make signoff` and CI
no longer run them. At commit e4d55a6, the last whose CI ran them, `make signoff` rebuilds releases 1.0 to
1.3 equal to their release runs (`make check-release-1.0` to `-1.3`), the grade of release 1.4
(`make check-release-1.4`) and the first pass of the derivative, and signs each off. Each release's views are
the merged GDS, the final netlist with scan stitched, the LEF abstract, Liberty timing models at SS, TT and
FF (each written in a session of its own corner), the SPEF of each RC corner and the SDC of each mode, with
the chain and spare lists; the sensor's views are under views/ and its simulation model under models/.
doc/integration.rst says how to place, connect, time and power the block, and how a metal-only fix uses the
spares.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the specification to verify from.
- [doc/plan.rst](doc/plan.rst): how the block works, its budgets, floorplan and clocking.
- [doc/design_review.rst](doc/design_review.rst): the cases that broke the plan, and what covers each.
- [doc/integration.rst](doc/integration.rst): what the chip team needs to place, time and power the block.
- [doc/release_notes.rst](doc/release_notes.rst): what each release changed, and what software must know.
- [eco/corrections/](eco/corrections/): the corrections' patch on the 1.3 sources and its check on the 1.3 RTL.
- [eco/map_bound/](eco/map_bound/): the map-bound and report-rate patch on the corrected sources, and its check on
  the corrected RTL.
- [eco/map_mends/](eco/map_mends/): the mends of the map-bound patch (the estimate command behind a side-lane report,
  and the bench's reports of the map being finalized), and its check on the map-bound RTL.
- [eco/nsr/](eco/nsr/), [eco/spare/](eco/spare/), [eco/sensor_ready/](eco/sensor_ready/): releases 1.1 to 1.3.
- [runs/](runs/): the table of layout runs and a record of each run that decided something.
- [tools/README.rst](tools/README.rst): which tool runs each step, with versions.

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, KLayout, Verilator, the
synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, and the `signoff`
command, which is the project's sign-off. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command: for each of the three levels, sign-off's lock, design and bench checks (with coverage and mutants for the 1.1 GHz level and the derivative), random starts from five seeds, the proof of the reference netlist, the flow through detailed routing with the early sign-off of the placed design, the floorplan and scan check (for the derivative after its failure on wrong settings), routed cleanliness against signoff/pending (for the derivative after its failure on wrong reports) and the proof of the routed netlist; the current bench's failures on the 1.3 RTL, on the corrected RTL and on the map-bound RTL; and the grade's frozen table against the 1.1 GHz level's final database |
| `make signoff` | the three levels from a clean checkout to GDS and hand-off views, with `signoff run` and the project's own checks on each (`1g1-signoff`, `grade-signoff`, `b4-signoff`); `SIGNOFF_RECORD=--record` records the figures in runs/signoff.csv |
| `make 1g1-src`, `1g1-synth`, `1g1-floorplan`, `1g1-place`, `1g1-cts`, `1g1-route`, `1g1-eco`, `1g1-final`, `1g1-gds`, `1g1-views`, `1g1-picture` | the 1.1 GHz level: its corrected sources, synthesis at 909 ps, layout stages, hand-off views and picture (flow/flexen_dba_1g1/) |
| `make 1g1-bench`, `1g1-bench-full`, `1g1-random-start`, `1g1-equiv`, `1g1-route-equiv`, `1g1-early`, `1g1-check-floorplan`, `1g1-check-route`, `1g1-checks`, `1g1-signoff` | its bench (with coverage and mutants), random starts, proofs, early sign-off, floorplan and routed checks, own checks and sign-off |
| `make corrections-bench-1.3` | the current bench on the 1.3 RTL at 8 and 4 banks: every run added for a fault of 1.3 must fail with that fault |
| `make map-bound-bench-before` | the current bench on the corrected RTL (without eco/map_bound/spec.patch): `report_rate` must fail at 8 and 4 banks and `half_banks` at 4 |
| `make map-mends-bench-before` | the current bench on the map-bound RTL (without eco/map_mends/spec.patch): `side_estimate` must fail at 4 banks |
| `make grade-src`, `grade-synth`, `grade-place`, `grade-route`, `grade-final`, `grade-gds`, `grade-views`, `grade-picture` | the 1.2 GHz grade: its sources, synthesis at 833 ps, layout stages, hand-off views and picture (flow/flexen_dba_1g2/) |
| `make grade-bench`, `grade-random-start`, `grade-equiv`, `grade-route-equiv`, `grade-gate-bench`, `grade-gate-bench-synth`, `grade-reset-sim`, `grade-checks`, `grade-signoff`, `grade-stage-power` | the grade's bench at 833 ps, random starts, proofs, the directed S8 runs on its netlists, the four-state reset run, its own checks with their bad inputs, its sign-off, and the SLVT share and leakage by stage |
| `make b4-src`, `b4-synth`, `b4-floorplan`, `b4-place`, `b4-cts`, `b4-route`, `b4-eco`, `b4-final`, `b4-gds`, `b4-picture` | the 4-bank derivative: its sources, synthesis, layout stages and picture (flow/flexen_dba_b4/) |
| `make b4-bench`, `b4-bench-full`, `b4-random-start`, `b4-sensor-resets`, `b4-reset-sim`, `b4-gate-bench`, `b4-gate-bench-synth`, `b4-equiv`, `b4-route-equiv`, `b4-early`, `b4-checks`, `b4-signoff` | the derivative's bench at four banks, random starts, the directed S8 runs, the four-state reset run, proofs, early sign-off, own checks and sign-off |
| `make b4-check-floorplan`, `b4-check-route`, `b4-check-floorplan-bad`, `b4-check-floorplan-bad-layout`, `b4-check-route-bad` | the derivative's floorplan and routed checks, and their failures on a 5 um ring, an empty outline (in the settings and laid out), a marker that a pending row does not list, a listed marker missing and a row without its count, layer and type |
| `make synth`, `gds`, `nsr-*`, `spare-*`, `sensor-ready-*`, `check-release-*`, `drc-review*` | releases 1.0 to 1.3 and their reviews, as at commit e4d55a6 |

`.ci/run` runs `make -j3 ci` on a clean checkout.
