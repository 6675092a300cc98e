run,netlist,stage_reached,wns_ps,tns_ps,worst_hold_ps,global_route_overflow,router_drc,cells,cell_area_um2,utilization_pct,note
000-trial-synthesis,8 banks,synthesis,16,0,,,,53810,7874,,synthesis layout estimate at SS; 4 banks gave 37547 cells
001-first-route,8 banks,detailed route,-869,,1,,0,,,60.1,scan ports unmeetable in func; skew 195 ps behind clock gates
002-closure,8 banks,final,10,0,7,786 before reroute,0,61325,,60.1 (64.8 after repair),flow timing; sign-off timing setup +21 ps hold +4 ps
003-first-signoff,8 banks,whole sign-off,33,0,8,,0,61648,9460,64.4,26 of 29 checks passed; structure fixed after; mutants and record open
