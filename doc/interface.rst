FLEXEN-DBA interface
====================

FLEXEN-DBA takes backlog reports from the PON MAC, keeps a corrected queue estimate for each of 1,024
Alloc-IDs, and once per upstream frame allocates the frame and streams the bandwidth map back to the MAC as
64-bit allocation structures. This page states what is seen at the ports and registers, fully enough to
verify the block from. The plan (doc/plan.rst) explains how the block does it.

Units
-----

Every amount of upstream bandwidth (backlog, estimate, grant, rate, overhead, StartTime) is counted in
*units*. One unit is the StartTime granularity of the upstream frame, and a frame holds ``FRAME_LEN`` units
(48,600 after reset, which is 4-byte words at 12.44 Gb/s). The block only ever compares and adds units,
so the MAC chooses what a unit is.

An Alloc-ID is known inside the block by its *index*, 0 to 1,023. The index is the Alloc-ID less the
core's base, modulo 2^14. The core's base is its copy of ``ALLOC_BASE`` (see Registers), and a report
accepted in the cycle in which it changes is indexed under the old base or the new one. Alloc-IDs of one ONU
must occupy consecutive indices.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 550 MHz, from the same source as ``clk``, rising edges aligned with every other
       ``clk`` rising edge at the pins
   * - ``sensor_clk``
     - in
     - 1
     -
     - sensor reference, 50 MHz, asynchronous to the other two
   * - ``rst_n``, ``axi_rst_n``, ``sensor_rst_n``
     - in
     - 1 each
     - async
     - active-low resets of the core, AXI and sensor domains
   * - ``rpt_valid``, ``rpt_ready``
     - in, out
     - 1
     - ``clk``
     - report handshake
   * - ``rpt_data``
     - in
     - 64
     - ``clk``
     - report word
   * - ``frame_sync``
     - in
     - 1
     - ``clk``
     - frame start, a one-cycle pulse
   * - ``map_valid``, ``map_ready``
     - out, in
     - 1
     - ``clk``
     - map handshake
   * - ``map_data``
     - out
     - 64
     - ``clk``
     - allocation structure
   * - ``map_sof``, ``map_eof``
     - out
     - 1
     - ``clk``
     - first and last structure of a map, valid with ``map_valid``
   * - ``map_number``
     - out
     - 3
     - ``clk``
     - number of the map being streamed, modulo 8, valid with ``map_valid``
   * - ``s_axi_*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite slave, 16-bit address, 32-bit data, no ``prot`` signals
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and scan mode; both low in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains; ``scan_out`` is low until the chains are stitched in the layout

Both streams use the usual valid/ready rule: a word moves at a rising ``clk`` edge where valid and ready are
both high. ``rpt_ready`` may depend on nothing the MAC drives in the same cycle, and ``map_valid`` never waits
for ``map_ready``.

Reports
-------

.. list-table:: Report word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:50
     - Alloc-ID
   * - 49:47
     - number of the map whose allocation carried the report (``map_number`` as streamed)
   * - 46:24
     - ignored
   * - 23:0
     - backlog in units

A report whose index is 1,024 or more is accepted and dropped, and counts in ``REPORT_DROPPED_COUNT``.

The grants that the report cannot yet reflect are those of the maps after the one that carried it. The
block keeps, for each Alloc-ID, a 19-bit cumulative grant count *K* (modulo 2^19) and, for each of the last
eight maps, a snapshot of ``K[18:3]`` taken after that map's grants. With *S* the snapshot for the report's
map number, the amount in flight is ``((K[18:3] - S) mod 2^16) * 8`` and the corrected estimate is the
backlog less that amount, saturated at zero. The report replaces the estimate. Because the low three bits
of *K* are dropped on both sides, the amount in flight is exactly zero when nothing was granted since that
map, and otherwise it is within 7 units of the true amount, either way. The count holds seven maps of 65,535
units, so a report is corrected correctly as long as its map is one of the last seven streamed.

