Map-bound mends: the estimate command behind a side-lane report, and reports of the map being finalized
=======================================================================================================

Run 038 is the bench of the map-bound RTL with eco/map_mends/spec.patch at 8 and 4 banks, the same bench on
the map-bound RTL, probes of the bench's new cases with a wrong gather lane and with a report stream against
the pass, and synthesis of the three levels. It precedes the sign-off of the 8-bank levels on their run 035
and 036 layouts (runs 039 and 040) and the derivative's new layout (run 041). The faults are the design
review's cases E1 to E3 (doc/design_review.rst, Findings on the map-bound mends).

Cause and fix
-------------

At four banks a report of one estimate macro goes to the side lane when the queue head waits for the other
macro. A scheduler operation of the report's index waits while the side report is in its issue cycle or its
loop cycle, and in between takes the estimate from the side lane's write register. An estimate command
waited only for a main-lane write of its index, so a command issued while the side report was in its read
cycle read the memory before the side write, and one issued in the side write's own cycle got the old row
from the register file. The command now waits in the same two cycles (``config_busy`` in bank_pipe.sv), and
a design rule asserts that no operation or estimate command in cycle 3 meets a side report of its index in
the side read or write cycle. The other readers of the estimate stack were checked against the side lane:
a report, in either lane, replaces the estimate and takes K from a row that no side report changes, and a
side report is taken only while no main-lane write of its index is in cycles 3 to 5; scheduler operations
already waited; a contract access reads and writes the contract memory alone.

The sign-off's surviving mutant 3 changed the gather register's lane select (24 x lane for 16 x lane) in
bank 3. A report reads that register only while a completed row of snapshots waits for the history port and
its map number is the map being finalized. The bench sent no such report. ``final_lanes`` now sends them.

Cases added, and their result on each RTL
-----------------------------------------

Seed 1. The map-bound column is ``make map-mends-bench-before``, the mended bench on the map-bound RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - Case (run)
     - What it does
     - Map-bound RTL
     - Mended RTL
   * - ``side_estimate`` (``exact``)
     - the half_banks set-up with the Alloc-IDs of ONUs m mod 8 of 3 and 6 disabled; during a frame, 64
       estimate commands whose address and data are taken one edge after a report to their own disabled
       Alloc-ID (of a map already streamed), then 8 outside the frame
     - 4 banks: fails, 11 commands read the estimate from before their report; 8 banks: passes
     - passes at both bank counts, 64 commands in the frame and 8 outside taken at that offset
   * - ``final_lanes`` (``races``)
     - each bank in turn flooded with runs of four reports, the third of each to the disabled lane-1
       Alloc-ID of the bank's last row of snapshots, carrying the map being finalized; lanes 0, 2 and 3 of
       that row have fixed grants of 600, 1,000 and 1,400; one frame gives the map's first structure, then
       seven frames stop the lane-1 reports 18 + (banks - 1 - bank) to 24 + (banks - 1 - bank) edges before
       it; the estimate must be the one of the snapshot before or after the final pass
     - passes (the lane is right in that RTL)
     - passes at both bank counts
   * - design rule (bank_pipe.sv)
     - no operation or estimate command reads its row while a side report of its index is in the side read
       or write cycle
     - fires in ``side_estimate`` at 4 banks (g_bank[1], 42,047 ns)
     - holds in every run

The ``races`` run now takes 247,383 edges at 8 banks and 180,507 at 4, and ``exact`` 264,171 and 276,945,
within the bench's 300 us watchdog at the 1.2 GHz grade's period as well. The twelve runs pass at both bank
counts on the mended RTL; the maps of the workload, flood and half_banks runs keep their cycles (3,039 and
3,397, 4,984 and 4,835, 5,886 and 6,826).

Probe: the wrong gather lane
----------------------------

The ``races`` run on a copy of the mended RTL with every bank's gather lane select at 24 x lane. The case
fails in every bank; the stops (edges before the first structure) that catch it:

.. list-table::
   :header-rows: 1

   * - Bank
     - 8 banks
     - 4 banks
   * - 0
     - 25 to 29
     - 22 to 26
   * - 1
     - 26 to 30
     - 22 to 26
   * - 2
     - 23 to 25
     - 21 to 25
   * - 3
     - 22 to 24
     - 20 to 24
   * - 4
     - 21 to 23
     -
   * - 5
     - 20 to 24
     -
   * - 6
     - 19 to 23
     -
   * - 7
     - 22 to 24
     -

Each bank's seven stops cover at least three of those. A first try with the lane-1 Alloc-ID in every other
report held the sweep for 1,837 cycles in frames where it fell fourth in each run of four, which led to the
probe below; a try with the stops measured from the map's first structure at 4 to 11 edges never reached the
waiting row, whose window lies some 25 edges before that structure.

Probe: a report stream against the pass
---------------------------------------

The ``final_lanes`` set-up at 8 banks with the lane-1 Alloc-ID fourth in every run of four reports, so that
it is reported once every five cycles and every free cycle of the bank follows one of its reports. This keeps
to the interface's conditions for the map bound. Its own operations wait for a free cycle with no write of
its index in cycle 3, which never comes while the stream lasts: the map did not complete within 30,000
cycles of ``frame_sync``. This is case E3, open.

Synthesis
---------

With the change confined to the side lane's terms, the 8-bank netlists of the 1.1 GHz level and the grade
are byte for byte those of runs 035 and 036, so their layouts stand. The derivative synthesizes to 39,430
cells, 9,602 of them registers, and 5,819.9 um2 (39,317 and 5,808.9 in run 037), with the layout estimate
meeting the clock by 1 ps; it is laid out anew in run 041.

Sign-off's mutants check on the 1.1 GHz level's sources, before the whole sign-off: 26 of 30 caught, mutant 3
now caught in ``races``; survivors 7, 22, 30 and 31 as before.

Not run: random set-ups outside the bench, and the adversarial stream at 4 banks.
