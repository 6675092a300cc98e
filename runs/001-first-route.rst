First route of the real netlist
===============================

The whole flow ran on the 8-bank netlist in under three minutes at four threads and routed with no router
violations. Timing did not close.

::

    worst slack max -869.52
    worst slack min 0.97

Every failing endpoint was a scan path in the func mode. The locked limits give every other port 910 ps of
outside delay in func, and chains 0 to 13 run on ``clk`` at 909 ps, so ``scan_in`` to the first scan input
and the last flop to ``scan_out`` could never meet. The stitcher now gates each ``scan_in`` and ``scan_out``
with ``scan_mode``, which the func mode holds at 0, so those ports carry a constant there and are timed only
in the shift mode.

The scan shift simulation (checks/) failed on every chain: synthesis had built the RTL's tie-low of
``scan_out`` as a tie cell and 16 buffers, which the stitcher left in place beside the chains' drivers. The
stitcher now removes whatever drove the port before it connects a chain.

The clock skew check measured flops on ``clk`` arriving between 465 and 660 ps (195 ps of skew). The late
flops were behind the clock gates, but the tree builder itself had left them within 19 ps of the others.
The skew came from the step after the tree, which hung the SRAM clock pins straight onto tree nets. One net
took five of them (25 fF each), its slew rose to 328 ps, and every clock gate and register behind it came up
to 170 ps late:

::

    clkbuf_leaf_13_clk      BUFx8   arr 491.7 ps  slew 328.5 ps  net clknet_leaf_0_clk  loads 10, macros 5
    u_last_gate.u_icg       ICGx8DC arr 599.9 ps                 registers behind it at 658 to 660 ps

Sign-off read 33 ps of skew on the database of run 003.

Region densities at this first placement were 44 to 52% in the bank channels and 56% in the centre below
the sensor, all under the 65% that the channels were sized for (R9).

Hold repair added about 7,300 cells, of which 1,909 on SRAM inputs, with the SRAM clock pins hung two
buffer levels above their registers' branch (R14). Hung at the branch itself the count was 8,690.
