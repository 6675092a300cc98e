Design review
=============

The plan was checked against the requirements by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each row below is a case that broke the plan, with the fix that the plan and the
specification now carry, and the test or run that covers it. Bench runs are named by their ``+test``
argument (tb/flexen_dba_tb.sv). The status of each covering test is in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A grant update reads Alloc-ID 40 at cycle T. A report on 40, accepted at the pins at T-1, reads at T+2.
       A one-cycle forward misses it, so the report would stall and be written 8 or 9 cycles after the pins,
       and ``rpt_ready`` cannot fall in time.
     - high
     - Newest row from the cycle-6 register in the loop, and from the write register or a copy of the last
       written row in cycle 4. A report never waits. Other operations wait while their index is in cycle 4
       or 5.
     - ``forward`` (reports at distances 1, 2 and 3 behind grants), ``races`` (two reports on one Alloc-ID
       at every spacing from 1 to 8 cycles in every bank, reports streamed through the final pass), bank
       assertions
   * - R2
     - 40,000 units granted in each of two maps after the report's map. A 16-bit count gives 14,464 in
       flight and an estimate 65,536 units too high.
     - high
     - K is 19 bits, history holds K[18:3]. Seven maps of 65,535 units fit.
     - ``wrap``
   * - R3
     - Snapshot 60,000, then 20,000 granted, so a 16-bit K wraps. The precompute that ignores the wrap
       gives 70,536 instead of 5,000.
     - high
     - Both cases of the modulo precomputed in cycle 4, the loop picks one by comparing K with the
       snapshot.
     - ``wrap``
   * - R4
     - Every report goes to bank 0, one a cycle. With reports always first, bank 0 never serves its sweep,
       grants or final pass, and no map completes.
     - high
     - ``rpt_ready`` falls for one cycle after four consecutive reports to one bank. Contract and profile
       accesses use other macros.
     - ``flood``
   * - R5
     - 1,024 backlogged assured Alloc-IDs in an overloaded frame. Ordered passes stop at 512 structures on
       the same Alloc-IDs every frame.
     - high
     - Round robin in every level from a resume point carried between frames.
     - ``overload``
   * - R6
     - A level list takes four entries a write, so the sweep needs 256 cycles. With one slot in eight lost
       to reports, 4 banks reach about 7,900 of 8,000 cycles.
     - medium
     - Request queues per bank, reports cost no decisions. Budget derived for both bank counts with the
       quantum rule (doc/plan.rst).
     - ``workload`` (FIGURE map_cycles), budget table
   * - R7
     - Results return about six cycles after issue. With 507 structures open and six unopened fixed
       Alloc-IDs in flight, the map needs 513. Capacity overshoots the same way.
     - high
     - Reserve at issue: request, ``MAX_OVERHEAD`` and a structure. Credit back on return. Wait for a drain
       before any decision that might not fit.
     - ``full``
   * - R8
     - ``rst_n`` falls 200 ps before an edge with ``rpt_valid`` high. The registered ``rpt_ready`` is still
       high at the edge, so the MAC counts a report that the block drops. The AXI readies do the same.
       AXI writes to contracts are accepted during a core reset.
     - high
     - Every ready and valid output is ANDed with the asynchronous reset after its register. Core-side
       AXI accesses answer SLVERR while the core is in reset. Minimum reset lengths stated.
     - ``resets``
   * - R9
     - At 4 banks two banks' logic in a 25 x 97 um channel starts at 69% and ends near 100%.
     - high
     - Channels of about 30 um, bank logic also in the row south of the columns. Region density judged at
       the first placement.
     - region densities in the placement run record
   * - R10
     - Feeding each rail at points 50 um apart gives 5.6 to 7.5% static drop.
     - high
     - Feed each rail over its M9 strap pins, as the chip grid does. The chip's share is stated in the
       integration notes.
     - sign-off ``ir``, the drop at the sensor's supply pins
   * - R11
     - The burst-profile macro at the east end of its row has its pins facing the next macro or the die
       edge.
     - medium
     - Placed at the west end of the row in R0, facing the map builder.
     - floorplan check (macro orientation)
   * - R12
     - Location stitching puts a falling-edge flop behind a rising-edge flop in the sensor chain, which
       loses a bit in shift.
     - medium
     - Falling-edge flops at the head of their chain.
     - scan shift simulation
   * - R13
     - The sensor ring is only a placement blockage, so rails still cross it on M1 and M2.
     - medium
     - Rows cut over the sensor and ring, M1 to M3 blocked there.
     - floorplan check on the routed database
   * - R14
     - About 3,000 SRAM inputs need 50 ps of hold each; five buffers an input is 15,000 cells.
     - medium
     - SRAM clock pins taken off the macro tree and hung on the register tree after it is built. Hold
       buffers counted each run.
     - hold-buffer count in the clock-tree run record
   * - S1
     - After reset every estimate is 0. An Alloc-ID with only a best-effort contract gets no structure, so
       its ONU is never asked for a report, and new traffic waits forever.
     - high
     - Polls: an Alloc-ID with no structure in ``POLL_FRAMES`` maps gets a level-0 grant of
       ``POLL_UNITS`` with DBRu, counted against every limit.
     - ``exact`` (idle best-effort Alloc-ID polled)
   * - S2
     - K = 7 from an old grant, every later snapshot holds K[18:3] = 0. A report of 5 sees 7 in flight and
       is saturated to 0, forever.
     - high
     - The low three bits of K are cleared before the snapshot is subtracted, so nothing in flight gives
       exactly zero.
     - ``exact`` (backlog of 5 after a grant of 7), ``wrap``
   * - S3
     - Alloc-IDs 40 and 41 of one ONU. 40's overhead reservation is credited back when it returns a zero
       grant, though 41's real grant needs it, and the last burst runs past the frame.
     - high
     - Every request for an Alloc-ID without a structure holds its own ``MAX_OVERHEAD``. The ONU's overhead
       is charged once, at its first non-zero grant.
     - ``overhead``: a full frame in which a report empties 40 after the sweep listed it, at seven offsets
       from ``frame_sync`` (five land between the listing and the grant update); maps, rows, the frame
       length and 41's overhead are checked against the model. ``exact`` and ``full`` as well.
   * - S4
     - A and B with equal assured quanta share 1,500 units. A next frame that starts just past B gives A
       1,000 and B 500 every frame.
     - medium
     - An Alloc-ID cut short by capacity becomes the level's resume point.
     - ``exact`` (equal contracts alternate), ``overload``
   * - S5
     - Reports carry a map number that the map port never shows. After a core reset alone the block's
       numbers and the MAC's differ, and every correction reads the wrong snapshot.
     - high
     - ``map_number[2:0]`` output with every map transfer, in the south-edge pin order.
     - ``resets`` (numbers restart at 0 and are shown), ``workload``
   * - S6
     - The asynchronously asserted reset reaches synchronous logic. An AXI command being handed to the core
       can be half cleared, and an SRAM write can see a torn address.
     - high
     - The asynchronous output only gates pins. A synchronously asserted copy drives every other reset.
     - ``resets`` (reset in each cycle of an AXI command)
   * - S7
     - From random start values with ``axi_rst_n`` low from time zero, the bench saw ``s_axi_wready`` and
       ``s_axi_arready`` high at 0.455 ns. The pin never fell, so the simulator kept the AXI reset
       synchronizer's asynchronously reset stage at its start value until the first ``axi_clk`` edge.
       On silicon that stage is cleared by the level, and every AXI ready and valid is gated by it.
     - low (bench)
     - The bench starts the reset pins high and drops them at 0.1 ns, and turns the design's assertions
       on two ``axi_clk`` edges after that.
     - ``make bench-random-start`` (every run from five random start seeds) and
       ``make bench-random-start-bad`` (the 1.0 drive fails)
   * - S8
     - All three resets fall together at power-on and each is released at its minimum length. The AXI
       side leaves reset before the sensor domain's synchronous reset has cleared its toggle register,
       takes the toggle's power-on value as a new code, and ``SENSOR_CODE`` reads one code of the held
       register's power-on value (``registers`` from random start seed 4: 000100ac against 0).
     - medium
     - Fixed in release 1.3, on metal alone: the synchronized reset state of the sensor domain qualifies
       the AXI side's code arrival (doc/plan.rst, section Release 1.3; doc/interface.rst, sections Sensor
       and Resets). Releases 1.0 to 1.2 keep the miss, and the chip releases ``axi_rst_n`` no earlier
       than ``sensor_rst_n`` at power-on with those blocks (doc/integration.rst, Resets); with that rule
       every run of the bench passes from random start seeds 1 to 5, seed 4's ``registers`` run among
       them (run 015).
     - 1.3: the ``resets`` run's directed cases (the toggle at 1 when all three resets fall with the AXI
       side released first, a sensor reset alone, an AXI reset alone), which fail on the 1.2 RTL (``make
       sensor-ready-bench-1.2``) and pass on the 1.3 RTL (``make sensor-ready-bench``) and in gate
       simulation of the 1.3 netlist (``make sensor-ready-gate-bench``); ``make
       sensor-ready-random-start``, every run from 20 random start seeds with no rule and no listed miss
       (runs 016 and 017). 1.0 to 1.2: ``make bench-random-start``, where ``4.registers`` is a listed
       miss; ``make bench-random-start-rule`` for the rule

