Map bound and report rate: the four-report rule, a side lane at four banks, one cycle behind a report
=======================================================================================================

Run 034 is the bench of the corrected RTL with eco/map_bound/spec.patch at 8 and 4 banks, the same bench on
the corrected RTL alone, random set-ups outside the bench, and the derivative's trial synthesis. It precedes
the new layouts of the three levels (runs 035 to 037). The faults are the design review's cases D1 and D2
(doc/design_review.rst, Findings on the corrections).

Cause and fix
-------------

The corrections had met the flooded-bank bound at four banks by lowering ``rpt_ready`` after two same-bank
reports, which takes a third of the report rate from a flooded bank at either bank count. With the
four-report rule put back, the flooded bank has one cycle in five for its other work, and at four banks it
holds 256 Alloc-IDs. In the ``flood`` run every one of them is listed in every level, so the bank needs six
visits of each (sweep, four levels, final pass), 7,680 cycles before the map streams, and the map took
8,740 cycles. No order of the scheduler's work can fit that into one lane. At four banks each bank's
estimates fill two register-file macros, each with its own ports, so a report of one macro now runs in a
side lane beside an operation of the other (doc/plan.rst, section Side lane at four banks). The stack
interleaves the macros by the low index bit, so reports in index order alternate between them.

With the Alloc-IDs in banks 0 and 1 at four banks and reports on every Alloc-ID in index order, a pass ran
at one grant update every four cycles in each bank. A trace of bank 0 showed why: the operation at the head
of the bank's queue had the index of the report that had just arrived, waited while that report was in
cycles 3 and 4 (with the side lane, cycles 3 to 5), and the next operation then met the next report. The
pass kept pace with the report stream. Operations now wait only while a write of their index is in cycle 3
(one cycle), take the row from the write register at distance two, as reports already did, and take the
estimate from the side lane's write register. Doubling the request credits to eight was tried first and
left the map at 8,645 cycles, since the credits were not what held the pass.

The side lane adds 308 registers at four banks, which put the derivative's cells at 6,054.8 um2 (62.6% of
its fixed outline) at the block's search effort. The longest search effort gave 5,903.9 um2. The loop now
registers the contract fields that it needs in place of the row, the scheduler sends operation, level and
request to the banks from one register, and ``MAP_CYCLES`` takes the frame's own count in place of one
counter per map buffer, which gave 5,789.1 um2 (61.9%), and 5,808.9 um2 once the reset synchronizers were
kept whole (run 037). The first of these put a contract access's row into
the loop row register, which a report in the same stage also uses: the ``registers`` and ``full`` runs
failed at both bank counts with estimate rows that held a contract. A contract access now never shares a
cycle with a report.

Runs added, and their result on each RTL
----------------------------------------

Seed 1. The corrected column is ``make map-bound-bench-before``, the mended bench on the corrected RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Run
     - Case
     - Corrected RTL, 8 / 4 banks
     - Mended RTL, 8 / 4 banks
   * - ``report_rate``
     - 400 reports to distinct Alloc-IDs of one bank, one offered a cycle, no frame
     - fails at both: ``rpt_ready`` low after every second report, so the bench's rule model stops it
     - passes: 400 in 499 cycles
   * - ``half_banks``
     - 512 Alloc-IDs in pairs at 4m and 4m + 1, ``QUANTUM`` 0, ``FRAME_LEN`` 46,000, reports on every
       Alloc-ID in index order
     - passes at 8 (5,499); fails at 4 (8,645)
     - passes: 5,495 / 6,459 alone, 5,886 / 6,826 in the ``exact`` run
   * - ``flood``
     - bank 0 flooded, all of its Alloc-IDs listed in every level
     - two-report rule: 3,932 / 5,724 (run 029); four-report rule without the side lane: 8,740 at 4
     - 4,984 / 4,835
   * - ``quantum_load``
     - 512 Alloc-IDs in pairs, ``QUANTUM`` 1, bank 1 flooded
     - four-report rule without the side lane: pulse ignored at 4
     - 5,646 / 5,521
   * - ``flood_worst``
     - bank 1 flooded, ``QUANTUM`` 73 and the two seeds of the most updates
     - four-report rule without the side lane: 8,104 to 10,083 at 4
     - 5,714 / 5,591

The twelve runs of the bench pass at both bank counts: ``workload`` 3,039 / 3,397 cycles with no report stall,
``quantum_floor`` 3,362 / 3,617, ``quantum_random`` 4,495 / 4,411. The flood run's later frame on bank 3,
added after the first sign-offs (run 037), takes 4,996 / 4,866, and the resets run's added core reset
inside the sweep passes at both bank counts.

Outside the bench
-----------------

Each set-up of the bench's random kinds (a few deep Alloc-IDs, 512 in pairs, all 1,024, and 260 small
beside four deep ones) ran two maps against the model, at 8 and 4 banks:

.. list-table::
   :header-rows: 1

   * - Set-ups
     - Reports
     - Worst map, 8 / 4 banks
   * - 240 (draws 1,000 to 1,239)
     - a flooded bank, reports on every Alloc-ID in index order, or none, as drawn
     - 4,712 / 4,785
   * - 240 (draws 2,000 to 2,239)
     - on every Alloc-ID in index order
     - 3,856 / 4,656
   * - ``half_banks`` at 34 offsets of the report stream (0 to 1,023 cycles, every 31)
     - on every Alloc-ID in index order
     - 5,498 / 6,462

Every map equalled the model's. The search is a temporary test, not part of the repository.

Synthesis of the derivative
---------------------------

.. list-table::
   :header-rows: 1

   * - RTL and effort
     - Cells
     - Registers
     - Cell area (um2)
     - In the fixed outline
   * - corrected (run 032), the block's effort
     - 40,081
     - 9,565
     - 5,830.1
     - 61.97%
   * - with the side lane, the block's effort
     - 40,993
     - 9,873
     - 6,054.8
     - 62.6%
   * - with the side lane, a higher effort
     - 40,684
     - 9,873
     - 5,954.3
     - 62.3%
   * - with the side lane, the longest search
     - 39,793
     - 9,873
     - 5,903.9
     - 62.2%
   * - mended, the longest search
     - 39,158
     - 9,602
     - 5,789.1
     - 61.9%

Seeds 1 to 4 and four tries moved the area by up to 30 um2 either way. The 8-bank block synthesizes to
7,967.6 um2 at the block's effort (60.3%), against 8,158.3 um2 for the corrected RTL.

What failed or went unchecked
-----------------------------

- The ``registers`` and ``full`` runs of the first area trim failed as above, mended before the layouts.
- The bound for every register setting stays argued and measured, not proved. The slowest case found is
  ``half_banks`` at four banks in the ``exact`` run, 6,826 cycles, where the report stream meets the pass
  at another phase than alone.
- The search covers the bench's kinds of set-up and three kinds of report stream; an adversarial stream that
  floods one macro of a bank in an order chosen against the pass was not tried.
