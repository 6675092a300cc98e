The clock rule on the 1.2 GHz grade's trunks
============================================

The grade routes its clock nets above the leaves with the rule ``clock_double_spacing``, which doubles the
LEF spacing on M4 to M7, so that neighbours and the wires of a later metal-only fix couple less onto the
trunks (doc/plan.rst, section Release 1.4). Sign-off holds these nets to the LEF's spacing only, and run
018 gave no more than the router's count of the wire it wrote as taper. Run 023 reads the grade's final
DEF, which is release 1.4's layout (its GDS and netlist match signoff/release-1.4.sha256), and that of
release 1.3, whose tree has no such rule, with ``make grade-check-clock-rule``
(flow/flexen_dba_1g2/clock_rule.mk, checks/clock_rule.tcl), which reads the final DEF and SPEF of each
build and rebuilds nothing.

The check takes as trunks the clock nets that reach no register and no memory, as the route stage does
when it assigns the rule: 288 nets in the grade (3 from the clock ports, 63 from clock gates, 222 from
buffers) and 324 in 1.3 (3, 63 and 258). It reads every routed segment with the rule that it carries, and
passes when at least 99% of the trunk wire on M4 to M7 keeps the double spacing. The plan routes all of
it so. The router may write a piece as taper only beside a pin where it cannot keep the spacing, and
1.3's default-spaced trunk wire couples 1.28 times as much per micron as the grade's double-spaced wire,
so 1% of taper adds well under 1% to the trunks' coupling. The coupling comes from OpenROAD's extraction
with the platform's RC rules at the model that the final stage's SPEF uses, run on each DEF the same way,
with no resistors merged and no coupling grounded, so that each coupling capacitor is counted on the
segment that it belongs to. The coupling entries of each final SPEF, the flow's own extraction, are read
for the same nets as a second figure.

Result
------

::

    # flexen_dba_1g2.def: 288 clock nets above the leaves (3 from ports, 63 from clock gates, 222 from buffers);
      216 carry clock_double_spacing; 72 carry no rule
    #   without a rule: 25.1 um of wire, 0.0 um of it on M4 to M7 (clkbuf_leaf_0__015455__delayed, ...)
    #   taper 2.43 um on M4 of _015480_ at (88.73, 124.86)
    #   taper 2.43 um on M4 of _015503_ at (228.77, 54.44)
    PASS clock_rule 99.70% of 8772.3 um of trunk wire on M4 to M7 at double spacing, at least 99% required

.. list-table:: Grade trunk wire by layer and rule, um (run 023)
   :header-rows: 1

   * - Layer
     - Wire
     - With the rule
     - Taper
     - No rule
   * - M2
     - 78.6
     - 39.2 (LEF spacing)
     - 21.2
     - 18.2
   * - M3
     - 154.2
     - 128.3 (LEF spacing)
     - 18.9
     - 7.0
   * - M4
     - 1,052.8
     - 1,029.2 (97.8%)
     - 23.6
     - 0
   * - M5
     - 1,882.3
     - 1,882.0
     - 0.3
     - 0
   * - M6
     - 2,847.5
     - 2,846.1
     - 1.4
     - 0
   * - M7
     - 2,989.7
     - 2,989.1
     - 0.6
     - 0
   * - M4 to M7
     - 8,772.3
     - 8,746.4 (99.70%)
     - 25.9
     - 0

The rule leaves M1 to M3 at the LEF's spacing, as the plan asks only for M4 to M7. The taper of all layers
adds up to 66.0 um, against the 65 um that the router reported after the ECO stage.

