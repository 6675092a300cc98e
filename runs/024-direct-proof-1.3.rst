Release 1.3: the direct proof with the resets named
===================================================

Release 1.3 proves its metal-only stage against the patched RTL in two steps: the reference netlist
against the RTL, and sign-off's equiv check of the layout against the reference netlist. The direct proof
of the stage's netlist (build/flexen_dba_sensor_ready/eco/flexen_dba.v) against the patched RTL gave no
answer within 3,600 s twice in run 016, guided by the records of either synthesis. Both times the
equivalence checker found no relation between the registers and asked for the reset to be named, since a
netlist may power up in a state that the RTL cannot reach.

Run 024 is the third attempt, with the three resets named. No value had been written down for it, so the
three reset inputs are held asserted for the proof's first cycles (``rst_n``, ``axi_rst_n`` and
``sensor_rst_n`` at 0), the inputs that the checker itself had named. Everything else is as in run 016:
the stage's netlist, the 1.1 synthesis records as hints, mission mode with ``scan_en`` low, the three
clocks, and a budget of 3,600 s, here on 4 threads at a lower priority. The target is
``make sensor-ready-equiv-direct-reset`` (eco/sensor_ready/bench.mk), which writes to
build/flexen_dba_sensor_ready/equiv/direct_reset and leaves the folders of the earlier attempts alone.
The 1.3 build it read is the released one (its final GDS and netlist match signoff/release-1.3.sha256).

Result
------

The equivalence checker refused the job at once, with its exit code for a refused job (4), before it read
either design. A named reset needs the number of cycles for which it is held, and the proof's job names the
reset inputs but no such count. No proof ran, so the attempt gave no answer.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reset
     - Hints
     - Threads
     - Time
     - Result
   * - run 016, first
     - none
     - patched synthesis
     - 8
     - about 1,200 s
     - no answer, no relation between the registers
   * - run 016, second
     - none
     - 1.1 synthesis
     - 8
     - about 1,500 s
     - no answer, the same way
   * - run 024
     - all three at 0
     - 1.1 synthesis
     - 4
     - under 1 s (4 s with make)
     - refused, no count of reset cycles

What a reset-named proof covers
-------------------------------

A proof with the resets named would start both designs from any state, hold the three resets asserted
for the named count, and compare them from there. It would cover only the states that this reset
reaches, and from them every later input, a reset of one domain alone in mid-traffic included. It would
say nothing about
a block that runs before all three resets have been asserted together, such as a power-on where
``axi_rst_n`` is released before ``sensor_rst_n`` has ever been asserted. That is the case of review case
S8, which release 1.3 claims to hold "whatever the order and overlap of the three resets". A pass of this
proof would therefore be a weaker claim than the two-step proof, whose first step compares every power-up
state of the netlist with the RTL, and it could not replace that proof for S8.

The fourth attempt
------------------

The proof's recipe then gained the count (``EQUIV_RESET_CYCLES``, 32 ticks, the longest of the
specification's minimum reset lengths, commit be3298a), and the same target ran once more with nothing else
changed: 4 threads at a lower priority, a budget of 3,600 s, beside other work on the machine. It ended
after 2,812 s of search with no answer (the checker's exit code 2): it found no relation between the
registers, 766 registers had no partner, and 6,799 registers of the RTL stayed unknown after the reset.
The checker suggests that the proof may hold if registers that the reset leaves unset are chosen after it,
which would weaken the claim further.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reset
     - Time
     - Result
   * - run 024, fourth
     - all three at 0 for 32 ticks
     - 2,812 s of search
     - no answer, no relation between the registers

What is open
------------

The direct proof stays without an answer after four attempts, and the two-step proof stands for release
1.3: the reference netlist is proved equal to the patched RTL from every power-up state, and sign-off's
equiv check proves the layout equal to the reference netlist.