``rpt_ready`` is high except in these cases:

- while the core is in reset, and until the initialization sweep after it has ended (see Resets);
- for exactly one cycle after four consecutive accepted reports whose indices fall in one bank
  (index modulo ``NUM_BANKS``), so that a flood of reports leaves that bank every fifth cycle for its
  scheduling work. The count restarts after the low cycle and whenever an accepted report falls in another
  bank; cycles without an accepted report do not break a run.

Every accepted report is written back within 7 cycles of its acceptance edge. A report never waits for a
grant update, and the corrected estimate is the same as if every earlier accepted report and every grant
update that read the estimate before it had been applied in order. When a report and a grant update, the
sweep's read or the final pass's read of the same Alloc-ID meet within 8 cycles, which of them reads the
estimate first is free, and the row afterwards is exactly the one that either order gives.

Frame sequence
--------------

A ``frame_sync`` pulse starts a frame if ``CTRL.ENABLE`` is set, the initialization sweep has ended, and the
previous frame's sequence has ended. Otherwise the pulse is ignored and counted in
``FRAME_IGNORED_COUNT`` with ``STATUS.FRAME_IGNORED`` set. Pulses at least 9,000 cycles apart are never
ignored while enabled. A started frame takes map number ``n + 1`` modulo 8, where *n* is the previous
map's number. The first map after a core reset is number 0.

At the start of a frame the block takes a copy of ``FRAME_LEN``, ``MAX_OVERHEAD``, ``QUANTUM`` and ``POLL``,
and uses that copy until the frame's map is built. Then it runs:

1. a sweep of all 1,024 Alloc-IDs that lists each one in the levels where it has demand;
2. the four levels in order: fixed, assured, non-assured, best effort;
3. a final pass in index order that builds the allocation structures, resets each Alloc-ID's frame grant,
   and records the snapshot of *K* for this map number.

The map is then streamed. For a 512-structure map, there are at most 8,000 ``clk`` edges from the one that
samples ``frame_sync`` to the one that accepts the map's last structure, for every register setting, as
long as reports keep to one per cycle, no Alloc-ID is reported twice within four cycles, and ``map_ready``
stays high. DBRu reports come one
for each burst, so the second condition holds for any MAC. Reports that break it are still corrected
exactly, but they can hold up the scheduling work of their bank while they last.

Contracts
---------

Each Alloc-ID has a 64-bit service contract.

.. list-table:: Contract
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - ``onu``
     - ONU number, the row of its burst profile
   * - 55:52
     - ``weight``
     - round-robin weight *w*, the quantum is ``(w + 1) * QUANTUM``
   * - 51:40
     - ``fixed``
     - fixed rate *F* per frame, granted whatever the estimate
   * - 39:28
     - ``assured``
     - assured rate *A* per frame
   * - 27:16
     - ``nonassured``
     - non-assured rate *N* per frame
   * - 15:0
     - ``maximum``
     - most units per frame, *M*; zero disables the Alloc-ID

Allocation
----------

The block allocates in four levels, each capped by a total per frame. With *g* the Alloc-ID's grant so far
in this frame, its room at level *L* is ``min(cap_L, M) - g`` (never below zero), where

.. list-table::
   :header-rows: 1

   * - Level
     - ``cap_L``
     - listed in the sweep when
     - estimate limits the grant
   * - 0, fixed
     - *F*, or ``POLL_UNITS`` when *F* is 0 and a poll is due
     - *M* > 0 and (*F* > 0 or a poll is due)
     - no
   * - 1, assured
     - *F* + *A*
     - *M* > 0, *A* > 0 and estimate > 0
     - yes
   * - 2, non-assured
     - *F* + *A* + *N*
     - *M* > 0, *N* > 0 and estimate > 0
     - yes
   * - 3, best effort
     - *M*
     - *M* > *F* + *A* + *N* and estimate > 0
     - yes