.. list-table:: Coupling onto the trunks, 1.3 against the grade (run 023)
   :header-rows: 1

   * - Layer
     - 1.3 wire, um
     - 1.3 at double spacing, um
     - 1.3 fF/um
     - Grade wire, um
     - Grade fF/um
     - Change
   * - M4
     - 944.9
     - 32.1
     - 0.0517
     - 1,052.8
     - 0.0440
     - -14.9%
   * - M5
     - 1,793.0
     - 84.0
     - 0.0459
     - 1,882.3
     - 0.0383
     - -16.5%
   * - M6
     - 3,092.6
     - 1,017.0
     - 0.0496
     - 2,847.5
     - 0.0393
     - -20.7%
   * - M7
     - 2,625.9
     - 546.4
     - 0.0461
     - 2,989.7
     - 0.0375
     - -18.7%
   * - M4 to M7
     - 8,456.4
     - 1,679.5 (19.9%)
     - 0.0480
     - 8,772.3
     - 0.0390
     - -18.6%
   * - all trunks
     - 324 nets, 414.1 fF
     - 
     - 1.278 fF a net
     - 288 nets, 356.5 fF
     - 1.238 fF a net
     - -13.9% in all
   * - final SPEFs
     - 198.1 fF
     - 
     - 0.612 fF a net
     - 159.2 fF
     - 0.553 fF a net
     - -19.6% in all

The double spacing cuts the coupling per micron of trunk by 15% on M4 and about 20% on M6 and M7, not by
half. The rule keeps only the neighbours on the same layer away, and the wires above and below and the
crossings couple as before. The final SPEFs, from the router's own extraction with its default settings,
give less coupling in all but about the same fall. The 1.3 tree's double-spaced
wire is that of the 23 upper nets to which the tree builder gave its own rule, at double width too.
Per net the fall is small (3.1%), as the grade has fewer and longer trunk nets.

Where the rule does not hold
----------------------------

- 83 pieces of M4, 23.6 um, are taper, 22.1 um of them on the outputs of the 63 clock gates. Each runs
  across its clock gate, whose output pin has several fingers (from 0.6 to 2.5 um across an ICGx8DC), and
  the router joins the fingers on M4 as pin access, where it does not keep the rule. The longest are
  2.43 um over ``g_bank[2].u_bank.u_issue_gate.u_icg`` and ``g_bank[5].u_bank.u_queue_gate.u_icg``. M5 to
  M7 hold 2.3 um of taper in 7 pieces.
- 72 trunk nets carry no rule. They run from the delay buffers that the tree trims put in front of leaf
  buffers to those leaf buffers: 33 from the route stage's trim, which runs after the stage assigns the
  rule, and 39 from the ECO stage's trim, which assigns none. Each delay buffer sits beside its leaf
  buffer, so these nets hold 25.1 um on M2 and M3 and nothing on M4 to M7.
- The tree builder gave 28 upper nets of the grade its own rule, at double width and double spacing, as
  it did 23 in 1.3. The route stage's assignment replaced it, so those nets run their 1,714.8 um on M4 to
  M7 at the default width, where 1.3's 23 run 1,679.5 um at double width.

Bad inputs
----------

``make grade-check-clock-rule-bad`` runs the check on two copies of the final DEF, one without the rules,
the nets' references to them and the taper flags, and one with every routed segment written as taper.
Both fail::

    FAIL clock_rule 0.00% of 8772.3 um of trunk wire on M4 to M7 at double spacing, no trunk carries
      clock_double_spacing, at least 99% required
    FAIL clock_rule 0.00% of 8772.3 um of trunk wire on M4 to M7 at double spacing, at least 99% required

Each session took about 45 s, the check 93 s and the bad inputs 90 s, at eight threads.

What is unchecked
-----------------

- The check reads the rule that each segment carries, not the distance to its neighbours. That the
  router kept twice the spacing beside every segment with the rule rests on the router (its route and ECO
  stages reported no violation) and on the lower coupling per micron.
- The extraction reads the rule as well as the wires: the stripped copy, with the same wires, gave
  360.8 fF in place of 356.5 fF.
- The platform's RC rules hold one model, so the coupling is that of one corner. Sign-off's SS and FF
  parasitics were not read, and neither the crosstalk on the trunks' timing nor the effect of the lost
  double width on the grade's clock latency (414.3 ps against 361.3 ps in 1.3, run 018) was looked at.
- The check is not part of CI or of ``make signoff``.
