The 4-bank derivative laid out on the mended RTL and signed off
===============================================================

Run 041 lays out ``flexen_dba_b4`` from the map-bound RTL with eco/map_mends/spec.patch (run 038), in its
fixed outline with its own flow, and signs it off. All stages ran at eight threads.

.. list-table:: Stages, eight threads
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis at 909 ps, longest search
     - 39,430 cells, 5,819.9 um2, 9,602 registers (run 037: 39,317 and 5,808.9); the layout estimate meets
       the clock by 1 ps
     -
   * - floorplan
     - 275.4 x 137.7 um, 61.9% at the floorplan (target 62%)
     - 2 s
   * - routing
     - three M5 end-of-line markers between the stubs of two read-data pins (``rdata_out[45]`` and
       ``[46]``) of bank 2's half-0 estimate file; +11.5 ps setup and +8.7 ps hold on the route stage's
       estimate
     - 535 s
   * - first ECO (clock trim, slew repair, tie merge, spare reach)
     - the same three markers after 24 rounds of the router
     - 251 s
   * - ECO with the macro pin reroute
     - 206 cells added by the clock trim, worst hold 10.4 ps after the slew repair, no tie cell to merge,
       28 nets of that pin edge routed again, no marker left, worst spare reach 22.2 um with no cell moved
     - 281 s

Router markers
--------------

Bank 2's half-0 estimate file has its west pins on M4, and below y = 43.1 um they face a map buffer across a
4.6 um channel. Both read-data nets go to loads east of the file and leave their pins by M5, whose stubs met
end to end. Tried on the ECO database: routing the two nets again alone left the three markers, and so did
moving the load of the lower net south of the pins (from y = 46.4 to 35.1 um) and routing both again. Taking
out the wires of every signal net on the file's pins within 2 um of the markers and routing them again cleared
them. That is the ECO patch flow/flexen_dba_b4/eco/30_macro_pin_reroute.tcl, which reads the route stage's
markers as the tie merge does. The route stage still leaves the markers, so signoff/pending lists them for the
routed check (``make b4-check-route``), whose bad cases still fail.

Sign-off
--------

Whole sign-off with ``--record`` (``--out build/signoff/flexen_dba_b4``), after the reset run and the directed
runs on the final and the synthesized netlists, then the own checks (``make b4-checks``)::

    figures: bench_map_cycles=3397 bench_report_stall_cycles=0 bench_flood_map_cycles=4835
      bench_half_banks_map_cycles=6803 synth_cells=39430 cell_area_um2=7213.6 power_mw=227.33
      setup_slack_ns=0.029332 hold_slack_ns=0.00993 placed_cells=47050 clock_skew_ns=0.019581
      lines_percent=99.42 branches_percent=98.85 mutants_percent=86.67 control_mutants_percent=90.0
    PASS  routing      5 of 5 items passed
    PASS  gatesim      24 of 24 items passed, 1200 s
    PASS  mutants      2 of 2 items passed, 1386 s
        note: survivor 10 (all): sched_sweep.sv:79: ... reset_n stuck at 1 in '!reset_n' ... u_sweep.issue_next
        note: survivor 15 (all): clock_gate.sv:10: ... clk inverted at pin CLK of g_bank[1].u_bank.u_queue_gate
        note: survivor 30 (all): map_build.sv:120: '!access_write' stuck at 1 ... u_map.access_read_last
        note: survivor 32 (all): sched_grant.sv:520: '!frame_clear' stuck at 1 in 'reset_n && !frame_clear'
        note: survivor 97 (control): bank_pipe.sv:270: 'side_issue_index == head.index' inverted ...
          head_side_busy of bank 1
        note: survivor 104 (control): bank_pipe.sv:324: 'take_config_estimate || take_config_contract'
          stuck at 0 ... config_taken of bank 0
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flexen_dba_b4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS slvt_share 0.1% SLVT (50 of 47050 cells; LVT 17.1%, RVT 82.8%), limit 32%
    PASS clock_skew worst skew 19.60 ps over 3 clocks, fast corner, extracted (FF.spef) parasitics, limit 30 ps
    PASS sensor_ir 0.37% worst at u_dba.u_sensor of 0.63 V: VDD 1.28 mV (0.20%), VSS 2.34 mV (0.37%), limit 2.5%
    PASS rail_ir VDD 1.7900% ..., limit 2.50%; VSS 1.7711% ..., limit 2.50%
    PASS scan_shift 16 chains, longest 656 flops, 11529 bits compared
    PASS route_clean violations 3 (2 Lef58EolKeepOut on M5, 1 Lef58SpacingEndOfLine on M5), setup 11.46 ps, hold 8.69 ps
    CHECK PASSED: 21 items (floorplan check at the final stage, 61.9%)
    PASS spare_cells 44 islands, 616 cells, worst reach 22.22 um (cell _60082_)
    PASS reset_x no unknown control output after reset
    PASS sensor_resets, start values 0, 1 and 2, on the final and the synthesized netlist

The draw moved from run 037's with the text of the changed lines; 26 of 30 are caught and 18 of 20 control
mutants (bars 85% and 70%). Control survivor 97 inverts the index compare of bank 1's wait behind a side
report in its issue cycle, so that an operation of the side report's index would read the row before that
report's write. The bench's flooded and half-banks runs keep every estimate deep, so that their maps do not
depend on when a report meets a grant, and no map shows it; the design rule added in run 038 would fire, but
mutants run without assertions. It is listed open. The proofs of the reference and routed netlists (``make
b4-equiv b4-route-equiv``) passed before the sign-off, and the picture doc/flexen_dba_b4.png is this layout's
placement.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 037 (map-bound RTL)
     - Run 041
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup / hold slack at SS / FF
     - +28.6 / +11.2 ps
     - +29.3 / +9.9 ps
   * - cells synthesized / placed
     - 39,317 / 45,919
     - 39,430 / 47,050
   * - power at the workload, SS
     - 227.5 mW
     - 227.3 mW
   * - static IR drop, VDD / VSS
     - 1.79% / 1.77%
     - 1.79% / 1.77%
   * - clock skew (worst corner) and mean ``clk`` latency at SS
     - 26.7 ps, 329.6 ps
     - 19.6 ps, 422.4 ps
   * - mutants, all and control
     - 86.7% and 90.0%
     - 86.7% and 90.0%
   * - spare reach
     - 23.4 um
     - 22.2 um

Not checked here: DRC beyond sign-off's 90 windows; the derivative's views, integration notes and release
run (release 1.5 part 2).