A poll is due when ``POLL_FRAMES`` is not zero and the Alloc-ID has had no structure in the last
``POLL_FRAMES`` maps (its age, counted up to 7), and an Alloc-ID whose structure is left out counts as
having had one. Polls let an idle Alloc-ID report new traffic.

A grant update for a request of *r* units grants ``min(r, room)``, and at levels 1 to 3 no more than the
estimate. It lowers the estimate by the grant (saturated at zero), and adds the grant to *g* and to *K*.

Each level visits its list in rounds, in index order, starting at the Alloc-ID where the previous frame
left the level (its *resume point*, 0 after reset) and wrapping around. The request of an Alloc-ID in a
round is its quantum at that level:

- level 0: *F* rounded up to a multiple of 128 (``POLL_UNITS`` rounded up, for a poll);
- level 1: *A* rounded up to a multiple of 128;
- levels 2 and 3: ``(w + 1) * QUANTUM * 2^(min(k, 8) - 1)`` units in round *k*, at most 65,535.

Levels 0 and 1 have one round. At levels 2 and 3 an Alloc-ID stays for the next round only when it got
its whole request and still has room and estimate left. The level ends when a round leaves no Alloc-ID.

The frame's free capacity starts at the copy of ``FRAME_LEN``. Each grant takes its units from it, and each
ONU's burst overhead (its profile's ``overhead``) is taken once, when the ONU's first non-zero grant of the
frame is made. A map holds at most 512 structures, one for each Alloc-ID with a non-zero grant. Before each
request the block compares the request, plus ``MAX_OVERHEAD`` if the Alloc-ID has no structure yet, with
the free capacity:

- If the Alloc-ID has no structure yet and 512 structures are taken, or the free capacity is not more than
  that overhead term, the frame's scheduling ends there.
- If the request does not fit, it is cut to the free capacity less the overhead term. If the grant then
  equals the cut request, the frame's scheduling ends after it.

When the scheduling ends at an Alloc-ID, that Alloc-ID becomes the level's resume point, so that it is first
in the next frame. When a level ends normally, its resume point is the index after the last Alloc-ID it
visited. A level with an empty list, and a level not reached because the scheduling ended earlier, keeps its
resume point.

Every profile's ``overhead`` must be at most ``MAX_OVERHEAD``. The block then keeps every map inside the
frame and gives exactly the outcome below. A larger overhead is only taken when its ONU's first grant
returns, after later requests may have gone out, so the map can then differ from that outcome and can
overrun.

The outcome is that of visiting the requests one at a time, each seeing the results of all before it.
The block overlaps them, and waits where overlapping could change the outcome.

Allocation structures
---------------------

The final pass gives each Alloc-ID with a non-zero frame grant one structure, in index order.

.. list-table:: Allocation structure on ``map_data``
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 63:50
     - Alloc-ID
     - index plus the core's base, modulo 2^14
   * - 49
     - DBRu
     - inverse of the profile's ``nsr`` bit from release 1.1, 1 in release 1.0
   * - 48
     - PLOAMu
     - profile's ``ploam`` bit, on the first structure of a burst, else 0
   * - 47:32
     - StartTime
     - see below
   * - 31:16
     - GrantSize
     - the frame grant
   * - 15
     - FWI
     - profile's ``fwi`` bit, on the first structure of a burst, else 0
   * - 14:13
     - BurstProfile
     - profile's ``profile``
   * - 12:0
     - HEC
     - BCH(63,12) check bits over bits 63:13, then one even-parity bit

A burst starts at a structure whose ONU differs from that of the structure before it, or at the map's first
structure. A running time starts at 0. A burst's first structure adds its profile's ``overhead`` to it. Each
structure's StartTime is the running time, which then advances by its GrantSize. A structure that would end
beyond the frame's ``FRAME_LEN`` is left out and counted in ``MAP_OVERRUN_COUNT`` with
``STATUS.MAP_OVERRUN`` set. A structure left out does not advance the running time, and the next structure
compares its ONU with the last structure kept. Overruns happen only when an ONU's Alloc-IDs are not
consecutive or a profile's overhead exceeds ``MAX_OVERHEAD``.

