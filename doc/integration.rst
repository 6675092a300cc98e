Integration notes
=================

``flexen_dba`` is a flat hard block of 291.6 x 145.8 um. The chip places eight copies, one per PON port,
each abutting its PON MAC on the south edge. This page gives what the chip team needs to place, connect,
time and power it. Figures name the run that made them, and runs/ keeps each run's record.

Hand-off views
--------------

``make views`` builds every view of release 1.0 from the final database (after the ECO stage) into
``build/flexen_dba/views/``, ``make nsr-views`` those of release 1.1 from the final database of its
ECO into ``build/flexen_dba_nsr/views/``, and ``make spare-views`` those of release 1.2 into
``build/flexen_dba_spare/views/`` (see Release 1.2 below). The abstracts and timing models of both are also committed, under
views/ and views/nsr/, and sign-off compares the committed files with the rebuilt ones. The two releases
have the same ports, pins, outline and placement, so their abstracts are equal. Their timing models differ
by the patch's 0.4 um2 of cell area and by 0.01 ps in some table entries (see Release 1.1 below).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - ``flexen_dba.gds``
     - the routed DEF merged with the kit's cell layouts; memories and sensor are black boxes
   * - netlist
     - ``flexen_dba.v``
     - the final database after the ECO stage, scan chains stitched
   * - LEF abstract
     - ``flexen_dba.lef`` (committed)
     - outline, 292 signal pins on their edges and layers, VDD and VSS on nine M9 straps each,
       obstructions on M1 to M9 that follow the wires within 2 um of the edge and are closed inside
   * - timing models
     - ``flexen_dba_ss.lib``, ``flexen_dba_tt.lib``, ``flexen_dba_ff.lib`` (committed)
     - one session for each corner with that corner's parasitics alone, from the mission constraints
       without driving cells
   * - parasitics
     - ``flexen_dba_max.spef``, ``flexen_dba_typical.spef``, ``flexen_dba_min.spef``
     - extracted in the session of each corner, all three from the kit's one set of rules
   * - constraints
     - ``flexen_dba.func.sdc``, ``flexen_dba.shift.sdc``
     - the block's own, in ps and fF
   * - sensor
     - ``views/pvt_sensor.lef``, ``views/pvt_sensor_{ss,tt,ff}.lib``, ``models/pvt_sensor.sv``
     - the views the block was built with

The 1.2 GHz grade's views (release 1.4) are built by ``make grade-views`` into
``build/flexen_dba_1g2/views/`` under the same file names, with its abstract, timing models and spare list
committed under views/1g2/ (see Release 1.4 below). views/README.rst says more about each. The timing models cover mission mode only, so scan ports have
no arcs, and their area is the cell area (26,201 um2), not the outline.

Placement and pins
------------------

The block is placed in R0 with its long edge south. Report, map and frame-sync pins lie on the south
edge on M5 and M7 in the MAC's bit order, which ``flow/flexen_dba/south_pin_order.txt`` lists west to
east. AXI4-Lite, the sensor clock, the resets and scan lie on the west edge. Signals inside the block use
M1 to M7, and M8 and M9 carry only the block's supply straps. In the abstract M1 to M7 are obstructed
over the whole die except beside the pins' wires near the edge, and M8 and M9 where the straps are.

Clocks
------

``clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` rising on every other ``clk`` rising
edge at the block's pins. The block balances its two trees to each other and times the paths between them
as synchronous, so the chip must deliver the two pins aligned within the clock uncertainty (27 ps setup,
8 ps hold). ``sensor_clk`` is 50 MHz from a chip pin and asynchronous to both.

The mean clock arrival at the block's registers, from the clock pin, in run 009 (the release run):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 359 ps
     - 258 ps
     - 201 ps
   * - ``axi_clk``
     - 349 ps
     - 246 ps
     - 186 ps
   * - ``sensor_clk``
     - 196 ps
     - 138 ps
     - 104 ps

The chip's tree should allow for this latency when it balances the block's clock pins against its own
registers. The timing models carry it in their arcs.

Port timing
-----------

The MAC abuts the south edge. Inputs from it are budgeted 410 ps of input delay, and outputs to it 365 ps
of output delay, against the mean clock arrival at the block's registers. The AXI4-Lite ports allow
910 ps outside the block in each direction. Inside those budgets, the block's worst slack per port group
in run 009 (sign-off timing, mode func) is:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Setup slack, SS
     - Hold slack, FF
   * - south inputs (``rpt_*``, ``frame_sync``, ``map_ready``)
     - 410 ps
     - +32.7 ps
     - +25.0 ps
   * - south outputs (``map_*``, ``rpt_ready``)
     - 365 ps
     - +226.9 ps
     - +71.7 ps
   * - AXI inputs
     - 910 ps
     - +491.8 ps
     - +20.7 ps
   * - AXI outputs
     - 910 ps
     - +499.2 ps
     - +89.8 ps

The reset pins also reach the handshake outputs, which are gated after their registers by the
asynchronous reset behind them, so that each drops as soon as its reset is asserted: ``rst_n`` gates
``map_valid`` and ``rpt_ready``, and ``axi_rst_n`` the AXI ready and valid outputs. Sign-off times these
paths under the resets' maximum delays (909 ps and 1,818 ps) less the output budget, with +185.0 ps
(``rst_n`` to ``map_valid``) and +576.3 ps (``axi_rst_n`` to ``s_axi_arready``) of slack at SS in run 009.

The timing models give the chip these figures at the pins, for the smallest input slew and load in each
table, with the worst over the whole table in parentheses (``make views`` from the final database of
run 009):

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - SS
     - FF
   * - ``rpt_*`` inputs
     - setup, hold
     - 48 (113) ps, 258 (338) ps
     - 11 (57) ps, 150 (192) ps
   * - ``frame_sync``
     - setup, hold
     - -114 (-50) ps, 225 (305) ps
     - -80 (-40) ps, 137 (179) ps
   * - ``map_ready``
     - setup, hold
     - -6 (58) ps, 233 (313) ps
     - -19 (25) ps, 143 (184) ps
   * - ``map_*`` outputs
     - clock to output, late and early
     - 620 (998) ps, 501 ps
     - 317 (483) ps, 271 ps
   * - ``rpt_ready``
     - clock to output, late and early
     - 618 (935) ps, 526 ps
     - 321 (473) ps, 276 ps
   * - AXI inputs
     - setup, hold
     - 120 (178) ps, 276 (356) ps
     - 43 (70) ps, 146 (188) ps
   * - AXI outputs
     - clock to output, late and early
     - 686 (1062) ps, 524 ps
     - 344 (513) ps, 271 ps

These count from the clock pin, so they include the clock latency above. The model writer leaves out
the crossing exceptions between the sensor and AXI clocks, which are internal to the block.

Resets
------

Each reset is asynchronous at its pin, is released through a synchronizer of its own domain, and must be
held for at least its minimum length. The resets may be asserted in any order and alone. In scan mode
the synchronizers are bypassed and the pins act directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Domain
   * - ``rst_n``
     - 32 ``clk`` cycles (29 ns)
     - core; followed by 260 cycles of memory clearing with ``rpt_ready`` low
   * - ``axi_rst_n``
     - 16 ``axi_clk`` cycles (29 ns)
     - AXI4-Lite registers
   * - ``sensor_rst_n``
     - 4 ``sensor_clk`` cycles (80 ns)
     - sensor interface

What each reset clears and keeps is specified in doc/interface.rst, section Resets.

The resets need no order with release 1.3 blocks: ``SENSOR_CODE`` reads 0 from the AXI side's reset until
the first code after the sensor domain's release, whatever the order (doc/interface.rst, Resets). With
release 1.0, 1.1 and 1.2 blocks, release ``axi_rst_n`` no earlier than ``sensor_rst_n`` at power-on. If the
AXI side of such a block leaves reset while the sensor domain is still clearing its toggle register,
``SENSOR_CODE`` reads one code made of the held register's power-on value (the design review, case S8). The
bench found this from a random start. With the rule, every bench run passes from the same random starts,
the one that showed the fault among them (``make bench-random-start-rule``, run 015). Software that cannot
rely on the rule ignores the first code counted after power-on on those blocks.

Power
-----

At the ``workload`` bench run (a full frame of reports and maps at the specified rates):

.. list-table::
   :header-rows: 1

   * - Corner
     - One copy
     - Eight copies
     - Run
   * - TT, 0.70 V
     - 232.5 mW
     - 1.86 W
     - run 007
   * - SS, 0.63 V, 100 C
     - 229.4 mW
     - 1.84 W
     - run 009

Of the 232.5 mW at TT (run 007), 216.0 mW are in the 33 memories and the sensor. Those figures are estimates: the
memories' views are the kit's typical-only models, to which sign-off adds the specification's estimates
(3 mW for each 256x64 and 1R1W memory, 2 mW for each 128x64 and 256x32 memory, 0.5 mW for the sensor).
Of those, 90.5 mW are the specification's estimates and 125.5 mW the kit views' own figures. The standard
cells take 16.5 mW at TT (clock tree 6.3 mW, registers 9.6 mW, other logic 0.6 mW), of which 4.3 mW is
leakage, and 13.4 mW at SS (run 009: clock tree 5.1 mW, registers 7.6 mW, other logic 0.7 mW), of which
4.6 mW is leakage. The memories and the sensor take the same 216.0 mW at both corners.

The supply pins are nine M9 straps each of VDD and VSS, fed from the chip's grid. Static IR drop is
counted from those pins. At SS the block's own worst drop is 14.5 mV on VDD, 2.30% of 0.63 V, and
12.4 mV on VSS, 1.97% (run 009). The specification allows 2.5% per rail at the cells in all, so the
chip's grid may drop at most 0.20% of 0.63 V, about 1.3 mV, up to the block's M9 pins on
VDD, and 0.53% (3.3 mV) on VSS. Both worst nodes lie beside an estimate memory, so these shares rest on the
memories' estimated power. The sensor's own pins drop 0.44% at SS.

Scan
----

Sixteen chains, each with its own ``scan_in`` and ``scan_out`` pin on the west edge, stitched by location
after placement (run 009):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 13
     - ``clk``
     - 924 flops (chain 0: 923)
   * - 14
     - ``axi_clk``
     - 387 flops
   * - 15
     - ``sensor_clk``
     - 19 flops

In release 1.1 chain 10 holds 925 flops and ends in an inverter, so that it still does not invert as a
whole (runs 010 and 011). The other chains are as above.

Shift runs at 100 MHz on all three clock pins, with ``scan_mode`` and ``scan_en`` high, and every port is
given 3 ns outside the block in that mode. In run 009 shift timing has +1.6 ns of setup and +6.7 ps of hold
slack at worst, and the shift simulation through every chain on the final netlist compared 16,355 bits.
Scan flops have no asynchronous reset, so a test program drives the reset pins directly in scan mode.
The chains invert where the scan flop has only an inverted output, which the pattern generator must know:
the chain list with each flop's order and polarity is ``build/flexen_dba/place/scan_chains.txt`` for
release 1.0 and ``build/flexen_dba_nsr/views/scan_chains.txt``, written by the ECO stage, for release 1.1.
A tester that uses the 1.0 list on a 1.1 block fails on chain 10.

Sensor
------

The sensor is the analog team's hard macro (24 x 18 um). It sits in R0 with its lower-left corner at 45%
of the block's width and 60% of its height (131.22, 87.48 um), inside a 6 um ring free of cells, with no
wiring on M1 to M3 over it or the ring. Its pins are on its south side on M4, and its M5 supply pins join
the block grid from M6. Its GDS is a black box in the block's GDS, and the chip merges the sensor's own
layout. The block was built and timed with the sensor's views in views/ (abstract, Liberty at SS, TT and FF)
and the simulation model in models/, which checks the sensor's 2 ns setup and 1 ns hold and launches its
code 3 ns after its clock.

SRAMs
-----

The 33 memories are the kit's memory macros: 16 of 256x64, 8 of 1R1W 128x64, 8 of 128x64 and 1 of 256x32.
Their Liberty is typical only, so sign-off times them at every corner with a 10% derate on their cell
delays, and their power is an estimate as above. They have no layout in the kit, so their GDS cells are
black boxes and DRC and LVS take them as their LEF pins. The chip must merge real memory layouts of the
same abstracts.

Release 1.1
-----------

Release 1.1 gives burst profile bit 16 the meaning ``nsr``. Every structure of an ONU whose profile row
has it set carries DBRu 0 (doc/interface.rst, Burst profiles). Software must write 0 into the reserved bits
of a profile row, because a 1.0 driver that wrote 1 into bit 16 would now turn a reporting ONU into one
that is never asked for a report. doc/release_notes.rst lists the change.

The block was changed by an ECO on the 1.0 layout. Ports, pins, pin order, outline, placement and clock
tree are those of 1.0, apart from one register added beside the map builder's stage-3 registers (a new
clock sink), one tie cell removed and one inverter added at the end of chain 10 (runs 010 and 011). Port timing,
power, IR drop and clock latency are those of 1.0 within the figures' last digit, so the sections above
hold for both releases. The 1.1 views come from the ECO's own database and must be used with a 1.1 block.

Release 1.2
-----------

Release 1.2 adds 44 islands of spare cells to the 1.1 layout, so that a later functional fix can be made
on metal alone (doc/plan.rst, Release 1.2). Function, ports, pins, pin order, outline, placement of every
1.1 cell, clock tree and the wiring of M4 to M7 are those of 1.1. views/spare/spare_cells.csv lists every
spare with its cell, island, place (lower-left origin, um) and orientation; ``make spare-views`` rebuilds
it with the abstract and timing models from the final database. The 1.2 abstract differs from 1.1's only
in a few M1 to M3 obstructions near the south edge, where spare wiring now lies within 2 um of it.

A metal-only fix on the spares works as follows:

#. The fix changes only the wiring on M1 to M7 and the vias V1 to V6 between them. Cells, their places
   and fillers (the base layers) and the supply grid on M8 and M9 stay. The fix's own sign-off
   configuration holds this with a ``[frozen]`` table that keeps ``base_layers`` of 1.2.
#. A gate is taken from the island nearest the logic that it joins. Its inputs are cut from the
   island's tie nets, and its output is wired in. The tie cells stay and give the fix its constants.
#. A spare flop is already clocked by a ``clk`` leaf net. Its D is cut from the tie net. A flop that
   becomes a synchronizer's first stage stays off every chain with SI and SE tied low, as every first
   stage of the block does, and the own scan check takes it as one. Any other used flop takes its SE from
   the ``scan_en`` branch of its chain neighbour and joins the chain of ``clk`` whose flop lies nearest,
   between that flop and its successor. Every scan flop has only QN, so the chain gains one inversion,
   and the chain list records only whether a chain ends in an inverter. The chain therefore keeps its
   parity at its end: a chain without an end inverter gains a spare inverter as one, in front of its
   ``scan_out`` gate, and a chain with one bypasses it and ties its input low. The end inverter is never
   removed, since no cell may go, and an inverter behind the new flop inside the chain would make the
   chain invert, which the list cannot record, so that every bit of it would fail the shift. The fix
   writes a new chain list, which replaces the one of the release it starts from.
#. The used spares keep their instance names. Sign-off's equivalence matches registers whose names differ,
   while a rename would count as a cell removed and one added and break the ``[frozen]`` base layers. The
   fix commits a list of its used spares, which the spare list writer reads to leave them out and the
   spare check reads to take them as used, and the check fails on a used spare that the list lacks.
#. The fix's RTL change is a patch that make applies to a copy, as release 1.1 did. The patched RTL is
   synthesized as the reference. Sign-off's equiv check proves the fixed netlist against it, and its
   timing checks time every mode and corner with extracted parasitics. Spares are RVT at the smallest
   drive, so a long wire gets a spare buffer, and hold into a spare flop gets spare buffers or inverter
   pairs. A new crossing between clocks gets a constraint file of the fix's own, read after the block's,
   since the block's files are inputs of every earlier release's stages.

The spares add 616 cells and 88 clocked flops, which change the block's port timing, power, IR drop
and clock latency within the figures of runs 012 and 013, so the sections above hold for 1.2 as well.
The 1.2 views come from the spare stage's own database and must be used with a 1.2 block.

Release 1.3
-----------

Release 1.3 fixes review case S8 on metal alone, on the spares of 1.2 (doc/plan.rst, Release 1.3):
``SENSOR_CODE`` takes a code only while the sensor domain is out of reset, as a synchronizer of that
domain's reset state into ``clk`` shows. Software sees code 0 and count 0 from the AXI side's reset until
the first code after the sensor domain's release, whatever the order of the resets; a sensor reset alone
counts no code, and a code captured less than three ``axi_clk`` cycles before ``sensor_rst_n`` falls may
be lost (doc/interface.rst, Sensor and Resets). The chip needs no reset order with a 1.3 block; the rule
above stays for 1.0 to 1.2 blocks.

Cells, their places, fillers, ports, pins, outline, clock tree and the supply grid on M8 and M9 are those
of 1.2: five spares are wired in (two flops, an AO22 and two inverters) and 15 nets are routed again, on
M1 to M7. The abstract is that of 1.2 byte for byte. The 1.3 views (views/sensor_ready/ and ``make
sensor-ready-views``) come from the fix's own database and must be used with a 1.3 block: its netlist,
parasitics, chain list (chain 5 is one flop longer, 925 flops, and now ends in an inverter), spare list
(611 free spares) and the SDC of each mode, which is the block's file followed by
constraints/flexen_dba.sensor_ready.sdc. That file bounds the one new crossing, from the sensor domain's
reset stage to the first synchronizer flop on ``clk``, to one ``clk`` period with clock latency ignored and
drops its hold check; a chip that reads the block's constraints flat must read it too. Power, IR drop
and skew are those of 1.2 (run 016). The fix's wires run beside the ``clk`` tree's level-1 net
``clknet_1_0_0_clk`` and add 1.4 fF to it, so the mean ``clk`` latency at SS is 2.0 ps later than in 1.2
(361.3 ps against 359.3; skew 21.15 ps against 21.03), ``axi_clk`` and ``sensor_clk`` unchanged. Port paths
on ``clk`` move by 2.5 to 3.5 ps with it, all within their budgets; the 1.3 timing models carry the new
figures, so a chip balanced to the 1.2 models should be timed again with the 1.3 ones.

Release 1.4, the 1.2 GHz grade
------------------------------

Release 1.4 is a second grade of the block, ``flexen_dba_1g2``, with the function of release 1.3 at 1.2 GHz
(doc/plan.rst, Release 1.4). It is laid out anew, in the outline of 1.3 and with its ports, pin shapes, pin
order and M9 supply pins, so a chip slot takes either grade without change. Its views carry the design's
name, ``flexen_dba``, and lie in views/1g2/ (abstract, timing models, spare list) and, after ``make
grade-views``, in build/flexen_dba_1g2/views/ (GDS, netlist with scan, parasitics of each RC corner, SDC of
each mode, chain list). ``make grade-check-lef`` holds the abstract's outline and every signal pin to the
1.3 abstract.

What differs from 1.3:

- Clocks. ``clk`` is 833 ps and ``axi_clk`` 1,666 ps, at half rate from the same source, so the chip must
  give the grade's slot a 1.2 GHz source. ``sensor_clk`` and scan shift are unchanged. The mission SDC is
  constraints/flexen_dba_1g2.func.sdc followed by constraints/flexen_dba.sensor_ready.sdc, and the shift
  SDC that of 1.3. The port budgets are the same in picoseconds.
- Timing models. The grade's models must be used with a grade block. The mean ``clk`` latency at SS is
  414.4 ps (361.3 ps in 1.3), ``axi_clk`` 397.2 ps and ``sensor_clk`` 178.4 ps, and the ``clk`` skew at
  the registers is 27.2 ps (run 018). A chip that balances its own clock to the block's insertion delay
  must do so again for the grade.
- Power and drop. At the workload the grade draws 250.0 mW at SS (1.3: 229.5 mW), 235.5 mW of it the
  memories' and the sensor's estimates, and 4.53 mW leakage. Its own static drop is 1.97% of 0.63 V on VDD
  and 1.78% on VSS (run 018), within the grade's budget of 2.28% and 1.92%. At 12/11 the current of 1.3,
  the chip's unchanged grid drops up to 0.22% on VDD and 0.58% on VSS up to the block's M9 pins, so the
  whole path stays within 2.5%. A chip grid that is changed for the grade must keep those shares. The
  grid below M9 is the grade's own (wider M6 straps, and M5 and M7 straps closer together); M9 and its
  supply pins are those of 1.3.
- Cells. The grade is a new layout: 63,532 placed cells (1.3: 62,287), 118 of them SLVT (0.2%). Its spare
  list holds 616 free spares in 44 islands, none used, with different places from 1.3's. Spare gates are
  held with dont_touch, so a metal-only fix must clear it on the gates that it uses.

What is the same: the function and the software view (doc/interface.rst, with the 1.3 sensor behaviour),
ports, pins and outline, the resets and their rules, the 16 scan chains by clock (13,343 flops, longest
925), the sensor's place, ring and blockage, the memories, and the routing layers (signals on M1 to M7).

The corrected levels
--------------------

The current tree lays out the corrected RTL with the map-bound mends and their own mends (doc/release_notes.rst,
Corrections of release 1.3) at three levels, none released. Their views carry the design's name, ``flexen_dba``: the 1.1 GHz
level's in views/1g1/ and the grade's in views/1g2/ (abstract, timing models, spare list), with the GDS,
netlist, parasitics, SDC and chain list after ``make 1g1-views`` or ``make grade-views``. Ports, pin shapes,
pin order, outline and the M9 supply pins are those of 1.3 at both clock grades (``make 1g1-checks`` and
``grade-checks`` hold the abstracts to the 1.3 abstract, and the grade's sign-off to the 1.1 GHz level's
final database), so either takes the slot of a 1.3 block, and ``rpt_ready`` keeps the rule of 1.3. What the
chip sees differently:

- Timing models and latency. The mean ``clk`` latency at SS is 412.7 ps for the 1.1 GHz level and
  401.5 ps for the grade (1.3: 361.3 ps, release 1.4: 414.3 ps), so a chip that balances its clock to
  the block's insertion delay must do so again.
- Power and drop at SS: 229.3 mW and a drop of 2.28% on VDD and 1.98% on VSS for the 1.1 GHz level,
  251.3 mW and 1.97% and 1.78%, within its shares of 2.28% and 1.92%, for the grade, each with
  the memories' and the sensor's estimated power (runs 035 and 036).
- Spares. Each level has 616 free spares in 44 islands of its own places (views/1g1/spare_cells.csv,
  views/1g2/spare_cells.csv).

What was not checked
--------------------

- DRC ran on 90 of the die's 450 windows of 10 um in each release run, as sign-off samples a die of this
  size. For release 1.2 the release run and 65 further seeds together checked 430 windows (95.6%), 308
  of the 311 that hold standard cells, all passing (run 014); the 20 left hold one cell or none.
- DRC and LVS inside the memories and the sensor, which are black boxes.
- Memory timing, power and IR drop beyond the typical-only views and the specification's power estimates.
- Dynamic IR drop and electromigration (the kit gives no current limits).
- Glitch power: activity comes from a simulation without cell delays.
- Flat timing with the chip's own clock tree and parasitics around the block.
