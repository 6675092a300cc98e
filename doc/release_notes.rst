FLEXEN-DBA release notes
========================

Release 1.0
-----------

Release 1.0 is commit 1b1b07d and is the first release of the block. Run 009 built it from a
clean clone with an empty ``build/`` and signed it off, with the release bars as well
(runs/009-release.rst, which also lists the SHA-256 of every file of the release build). Every allocation
structure carries DBRu 1, and bits 31:16 of the burst profile are reserved, written and read back as
stored. The README's section Release lists the hand-off views and what was open at release.

Release 1.1
-----------

Release 1.1 is for ONUs that send no buffer status reports. The OLT infers their demand from their
traffic, so a DBRu in their allocations only costs upstream overhead. Bit 16 of the burst profile becomes
``nsr`` (non-status-reporting). Every structure of an ONU whose profile row has ``nsr`` set carries DBRu
0, with the HEC computed over it, and every other structure keeps DBRu 1. The bit is taken from the row
that the final pass reads for that structure, the same read that gives BurstProfile. Bits 31:17 stay
reserved, written and read back as stored. No port, memory, clock, mode or register address changes.

.. list-table::
   :header-rows: 1

   * - Field
     - Release 1.0
     - Release 1.1
   * - Burst profile bit 16
     - reserved, stored without meaning
     - ``nsr``
   * - Burst profile bits 31:17
     - reserved
     - reserved
   * - Structure bit 49, DBRu
     - 1
     - inverse of the profile's ``nsr``

Software-visible change
~~~~~~~~~~~~~~~~~~~~~~~

Bit 16 changes its meaning for software. A 1.0 driver that wrote 1 into it stored a value that the block
ignored. Under release 1.1 that value clears DBRu for a reporting ONU, which is then never asked for a
report, so its estimate is never refreshed. Software must write 0 into the reserved bits of the profile,
and a driver written for 1.0 must be checked for this before it runs on 1.1. doc/interface.rst gives the
profile row and the structure.

How it is made
~~~~~~~~~~~~~~

Release 1.1 is a functional ECO on the routed 1.0 database. The 1.0 RTL, bench and scripts stay as they
are, so make still rebuilds the 1.0 database. eco/nsr/spec.patch holds the change to the RTL, the
reference model and the bench, and make applies it to a copy. In the RTL the profile row type gains
``nsr``, and the map builder carries it in one register beside the ``ploam`` and ``fwi`` bits from the
profile read to the header register, where it replaces the constant DBRu. The patched RTL is synthesized
as the reference netlist, and the changed logic of the map builder is wired into the 1.0 database. Cells
that do not change keep their places, the new cells go into free sites near the map builder, and only the
nets whose pins changed are routed again. The ECO writes its own scan chain list, which replaces that of
1.0. It has its own sign-off configuration with the same limits, which also holds it to the 1.0 database.

The bench checks both DBRu values against the model in its exact run. The directed profile table gives
ONU 2 a row with bit 16 set, so its structures now carry DBRu 0. An ONU with ``nsr``, ``ploam`` and
``fwi`` set has a burst of three structures, and its row is rewritten between maps, with ``nsr`` set,
then cleared, then set again. The same bench fails its exact run on the 1.0 RTL.

Sign-off
~~~~~~~~

Run 011 built both releases from a clean clone of commit 76b180c (runs/011-release-1.1.rst). The 1.0
rebuild's GDS and netlist have the SHA-256 of the 1.0 release run, and both sign-off configurations ended
in SIGNOFF PASS, the 1.1 one also with the release bars.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
   * - Bench, twelve runs on the 1.1 RTL
     - pass, and the ``exact`` run fails on the 1.0 RTL
   * - Equivalence of the ECO netlist with the 1.1 RTL
     - proved
   * - Cells added, removed, resized and moved by the ECO
     - 2, 1, 0 and 0, with 8 nets routed again (the nets whose pins changed)
   * - Setup and hold slack, SS and FF
     - +20.5 ps setup at SS, +6.7 ps hold at FF, as in 1.0
   * - Scan chains
     - 16, chain 10 of 925 flops with an end inverter
   * - Sign-off verdict of the ECO database
     - SIGNOFF PASS, and SIGNOFF PASS with the release bars