Release 1.1 ECO
---------------

The plan for release 1.1 (doc/plan.rst, Release 1.1) was reviewed the same way against the released
project. Each row is a case that broke it, with the fix that the plan now carries and the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Release 1.0 stores profile bits 31:16 as written, and its own ``exact`` run writes ONU 2's row with
       bit 16 set. Under 1.1 that ONU loses DBRu, so a 1.0 driver that wrote a 1 there turns a reporting
       ONU into one whose estimate is never refreshed.
     - high
     - Bit 16 is stated as a change that software sees, in doc/interface.rst and doc/release_notes.rst,
       which ask for 0 in reserved bits. The patched bench gives ONU 2's row its 1.1 meaning and adds an
       ``nsr`` ONU to ``exact``, so both DBRu values are compared within the twelve runs.
     - Patched ``exact`` against the patched model; ``make nsr-bench-1.0``, the same bench failing on the
       1.0 RTL
   * - E2
     - The 1.0 chain's ECO stage hashes its patch folder, so a netlist patch put there is applied to 1.0
       itself on the next rebuild, and 1.0's equivalence and GDS checksum fail. Run under a second build
       folder, the flow places the 1.1 netlist afresh, and the frozen placement check fails on nearly every
       cell.
     - high
     - A make include, build folder and patch folder of its own (eco/nsr), reading the 1.0 routed
       database by its path. flow/flow.mk and flow/setup.tcl unchanged. Old cells locked around detailed
       placement.
     - ``make check-release-1.0`` (GDS and netlist SHA-256 of run 009); the ECO's ``frozen`` check
   * - E3
     - The chain list is written by the placement stage alone. One new flop in a 924-flop chain of
       inverting scan flops makes the chain shift out the inverse of its input, and a shift simulation or
       tester that uses the 1.0 list fails on about half of that chain's bits.
     - medium
     - The new flop joins one chain, which gains an end inverter, so its inversion count stays even. The
       ECO stage writes its own chain list, which the shift simulation, the scan check and the
       integration notes use.
     - Scan shift simulation through every chain of the ECO's final netlist, with chain 10 at 925 flops

