FLEXEN-DBA plan
===============

FLEXEN-DBA is the upstream dynamic bandwidth allocation engine of one 50G-PON port. The OLT chip carries
eight of them. Each 125 us frame it corrects the backlog that every Alloc-ID reported for the grants still
in flight, allocates the upstream frame in four levels, and streams the bandwidth map to the PON MAC as
64-bit allocation structures. It is one flat ASAP7 block, ``flexen_dba``, clocked at 1.1 GHz, with 33 SRAM
macros and one sensor macro.

This page is the specification of how the block works inside. What is seen at its ports and registers is
in doc/interface.rst, and the figures that the layout reached are in the run records under runs/.

Size and modes
--------------

There is one level, ``flexen_dba``. Its size parameter is ``NUM_BANKS``, 8 as built and 4 as the accepted
alternative. The bank of an Alloc-ID is the low bits of its index, so only powers of two work. At 4 banks a
bank holds 256 Alloc-IDs and every memory of the bank stacks two macros of its shape, so the block still
has 33 macros.

The block was first planned at about 80,000 standard cells, an estimate made before any RTL existed. Trial
synthesis at 8 banks, the top of the accepted range, gave 53,810 cells (run 000), and the frozen RTL gives
53,228, so the planned size is corrected to about 54,000 synthesized cells. Scan, the clock trees and
repair bring the placed design to about 62,000 cells. The design is neither padded nor cut to meet either
figure. The specification's cell ceiling is twice the corrected size, 108,000, because synthesis settings
alone move the count by up to half.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Use
   * - ``func``
     - ``clk`` 909 ps, ``axi_clk`` 1,818 ps, ``sensor_clk`` 20 ns
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - mission mode
   * - ``shift``
     - all three at 10 ns from the tester
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - scan load and unload

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``rpt_ingress``
     - ``clk``
     - report input registers at the south pins, index and bank, the four-report rule on ``rpt_ready``
   * - ``bank_xbar``
     - ``clk``
     - transport registers between the centre and each bank, and the core side of the AXI indirect access
   * - ``bank_pipe`` (one per bank)
     - ``clk``
     - estimate read-modify-write pipeline, report correction, grant updates, sweep and final-pass
       reads, initialization of its memories
   * - ``sched``
     - ``clk``
     - frame sequencer, level lists, the four levels, capacity and structure bookkeeping
   * - ``map_build``
     - ``clk``
     - allocation structures, start times, burst overhead, HEC, double-buffered map, streaming
   * - ``axil_regs``
     - ``axi_clk``
     - AXI4-Lite slave, configuration, counters and status, indirect access requests
   * - ``sensor_if``
     - ``sensor_clk``
     - sensor enable and select, code capture, toggle crossing of the code

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the wrappers ``sram_*``,
``clock_gate``, ``sync_cell`` and ``reset_sync``.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` come from one chip source, with an ``axi_clk`` rising edge on every other ``clk``
rising edge at the pins. Paths between them are timed as synchronous, their trees are balanced to each
other, and no synchronizer sits between them. The AXI side hands indirect accesses to the core by a
four-phase level handshake (``config_request`` and ``config_ack``), which stays correct whichever side is
reset. ``sensor_clk`` is asynchronous and reaches the AXI domain only through ``sync_cell``: a toggle for
each new code, with the held code qualified by it, and one synchronizer for each control bit.

Each domain has a reset pin and a ``reset_sync``. The synchronizer asserts asynchronously and releases on
the second edge, and this output only gates the ready and valid outputs at the pins, after their registers.
A further flop gives a copy that is asserted and released synchronously. That copy drives every other
reset of the domain, so an asynchronous assertion never reaches logic that feeds a running domain in the
middle of a cycle: an AXI command that is being handed to the core, or an SRAM write, is either whole or
absent at the edge where the reset is sampled. The minimum lengths in doc/interface.rst cover the
synchronizer, the copy, and the slowest handshake that each reset must clear (the AXI side must see
``CORE_RESET`` for two ``axi_clk`` cycles to abandon a command).

SRAM contents are not reset. After ``rst_n`` each bank clears its estimate and grant-history memories,
256 rows at one a cycle, while ``rpt_ready`` stays low.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Content
     - Macros
     - Organization at 8 banks
   * - grant history
     - 8 ``fakeram_256x64``
     - per bank, row {map number, local index / 4}, four 16-bit snapshots of K[18:3]
   * - queue estimates
     - 8 ``fakeregfile_128x64``
     - per bank, a row per Alloc-ID: estimate (24 bits), cumulative grant K (19), frame grant (16), age (3)
   * - service contracts
     - 8 ``fakeram7_128x64``
     - per bank, a row per Alloc-ID (doc/interface.rst, Contracts)
   * - level lists
     - 4 ``fakeram_256x64``
     - one per level, 16-bit entries four to a row: index (10 bits) and a 6-bit quantum code
   * - map buffer
     - 4 ``fakeram_256x64``
     - two buffers of 512 structures, two macros each
   * - burst profiles
     - 1 ``fakeram7_256x32``
     - a row per ONU
   * - sensor
     - ``pvt_sensor`` (``u_sensor``)
     - 24 x 18 um black box with the project's own views

The macro models are the project's own (models/). The kit's Liberty of the SRAMs is typical only, so every
figure that rests on it is an estimate, and the macros carry a 10% derate in timing.

Report path and bank pipeline
-----------------------------

A report moves through fixed stages, and nothing in them waits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Report path
   * - 0
     - ``rpt_valid`` and ``rpt_ready`` high at the pins
   * - 1
     - input registers, index and bank (``rpt_ingress``)
   * - 2
     - transport register at the entrance of the bank's region (``bank_xbar``)
   * - 3
     - bank arbitration, estimate and history reads issued
   * - 4
     - read data registered, newest row selected, backlog plus snapshot precomputed
   * - 5
     - loop: same-index compare, saturating subtract, select
   * - 6
     - estimate row written

Other operations (grant updates, sweep and final-pass reads) wait at cycle 3 while their index is in cycle 4,
and reports take precedence over them there. So only a report can follow another operation on its index at
a distance of one cycle. A report one cycle behind takes the newer row from the cycle-6 register inside the
loop. Two cycles behind, the cycle-4 select takes it from the same register. Three cycles behind, the read
and the write of that index met in one cycle and the register file returned the old row, so the select takes
a copy of the last written row. From four cycles on the memory holds the new row.

An operation waits only a single cycle behind a report on its index, because the MAC may report the
Alloc-IDs in the order in which a pass visits them. A longer wait holds such a pass behind the report
stream, at one Alloc-ID of a bank every ``NUM_BANKS`` cycles.

The correction uses cumulative counts rather than a sum over eight frames. Every grant adds to K, and the
final pass of map *n* writes K[18:3] into history row *n*. For a report carried by map *n*, with snapshot
*S*, the precompute forms ``P0 = backlog + 8S`` and ``P1 = P0 - 2^19``. The loop compares the newest
``Kc = K & ~7`` with ``8S`` and takes ``P0 - Kc`` or ``P1 - Kc``, saturated at zero. Clearing the low bits of
K on both sides makes the in-flight amount exactly zero when no grant followed the snapshot. Without it, an
Alloc-ID that once got 7 units would see 7 units in flight forever, and a backlog of 5 would never be
granted. The remaining error, within 7 units either way, only appears while grants are really in flight.

Example: map 3 took its snapshot at K = 520,000, so S = 65,000. Then 20,000 units were granted, and K
wrapped to 15,712. A report of 25,000 units on map 3 finds ``Kc = 15,712`` below ``8S = 520,000``, so the
loop takes ``P1 - Kc = 25,000 + 520,000 - 524,288 - 15,712 = 5,000``, the backlog that no grant covers yet.

A grant update grants ``min(r, room, estimate)`` (no estimate limit at level 0) and writes the row back.
Because no other operation is one cycle ahead of it on its index, its arithmetic spreads over cycles 4
and 5.

Histories are written whole. The final pass visits a bank's Alloc-IDs in order, so four snapshots arrive in
turn and go into one row write, in a cycle where no report reads the history macro. Until that cycle the row
waits in a gather register, and a report of the map being finalized whose Alloc-ID lies in that row takes its
snapshot from there.

Side lane at four banks
~~~~~~~~~~~~~~~~~~~~~~~

At four banks a bank's estimates fill two register-file macros, and the stack takes the macro from the low
address bit, so neighbouring Alloc-IDs of a bank sit in different macros. Each macro has its own read and
write port, so a report can run beside an operation of the other macro. When the queue head waits for a
report of the other macro, that report goes to a side lane of its own (issue, read, loop and write registers
for its index, its *K* and its estimate) and the operation takes the main lane in the same cycle. The side
lane reads the memory and forwards nothing, so a report goes there only while no write of its index is in
the main lane's cycles 3 to 5, and otherwise takes the main lane as before. The side lane writes the
estimate field alone, through the macro's bit mask, and its other fields are those that the report leaves
unchanged. An operation or an estimate command of that index waits while the side report is in cycle 3 or
5, and in between takes the estimate from the side lane's write register.

The side lane is what holds the map bound with a flooded bank at four banks. Under the four-report rule a
flooded bank has one cycle in five for other work, and every Alloc-ID of it listed in every level needs six
visits in a frame (sweep, four levels, final pass). With 256 Alloc-IDs in the bank that is 7,680 cycles
before the map streams. With the side lane an operation waits for the free cycles only while the reports
fall in its own macro.

Scheduling
----------

doc/interface.rst gives the allocation as a sequence of requests, one at a time. The scheduler keeps that
outcome while it overlaps requests across the banks.

Each decision reserves its request, plus ``MAX_OVERHEAD`` and one structure when the Alloc-ID has none
yet, and the unused part is credited back when the result returns. A request that fits in the free
capacity less the reservations gets the same answer as in the sequential order, because the sequential
order would have had at least as much free. When a request does not fit, or the structure count is full,
the scheduler waits until nothing is in flight and then decides exactly. That wait costs one pipeline drain,
about 16 cycles, and happens at most once in each frame.

Each ONU's overhead is charged when its first non-zero grant returns, from a lookup in the burst-profile
memory. Every request for an Alloc-ID without a structure holds its own ``MAX_OVERHEAD`` until then, so a
zero grant for one Alloc-ID of an ONU never releases overhead that another Alloc-ID of that ONU still needs.

Results return in a different order from the banks, so decisions go into an order FIFO and retire in
order. Survivors of a pass at levels 2 and 3 are written to the list of level 0 or 1, whose work is done by
then, and the next pass reads them back. So every list macro is only read or only written in a pass.

A pass at levels 2 and 3 stands for a block of rounds. Before each pass the sequencer takes the sum of the
listed Alloc-IDs' ``(w + 1) * QUANTUM`` and the free capacity, and grows the block one step a cycle while
its whole requests fit: a round at a time up to round 8 while the quantum doubles, and to 2, 4 or 8 rounds
once it stays. Inside such a block no
request can be cut and the frame cannot end, so every Alloc-ID gets the sum of its requests over the block
or its room, whichever is less, exactly as round by round, and it survives the block only if it would have
survived its last round. One grant update with the block's request then stands for the block. When even two
rounds do not fit, the pass is a single round and decides as before. The retire side finds the round in
which each Alloc-ID left, by comparing its grant with the block's running requests, so that the level's
resume point is the index after the last Alloc-ID of the last round, as in the sequential order.

At the first pass of level 2 or 3 the sweep's counts give the demand. Alloc-IDs listed at level 0 have their
structure once level 0 has ended, unless their grant there was 0. When the list holds any other Alloc-ID,
or level 0 gave a zero grant, the first pass may open a structure, with its overhead term and the structure
limit, and is a single round. Later passes take the survivors' sum, and every survivor has its structure.

A level's first round starts at its resume point. When capacity or the structure count ends the
scheduling at an Alloc-ID, that Alloc-ID is first next frame. If the level starts just past it instead, two
equal assured contracts that share 1,500 free units would always split 1,000 and 500 the same way round.

Polls use level 0. An Alloc-ID with no fixed rate and no structure in the last ``POLL_FRAMES`` maps is listed
there with ``POLL_UNITS`` as its cap, and the grant carries DBRu like every structure. Its grant counts
against capacity, structures and the contract's maximum like any other.

Frame cycle budget
------------------

A frame must be over, its map streamed, within 8,000 cycles of ``frame_sync`` while reports arrive every
cycle, for every register setting, so that pulses 9,000 cycles apart are never ignored. At level 0 and 1 the
scheduler decides one request a cycle. Reports cost it no decisions, because every bank has its own request
queue and the banks are idle most cycles.

Levels 2 and 3 run passes (section Scheduling). A pass costs one cycle for each of its Alloc-IDs and a
turnaround of about 30 cycles, from the last decision through the bank, the retire stages, the list flush
and the block sizing to the next pass's first decision, and 8 more at a level's first pass, which multiplies
the listed weights by ``QUANTUM``. An Alloc-ID leaves a level once, so leaving
updates are at most 1,024 at each level. Every other update is a survivor, which got its whole block, so at
least ``QUANTUM`` units in the block's last round. A steady pass of 8 rounds gives each survivor at least
1,024 x ``QUANTUM`` units, so a frame has at most 64 of them with survivors. The slowest case of one
Alloc-ID is then ``QUANTUM`` 0 with the whole 65,535-unit frame at levels 2 and 3: at each level a single
first round and a block to round 8, then 66 steady passes in all, about 2,050 cycles at the two levels and
3,360 for the frame at 8 banks. The work no longer grows as
``FRAME_LEN`` / ``QUANTUM``, as round by round it did (13,900 cycles for that case). A pass that the free
capacity cuts short has requests worth more than that capacity, so the frame is near its end or its
survivors have fallen well below its list. This is argued, not proved for every setting: the bound rests on
the directed and random runs below.

.. list-table:: Phases, reports every cycle on rotating banks, cycles
   :header-rows: 1

   * - Phase
     - 8 banks
     - 4 banks
   * - sweep, four Alloc-IDs a cycle at most
     - 256 + 20
     - 512 + 20
   * - level 0, level 1
     - listed + 30 each
     - listed + 30 each
   * - levels 2 and 3
     - updates + 30 for each pass
     - updates + 30 for each pass
   * - final pass
     - 1,024 + 20
     - 1,024 + 20
   * - streaming 512 structures
     - 512 + 10
     - 512 + 10

At 4 banks the sweep is limited by the four request credits that each bank has and by the reports, which
take a quarter of each bank's cycles. When one bank is flooded, the four-report rule leaves it one cycle in
five for other work. At 8 banks it holds 128 Alloc-IDs, so a pass over all of them waits up to 640 cycles for
that bank. At 4 banks it holds 256, but the side lane lets the reports of one of its macros run beside the
operations of the other (section Side lane at four banks), so a pass waits for the free cycles only on the
Alloc-IDs of the macro that the report in hand falls in. A pass also runs at the rate of the banks that hold
its Alloc-IDs: with all of them in two banks of four, each bank takes one grant update every two cycles.

.. list-table:: Worst maps of the bench, cycles from ``frame_sync`` (run 034)
   :header-rows: 1

   * - Run
     - Set-up
     - 8 banks
     - 4 banks
   * - ``workload``
     - 512 Alloc-IDs, ``QUANTUM`` 128, reports on rotating banks
     - 3,039
     - 3,397
   * - ``flood``
     - every Alloc-ID of the flooded bank listed in every level, bank 0 and then bank 3
     - 4,996
     - 4,866
   * - ``quantum_floor``
     - one Alloc-ID, ``QUANTUM`` 0 and 1, ``FRAME_LEN`` 65,535
     - 3,362
     - 3,617
   * - ``quantum_load``
     - 512 Alloc-IDs in pairs, ``QUANTUM`` 1, one bank flooded
     - 5,646
     - 5,521
   * - ``flood_worst``
     - the sequential order's most updates with one bank flooded, ``QUANTUM`` 16 and 73
     - 5,714
     - 5,591
   * - ``quantum_random``
     - four random set-ups of small quanta in four kinds
     - 4,495
     - 4,411
   * - ``half_banks``
     - 512 Alloc-IDs in pairs at indices 4m and 4m + 1, ``QUANTUM`` 0, reports on every Alloc-ID in index
       order (in the ``exact`` run)
     - 5,886
     - 6,826

Outside the bench, 240 random set-ups of the same four kinds with a flooded bank, reports on every Alloc-ID
in index order or none gave at most 4,712 cycles at 8 banks and 4,785 at 4 banks, 240 more with reports in
index order at most 3,856 and 4,656, and ``half_banks`` started at 34 phases of its report stream at most
5,498 and 6,462, every map equal to the model's (run 034).

Map builder
-----------

The final pass hands the Alloc-IDs to the map builder in index order. For each non-zero frame grant it reads
the ONU's burst profile, decides whether a burst starts, advances the running time, forms the structure,
computes the HEC in a stage of its own, and writes the structure to the buffer of the map number's low bit.
When the final pass ends, the map streams from that buffer at one structure a cycle. A small skid buffer
behind the pin registers keeps ``map_ready`` (410 ps of input delay) away from the macro address logic.

Floorplan
---------

The outline is a 2:1 rectangle with the long edge south, sized for 62% starting utilization from the
synthesized cell area of the frozen RTL (7,848 um2) plus the macros (17,155 um2 with the sensor). Heights
step by 2.7 um, which puts 45% and 60% of the die exactly on the site and row grid. The smallest outline at
or under 62% is 291.6 x 145.8 um (60.1%; one step smaller gives 62.4%). From RTL freeze on, this outline is
the block's die area: the flow takes it as set rather than computing it again from synthesis.

The plan put banks 0 to 3 in the west third and 4 to 7 in the east third, but two bank pairs need
4 x 16.72 + 2 x 30 = 127 um, and a third of the die is 97 um. A bank column (97.2 um of history, contract and
estimate macros) and the south macro row (42 um) also leave only about 4 um of a 144 um core for the
crossbar row. So each bank block takes 127 um, the centre shrinks to about 37 um, and the south row sits
under the columns: the level lists under the west banks, the map buffers under the east banks, and the
burst-profile macro at the west end of the map row in R0, facing the map builder. Each bank channel then
runs the full core height between macros whose pins face it (MY on its west side, R0 on its east side), and
bank logic spills south into it. The channels are 28.2 um, because the sensor ring leaves no more room
beside column 3. The crossbar runs on M5 to M7 over the macros and through a 4 um band of rows.

.. list-table:: Macro columns (lower-left x in um)
   :header-rows: 1

   * - Column (bank)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - x
     - 0.908
     - 45.852
     - 62.780
     - 107.724
     - 167.180
     - 212.124
     - 229.052
     - 273.996
   * - orientation
     - MY
     - R0
     - MY
     - R0
     - MY
     - R0
     - MY
     - R0

Every SRAM's pin edge sits on an M5 track and its y on the 0.048 um M4 pitch. A trial routing without that
left 1,739 router violations on M4. The sensor's lower-left corner is at 131.220, 87.480 um, exactly 45% and
60% of the die. A 6 um ring around it is a hard placement blockage and an M1 to M3 routing blockage, and the
rows are cut over both. The 138 south pins follow the MAC order between x 126.6 and 156.4 um, alternating
M5 and M7. AXI4-Lite, clocks, resets and scan take the west edge on M4 and M6.

At the first placement the bank channels were 44 to 52% dense and the centre below the sensor 56%, under the
65% that the channels were sized for (run 001).

Power grid
----------

Rails run on M1 and M2. Straps are M5 (0.12 um at 2.7 um pitch), M6 (0.288 at 5.4), M7 (0.544 at 10.8),
M8 (1.6 at 10.8) and M9 (1.6 at 32.4), and the M9 straps are the supply pins. At 200 mW over the core the
current density is about 6.4 uA/um2. M8 carries the current sideways between M9 straps fed along their
length, for about 2.3 mV at a 32.4 um M9 pitch, and M7, M6, the vias and the rails add about 5 mV, about 1.1%
in all. The first grid had M5 at 5.4 um, where most of the drop sat in the feeds of the rails, so M5 was
halved in pitch. Sign-off then read 1.87% on the worst rail at 232 mW and TT (run 003). At SS, 0.63 V, where
the specification sets the target, it reads 2.30% on VDD at 229 mW (run 009). The sensor's M5 supply pins
join the grid through M6.

Clock trees
-----------

The trees are built with wires estimated on M5 and a 30 ps skew bound. ``clk`` and ``axi_clk`` are balanced to
each other at the root. The SRAM clock pins come off before the tree and are hung two buffer levels above the
branch of a register that drives the SRAM, which took hold repair from 8,690 to about 7,300 cells (R14). The
sensor's clock pin stays on the ``sensor_clk`` tree. Sign-off read 33 ps of skew and 40 ps of clock slew.

Scan
----

After the floorplan every plain flop becomes an ASAP7 scan flop, except the reset-synchronizer stages and
the first stages of ``sync_cell``. After the first global placement the flops are stitched by location into
14 chains on ``clk`` (about 924 flops each), one on ``axi_clk`` (387) and one on ``sensor_clk`` (19, its
falling-edge flops at the head). The ASAP7 scan flop has only an inverted output, so every hop inverts, and a
chain of odd length ends in an inverter. Each ``scan_in`` and ``scan_out`` is gated with ``scan_mode``, so in
the func mode, whose port budget of 910 ps is longer than the ``clk`` period, they carry a constant and have
no timed path. ``scan_en`` drives a buffer tree and the test enable of every clock gate.

Verification
------------

A reference model in the testbench (tb/) implements doc/interface.rst as the sequential algorithm. The
self-checking top-level testbench was written from doc/interface.rst alone, apart from the RTL. Its runs and
what each covers are listed in doc/design_review.rst and in the README.

RTL freeze
----------

The RTL is frozen from the commit that declares it in this section and in the README. The frozen synthesis
has 53,228 cells and 7,848 um2 of cell area at 8 banks, which fixes the outline above. After freeze an RTL
change needs a reason from a sign-off or layout report, a review case or a failing test, and its commit
says which. The last change before freeze wrote the snapshot gather register of each bank one lane at a
time under constant selects: the netlist that the mutation check writes from its reading of the RTL turned
the variable part-select into one with a negative base, which the simulator misreads, so the check's
reference run failed. Coverage and mutation run in CI from freeze on.

Release 1.1
-----------

Release 1.1 gives burst profile bit 16 the meaning ``nsr``, for ONUs that send no buffer status reports.
Every structure of such an ONU carries DBRu 0, and the HEC covers it (doc/interface.rst). In the RTL the
profile row type gains the bit, the map builder carries it in one stage-3 register, ``s3_nsr``, beside
``s3_ploam`` and ``s3_fwi``, and the header register takes its inverse where 1.0 had the constant DBRu.
The HEC tree needs no change, because 1.0 already read the DBRu bit from the header register, which the
register policy of synthesis kept although it held a constant. No port, memory, clock or mode changes.

The layout is done, so the change is made as an ECO on the released database, and the frozen design
stays as it was. make still rebuilds the 1.0 database from the 1.0 RTL and scripts, and
``make check-release-1.0`` shows that its GDS and netlist have the SHA-256 of the release run. The 1.0
chain's own ECO stage stays empty, and the flow's make file and setup script, which every 1.0 stage
hashes, are unchanged. Release 1.1 has its own make include, patch folder and build folder
(eco/nsr/nsr.mk, eco/nsr, build/flexen_dba_nsr):

#. eco/nsr/spec.patch changes the RTL, the reference model and the testbench. make applies it to a copy
   of the sources, and synthesis turns the copy into the reference netlist.
#. flow/eco_cones.tcl simulates the 1.0 and the reference netlist with the same random values at every
   register output, macro output and input port. A register input, macro input or output port whose
   values differ, or that only the reference has, is a changed endpoint. It must lie in the map builder.
   The patch is the reference netlist's fan-in cone of each changed endpoint, and its new registers. A
   small resynthesis moves cell sizes all over the netlist, so the comparison is by function and not by
   structure.
#. The ECO stage (flow/flexen_dba/functional_eco.tcl) reads the 1.0 routed database by its path and
   wires the patch in. New registers become scan flops, clocked from the leaf net of a register that
   shares their clock in the reference netlist. Old logic that only the moved inputs read is removed.
#. A new register joins the ``clk`` chain whose flop lies nearest, right behind that flop. Every ASAP7
   scan flop inverts, so a chain that gains an odd count of flops gains an end inverter, or loses the one
   it had. The stage writes its own chain list, which the shift simulation, the scan check and the
   integration notes use.
#. New cells are placed in free sites next to their neighbours, with every old cell locked. Timing is
   repaired with every old cell and net held, so only the patch can change. The nets whose pins changed
   lose their wiring and are routed again, and the rows are filled.

The patch for ``nsr``, from the cone comparison and the released database, as written down before the
release run's layout (the first try of the stage, in run 010, had three slew buffers more):

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - ``u_map.s3_nsr`` added, D from the profile memory's read data bit 16, scan flop in chain 10 behind
       ``u_map.s3_profile[0]``
     - 1 added
   * - End inverter of chain 10, which grows from 924 to 925 flops
     - 1 added
   * - ``u_map.s4_header[36]`` D moves from its tie cell to the QN output of ``s3_nsr``, and the tie cell
       goes
     - 1 removed
   * - Resized
     - 0

The ECO's sign-off configuration (signoff/flexen_dba_nsr.toml) includes the same locked limits, holds the
result to the 1.0 database in its ``[frozen]`` table, and bounds cells added and removed to twice this
patch (6 each) and cells moved to none.

Release 1.2: spare cells for metal-only changes
-----------------------------------------------

Releases 1.0 and 1.1 fill every free site with filler cells, so a functional fix after tape-out would need
new base layers. Release 1.2 adds islands of spare cells to the 1.1 layout before the chip tapes out, so
that a later fix of about ten gates and two flops can be made on metal alone anywhere in the block. The
function is release 1.1's, and no RTL, port, memory, clock, mode or limit changes.

Each island holds:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs tied to
   * - ``spare_NN_dff_0``, ``spare_NN_dff_1``
     - SDFHx1, the chains' scan flop
     - D, SI and SE low; CLK on the nearest ``clk`` leaf net
   * - ``spare_NN_inv_0``, ``spare_NN_inv_1``
     - INVx1
     - low
   * - ``spare_NN_buf_0``, ``spare_NN_buf_1``
     - BUFx2
     - low
   * - ``spare_NN_nand2``, ``spare_NN_nor2``, ``spare_NN_and2``, ``spare_NN_or2``, ``spare_NN_xor2``
     - NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1
     - NAND2 and AND2 high, the others low
   * - ``spare_NN_ao22``
     - AO22x1 (a multiplexer with an inverter)
     - high
   * - ``spare_NN_tiehi``, ``spare_NN_tielo``
     - TIEHIx1, TIELOx1
     - drive the island's nets ``spare_NN_hi`` and ``spare_NN_lo``

All are RVT at the smallest drive that the flow allows. The flow bars the xp cells for their pin access, and
a metal-only fix can never upsize a spare, so an xp gate, about 36 ps slower at SS into the same load than
the x1 cell, could cost more than the block's 20.5 ps of setup slack. AND2, OR2 and BUF start at x2 in the
library. Outputs are left open. A spare flop is clocked now, because a flop with a tied clock pin would be an
unclocked register to the timer and a later fix would need a clock edit. It takes the nearest leaf net of
``clk`` that no clock gate drives, so it runs on every cycle and a fix can add its own enable from the
spare gates. Spare flops are on no chain and the chain lists do not change. A fix that uses one puts it on
the nearest chain of its clock with its scan enable from ``scan_en`` (doc/integration.rst).

Two flops and ten gates cover a typical late fix: a missed condition in one pipeline stage (a gate or two
into an enable or a select, a flop to hold a flag for a cycle) or a corrected constant. A fix that needs
more takes the next island as well, since every placed cell has one within 30 um and neighbouring islands
lie about 46 um apart.

The islands stand on a diamond lattice of 23 um pitch, which reaches every place within 23 um by Manhattan
distance. Of the lattice offsets the stage takes the one that leaves the fewest lattice points with logic to
serve, and each island then moves to the middle of the cells that it serves. The logic fills the
standard-cell area at an even density (62% at the floorplan), so an even spread over the area that holds
logic is a spread in proportion to the logic: the bank columns and the channels between them, the
scheduler and map builder along the south edge, and the register and sensor interface logic on the west
side. A few islands at the die's edge serve only a handful of cells that no other island reaches within
30 um. An island more than 12 um from every flop of an ungated ``clk`` leaf net would clock its spare
flops over a long branch, which makes them the latest sinks of the tree at TT and FF. Such an island
moves towards the nearest leaf flop as far as the reach of its own cells allows: the one at the south
edge at x = 247 um (island 07) moves 21 um, and its branches shrink from 37 to 16 um. An island's
cells take the free sites nearest to its centre. Sites under existing signal wires on M1
and M2 count as taken, because a held wire cannot make way for a new cell's pins, and an island whose cells
would lie more than 4 um from their middle moves its centre by up to two 2.7 um steps. The sensor's ring is
a placement blockage, so no spare can stand in it.

The count, written before the release run's layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Islands
     - 44
   * - Spare cells (14 an island, 88 of them flops)
     - 616, 1.0% of the 61,671 placed logic cells
   * - Tie nets
     - 88
   * - ``clk`` leaf nets that gain a spare flop
     - 49
   * - Nets routed again
     - 137

The spares are an ECO on the signed-off 1.1 database, made the way 1.1 was made on 1.0, with its own make
include and build folder (eco/spare/spare.mk, build/flexen_dba_spare). The stage
(flow/flexen_dba/spare_eco.tcl) reads the 1.1 final database by its path. make rebuilds 1.0 and 1.1 first,
and ``make check-release-1.0`` and ``make check-release-1.1`` show their GDS and netlists equal to the
release records. No cell of 1.1 moves, is resized or is removed. Every filler is taken out, the spares go
into free sites, and the fillers that no spare overlaps go back with their names and places, so that only
the fillers where a spare stands are gone and new ones fill the gaps around it.

Only the tie nets and the clock leaf nets that gain a spare flop are routed again. The router moves
neighbours and clock trunks to make way for new wires, and holding nets from changes does not stop it, so
every other net is made a special net while the new wires are routed and a signal net again afterwards.
The new wires keep to M2 and M3, with pin access on M1, so the wiring of M4 to M7 and their vias stays as
it was. A spare flop's clock pin is first wired to the nearest flop of its leaf net on a branch net of its
own, with the leaf net held, and the branch's wires are then merged into the leaf net. The leaf net's tree
wiring thus stays as it was, and its new wire only reaches the spare. The router keeps only the
technology LEF's 18 nm from a held net's via, where the DRC deck asks 23 to 30 nm between V1 cuts corner
to corner, so while the branches route, a V1 obstruction 30 nm around the leaf net's via on each target
pin keeps the branch's own via clear of it.

The sign-off configuration (signoff/flexen_dba_spare.toml) has the same locked limits, a ``[frozen]``
table against the 1.1 final database that keeps ports, pins, pin order, outline, placement, clock tree,
logic and the layers M4 to M7 with their vias, with ``spare_*`` excepted, and goals of cells added equal
to the written count, none removed, resized or moved, and nets routed again at most the written count.

Release 1.3: the sensor code's power-on fix, made on metal alone
----------------------------------------------------------------

Releases 1.0 to 1.2 carry review case S8 (doc/design_review.rst). The sensor domain clears its code toggle
with a synchronous reset, so at power-on the AXI side can leave reset while the toggle still holds its
power-on value. When the sensor domain then clears it, the AXI side takes the change for a new code, and
``SENSOR_CODE`` reads a count of 1 with the held register's power-on value. Release 1.3 removes the need for a
reset-order rule on the chip, and is made on the spares of 1.2, so the base layers of 1.2 tape out unchanged.
What software sees is in doc/interface.rst (Resets and the ``SENSOR_CODE`` register).

The sensor domain's reset synchronizer has a stage, ``u_sensor_reset.stage[1]``, that falls at once with
``sensor_rst_n`` and rises two sensor clocks after its release. Two spare flops on ``clk`` synchronize it into
the core domain, and the synchronized level, *ready*, qualifies the AXI side's code arrival. The toggle is
cleared during the sensor reset, at least two sensor clocks before the stage rises, so *ready* opens only
after the toggle and its AXI-side copies have settled, and it closes within three ``clk`` cycles of a sensor
reset, long before the toggle's synchronous clear reaches the AXI side. ``clk`` and ``axi_clk`` share a
source, so *ready* into the AXI domain is a timed synchronous path.

The spare flops drive QN only, so each holds the complement of the one before it. The first takes the stage's
QN and holds the sensor domain's reset level, the second holds *ready*, and a spare inverter turns the
second's QN back into *ready*. Synthesis merged the code arrival (the XOR of the synchronized toggle and its
delayed copy) with the register's reset into one AO221, ``A1 A2 + B1 B2 + C`` with the reset as ``C``, whose
output loads the code and the count. A spare AO22 takes that output and *ready* on one side and the reset
term and its tie-high on the other, so the new load enable is ``(A + B) ready + C``: the reset still clears
the register whatever *ready* is. The plan's AND2 alone would have held the register out of its reset while
the sensor domain is in reset. The RTL patch (eco/sensor_ready/spec.patch) describes the same circuit, with
the synchronizer behind its own wrapper on ``clk``.

The stage (flow/flexen_dba/sensor_ready_eco.tcl) takes the free spares nearest the logic that they join and
checks its picks against the committed list eco/sensor_ready/used_spares.csv:

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
     - Inputs
   * - ``spare_17_dff_1``
     - first synchronizer stage, off every chain, 0.8 um from the reset stage
     - D from the QN of ``u_sensor_reset.stage[1]``; SI and SE stay tied low
   * - ``spare_17_dff_0``
     - second stage, holds *ready*; joins chain 5 behind ``u_xbar.result_value[31]``
     - D from the first stage's QN, SI from the previous flop's QN, SE from that flop's ``scan_en`` branch
   * - ``spare_18_inv_1``
     - *ready* from the second stage's QN
     - A from the second stage's QN
   * - ``spare_18_ao22``
     - the qualified load enable, 11.3 um from the AO221
     - A1 the AO221's output, A2 *ready*, B1 the reset term, B2 stays tied high
   * - ``spare_08_inv_0``
     - chain 5's end inverter, 17.7 um from its ``scan_out`` gate
     - A from the net that fed the gate; the gate takes its output

The second stage inverts, so chain 5 gains one inversion. Chain 5 had no end inverter, so a spare inverter
becomes its end inverter in front of the ``scan_out`` gate, and the chain list records that, as it records
only an end inverter. A chain that already had one would bypass it, with its input tied to the nearest
island's tie-low net. The first stage stays off the chains, as every synchronizer's first stage does. The
used spares keep their names: sign-off's equivalence matches renamed registers, and a rename would count as
a cell removed and one added. The spare list of 1.3 leaves them out.

No cell is added, removed, resized or moved, and the fillers stay. The nets whose pins change lose their
wiring and are routed again on M1 to M7, with every other net made special while they route, as in 1.2. The
count, written before the release run:

.. list-table::
   :header-rows: 1

   * - Nets routed again
     - Count
   * - New nets: ``sensor_ready_stage_n``, ``sensor_ready_n``, ``sensor_ready``, ``sensor_code_load`` and
       ``scan_out_inverter_5_net``
     - 5
   * - Nets that gain or lose pins: the reset stage's QN, the AO221's output, its reset term, the previous
       chain flop's QN, the ``scan_en`` branch, and the net that fed chain 5's ``scan_out`` gate
     - 6
   * - Tie nets that lose pins: ``spare_17_lo``, ``spare_18_hi``, ``spare_18_lo`` and ``spare_08_lo``
     - 4
   * - Total
     - 15

The new crossing, from ``sensor_clk`` into ``clk``, has no exception in the block's constraints, which except
only ``sensor_clk`` to and from ``axi_clk``, and the timer would hold it to a synchronous check between
clocks 20 ns and 909 ps apart. The block's constraint files stay as they are, since every stage of 1.0 to 1.2
hashes them, so release 1.3 adds constraints/flexen_dba.sensor_ready.sdc, read after the block's file in
both modes and written into the 1.3 SDC views. It bounds the crossing to one ``clk`` period with the clock
latencies ignored and drops its hold check. It is the only path from ``sensor_clk`` into ``clk``, which
sign-off's crossing check shows.

The ECO has its own make include and build folder (eco/sensor_ready/sensor_ready.mk and bench.mk,
build/flexen_dba_sensor_ready) and reads the 1.2 final database by its path, after make has rebuilt 1.0 to
1.2 and shown them equal to their release records. Its sign-off configuration
(signoff/flexen_dba_sensor_ready.toml) has the same locked limits, the block's constraints and the 1.3 file
in each mode, the reference synthesis of the patched RTL as ``files.synth``, a ``[frozen]`` table against the
1.2 final database that keeps ports, pins, pin order, outline, base layers, placement, clock tree and the
supply layers M8, M9, V7 and V8, and goals of no cell added, removed, resized or moved and at most 15 nets
routed again.

Release 1.4: the 1.2 GHz grade
------------------------------

Release 1.4 is a second speed grade of the block, ``flexen_dba_1g2``: the function of release 1.3 with
``clk`` at 833 ps and ``axi_clk`` at 1,666 ps, laid out anew from the 1.3 RTL in the outline of 1.3, with its
ports, pin shapes and M9 supply pins, so that the chip can place either grade in the same slot. Every other
target holds as for 1.3. The port budgets stay in picoseconds (410 ps and 365 ps on the south edge, 910 ps for
AXI), because the MAC and the control fabric keep their own delays, so a south input keeps about 390 ps
from its pin to its first register. The 1.1 GHz grade stays as released in 1.3.

The grade is a level of its own. Its layout scripts in flow/flexen_dba_1g2 source the block's and change only
what the grade needs, its constraints are constraints/flexen_dba_1g2.func.sdc (the block's mission file with
the grade's clocks, and the reset and crossing bounds at one period of their clock) followed by the 1.3
crossing file, and the shift mode keeps the block's file. The sources are a copy of the frozen ones with the
1.1 and 1.3 specification patches, and the bench is that of 1.3, unchanged, at the grade's period. No RTL
change of the grade's own was needed, so the grade has no RTL patch.

Budgets
~~~~~~~

Two budgets follow from the drop-in rule. The outline is fixed, so the synthesized cells may take at most
62% of the core less the macros: 0.62 x 41,637 um2 - 17,155 um2 = 8,660 um2 (1.3 took 7,852 um2). Synthesis at
833 ps took 7,900 um2, with no setting changed from the block's (run 018). The chip's grid was sized for the
shares that the 1.3 integration notes leave it up to the block's M9 pins, 0.20% of 0.63 V on VDD and 0.53%
on VSS. At 12/11 the current it drops 0.22% and 0.58%, so the grade's own static drop must stay within
2.28% on VDD and 1.92% on VSS for the whole path to stay within 2.5%. The SRAM power estimates scale with the
clock and are rounded up: 3.28 mW for each 256x64 and 1R1W memory, 2.19 mW for each 128x64 and 256x32.

Floorplan and power grid
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is the block's: the same outline, macro columns, sensor place, ring and blockage, rows and
taps. The placed timing of run 018 showed no class limited by a macro's place, so no column moved. The
block's pin placer puts each pin on the next track clear of the supply straps, which the grade widens, so the
grade places every pin from the committed abstract of 1.3 instead (flow/flexen_dba_1g2/pins.tcl), and the
stage fails on a pin that would fall under a strap of its layer.

In 1.3, 229.5 mW at SS dropped 2.30% on VDD and 1.97% on VSS, most of it in the rails between the M5
straps, in the M5 straps and in M6 and M7 between the straps above. The grade draws about a tenth more, so
the M5 straps keep their width (0.12 um) and stand 2.16 um apart in place of 2.7 um, which shortens each
rail's run to a strap by a fifth. The M6 straps take the next width of the layer's width table, 0.416 um
in place of 0.288 um. The M7 straps are already at 0.544 um, the widest that the rule deck allows (M7.W.2,
0.64 um), so they stand 8.1 um apart in place of 10.8 um. M8 keeps its straps, and M9 is that of 1.3.

Timing closure
~~~~~~~~~~~~~~

Placement and the first repair behind the clock trees may take LVT but not SLVT. A second setup repair then
frees SLVT for the cells of failing paths alone, and so does the repair at global route. The clock nets
above the leaves are routed at twice the spacing on M4 to M7, so that neighbours, and the wires of a later
metal-only fix, couple less onto the trunks. The spare islands of 1.2 (44 islands of 14 RVT cells, every
placed cell within 30 um of one) go in after the clock trees and before global routing, with each spare
flop on the nearest ungated ``clk`` leaf. The grade's used-spare list is empty.

Release 1.5: the 4-bank derivative
----------------------------------

Release 1.5 is a derivative of the block at four banks, ``flexen_dba_b4``, for a chip that needs the same
function in less area. It is the function of release 1.3 at ``NUM_BANKS`` = 4, laid out anew in an outline
of its own. Its top, rtl/flexen_dba_b4.sv, instantiates the block as ``u_dba`` with the 1.3 ports, and its
views (netlist module, LEF macro, Liberty cell and GDS top cell) carry the name ``flexen_dba_b4``, so that a
chip library can hold both blocks. ``IDENTIFIER`` reads 0xDBA0_0104. Ports, clocks, modes, constraints and
the south pin order are those of 1.3, and every target of the requirements holds as for the 8-bank block.

The derivative is a level of its own. Its sources are a copy of the frozen ones with the 1.1 and 1.3
specification patches, its bench is the 1.3 bench with the derivative's bench patch (flow/flexen_dba_b4/
bench.patch), and its layout scripts in flow/flexen_dba_b4 source the block's and the grade's where they
serve. At four banks each bank holds 256 Alloc-IDs, and each of its three memories is two macros of one
shape (``g_stack``), so there are still 33 macros. The contract and history stacks take the macro from the
top row address bit, and the estimate stack from the low one (section Side lane at four banks).

Trial synthesis
~~~~~~~~~~~~~~~

Synthesis at 909 ps with the block's settings (LVT and RVT, registers kept as written) gave 37,668 cells,
9,322 of them registers, and 5,507.1 um2 of cells, with the layout estimate meeting the clock by 5 ps (run
026). The 8-bank block of 1.3 takes 53,255 cells and 7,851.6 um2, so four banks save 29% of the cells and
30% of their area. The macros keep 17,155 um2 with the sensor. With the corrections of 1.3 and the side
lane the derivative synthesizes to 39,430 cells, 9,602 of them registers, and 5,819.9 um2, 61.9% in the fixed
outline, and the 8-bank block to 7,967.6 um2, 60.3% (runs 034, 038 and 041). The side lane adds some 300 registers, which
at the block's search effort put the derivative at 62.6%. Its synthesis therefore takes the longest search,
and the contract fields that the loop needs are registered in place of the whole contract row, the
operation, level and request go to the banks from one register, and ``MAP_CYCLES`` takes the frame's own
count, so the derivative fits the outline again. At that effort its reset synchronizers are kept whole, so
that no register folds the raw reset pin into its logic (run 037).

Throughput at four banks
~~~~~~~~~~~~~~~~~~~~~~~~

With half as many banks a flooded bank holds 256 Alloc-IDs, and under the four-report rule it has one cycle
in five for other work, so a map with all of them listed in every level would need more than 7,680 cycles
before it streams. The side lane (section Side lane at four banks) lets the reports of one estimate macro run
beside the operations of the other. The bench's ``flood`` run, which lists every Alloc-ID of the flooded bank
in every level, completes its map in 4,835 cycles at four banks against 4,984 at eight, and the workload in
3,397 against 3,039, with no report stall (run 034).

The initialization sweep clears 512 history rows, so ``rpt_ready`` rises 519 edges after the reset's
release, and the level-0 grant of Alloc-ID 16 enters its bank 536 edges after ``frame_sync`` (284 at eight
banks).

Outline
~~~~~~~

The outline is the smallest 2:1 outline, in height steps of 2.7 um, that holds the cells and the macros at
62% of the core. The core is the die less 0.864 um at each side and 1.08 um at the top and bottom.

.. list-table:: Outlines around the derivative's, with 22,662 um2 of cells and macros
   :header-rows: 1

   * - Die (um)
     - Core (um)
     - Core area (um2)
     - Utilization
   * - 270.0 x 135.0
     - 268.272 x 132.84
     - 35,637
     - 63.6%
   * - 275.4 x 137.7
     - 273.672 x 135.54
     - 37,093
     - 61.1%

The derivative's outline is 275.4 x 137.7 um, 37,922.6 um2 of die, against 291.6 x 145.8 um for eight
banks. At that step 45% of the width (123.93 um) and 60% of the height (82.62 um) fall on the site and row
grid, so the sensor corner is exact. From the trial synthesis on, this outline is the derivative's die
area, set in its layout settings, so a later synthesis moves neither the outline nor the pins and the
sensor.

Floorplan
~~~~~~~~~

The 8-bank column of contract, history and estimate is 97.2 um tall and the south row of lists and maps
42 um, 139.2 um in all, against a core of 135.54 um, so the macros are arranged anew. Each bank keeps its
six macros together. Its two halves stand in two columns, contract over history, that face each other
across the bank's channel, where the bank's pipeline and the select between the halves sit. Neighbouring
banks stand back to back. Banks 0 and 1 lie west of the sensor and banks 2 and 3 east of it, with a free
column of 37.1 um at the sensor, ring included.

Heights. A column is 21.6 + 0.192 + 42.0 = 63.79 um and stands flush with the north core edge, so the
histories end at 72.82 um. The south row of lists and map buffers is 42 um tall from the south core edge,
which leaves a band of 29.7 um under the columns. A bank's two estimate files (33.6 um tall) stand back to
back in the middle of its channel, half 0 facing west and half 1 east, into that band, with their tops
3.24 um below the columns so that the cells of the channel reach the band on both sides of them.

Widths. West of the sensor ring, less the macro halo, lie 117.07 um, which four columns (66.88 um) and one
back-to-back gap (0.2 um) leave as two channels of 24.45 um. East of it lie 120.6 um, or two channels of
26.22 um. Every SRAM pin edge lies on an M5 track. The south row's lists stand under the west columns and
the map buffers under the east ones, each facing its column's channel, so every channel runs to the south
edge. The burst profiles back onto map buffer 0 and face west to the map builder, and the report, map and
frame-sync pins lie between the last list and the profiles, in the MAC order.

.. list-table:: Macro places, lower-left corner in um
   :header-rows: 1

   * - Macros
     - x
     - y
     - Orientation
   * - bank 0 contract and history, halves 0 and 1
     - 0.908, 42.060
     - 115.008, 72.816
     - MY, R0
   * - bank 1 contract and history
     - 58.988, 100.140
     - 115.008, 72.816
     - MY, R0
   * - bank 2 contract and history
     - 154.988, 197.916
     - 115.008, 72.816
     - MY, R0
   * - bank 3 contract and history
     - 214.844, 257.772
     - 115.008, 72.816
     - MY, R0
   * - estimate files, banks 0 to 3, halves 0 and 1
     - 21.372 and 29.956, 79.452 and 88.036, 176.316 and 184.948, 236.172 and 244.804
     - 35.952
     - R0, MY
   * - active lists 0 to 3
     - 0.908, 42.060, 58.988, 100.140
     - 1.104
     - MY, R0, MY, R0
   * - map buffers 0 to 3
     - 154.988, 197.916, 214.844, 257.772
     - 1.104
     - MY, R0, MY, R0
   * - burst profiles
     - 146.412
     - 1.104
     - R0
   * - sensor
     - 123.930
     - 82.620
     - R0

The first placement (run 026) put no region above 57% against the 65% that the channels were sized for,
and met the clock at SS within 28 ps (3% of the period) before the trees.

Power grid, clocks, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative draws about the memory power of the block over 11% less area, so it takes the grade's
denser grid: M5 straps every 2.16 um, M6 at 0.416 um, M7 at 0.544 um every 8.1 um, M8 and M9 as in the
block. With it the first full pass drops 1.79% of 0.63 V on VDD and 1.77% on VSS at SS, 227.1 mW (run 027),
which leaves the chip's grid 0.71% and 0.73% of the 2.5% up to the block's M9 pins, against 0.20% and
0.53% for the 8-bank block of 1.3, so no strap was widened further. Placement and the first repair behind the trees take LVT at most, and SLVT is freed only for the
cells of paths that still fail. Sixteen scan chains run by clock as in 1.3, with every synchronizer's first
stage off them. The clock nets above the leaves are routed at double spacing, and the spare islands of 1.2
go in before global routing with an empty used-spare list. The routed tree is trimmed once more on
extracted wires, as in the grade. In all three levels the ECO stage then repairs slew on those wires with a
10% margin, because hold buffers that the route stage sized on global routes can end over the 0.32 ns limit
once routed, and it moves any cell that the repairs placed beyond the 30 um spare reach toward its island.
