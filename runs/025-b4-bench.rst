Release 1.5: the derivative's bench at four banks
=================================================

Run 025 is the first simulation of the RTL at ``NUM_BANKS`` = 4. It runs the bench of release 1.3 on
``flexen_dba_b4``, the 1.3 sources with the 1.1 and 1.3 patches under the derivative's top, before any
synthesis or layout of the derivative. The bench is the 1.3 bench with the derivative's patch
(flow/flexen_dba_b4/bench.patch, commit 37a7d7f), and the commands are those of flow/flexen_dba_b4/bench.mk
(commit 63ab070), run in the working checkout with the locked limits at four cores.

Bench patch
-----------

The 1.3 bench holds four 8-bank figures (the design review, case D1). The patch changes exactly these
lines, in the copy that ``make b4-src`` patches, and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Line
     - 1.3
     - Derivative
     - Reason
   * - ``BANKS`` (tb/flexen_dba_tb.sv)
     - 8
     - 4
     - The bench's own bank arithmetic, which places the same-bank run, the rotating and flooded report
       streams and the ``wrap`` and ``races`` Alloc-IDs of each bank. ``ID_VALUE`` follows it and now
       expects 0xDBA0_0104.
   * - DUT module in tb/flexen_dba_tb.sv, tb/reset_x_tb.sv, tb/scan_shift_tb.sv
     - ``flexen_dba``
     - ``flexen_dba_b4``
     - The bench instantiates the block with no parameter, so it would stay at 8 banks. The derivative's top
       sets ``NUM_BANKS`` = 4 and is the module of its netlist, which the four-state reset run and the scan
       shift run also take.
   * - ``INIT_EDGE_LIMIT``
     - 264
     - 524
     - The specification gives 260 cycles of clearing at 8 banks and 520 at 4, after the reset
       synchronizer, whose release is the third rising edge after the pin (doc/interface.rst, section
       Resets). At 8 banks that bound is 3 + 260 = 263 edges, which the RTL meets exactly, and the limit is
       one edge above it. The same rule gives 3 + 520 + 1 = 524.
   * - ``COLLIDE_ACCEPT_EDGE``
     - 281
     - 533
     - In a frame without reports, the level-0 grant update of index 16 + *b* enters bank *b*'s cycle 3 at
       edge 284 + *b* after ``frame_sync`` at 8 banks, so 281 accepts the report of offset 0 three edges
       before it. At 4 banks the sweep is longer and the same grant updates enter at edges 536 to 539, one
       bank a cycle as before, so the value is 536 - 3.
   * - same-bank run length (``run_length == 4``)
     - 4
     - 4
     - Unchanged, because the four-report rule stays at 4 banks (below).

The grant edges come from a scratch probe on each bank's cycle-3 registers, in a copy of the bench that is
not kept. The ``wrap`` run then needs nine report-first and eight grant-first trials in every bank, so only
this one value passes it, and the run fails if the block's level-0 timing ever moves.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 14 46

   * - Bench
     - Runs passed
     - First failure
   * - 1.3 bench with ``BANKS`` and the DUT module changed only
     - 0 of 12
     - "rpt_ready still low after the initialization sweep" in every run, 264 edges after reset
   * - the same with the initialization limit opened (scratch copy, ``workload``, ``flood`` and ``wrap`` run)
     - 2 of 3
     - "collide: bank 0 had the grant first 0 times and the report first 17 times, expected 8 and 9" in
       ``wrap``, the same in each of the four banks, and each trial across the wrap of *K* report-first
   * - bench.patch
     - 12 of 12
     - none

