Corrections of 1.3: five design faults and their bench runs
============================================================

Run 029 is the bench of the corrected RTL, the 1.3 sources with eco/corrections/spec.patch, at 8 and 4
banks, and the same runs on the 1.3 RTL. It precedes the new layouts of the three levels (runs 030 to 032).
The faults are the design review's cases C1 to C6 (doc/design_review.rst, Findings on release 1.3).

Cause and fix
-------------

With a small ``QUANTUM`` the work at levels 2 and 3 grew as ``FRAME_LEN`` / ``QUANTUM``: every round ended
with a drain of the grant pipeline, about 27 cycles, and the doubling stops at round 8. One Alloc-ID at
``QUANTUM`` 0 took 38 rounds at level 2 and 487 at level 3, so its map ended 13,920 cycles after
``frame_sync`` and the next pulse, 9,000 cycles on, was ignored. Levels 2 and 3 now run blocks of rounds
that the free capacity holds in full (doc/plan.rst, section Scheduling). Inside a block no request can be
cut, so one grant update with the block's request gives what the rounds would have given.

At 4 banks a flooded bank holds 256 Alloc-IDs, and the four-report rule left it one cycle in five. Two
consecutive reports to one bank now lower ``rpt_ready`` for a cycle, so the bank keeps one cycle in three.
The ``flood`` run lists every Alloc-ID of the flooded bank in every level.

The other three faults are local: the report ingress registers the base with each report, the core keeps
its own base through an AXI reset alone, ``MAP_CYCLES`` is written only for the last started frame, and the
AXI handshake assertions are off while the reset pin is low.

Runs added, and their result on each RTL
----------------------------------------

Seed 1, the corrected bench; the 1.3 column is ``make corrections-bench-1.3`` (the bench's same-bank run
model set back to the four-report rule of 1.3, so that each run fails for its own fault).

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Run
     - Case
     - 1.3 RTL, 8 / 4 banks
     - Corrected RTL, 8 / 4 banks
   * - ``quantum_floor``
     - one Alloc-ID, N 4,095, M 65,535, ``QUANTUM`` 0 and 1, pulses 9,000 cycles apart
     - fails: pulse 1 ignored, map 13,920 / 14,174 cycles
     - passes: 3,360 / 3,614
   * - ``quantum_load``
     - 512 Alloc-IDs in pairs, ``QUANTUM`` 1, bank 1 flooded from ``frame_sync``
     - fails: pulses ignored, 11,481 / 21,224
     - passes: 4,718 / 6,508
   * - ``flood_worst``
     - bank 1 flooded with all its Alloc-IDs listed, ``QUANTUM`` 73, and two seeds of the most updates
     - passes at 8 (6,033); fails at 4 (10,603)
     - passes: 4,818 / 6,583
   * - ``flood``
     - now every Alloc-ID of the flooded bank in every level
     - passes at 8 (4,969); fails at 4 (8,720)
     - passes: 3,932 / 5,724
   * - ``quantum_random``
     - five random set-ups of small quanta, maps against the model
     - passes (within the bound)
     - passes: 3,797 / 5,125
   * - ``alloc_base``
     - base steps by writes and AXI resets during reports and frames
     - fails: a third row written
     - passes
   * - ``map_cycles``
     - an empty map after a map held back by ``map_ready``
     - fails: ``MAP_CYCLES`` reads 2,970 / 3,474
     - passes
   * - ``reset_handshakes``
     - an AXI reset at each phase of a write and a read
     - fails: assertion in ``axil_regs``
     - passes

The earlier runs pass at both bank counts on the corrected RTL, ``sensor_resets`` included, and the
workload takes 3,045 / 3,437 cycles with no report stall (3,028 / 3,419 on 1.3).

A fault in the first version of the blocks
------------------------------------------

A search outside the bench, in a scratch copy that is not kept, ran 160 random set-ups of four kinds at
each bank count with every map compared to the model. Thirty failed, with grants 12 to 16 units off, all in
set-ups with a few Alloc-IDs of large contracts. The sequencer's debug lines showed level 3 going from a
steady block back to round 1: the round count after a steady block of 8 rounds (9 + 8) wrapped in its four
bits. The sum is now taken in five bits, and the block demand widened by a bit for the overhead terms. After
it, 240 set-ups at each bank count gave every map equal to the model's. ``quantum_floor`` had passed on the faulty blocks, since one Alloc-ID gets the same
total either way, so ``quantum_random`` went into the bench: on the faulty version its first set-up fails
with structure 0 at 14,787 units against the model's, and it passes on the fixed one.

Area of the blocks
------------------

The first version sized the block from eight candidates side by side, with overhead terms for Alloc-IDs
that might still open. Four-bank synthesis then gave 6,092.6 um2 of cells against 5,507.1 for 1.3, so the
derivative's floorplan stood at 62.7% in its fixed outline, over the 62% of the floorplan check. Synthesis
of variants, each with one part taken out, put about 60 um2 on the retire side's round compare, 54 on the
overhead reserve, 38 on the multiply by ``QUANTUM`` and 44 on the sweep's sums. The block now grows one step
a cycle, a first pass that may still open a structure is a single round (no reserve), the multiply takes
one bit of ``QUANTUM`` a cycle, the survivors' sum adds the base quanta that the retire side forms anyway,
and the pass sums saturate at 2^17. The mends of cases C3 to C6 take 8 um2.

.. list-table:: Cells at four banks, synthesis at 909 ps
   :header-rows: 1

   * - RTL
     - Cell area (um2)
     - Utilization at the floorplan
   * - 1.3
     - 5,507.1
     - 61.1%
   * - corrections, first version
     - 6,092.6
     - 62.7%
   * - corrections
     - 5,829.9
     - 61.97%

An interim version that grew the block by doubling its round count let 8 rounds become 0 in four bits and
granted more than the sequential order; ``quantum_random`` failed on it (set-up 1, structure 357 at 957
units against the model's 573), and the count is now taken in five bits. After these changes every run
passes at both bank counts, and the 240 random set-ups at each gave every map equal to the model's, the
worst at 4,004 cycles (8 banks) and 5,435 (4 banks).

Not run
-------

No proof that every register setting stays within 8,000 cycles: the budget (doc/plan.rst, Frame cycle
budget) bounds the steady passes and rests on the runs above for the rest.