Release 1.2 spare cells
-----------------------

The plan for release 1.2 (doc/plan.rst, Release 1.2) was reviewed the same way, against the requirements,
the 1.1 ECO as built and sign-off's rules for ``[frozen]`` and ECOs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - About 88 spare flops with their clock pins on tie cells are unclocked registers to the timer, so
       the check of constrained endpoints fails in every mode.
     - high
     - Each spare flop is clocked now from the nearest ungated ``clk`` leaf net, with D, SI and SE tied.
       The flops are excepted from the clock tree keep by their prefix.
     - Sign-off's slack, constrained and clocks checks on the 1.2 database with all 88 spare flops
       clocked (runs 012 and 013)
   * - P2
     - A ``[frozen]`` table that keeps placement, clock tree and logic with no exception counts the
       616 spares as changes, since logic allows only sizes, buffers and like swaps.
     - high
     - Every spare is named ``spare_*`` and excepted with its reason. The goals hold the count: added
       equal to the written 616, none removed, resized or moved.
     - Sign-off's frozen and goals checks (runs 012 and 013)
   * - P3
     - The own scan check fails on a scan flop that is on no chain with its scan enable tied, and an
       exemption by name alone would let a spare that a fix has used stay unscanned.
     - medium
     - A flop passes as a spare only while it is on the spare list and its output drives nothing.
     - ``make check-scan`` with the spare list on the 1.2 netlist; ``make check-scan-spare-bad`` (a copy
       in which one spare's output drives a gate fails); the floorplan check fails without the list
   * - P4
     - The lowest drive strengths are the xp cells, which the flow bars for their pin access. At SS
       NAND2xp33 is about 36 ps slower than NAND2x1 into the same load, more than the block's 20.5 ps
       of setup slack, and a metal-only fix cannot upsize a spare.
     - medium
     - The smallest drive that the flow allows: x1, or x2 where the library has no x1 (AND2, OR2, BUF).
     - The spare list (views/spare/spare_cells.csv); checks/spare_cells.tcl fails on a barred or
       non-RVT master
   * - P5
     - The router moves neighbours and clock trunks of a routed block to make way (1.1 routed 7 nets and
       the router changed 8). About 1,100 tie pins in the bank columns would shift clock latencies
       against a hold slack of 6.7 ps at FF, which the clock tree keep does not see, since it checks
       cells and sinks, not wires.
     - high
     - Every other net's wiring is held while the tie nets and clock branches are routed, the new wiring
       stays on M1 to M3, and ``[frozen]`` keeps M4 to M7 with their vias. A goal bounds the nets routed
       again.
     - Sign-off's frozen check (layers) and the ``nets_rerouted`` goal; slack at every corner and mode
       within 2 ps of 1.1's (runs 012 and 013)

Release 1.3 metal-only fix
--------------------------

The plan for release 1.3 (doc/plan.rst, Release 1.3) was read against the requirements, the released RTL,
constraints and own checks, and sign-off's rules for ``[frozen]`` and equivalence. The fix's function was
traced through power-on with the AXI side released first, a sensor reset alone and an AXI reset alone,
and held; carrying it through sign-off and the own checks failed in the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The first spare flop samples the sensor domain's reset stage, launched by ``sensor_clk``, on
       ``clk``. The block's constraints except only ``sensor_clk`` to and from ``axi_clk``, so the timer
       holds the path to a synchronous check between clocks 20 ns and 909 ps apart, with clock arrivals
       100 to 160 ps apart: hold fails by that much at FF and SS, in shift too, and no spare closes it.
       Editing the block's constraint files would change every earlier release's rebuild.
     - high
     - constraints/flexen_dba.sensor_ready.sdc, read after the block's file in both modes and written
       into the 1.3 SDC views: a maximum delay of one ``clk`` period with clock latency ignored, and no
       hold check, on that crossing alone, each with its reason.
     - Sign-off's slack, constrained, sdc, exceptions and crossings checks on the 1.3 database; ``make
       check-release-1.0``, ``-1.1`` and ``-1.2`` (runs 016 and 017)
   * - M2
     - The spare flops drive QN only. An inverter behind a new flop inside a chain makes the whole chain
       invert, which the chain list, recording only an end inverter, cannot state, so every bit of that
       chain fails the shift. The integration notes' rule for one added flop said just that.
     - medium
     - A chain that gains one flop keeps its parity at its end: a spare inverter becomes its end
       inverter, or its end inverter is bypassed with its input tied, never removed. The integration
       notes say so. (The first fix, both used flops in one chain, was replaced by M4's.)
     - The scan shift simulation through every chain of the 1.3 netlist with its new chain list (``make
       sensor-ready-checks``)
   * - M3
     - Used spares that keep their ``spare_`` names land on the generated spare list, so the scan check
       calls a chained flop a spare. Taken off the list by hand, they fail the spare check's rule of no
       spare off the list and its tie and open-output rules; renamed, they fail the ``[frozen]`` base
       layers and the goals of no cell added or removed.
     - medium
     - Names kept, and a committed list of used spares (eco/sensor_ready/used_spares.csv) that the spare
       list writer leaves out and the spare check takes as used. The integration notes' rename step is
       replaced.
     - ``make check-spares-used`` on the 1.3 database; ``make check-spares-used-bad`` and
       ``check-spare-list-used-bad`` (a used spare missing from the list fails)
   * - M4
     - The block keeps every synchronizer's first stage off the chains, and the own scan check fails on a
       first stage that is a chained scan flop. The plan as first written chained both used flops.
     - medium
     - The first-stage spare stays off every chain with SI and SE tied low, and the own checks take it as
       a synchronizer first stage; the second stage joins the nearest ``clk`` chain (chain 5), whose
       parity is kept at its end by a spare end inverter (M2).
     - The own scan and floorplan checks and the shift simulation on the 1.3 netlist; ``make
       check-scan-first-stage-bad`` and ``check-floorplan-first-stage-bad`` (a first stage with SE
       driven fails)

Release 1.4 grade
-----------------

The plan for the 1.2 GHz grade (doc/plan.rst, Release 1.4) and the grade's draft limits were read against
the requirements, the released constraints, flow settings, bench and run records, and sign-off's rules on
limits, power and IR. Closure, the drop-in swap against 1.3, scan, resets, the sensor crossing and the
budgets were worked through. Clocks, modes, port entries, the 1.3 crossing file, the scan rule for the new
synchronizer and the bench's period handling held; the cases below failed, and each is fixed in the plan or
the grade's limits.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The chip's grid drops 0.20% on VDD and 0.53% on VSS up to the block's M9 pins for 1.3, and 12/11 of
       that at the grade's current. A grade that met 2.5% alone (say 2.45% and 2.15%) would put the cells
       at 2.67% and 2.73%, and moving M9 to gain room breaks the slot.
     - high
     - The grade's own drop is held to 2.28% on VDD (sign-off's bar in the grade's limits) and 1.92% on
       VSS (the own per-rail check). M9 is kept against the 1.3 database, the straps below are sized
       again, the power corner is SS and the SRAM estimates are scaled and rounded up.
     - Sign-off's ir and frozen checks and ``make grade-check-rails`` with its bad inputs (runs 018, 019)
   * - G2
     - With the outline fixed, a synthesis at 833 ps with no area bound (15% larger) would start at 62.9%
       and fail the floorplan check's utilization item.
     - medium
     - A synthesized area budget of 8,660 um2, read at trial synthesis; speed from threshold swaps,
       placement and repair rather than upsizing.
     - Trial synthesis 7,900 um2 and the floorplan check's 60.2% (run 018)
   * - G3
     - A second full-size level would take CI from 30 to 40 or 50 minutes with no stated bound.
     - medium
     - CI alone must stay within 60 minutes with the grade's flow through detailed routing; the frozen
       releases' layout re-runs would otherwise move to ``make signoff``.
     - ``.ci/run`` timed alone on a fresh clone of edf3e42, 1,997 s (run 020)
   * - G4
     - A register added before bank arbitration or on the grant path turns the locked ``wrap`` run's
       report-first trials into grant-first ones (or the reverse), and the south inputs cannot be
       pipelined, since the run length must see the bank in cycle 0.
     - medium
     - RTL changes only within their cycle; the bank loop, contract read and south inputs close in layout.
       The grade closed with no RTL change.
     - The locked bench, ``wrap`` and ``forward`` among its runs, on the grade's RTL; the directed S8 runs
       on its final netlist (runs 018, 019)
   * - G5
     - Sign-off bars synthesis at 1.5 times ``cells``, so ``cells = 108000`` admitted 162,000 cells, not the
       stated ceiling of twice 54,000.
     - medium
     - ``size_ratio = 1.0`` in the limits of both grades.
     - ``signoff validate`` on both limits files and sign-off's size item on every level (run 019)

Release 1.5 derivative
----------------------

The plan for the 4-bank derivative (doc/plan.rst, Release 1.5) and its limits were read against the
requirements, the released RTL, bench, make files and run records, and the sign-off rules. The workload,
the flooded bank, the select between stacked macros, the report latency, resets, the bench patch, the
outline and macro packing, timing at 909 ps, the drop and CI time were worked through. The outline, the
packing of contract over history with the estimate files in the channels, the select, the unchanged
7-cycle report path, the identification value, the cell ceiling and the constraints held. Two cases
failed, and each is fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The locked bench instantiates ``flexen_dba`` with no parameter, so setting ``BANKS`` alone leaves
       the DUT at 8 banks. At 4 banks ``rpt_ready`` rises about 520 edges after reset, past
       ``INIT_EDGE_LIMIT`` = 264, and the 4-bank sweep puts every ``wrap`` trial report-first against
       ``COLLIDE_ACCEPT_EDGE`` = 281, so the grant-first trials fail.
     - high
     - A one-module top ``flexen_dba_b4`` at ``NUM_BANKS`` = 4, and a bench patch of the derivative's
       own that changes exactly ``BANKS``, the DUT's module, ``INIT_EDGE_LIMIT`` (524) and
       ``COLLIDE_ACCEPT_EDGE`` (533), each with its reason. The same-bank rule is unchanged.
     - The twelve runs at 4 banks, ``wrap`` with 9 report-first and 8 grant-first trials in each bank
       (run 025, ``make b4-bench``); 240 of 240 random-start runs
   * - D2
     - ``ci-grade-frozen`` needs the 1.3 final database, so dropping the 1.1 to 1.3 layout re-runs from CI
       would still rebuild all three, and CI with the derivative might pass 60 minutes.
     - medium
     - If CI alone passes 60 minutes, the frozen releases' layout re-runs and the grade's frozen table
       move to ``make signoff`` together, and CI keeps the grade's abstract check against the committed
       1.3 LEF.
     - ``.ci/run`` timed alone on a fresh clone of 7d8d103 with the derivative's steps, 2,430 s, so the
       fallback was not needed (run 028)

Findings on release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The README named release tags that the repository does not hold.
     - low
     - Each release is named by its commit alone.
     - README, doc/release_notes.rst and the run records
   * - F2
     - Some random start seeds of the bench failed at 0.455 ns with an AXI ready high in reset, on the
       1.0 RTL as well, and this was left undiagnosed.
     - medium
     - Diagnosed at the signals: the bench's reset drive, not the design (S7). The same sweep found S8.
     - S7 and S8 above; runs/012-spare-islands.rst
   * - F3
     - One final database gave three clock skew figures: 41.3 ps from the own check's placement
       estimate, 46 ps from an extracted read, and 21.1 ps from sign-off.
     - medium
     - The own check reads sign-off's extracted parasitics of the routed database, one corner a
       session, and compares every sink's latency with sign-off's. Each ECO release is held to the
       release before it, read the same way, within 1 ps a clock.
     - ``make checks``, ``nsr-checks`` and ``spare-checks``; ``make check-clocks-bad``
   * - F4
     - DRC was judged on 90 of the die's 450 windows.
     - medium
     - A review on the 1.2 GDS runs sign-off's drc check under further seeds, each with its own folder,
       and joins the windows that they checked. Its first seed found two V1 corner-spacing faults of
       the spare stage, fixed before the release run (runs/012-spare-islands.rst). With seeds picked by
       their draw, 65 seeds and the release run checked 430 of the 450 windows (95.6%), all passing.
     - ``make drc-review`` (runs/014-drc-review.rst)

Findings on release 1.3
-----------------------

Verification of release 1.3 and of the derivative against the specification found five design faults and
three checks of the flow weaker than the requirements. The RTL mends are one patch on the 1.3 sources
(eco/corrections/spec.patch), and every level that carries the RTL was laid out anew. Blocks of rounds
change the scheduler's architecture, so the cases below were worked through the changed plan (doc/plan.rst,
sections Scheduling and Frame cycle budget) as for the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - One Alloc-ID with N 4,095 and M 65,535, ``QUANTUM`` 0, ``FRAME_LEN`` 65,535: 38 rounds at level 2
       and 487 at level 3, each with a pipeline drain, so its map took 13,932 cycles and a ``frame_sync``
       9,000 cycles later was ignored. With 512 Alloc-IDs at ``QUANTUM`` 1 and one bank flooded, 11,300
       cycles at 8 banks and 21,069 at 4.
     - high
     - Blocks of rounds at levels 2 and 3, each sized so that the free capacity holds its whole requests,
       with the same outcome as round by round; the retire side finds each Alloc-ID's last round for the
       resume point.
     - ``quantum_floor``, ``quantum_load``, ``quantum_random`` at 8 and 4 banks, each failing on the 1.3
       RTL (``make corrections-bench-1.3``); 240 further random set-ups, every map equal to the model's
       (run 029)
   * - C2
     - At 4 banks a flooded bank holds 256 Alloc-IDs and had one cycle in five for the scheduler: a full
       map with all of them listed took up to 9,349 cycles. The ``flood`` run listed only 128.
     - high
     - At 4 banks a report of one estimate macro runs beside an operation of the other (finding D1). The
       ``flood`` run lists every Alloc-ID of the flooded bank in every level.
     - ``flood`` and ``flood_worst``, failing at 4 banks on the 1.3 RTL; no report stall in ``workload``
       (run 034)
   * - C3
     - A report accepted in the cycle in which the base changes took its bank from one base and its row from
       the other, and wrote a third Alloc-ID's estimate.
     - high
     - The base is registered with the report, so bank and row come from one value.
     - ``alloc_base`` (writes and AXI resets that move the bank bits)
   * - C4
     - An AXI reset alone returned ``ALLOC_BASE`` to 1,024, and the core read it live, so the frame in
       progress streamed other Alloc-IDs.
     - high
     - The core keeps its own base, which takes every write and, in a core reset, the register's value.
     - ``alloc_base`` (AXI resets during a frame)
   * - C5
     - ``MAP_CYCLES`` took an earlier map's figure when that map streamed after a later frame had built an
       empty map.
     - medium
     - A map's last structure writes ``MAP_CYCLES`` only when no later frame has started.
     - ``map_cycles``
   * - C6
     - The AXI handshake assertions were disabled by the synchronously asserted reset alone, so an AXI reset
       between two edges of a handshake failed them.
     - medium
     - They are also off while the reset pin is low.
     - ``reset_handshakes`` (every phase of a transfer)
   * - C7
     - The derivative's outline was recomputed from each synthesis, and the floorplan check took its
       figures from the settings that it checks.
     - medium
     - The outline is fixed in the settings, and the check states the specification's outline,
       utilization, sensor corner, ring, pin layers and chains itself.
     - ``make b4-check-floorplan-bad`` and ``b4-check-floorplan-bad-layout``
   * - C8
     - A pending router row waived any number and kind of markers.
     - medium
     - A row states each kind of marker as count, layer and type, and the route check holds the report to
       exactly those.
     - ``make b4-check-route-bad``

Findings on the corrections
---------------------------

Verification of the corrected RTL at both bank counts found that the flooded-bank bound at 4 banks had been
met by lowering ``rpt_ready`` after two same-bank reports, that a map with its Alloc-IDs in half the banks
still missed the bound at 4 banks, and that the derivative's layout failed sign-off. The mends are a second
patch on the corrected sources (eco/map_bound/spec.patch), and every level was laid out anew. The side lane
changes the bank pipeline at 4 banks, so its hazards were worked through cycle by cycle against the plan
(doc/plan.rst, sections Report path and bank pipeline and Side lane at four banks), and the runs that place
reports at every distance from an operation of their index (``forward``, ``races``) run at both bank counts.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Reports to distinct Alloc-IDs of one bank, one a cycle, no frame running: two were accepted in every
       three cycles, against four in five under the specification's rule. Put back to four, a flooded bank at
       4 banks had one cycle in five, and a map with all its Alloc-IDs listed took 8,740 cycles.
     - high
     - ``rpt_ready`` falls after four same-bank reports at both bank counts. At 4 banks the estimate stack
       interleaves its two macros by index, and a report of one macro runs in a side lane beside an operation
       of the other.
     - ``report_rate`` at both bank counts, failing on the corrected RTL (``make map-bound-bench-before``);
       ``flood``, ``quantum_load`` and ``flood_worst`` at 4 banks (run 034)
   * - D2
     - At 4 banks, 512 Alloc-IDs in banks 0 and 1, ``QUANTUM`` 0, reports on every Alloc-ID in index order:
       8,645 cycles. Each operation waited two cycles behind a report of its index, so a pass kept pace with
       the report stream, one Alloc-ID of a bank every four cycles.
     - high
     - An operation waits one cycle behind a write of its index and takes the row from the write register
       at two cycles, and the estimate from the side lane's write register.
     - ``half_banks`` at both bank counts, failing at 4 banks on the corrected RTL; 240 random set-ups a bank
       count with a flooded bank, rotating reports or none (run 034)
   * - D3
     - The derivative's sign-off failed ``electrical`` on two hold buffers of the route stage (0.442 and
       0.335 ns against 0.32 ns), and the grade's spare check found one at 30.08 um from an island.
     - medium
     - The ECO stage repairs slew on the extracted wires behind its hold repair and moves any cell beyond
       the spare reach toward its island.
     - the sign-off of each level (runs 035 to 037)