``rpt_ready`` rises 519 edges after the core reset pin at 4 banks (263 at 8 banks), so the clearing of 512
history rows takes 516 cycles after the synchronizer, within the specification's 520.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Command
     - Result
   * - ``make b4-bench``
     - PASS in sign-off's lock, design and bench checks, bench 17 of 17 items in 90 s. The twelve runs take
       4.6 s of simulation together, against 6.9 s at 8 banks.
   * - ``signoff run signoff/flexen_dba_b4.toml --only lock,design,bench,goals``
     - goals 3 of 3 items passed
   * - ``make b4-random-start``
     - 240 of 240 runs pass from random start seeds 1 to 20, with no reset order rule and no listed miss
   * - ``make b4-sensor-resets``
     - The directed S8 runs pass on the RTL from start values 0, 1 and 2, each with "codes captured up to
       2.75 ns before a sensor reset lost, from 2.25 ns counted, bound 5.45 ns".
   * - ``make b4-reset-sim``
     - "PASS reset_x no unknown control output after reset" in the four-state run on the RTL. With
       ``+no_reset`` it fails with 874 cycles of unknown control outputs, as at 8 banks.
   * - ``make b4-bench-full``, coverage
     - lines 99.485% (1,351 of 1,358) and branches 98.671% (594 of 602), with the same eight points
       uncovered as at 8 banks
   * - ``make b4-bench-full``, mutants
     - 26 of 30 caught (86.7% against 85%, with 1 proved equivalent and 2 set aside by sign-off's rule), and
       19 of 20 in control logic (95% against 70%)

Lines from the runs::

    PASS  bench        17 of 17 items passed, 90 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_map_cycles=3419 bench_report_stall_cycles=0 bench_flood_map_cycles=5901
    collide: 64 frames to build K to 7f5bf, 20 trials in each of 4 banks
    bench from random starts: 0 of 240 runs failed, 0 listed as misses, seeds 1 2 3 ... 20
    PASS  coverage     3 of 3 items passed, 262 s
    PASS  mutants      2 of 2 items passed, 526 s

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 8 banks (1.3)
     - 4 banks
   * - ``map_cycles``, workload
     - 8,000
     - 3,028
     - 3,419
   * - ``report_stall_cycles``, workload
     - 0
     - 0
     - 0
   * - ``flood_map_cycles``, one bank flooded
     - 8,000
     - 3,993
     - 5,901

The flooded map meets the limit with 2,099 cycles to spare, so no change is made. The four-report rule
stays at 4 banks, and so does the bench's same-bank run length. The same scratch probe split the first
flooded frame into its phases. At 4 banks every phase that reads the flooded bank runs at that bank's one
free cycle in five, as the budget of the plan assumes (doc/plan.rst, section Frame cycle budget).

.. list-table:: First flooded frame, cycles from ``frame_sync``
   :header-rows: 1

   * - Phase
     - 8 banks
     - 4 banks
     - Operations of the flooded bank at 4 banks
   * - sweep
     - 658
     - 1,302
     - 256 sweep reads
   * - level 0
     - 545
     - 672
     - 128 grant updates
   * - level 1
     - 353
     - 652
     - 124 grant updates
   * - levels 2 and 3
     - 855
     - 1,140
     - 212 grant updates
   * - final pass
     - 1,045
     - 1,615
     - 256 final reads and 64 history row writes
   * - streaming
     - 518
     - 518
     -
   * - total
     - 3,976
     - 5,901
     -

The plan's 8,900 cycles is the budget's worst case, in which every one of the flooded bank's 256
Alloc-IDs is served in every level. The ``flood`` run lists 128 of them in level 0 and 124 in levels 1 and 2,
so that case is not measured here.

Mutants
-------

Three caught mutants (1, 11 and 25) sit in the selects of the stacked macros, which are constant at 8
banks, and ``wrap`` or ``registers`` catches each. Mutant 5, the estimate file's stack select held high in
bank 3, was set aside by sign-off's rule and redrawn. Each survivor below changes nothing that the ports
show, by our reading, so it would need a proof that the change is redundant (10, 28, 30 and 102) or a
timed check (15) rather than a bench run. No allowed line of the bench patch can reach one, so each stays
listed here. None was proved.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Why no run shows it
   * - 10
     - the sweep's ``issue_next`` no longer cleared by reset (sched_sweep.sv, line 79)
     - ``start`` clears it at the beginning of every sweep, and ``running``, which gates every sweep read, is
       still reset.
   * - 15
     - bank 1's request-queue clock gate clocked from the inverted ``clk`` (clock_gate.sv, line 10)
     - The queue registers load half a cycle early with the values of the next rising edge, and no read in
       between sees the slot being written, which would need a full queue.
   * - 28
     - the profile reply register also loaded after a write (map_build.sv, line 120)
     - The AXI side takes ``PROFILE_DATA`` from a read command only, so a write's reply data reaches no output.
   * - 30
     - the overhead lookup queue no longer cleared at frame start (sched_grant.sv, line 410)
     - The final pass starts only when the lookup queue is empty, so it is empty at every frame start.
   * - 102 (control)
     - bank 0's ``config_taken`` never set (bank_pipe.sv, line 280)
     - Bank 0 takes a configuration access once more, on the next free cycle, before the crossbar drops
       the request. The repeat is the same read or write, and its result returns after the crossbar has
       taken the first.

The survivors at 8 banks (7, 22, 29 and 97 in the 1.3 numbering) are not in this draw.

What failed or went unchecked
-----------------------------

- Nothing failed on the derivative's bench.
- No netlist of the derivative existed, so the proof of the reference synthesis (``make b4-equiv``), the
  directed S8 runs on a netlist (``make b4-gate-bench``), the four-state run on a netlist, sign-off's gate
  simulations and the scan shift run were not run. ``b4-gate-bench`` shares its recipe with
  ``b4-sensor-resets``, which ran on the RTL.
- The ``overhead`` run's report offsets (12, 14, 150 and 287 to 290 edges after ``frame_sync``) were set
  from the 8-bank timing. At 8 banks they land before the listing, between the listing and the grant
  update, and after the grant update. At 4 banks the grant update of index 40 comes after edge 293, so no
  frame lands after it. The run still passes, as it needs only one frame between the two. The offsets are
  not among the lines that the bench patch may change.
- Other bench lines still read as 8-bank text, such as the comments on the ``wrap`` trials (Alloc-IDs 16
  to 23 in banks 0 to 7) and the last ``flood`` frame's bank 5, which at 4 banks floods bank 1.
- The flooded worst case of the plan's budget (above) is not run by any bench.