Release 1.2
-----------

Release 1.2 is commit f85b69a. It adds islands of spare cells to the 1.1 layout, so that a functional fix
found after tape-out can be made by changing metal and vias alone. Its function, ports, registers and
timing are those of release 1.1, and software sees no change.

There are 44 islands of 14 cells each, 616 cells in all, about 1% of the block's cells, spread so that
every placed cell has an island within 30 um. Each island holds two scan flops of the chains' type,
already clocked from the nearest ``clk`` leaf net, two inverters, two buffers, a NAND2, NOR2, AND2, OR2,
XOR2 and AO22, and its own TIEHI and TIELO, all at RVT and at the smallest drive that the flow allows. Their
inputs are tied and their outputs open. doc/plan.rst, section Release 1.2, gives the design, and
doc/integration.rst says how a fix uses the spares.

How it is made
~~~~~~~~~~~~~~

Release 1.2 is an ECO on the 1.1 final database, with its own make include (eco/spare/spare.mk), build
folder and sign-off configuration. make still rebuilds 1.0 and 1.1, and ``make check-release-1.0`` and
``make check-release-1.1`` show them equal to their release builds. No cell of 1.1 moves, is resized or is
removed. Fillers give way only where a spare stands. Only the islands' tie nets and the clock leaf nets
that gain a spare flop are routed again, on M2 and M3 with pin access on M1, while the wiring of every
other net is held, so the wiring of M4 to M7 and their vias is that of 1.1.

Sign-off
~~~~~~~~

Run 013 built the three releases from a clean clone of commit f85b69a (runs/013-release-1.2.rst).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
   * - Equivalence with the 1.1 RTL
     - proved
   * - Against the 1.1 database (``[frozen]``)
     - ports, pins, pin order, outline, placement, clock tree, logic and M4 to M7 with their vias kept;
       616 cells added, none removed, resized or moved, 137 nets routed again
   * - Setup and hold slack
     - within 1.03 ps of 1.1's at every corner and mode: +20.5 ps setup at SS, +6.7 ps hold at FF
   * - Clock skew, power, IR drop
     - 21.0 ps, 229.5 mW at SS (1.1: 229.4), 2.30% on VDD, as in 1.1 to the figures' last digit
   * - Scan chains
     - as in 1.1; the 88 spare flops are on no chain
   * - Sign-off verdict
     - SIGNOFF PASS, and SIGNOFF PASS with the release bars

Known issue
~~~~~~~~~~~

When the three resets fall together at power-on and each is released at its minimum length, the AXI side
can leave reset before the sensor domain has cleared its toggle register, and ``SENSOR_CODE`` then reads
one code made of that register's power-on value (doc/design_review.rst, S8). This holds for releases 1.0
to 1.2. With their blocks, the chip should release ``axi_rst_n`` no earlier than ``sensor_rst_n`` at
power-on, or software should ignore the first code counted after power-on. Release 1.3 fixes it.

Release 1.3
-----------

Release 1.3 fixes review case S8 on metal alone, on the spares of release 1.2, so that the chip's reset
sequencing needs no rule. Its release commit and run are named in the README and in the run record of
its release run (run 017). Ports, pins, outline, memories, clocks, modes, register addresses and every
other function are those of 1.2.

What software sees
~~~~~~~~~~~~~~~~~~

``SENSOR_CODE`` takes a code only while the sensor domain is out of reset:

- After any reset sequence that the specification allows (each reset at least its minimum length with its
  clock running, in any order, together or alone), ``SENSOR_CODE`` reads code 0 and count 0 from the AXI
  side's reset until the first code that the sensor delivers after the sensor domain has left reset, and
  that code counts once. A 1.2 block could read a count of 1 with the held register's power-on value.