Findings on the map-bound mends
-------------------------------

Verification of the tree with the map-bound mends at both bank counts found one hazard that the side lane
added, a gap in the bench that left a snapshot lane untested, and, by reasoning on the bank pipeline, one
report stream inside the interface's rules that holds a pass. The first two are mended by a third patch on
the corrected sources (eco/map_mends/spec.patch); the third is open.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - At 4 banks, during a frame, an estimate command accepted one edge after a report of its own
       Alloc-ID read the estimate from before that report when the report had gone to the side lane. The
       command waited only for a main-lane write of its index, and was issued while the side report was in
       its read or write cycle.
     - high
     - An estimate command waits in the same two cycles as a scheduler operation (the side report in cycle
       3 or 5), and a design rule asserts that no operation or command reads its row in those cycles.
     - ``side_estimate`` in the ``exact`` run at both bank counts, failing at 4 banks on the map-bound RTL
       (``make map-mends-bench-before``); the design rule fails there too (run 038)
   * - E2
     - No bench case sent a report of the map being finalized while its row of snapshots waited in the
       gather register, so a wrong lane of that register went unseen at the 8-bank levels.
     - medium
     - The bench floods each bank in turn with such reports to the lane-1 Alloc-ID of its last row, whose
       neighbours hold other snapshots, and requires the estimate of the snapshot before or after the final
       pass.
     - ``final_lanes`` in the ``races`` run at both bank counts; a wrong lane is caught in every bank (run
       038)
   * - E3
     - A flood of one bank whose fourth report in every run of four names the same Alloc-ID keeps to the
       interface's rules (one report a cycle, no Alloc-ID twice within four cycles), yet each free cycle of
       the bank then follows a report of that Alloc-ID, so its own sweep, grant or final operation waits for
       as long as the stream lasts and the pass waits behind it in order. A probe at 8 banks (the
       ``final_lanes`` set-up with its lane-1 Alloc-ID fourth in every run) held the map past 30,000 cycles
       (run 038). A MAC sends one DBRu report for each burst, so such a stream needs bursts of one
       Alloc-ID five cycles apart.
     - high
     - none yet; open (README, Open)
     - no bench case
