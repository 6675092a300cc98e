Bench: the power-on reset rule of review case S8
================================================

Run 015 runs the integration rule that stands in for the fix of review case S8 (doc/design_review.rst):
at power-on the chip releases ``axi_rst_n`` no earlier than ``sensor_rst_n`` (doc/integration.rst,
Resets). Only the bench changed; RTL, constraints and layouts are those of release 1.2.

Change
------

The bench takes ``+axi_after_sensor``: at every reset it then holds ``axi_rst_n`` low until
``sensor_rst_n`` has risen. Without the argument the bench drives the resets as before, each released
at its minimum length (``axi_rst_n`` after 16 ``axi_clk`` cycles, about 29 ns, and ``sensor_rst_n``
after 4 ``sensor_clk`` cycles, 80 ns), so sign-off's bench and ``make bench-random-start`` are unchanged.
``make bench-random-start-rule`` runs every bench run from random start seeds 1 to 5 with the argument
and no listed miss, and CI runs it after the random-start check and its bad input. ``.ci/run`` with an
empty HOME passed on a fresh clone of commit 19ec76e in 1,341 s, with this step printing ``0 of 60 runs
failed, 0 listed as misses``.

Result
------

Both from the same build of the bench, on the same seeds::

    make bench-random-start
      MISS 4.registers (listed): ERROR at 429.975 ns: SENSOR_CODE reset: register 044 reads 000100ac,
        expected 00000000 (mask ffffffff)
      bench from random starts: 0 of 60 runs failed, 1 listed as misses, seeds 1 2 3 4 5

    make bench-random-start-rule
      bench from random starts: 0 of 60 runs failed, 0 listed as misses, seeds 1 2 3 4 5

The run that shows the fault without the rule (``registers`` from seed 4) passes with it, and so do the
other 59. The rule is thus seen to remove the power-on code in these starts; it is no proof for every
start state, and S8 stays open until an RTL release clears the toggle register and the held code with
the asynchronous ``sensor_rst_n``. Five seeds are few: of the 60 runs without the rule only one shows
the fault.