- A reset of the sensor domain alone counts no code: code and count stay until the next new code, which
  counts once. A code captured less than three ``axi_clk`` cycles (5.5 ns) before ``sensor_rst_n`` falls may
  be lost. A 1.2 block could count the held code once more.
- An AXI reset alone clears the register, as before.

The integration rule of releasing ``axi_rst_n`` no earlier than ``sensor_rst_n`` is withdrawn for 1.3
blocks and stays for 1.0 to 1.2 blocks (doc/integration.rst, Resets). doc/interface.rst, sections Sensor
and Resets, is the specification.

How it is made
~~~~~~~~~~~~~~

The RTL change is eco/sensor_ready/spec.patch, which make applies to a copy of the 1.1 sources after the
1.1 patch; the patched RTL is synthesized as the reference netlist. The reset synchronizer of the sensor
domain gives its register stage to a two-flop synchronizer on ``clk``, whose output qualifies the AXI side's
code arrival. In the layout, a scripted stage on the 1.2 final database (eco/sensor_ready/sensor_ready.mk)
wires five spares: two flops as the synchronizer (the first off every chain with its scan inputs tied low,
the second in chain 5, behind the chain flop nearest to it), an AO22 that qualifies the register's load enable and
keeps its reset, an inverter for the synchronizer's polarity and an inverter that becomes chain 5's end
inverter, so that the chain still does not invert. No cell is added, removed, resized or moved, and 15
nets are routed again on M1 to M7 with every other net's wiring held. The new crossing has a constraint
file of release 1.3's own (constraints/flexen_dba.sensor_ready.sdc). make still rebuilds 1.0 to 1.2, each
equal to its release build.


Sign-off
~~~~~~~~

Run 017 built the four releases from a clean clone of commit aa5cb1b (runs/017-release-1.3.rst); run 016
is the development run with the before-and-after table against 1.2 (runs/016-sensor-ready.rst).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
   * - Bench on the 1.3 RTL
     - pass, and the ``resets`` run fails on the 1.2 RTL; the directed S8 cases pass in gate simulation
       of the 1.3 netlist; 240 of 240 random-start runs pass without a reset rule
   * - Equivalence with the 1.3 RTL
     - proved in two steps: the reference netlist against the RTL, the layout against the reference netlist
   * - Against the 1.2 database (``[frozen]``)
     - ports, pins, pin order, outline, base layers, placement, clock tree and M8, M9, V7, V8 kept; no cell
       added, removed, resized or moved; 15 nets routed again on M1 to M7
   * - Setup and hold slack
     - +20.5 ps setup at SS, +6.7 ps hold at FF, as in 1.2; the mean ``clk`` latency is 2.0 ps later at SS
   * - Clock skew, power, IR drop
     - 21.2 ps, 229.5 mW at SS, 2.30% on VDD, as in 1.2 to the figures' last digit but skew (21.0)
   * - Scan chains
     - 16; chain 5 of 925 flops with a spare as its end inverter; the new synchronizer's first stage off
       the chains
   * - DRC of the windows that hold the fix's nets
     - 20 of 20 checked over the release run and nine further seeds, all passing
   * - Sign-off verdict
     - SIGNOFF PASS, and SIGNOFF PASS with the release bars

Release 1.4
-----------

Release 1.4 adds a second speed grade of the block, ``flexen_dba_1g2``, with the function of release 1.3 at
1.2 GHz. Its release commit and run are named in the README and in the run record of its release run. The
1.1 GHz grade stays as released in 1.3, and make still rebuilds releases 1.0 to 1.3, each equal to its
release build.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 833 ps and ``axi_clk`` at 1,666 ps, at half rate from the same source. Ports, pin shapes, pin
order, outline and the M9 supply pins are those of 1.3, so the grade takes the slot of a 1.3 block.
Function, registers, resets and their rules are those of 1.3, and software sees no difference but the clock
rate; cycle counts are unchanged. The grade has its own timing models, parasitics, netlist, chain list and
spare list, its mission constraints (constraints/flexen_dba_1g2.func.sdc with the 1.3 crossing file) and a
higher power of 250.0 mW at SS (doc/integration.rst, Release 1.4).

