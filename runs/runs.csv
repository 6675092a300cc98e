run,date,state,stage_reached,wns_ps,tns_ps,worst_hold_ps,global_route_overflow,router_drc,cells,cell_area_um2,utilization_pct,hold_buffers,clk_skew_ps,timing,note
000-trial-synthesis,2026-12-23,working state before 9d0c7d9,synthesis,16,0,,,,53810,7874,,,,synthesis estimate at SS,4 banks gave 37547 cells
001-first-route,2026-12-23,9d0c7d9 with working RTL,detailed route,-869,,1,,0,,,60.1,7271,195,flow,scan ports unmeetable in func; SRAM clock pins loading the tree
002-closure,2026-12-23,flow of 1adcc75 with RTL of a1f393c,final,21,0,4,0 (786 before reroute),0,61325,9423,64.3,2254,27,sign-off timing group; skew own STA at SS,electrical and parasitics failed
003-first-signoff,2026-12-23,ab2cb6e,whole sign-off,33,0,8,0 (786 before reroute),0,61648,9460,64.4,1963,33,whole sign-off,26 of 29 checks passed; structure fixed after; mutants and record open
004-route-clock-trim,2026-12-23,961915e with flow/ working changes,final and sign-off timing group,21,0,7,0 (607 before reroute),0,61670,9464,64.4,1927,21,sign-off timing group,clock trim on the global routes
005-freeze-signoff,2026-12-23,RTL of b57c366 with the flow of e6fc67b,whole sign-off,20.5,0,6.7,0 (607 before reroute),0,61670,9464,64.4,1883,21.1,whole sign-off,27 checks passed; mutants 24 of 30 and record open
006-signoff-pass,2026-12-23,layout of run 005 with the bench of 9842a53,whole sign-off,20.5,0,6.7,0 (607 before reroute),0,61670,9464,64.4,1883,21.1,whole sign-off,SIGNOFF PASS; figures recorded in runs/signoff.csv
007-clean-rebuild,2026-12-23,clean clone of 45a84ab,whole sign-off (make signoff),20.5,0,6.7,0 (607 before reroute),0,61670,9464,64.4,1883,21.1,whole sign-off,SIGNOFF PASS from a clean rebuild; every figure equals run 006
008-bench-collisions,2026-12-23,bench of 3aadcac on the layout of run 007,bench coverage mutants gatesim,,,,,,,,,,,sign-off function group,mutants 27 of 30 and 19 of 20; layout unchanged
009-release,2026-12-23,clean clone of 1b1b07d (release 1.0),whole sign-off (make signoff) and --release,20.5,0,6.7,0 (607 before reroute),0,61670,9464,64.4,1883,21.1,whole sign-off,SIGNOFF PASS twice (30 checks; release bars); lock and rebuilt views pass; power now at SS
010-eco-nsr,2026-12-24,ECO of 47afba8 on the database of run 009,ECO stage and whole sign-off of the ECO,20.5,0,6.7,0,0,61671,9464,64.4,1883,21.1,whole sign-off,"SIGNOFF PASS (30 checks); frozen: 2 cells added, 1 removed, 0 moved, 8 nets rerouted"
011-release-1.1,2026-12-24,clean clone of 76b180c (release 1.1),make signoff (1.0 and ECO) and --release on the ECO,20.5,0,6.7,0,0,61671,9464,64.4,1883,21.1,whole sign-off,SIGNOFF PASS for both configurations and with the release bars; 1.0 GDS and netlist equal to run 009; ECO 2 added 1 removed 0 moved
012-spare-islands,2026-12-24,spare stage of 8335d30 on the 1.1 database,spare stage and whole sign-off --record,20.5,0,6.7,0,0,62287,9539,64.6,1883,21.0,whole sign-off,SIGNOFF PASS (30 checks); 616 spares in 44 islands; frozen: 0 removed resized moved; 137 nets routed again; M4-M7 unchanged
013-release-1.2,2026-12-24,clean clone of f85b69a (release 1.2),make signoff (1.0 1.1 1.2) and --release on 1.2,20.5,0,6.7,0,0,62287,9539,64.6,1883,21.0,whole sign-off,SIGNOFF PASS for three configurations and with the release bars; 1.0 and 1.1 GDS and netlist equal to runs 009 and 011; 616 added 0 removed resized moved
014-drc-review,2026-12-24,drc-only sign-off runs of the 1.2 GDS (run 013) under 65 seeds (1-40 and 25 picked by their draw from 41-408),drc review,,,,,0,62287,9539,64.6,,,drc only,430 of 450 windows (95.6%) with the release run; every seed passes; seed 1 on the first layout found two V1 faults fixed before run 013
015-reset-rule,2026-12-24,bench with +axi_after_sensor on the release 1.2 RTL,bench,,,,,,,,,,,bench only,random-start seeds 1-5: 60 of 60 runs pass with the S8 reset rule; without it 4.registers fails as listed
016-sensor-ready,2026-12-24,metal-only stage of 025512e-e26ec52 on the rebuilt 1.2 database,sensor ready stage and whole sign-off --record,20.5,0,6.7,0,0,62287,9539,64.6,1883,21.2,whole sign-off,SIGNOFF PASS (30 checks); 5 spares used; frozen 0 changes; 0 added removed resized moved; 15 nets routed again on M1-M7; S8 bench passes on 1.3 RTL and netlist and fails on 1.2; DRC review 20 of 20 fix windows
017-release-1.3,2026-12-25,clean clone of aa5cb1b (release 1.3),make signoff (1.0 1.1 1.2 1.3) and --release on 1.3,20.5,0,6.7,0,0,62287,9539,64.6,1883,21.2,whole sign-off,SIGNOFF PASS for four configurations and with the release bars; 1.0 1.1 1.2 GDS and netlist equal to runs 009 011 013; 1.3 equal to run 016; CI alone 1795 s on 6acdd37
018-grade-1g2,2026-12-25,working checkout 88f7d4a to 862281b (grade flexen_dba_1g2 at 833 ps),whole sign-off --record after the ECO clock trim,19.2,0,10.3,0,0,63532,9743,65.1,3533,27.2,whole sign-off,SIGNOFF PASS (30 checks) on the third layout; first layout failed drc M7.W.2 (42 markers from 0.672 um M7 straps); second passed sign-off with clk skew 42.45 ps over the own bar of 30; ECO trim on extracted wires added 156 cells; SLVT 0.1%; drop 1.97%/1.78%
019-release-1.4,2026-12-25,clean clone of c7d7dca (release 1.4),make signoff (1.0 1.1 1.2 1.3 and the grade) and --release on the grade,19.2,0,10.3,0,0,63532,9743,65.1,3533,27.2,whole sign-off,SIGNOFF PASS for five configurations; 1.0 to 1.3 GDS and netlist equal to their records; grade equal to run 018; --release PASS on the byte-equal development build; CI 3039 s beside this run (not alone)
020-ci-alone,2026-12-25,clean clone of edf3e42 (release 1.4 with the 1.5 lock),.ci/run alone with an empty HOME,,,,,,,,,,,CI,rc 0 in 1997 s with nothing else running; the grade's steps add about 200 s to run 017's 1795 s
022-gate-level-synthesis,2026-12-25,working checkout on edf3e42 (reference netlists of 1.3 and the grade),gate-level bench,,,,,,,,,,,bench only,sensor_resets 6 of 6 fail with the kit's flop models and 6 of 6 pass with nonblocking flop outputs; final netlists 6 of 6 pass; all 12 bench runs pass on both reference netlists; 1.1 reference netlist fails as the 1.2 RTL
023-clock-rule,2026-12-25,7504f72 on the release 1.4 and 1.3 final DEFs,check of final DEF,,,,,,,,,,,own check,99.70% of 8772 um trunk wire on M4-M7 at double spacing (bar 99%); taper 25.9 um over clock gate pins; 72 trim nets without the rule and none on M4-M7; coupling 0.0390 against 1.3's 0.0480 fF/um
024-direct-proof-1.3,2026-12-25,2ee7bd2 and be3298a on the 1.3 stage netlist,direct proof with the three resets named,,,,,,,,,,,proof,third attempt refused at once (no reset length in the job); fourth with 32 reset ticks no answer after 2812 s (no relation between the registers); two-step proof stands
025-b4-bench,2026-12-25,derivative RTL with bench.patch 37a7d7f,bench coverage mutants random-start,,,,,,,,,,,sign-off function group,4 banks: 12 of 12 runs; map 3419 stall 0 flood 5901 (limit 8000) so no throughput change; 240 of 240 random starts; S8 and reset runs pass on RTL; mutants 26 of 30 and 19 of 20
026-b4-floorplan,2026-12-25,working checkout 870e470 to 63ab070 (derivative),placement,-27.7,,,,,37668,5507,61.1,,,placed estimate at SS,trial synthesis 37668 cells 5507 um2; outline 275.4 x 137.7 um; regions at most 56.5% against 65%; bank loop -27.7 ps and contract read -3.9 ps placed
027-b4-first-pass,2026-12-25,working checkout f8c6a67 and the tie merge patch (derivative),whole sign-off --record,22.9,0,10.9,0,0,46276,6959,65.4,2907,20.6,whole sign-off,SIGNOFF PASS (28 checks) after the ECO tie merge; the first pass had failed routing on 3 M5 end-of-line markers at a half-0 estimate file's write-mask ties (two attempts did not clear them); own checks pass; 227.1 mW; drop 1.79%/1.77%; sensor 0.37%; SLVT 0.1%; the route stage keeps 4 listed markers
028-ci-alone-b4,2026-12-25,clean clone of 7d8d103 (with the derivative's CI steps),.ci/run alone with an empty HOME,,,,,,,,,,,CI,rc 0 in 2430 s with the DRC review suspended; the derivative adds 433 s to run 020; the frozen layout re-runs stay in CI
021-drc-review-1.4,2026-12-25,release 1.4 GDS (bc816f1b...),drc only under further seeds,,,,,0,,,,,,drc review,349 of 450 windows (77.6%) over the release run and 25 seeds all passing; 101 unchecked (83 without cells); short of 95%
029-corrections-bench,2026-12-26,corrections patch on the 1.3 sources (8 and 4 banks),bench only,,,,,,,,,,,bench,"new cases fail on the 1.3 RTL (5 at 8 banks, 7 at 4) and pass on the corrected RTL; worst map 4818 / 6583 cycles; 240 random set-ups per bank count equal to the model; first version of the blocks 6092.6 um2 at 4 banks (62.7%), final 5830.1 um2 (61.97%)"
030-1g1-layout,2026-12-26,"corrected RTL (flexen_dba_1g1, the grade's flow at 909 ps)",whole sign-off --record,14.5,0,9.6,0,0,67000,10153.0,66.1,1613,26.1,whole sign-off,SIGNOFF PASS (29 checks); own checks pass; 230.1 mW; drop 2.30%/1.98%; sensor 0.44%; SLVT 0.1%; an earlier layout failed crossings (core base loaded from the reset)
031-grade-1g2-layout,2026-12-26,corrected RTL (flexen_dba_1g2 at 833 ps),whole sign-off --record,23.3,0,10.0,0,0,66635,10153.7,66.1,1550,16.2,whole sign-off,"SIGNOFF PASS (30 checks); frozen against run 030 0 changes; 250.8 mW; drop 1.97%/1.78%; spare check misses by 0.08 um (one ECO hold buffer, listed)"
032-b4-layout,2026-12-26,"corrected RTL (flexen_dba_b4, outline fixed in the settings)",whole sign-off --record,29.7,0,10.7,0,4,48446,7293.9,66.3,1549,19.8,whole sign-off,"SIGNOFF FAIL (27 passed; electrical: 2 hold-buffer outputs over the 0.32 ns slew limit, listed); own checks pass; 227.7 mW; drop 1.79%/1.77%; the route stage's 4 listed markers cleared by the ECO tie merge"
033-ci-corrections,2026-12-26,clean clone of 4d461a8 (three corrected levels),.ci/run beside the sign-offs with an empty HOME,,,,,,,,,,,CI,"rc 0 in 8883 s at low priority beside runs 030 to 032, not alone; earlier runs on e69bb2d and 127d20a failed the design check (19 bench runs) and the derivative's mutants, mended"
034-map-bound-bench,2026-12-26,corrected RTL with eco/map_bound/spec.patch,bench and synthesis,,,,,,39158,5789.1,61.9,,,bench at 8 and 4 banks; synthesis estimate at SS,"four-report rule back, side lane at 4 banks, operations one cycle behind a report; flood 4,984/4,835, half_banks up to 5,886/6,826; 960 set-ups and 68 phases outside the bench match the model; derivative at the longest search effort"
035-1g1-map-bound,2026-12-26,"map-bound RTL (flexen_dba_1g1, the grade's flow at 909 ps)",whole sign-off --record,22.7,0,9.5,0,0,64167,9771.6,65.2,,21.0,whole sign-off,"SIGNOFF FAIL only on mutants (25 of 30, 28 checks pass; survivors listed); own checks pass; 229.3 mW; drop 2.28%/1.98%; spare reach 29.61 um after the ECO moved one hold buffer"
036-grade-map-bound,2026-12-26,map-bound RTL (flexen_dba_1g2 at 833 ps),whole sign-off --record,20.6,0,9.8,0,0,65571,9927.2,65.5,,23.9,whole sign-off,"SIGNOFF FAIL only on mutants (25 of 30, 29 checks pass incl. frozen against run 035); own checks pass; 251.3 mW; drop 1.97%/1.78%; spare reach 29.92 um"
037-b4-map-bound,2026-12-26,"map-bound RTL (flexen_dba_b4, reset synchronizers kept in synthesis)",whole sign-off --record,28.6,0,11.2,0,0,45919,7135.1,65.9,,26.7,whole sign-off,SIGNOFF PASS (28 checks); own checks pass; 227.5 mW; drop 1.79%/1.77%; the first layout failed crossings (raw rst_n folded into init_running at the longest search effort)
038-map-mends-bench,2026-12-26,map-bound RTL with eco/map_mends/spec.patch,bench and synthesis,,,,,,39430,5819.9,,,,bench at 8 and 4 banks; synthesis estimate at SS,"estimate command waits behind a side-lane report (side_estimate fails at 4 banks on the map-bound RTL); final_lanes catches a wrong gather lane in every bank at both bank counts; 8-bank netlists unchanged; a legal stream against the pass held a map past 30,000 cycles (E3, open)"
039-1g1-map-mends,2026-12-26,"mended RTL (flexen_dba_1g1, layout of run 035 kept: same netlist)",whole sign-off --record,22.7,0,9.5,0,0,64167,9771.6,65.2,,21.0,whole sign-off,SIGNOFF PASS (29 checks); mutants 26/30 and 19/20 (final_lanes catches the gather lane); own checks pass; 229.3 mW; drop 2.28%/1.98%
040-grade-map-mends,2026-12-26,"mended RTL (flexen_dba_1g2 at 833 ps, layout of run 036 kept: same netlist)",whole sign-off --record,20.6,0,9.8,0,0,65571,9927.2,65.5,,23.9,whole sign-off,SIGNOFF PASS (30 checks incl. frozen against run 035); mutants 26/30 and 19/20; own checks pass; 251.3 mW; drop 1.97%/1.78%
041-b4-map-mends,2026-12-26,"mended RTL (flexen_dba_b4, laid out anew)",whole sign-off --record,29.3,0,9.9,0,0,47050,7213.6,66.1,,19.6,whole sign-off,"SIGNOFF PASS (28 checks); route stage left 3 M5 end-of-line markers at bank 2 estimate file pins, cleared by the ECO rerouting 28 nets of that pin edge; own checks pass; 227.3 mW; drop 1.79%/1.77%; control survivor 97 listed"
