Bench: bank commands under streamed reports, and report and grant collisions
=============================================================================

Run 008 covers the bench changes after run 007, checked with sign-off's ``design``, ``bench``,
``coverage`` and ``mutants`` checks on the frozen RTL. The layout is not touched.

Changes
-------

- Every run of the bench is now started as its own process (``fork`` and ``join``), so the simulator no
  longer builds all runs' tasks into one function. Building the bench in Verilator went from about
  7 minutes to 45 s, and sign-off's bench check from 928 s to 61 s. Every run prints the same lines
  as before.
- The ``registers`` run streams reports into each bank in turn, on every other cycle, while it reads an
  estimate, writes a contract, reads it back and reads the estimate again, in both phases of
  ``axi_clk``. Each value is compared with the model, and each command must be answered while the
  stream still runs (doc/interface.rst, section Registers).
- The ``wrap`` run builds *K* of one Alloc-ID in each bank to 0x7F5BF over 64 frames, and then, in 17
  frames, accepts each bank's report at every edge from 8 cycles before to 8 cycles after that bank's
  grant update of the same Alloc-ID, with *K* bits 12 to 18 set and estimates whose top byte alternates
  between 0x5A and 0xA5. Three more frames take *K* across its 19-bit wrap. Every row must equal exactly
  the row of one order or the other (doc/interface.rst, section Reports), and in every bank both orders
  must occur, so every forwarding source is used in every bank.

Each new case failed on a scratch copy of the RTL with one forwarding source dropped, before it was kept:

.. list-table::
   :header-rows: 1

   * - Dropped in the scratch copy
     - First failure of the new case
   * - the loop register
     - ``offset 1: bank 0, index 16: row est a5e15f K 7fb05 ... report first gives est a5e0c9 K 7fb9b``
   * - the write register into cycle 4
     - ``offset 2: bank 0, index 16: row est 5a759e K 7fb9b ... report first gives est 5a7508 K 7fc31``
   * - the last written row
     - ``offset -3: bank 0, index 16: row est 5a17d5 K 7f943 ... report first gives est a55dd7 K 7f943``
   * - *K* bits 12 to 18 of the loop, bank 7 only
     - ``bank 7, index 23: row ... K 7f04b ... expected K 0004b`` (the frame across the wrap)
   * - estimate bits 23 to 16 of the last written row, bank 3 only
     - ``offset -3: ... row est 5a1f77 ... report first gives est a51f77``

The first three drops were already caught by ``races``, ``forward`` or ``flood``. The last two pass every
other run and fail only the new case. The real RTL passes ``wrap`` on seeds 1 to 5.

Mutants
-------

``signoff run --only coverage,mutants`` on commit 3aadcac, which holds these bench changes and the sensor
model's timing checks:

::

    PASS  mutants      2 of 2 items passed, 276 s
            all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
            control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 109 s
            lines 99.48 %, branches 98.658 %

Mutant 26 (the sensor macro clocked on its falling edge) is caught, by ``test=overhead``: the sensor
model's hold check sees ``enable`` and ``select`` change on its own clock edge. Survivors 7, 21 and 28 are
explained in the run 007 record.

Mutant 106 is the else-value of ``config_taken`` inverted in bank 7, so that the flag toggles while no
command waits and bank 7 takes a command on every other cycle at most. A scratch copy with that edit in
bank 7 alone fails the new ``registers`` case ("an estimate read in bank 7 (phase 0) was answered only
after its bank's reports stopped"), and sign-off now lists it as caught by ``test=registers``.

Mutant 96 holds the issue registers' clock gate open in bank 7, so they load on idle cycles too. Every
issue register is reloaded whole on each edge that its gate is open, and everything that reads it a cycle
later is qualified by an issue-stage valid bit, which was set only at an edge where the gate was open in
the design as well. A scratch simulation that ran the design and the mutant side by side and compared every
output on every edge found no difference in all twelve runs on two seeds, and a scratch formal check of
``bank_pipe`` against its mutant from reset with free inputs, comparing every output and every enabled
memory pin, passed in 348 s. Sign-off's own proof for a mutant stops after about a minute, which is why it
lists the mutant as surviving. No bench run can show it.

Gate simulation of all twelve runs on the synthesized and the final netlist passed (``--only gatesim``,
24 of 24 items, 370 s). Coverage is unchanged.