The HEC's 12 check bits are the remainder of bits 63:13, taken as a polynomial with bit 63 the highest
term, times x^12, divided by x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1. Bit 12 is the highest check bit.
Bit 0 makes the number of ones in the 64-bit structure even.

Burst profiles
--------------

.. list-table:: Burst profile, one row for each of 256 ONUs
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - ``overhead`` in units (guard time, preamble and delimiter)
   * - 13:12
     - ``profile``, the burst profile index
   * - 14
     - ``ploam``, request a PLOAMu at the ONU's burst
   * - 15
     - ``fwi``, forced wake-up indication
   * - 16
     - ``nsr``, non-status-reporting ONU, whose structures carry DBRu 0 (from release 1.1, stored without
       meaning in release 1.0)
   * - 31:17
     - reserved, written and read back as stored

An ONU that sends no buffer status reports gets ``nsr`` set, and the OLT then infers its demand from its
traffic. Each structure takes ``nsr`` from the same profile read that gives its BurstProfile, so a row
written while ``BUSY`` is high can reach some structures of the map being built and not others.

Bit 16 is a change that software sees. Release 1.0 stored it as a reserved bit, so a 1.0 driver that
wrote 1 there now clears DBRu for a reporting ONU. That ONU is then never asked for a report, so its
estimate is never refreshed. Software must write 0 into the reserved bits.

Map stream
----------

A map is streamed after its final pass ends, from the first structure to the last, with ``map_sof`` on the
first, ``map_eof`` on the last, and ``map_number`` on every transfer. A map with one structure has both
flags on it. A map with no structure streams nothing, so the MAC must take the map number from
``map_number`` and not count maps itself.

The map is built into one of two buffers, chosen by its number's low bit. While a map streams, the next one
can be built into the other buffer. A final pass that finds its buffer still streaming waits until that map
has ended. The frame after it can only start when that final pass has ended.

Registers
---------