How it is made
~~~~~~~~~~~~~~

The 1.3 sources are synthesized at 833 ps with the block's settings (7,900 um2 of cells, within the 8,660
um2 that the fixed outline allows) and laid out anew: the block's floorplan and macro columns, the pins of
1.3 placed from its abstract, a stronger grid below M9, repair with LVT first and SLVT only on failing paths,
clock trunks at double spacing, and the spare islands of 1.2 placed before routing. No RTL change of the
grade's own was needed (doc/plan.rst, Release 1.4).

Sign-off
~~~~~~~~

Run 019 built and signed off the five releases from a clean clone of commit c7d7dca
(runs/019-release-1.4.rst); run 018 is the development run of the grade (runs/018-grade-1g2.rst), with
its comparison against 1.3 by path class.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4
   * - Setup slack at SS, 833 ps
     - +19.2 ps, every path class at +19 ps or more
   * - Hold slack, SS and FF
     - +10.3 ps
   * - SLVT share
     - 0.2% (118 of 63,532 cells)
   * - Static drop at SS, VDD and VSS
     - 1.97% and 1.78%, within the grade's 2.28% and 1.92%; the sensor's pins 0.36%
   * - Bench on the grade's RTL at 833 ps
     - 12 runs pass; 240 of 240 random-start runs pass; the directed S8 cases pass on the final netlist
   * - Equivalence
     - the reference netlist and the routed netlist proved equal to the grade's RTL, the layout to the
       reference netlist by sign-off
   * - Against the 1.3 database (``[frozen]``)
     - ports, pins, pin order, outline and M9 kept

Corrections of release 1.3 (not released)
-----------------------------------------

The current tree mends five faults of release 1.3 (doc/design_review.rst, Findings on release 1.3) in the
1.1 GHz block, the 1.2 GHz grade and the 4-bank derivative, as one patch on the 1.3 sources
(eco/corrections/spec.patch), a second one for the map bound and the report rate
(eco/map_bound/spec.patch, Findings on the corrections) and a third one that mends the second
(eco/map_mends/spec.patch, Findings on the map-bound mends), and lays out each of the three anew: the 1.1 GHz block as
``flexen_dba_1g1`` with the grade's flow at 909 ps, the grade and the derivative with their own flows. No
release has been cut from it; releases 1.0 to 1.4 stay as named in the README.

What software and the MAC see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A map completes within 8,000 cycles for every value of ``QUANTUM``, so ``frame_sync`` pulses 9,000
  cycles apart are never ignored; at ``QUANTUM`` 0 with one deep Alloc-ID, release 1.3 needed 13,920.
  The allocation itself, each map's structures and each resume point, is unchanged.
- ``rpt_ready`` keeps the rule of release 1.3, one low cycle after four consecutive reports to one bank.
  At 4 banks a map with one bank flooded completes within the bound as well.
- The core keeps its own copy of ``ALLOC_BASE``. After an AXI reset alone the register reads 1,024 while
  the core keeps the base last written until the register is next written, so a frame in progress streams
  the Alloc-IDs it was scheduled for. A report that meets a change of the base is indexed under the old
  base or the new one.
- ``MAP_CYCLES`` follows the last started frame: an empty map's 0 stays when an earlier map streams after it.
- At 4 banks an estimate command always reads the estimate of every report accepted before it reached its
  bank; under the map-bound patch alone, one that met a report of its own Alloc-ID in the side lane could
  read the estimate from before that report.

Ports, pins, outline, registers and their addresses are unchanged.