All registers are 32 bits wide, at byte addresses, in the ``axi_clk`` domain. Reserved bits read 0. Writes
honour ``s_axi_wstrb`` for the plain registers. A write to a ``COMMAND`` register acts when ``wstrb[0]`` is
set, and takes its command from ``wdata[7:0]``. A read of a ``COMMAND`` register returns 0, as a core
access. A write to a read-only register is ignored and answers OKAY, or SLVERR as a core access.
A read or write of an unmapped address, or of an address that is not a multiple of 4, answers DECERR. An
access to a register marked *core* answers SLVERR, with read data 0, while the core is in reset or running
its initialization sweep. ``STATUS`` is always readable, and a write to it is a core access.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0xDBA0_0100 + ``NUM_BANKS``
     - identifier and bank count
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: start frames on ``frame_sync``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``INIT_DONE``, [1] ``CORE_RESET``, [2] ``BUSY`` (a frame sequence is running), all read only;
       [8] ``FRAME_IGNORED``, [9] ``MAP_OVERRUN``, [10] ``REPORT_DROPPED``, sticky, cleared by writing 1
       (core)
   * - 0x00C
     - ``FRAME_LEN``
     - RW
     - 48,600
     - [15:0] units in a frame
   * - 0x010
     - ``MAX_OVERHEAD``
     - RW
     - 64
     - [11:0] overhead reserved for each new structure
   * - 0x014
     - ``QUANTUM``
     - RW
     - 128
     - [7:0] units of the level 2 and 3 quantum; 0 acts as 1
   * - 0x018
     - ``POLL``
     - RW
     - 0x0104
     - [2:0] ``POLL_FRAMES``, 0 to disable polls; [15:8] ``POLL_UNITS``, grant of a poll; 0 acts as 1
   * - 0x01C
     - ``ALLOC_BASE``
     - RW
     - 1,024
     - [13:0] Alloc-ID of index 0. The core keeps a copy, the core's base, which takes every value written
       here and, in a core reset, the register's value. After an AXI reset alone the register reads 1,024
       and the core keeps its base until the register is next written.
   * - 0x020
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames started (core)
   * - 0x024
     - ``FRAME_IGNORED_COUNT``
     - RO
     - 0
     - ``frame_sync`` pulses ignored (core)
   * - 0x028
     - ``REPORT_COUNT``
     - RO
     - 0
     - reports accepted (core)
   * - 0x02C
     - ``REPORT_DROPPED_COUNT``
     - RO
     - 0
     - reports dropped for their index (core)
   * - 0x030
     - ``MAP_CYCLES``
     - RO
     - 0
     - ``clk`` edges from the one that samples the last started frame's ``frame_sync`` to the one that
       accepts its map's last structure, 0 for an empty map, written when that map ends and kept until
       then (core)
   * - 0x034
     - ``MAP_STRUCTURES``
     - RO
     - 0
     - structures in the last map (core)
   * - 0x038
     - ``MAP_OVERRUN_COUNT``
     - RO
     - 0
     - structures left out of maps (core)
   * - 0x040
     - ``SENSOR_CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, [2:1] ``SELECT``; change ``SELECT`` only while ``ENABLE`` is 0
   * - 0x044
     - ``SENSOR_CODE``
     - RO
     - 0
     - [11:0] last code, [31:16] codes received, modulo 2^16
   * - 0x100
     - ``CONTRACT_INDEX``
     - RW
     - 0
     - [9:0] Alloc-ID index
   * - 0x104, 0x108
     - ``CONTRACT_LOW``, ``CONTRACT_HIGH``
     - RW
     - 0
     - contract bits 31:0 and 63:32
   * - 0x10C
     - ``CONTRACT_COMMAND``
     - WO
     -
     - 1 writes the contract at the index from the two data registers; 2 reads it into them (core)
   * - 0x110
     - ``PROFILE_INDEX``
     - RW
     - 0
     - [7:0] ONU
   * - 0x114
     - ``PROFILE_DATA``
     - RW
     - 0
     - burst profile row
   * - 0x118
     - ``PROFILE_COMMAND``
     - WO
     -
     - 1 writes the profile, 2 reads it into ``PROFILE_DATA`` (core)
   * - 0x120
     - ``ESTIMATE_INDEX``
     - RW
     - 0
     - [9:0] Alloc-ID index
   * - 0x124, 0x128
     - ``ESTIMATE_LOW``, ``ESTIMATE_HIGH``
     - RO
     - 0
     - estimate row bits 31:0 and 63:32
   * - 0x12C
     - ``ESTIMATE_COMMAND``
     - WO
     -
     - 2 reads the estimate row into the two data registers (core); other values do nothing

The estimate row holds the estimate in bits 23:0, *K* in bits 42:24, the frame grant so far in bits 58:43
and the age in bits 61:59.

A command write completes, and its write response is given, after the memory access has been made. Other
command values, and command writes without ``wstrb[0]``, do nothing and answer OKAY, or SLVERR while the
core is in reset or its sweep. The write channel and the read channel are each served one transfer at a
time. When a read and a write are both waiting, the write is served first and completes before the read is
served. A contract or estimate command waits in its bank only for cycles in which the bank takes a report or
a scheduler operation, or in which a write to the same index is in flight, and is served in the first cycle
free of those. Reports to its bank on every other cycle therefore delay it by one cycle at most.

Contract and profile memories are also read by the frame sequence. An access from the AXI side takes
its turn between two of the sequence's accesses, and the order is free. Each of the frame's reads of a
contract (the sweep's and each grant update's) sees it before or after the write, so one grant can take
its request from the old contract and its cap from the new. To change a contract for a known frame, write
it while ``BUSY`` is low. Counters and ``MAP_CYCLES`` are read as of the ``axi_clk`` edge that raises
``RVALID``.

Sensor
------

``SENSOR_CTRL`` reaches the sensor through synchronizers into the ``sensor_clk`` domain. The sensor
converts while ``ENABLE`` is high and presents each code with ``valid``. The block holds the code and passes
it to ``SENSOR_CODE`` through a toggle synchronizer, so a code reaches the register within four
``axi_clk`` cycles after three ``sensor_clk`` cycles, and codes closer together than that can be lost.

From release 1.3, ``SENSOR_CODE`` takes a code only while the sensor domain is out of reset, as seen through
a synchronizer of that domain's reset state into ``clk``. The register then reads code 0 and count 0 from the
AXI side's reset until the first code that the sensor delivers after the sensor domain has left reset, and
that code counts once, whatever the order and overlap of the three resets (each held at least its minimum
length with its clock running). Releases 1.0 to 1.2 count the sensor domain's clearing of its toggle as a
code when the AXI side has left reset first: ``SENSOR_CODE`` then reads a count of 1 with the held register's
value, at power-on the register's power-on value (the design review, case S8). Blocks of those releases
need ``axi_rst_n`` released no earlier than ``sensor_rst_n`` at power-on, and software on them ignores the
first code counted after a sensor reset alone.

Resets
------

Each reset pin is asserted asynchronously and released through a reset synchronizer of its own domain. A
domain's outputs at the pins are gated by its reset without waiting for a clock, so no port accepts or
offers a transfer while the logic behind it is in reset. All other registers are cleared synchronously one
clock edge after the pin falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 32 ``clk`` cycles (29 ns)
     - frame sequence, map numbers (next map is 0), counters, status bits of the core, a map in
       streaming (abandoned without ``map_eof``), estimates and grant history (by the sweep below)
     - contracts, burst profiles, AXI registers
   * - ``axi_rst_n``
     - 16 ``axi_clk`` cycles (29 ns)
     - AXI registers to their reset values (so ``ENABLE`` falls and ``SENSOR_CTRL`` clears), an AXI
       transfer in progress (no response is given for it)
     - everything in the core (its base included), a frame in progress runs to its end
   * - ``sensor_rst_n``
     - 4 ``sensor_clk`` cycles (80 ns)
     - sensor interface registers; the sensor's ``enable`` is low until the synchronized ``ENABLE`` returns
     - ``SENSOR_CODE``, code and count (from release 1.3; see below); in releases 1.0 to 1.2 the toggle
       synchronizer can deliver the held code once more

After ``rst_n`` is released, the block clears the estimate and grant-history memories, which takes 260
cycles at 8 banks and 516 at 4, with ``rpt_ready`` low and ``STATUS.INIT_DONE`` clear. An AXI command that
the core started before a reset of either side is either made whole or not made, never in part. A command
answered SLVERR because ``rst_n`` fell while it waited may or may not have been made, so software reads the
row back after a core reset. A command that the AXI
side had not seen completed when ``axi_rst_n`` was asserted is not answered. Ports are usable in the first
cycle after their own synchronizer releases, which is the third rising edge of the domain's clock after the
pin rises.

From release 1.3, a reset of the sensor domain alone counts no code: ``SENSOR_CODE`` keeps its code and
count until the first new code after the release, which counts once. A code that the block captured from the
sensor less than three ``axi_clk`` cycles (5.5 ns) before ``sensor_rst_n`` falls may be lost; a code captured
earlier always counts. A code is captured at the ``sensor_clk`` edge that samples the sensor's ``valid``.
An AXI reset alone clears ``SENSOR_CODE`` to 0, as in every release, and the next code counts as the first.

In ``scan_mode`` the reset synchronizers are bypassed, and the reset pins act directly.
