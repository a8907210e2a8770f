run,record,depth,stage_reached,mode,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,result
floorplan-1,flow_bringup,12,floorplan,,,,,,,,SRAM pin drivers merged by the floorplan repair
place-1,flow_bringup,12,global placement,,,,,,,,scan_out still tied through a removed buffer
place-2,flow_bringup,12,detailed placement,flow,,,,,,,5183 unconstrained SCE endpoints
place-3,sram_pin_slew,12,detailed placement,func,2.414,0,,,,,SRAM pins 76 to 139 ps
place-4,sram_pin_slew,12,detailed placement,func,2.399,0,,,,,pre-drivers: SRAM pins 43.5 to 46.8 ps
place-5,flow_bringup,8,detailed placement,func,1.529,0,,,,,macro halo 40 um
place-6,placement,8,detailed placement,func,2.000,0,0.062,0,,232216,all checks pass
place-6,placement,8,detailed placement,shift,6.659,0,0.084,0,,232216,all checks pass
place-7,floorplan_size,15,detailed placement,func,2.005,0,,,,,die re-derived for depth 15: 2476.64 x 1651.04 um
route-1,first_pass,15,gds,func,2.959,0,0.127,0,0,275835,first full sign-off: netlist refused (instance and net share a name)
route-1,first_pass,15,gds,shift,6.535,0,0.127,0,0,275835,first full sign-off: netlist refused (instance and net share a name)
cts-2,clock_tree,15,gds,func,3.029,0,0.132,1,0,,SRAM clock pins on register leaves: pins up to 0.31 ns late (flow extraction)
cts-3,clock_tree,15,gds,func,3.061,0,0.137,0,0,,copy of the leaf driver at each SRAM pin: pins -0.25 to +0.27 ns (flow extraction)
grt-4,first_pass,15,global route,flow,2.976,0,0.150,2,,,met2 adjustment 0.30: overflow 2 over the adjusted capacity; taken back
route-5,first_pass,15,gds,func,3.089,0,0.087,0,0,276972,settled RTL; all checks but mutants pass (partial run)
route-5,first_pass,15,gds,shift,6.820,0,0.087,0,0,276972,settled RTL; all checks but mutants pass (partial run)
signoff-1,signoff,15,gds,,,,,,,,make signoff stopped: sign-off output folder held another run's files
signoff-2,signoff,15,gds,func,3.089,0,0.087,0,0,276972,28 passed; mutants and record failed on stale pending and record rows
signoff-3,signoff,15,gds,func,2.934,0,0.115,0,0,277623,SIGNOFF PASS and every own check passes
signoff-3,signoff,15,gds,shift,6.896,0,0.115,0,0,277623,SIGNOFF PASS and every own check passes
signoff-4,signoff,15,gds,func,2.934,0,0.115,0,0,277623,release run in a fresh clone of b7273ff: SIGNOFF PASS and every own check passes
signoff-4,signoff,15,gds,shift,6.896,0,0.115,0,0,277623,release run in a fresh clone of b7273ff: SIGNOFF PASS and every own check passes
place-8,sram_pin_slew,15,detailed placement,func,1.711,0,0.059,,,,"clkinv_16 pin drivers after inv_4 and inv_16: SRAM pins 35.9 to 38.9 ps"
place-8,sram_pin_slew,15,detailed placement,shift,6.145,0,0.076,,,,"clkinv_16 pin drivers after inv_4 and inv_16: SRAM pins 35.9 to 38.9 ps"
route-6,sram_pin_slew,15,gds,func,3.038,0,0.124,7,,,"routed: SRAM pins 35.5 to 38.9 ps, no macro_pin row left; floorplan check failed on a bufbuf_16 in chain 1 (check fixed)"
signoff-5,release_1_0,15,gds,func,3.038,0,0.124,0,0,282153,"make signoff in a fresh clone of 76ac7bb: SIGNOFF PASS (30 checks), every own check passes; lock not judged from that folder"
signoff-5,release_1_0,15,gds,shift,6.702,0,0.124,0,0,282153,"make signoff in a fresh clone of 76ac7bb: SIGNOFF PASS (30 checks), every own check passes; lock not judged from that folder"
signoff-6,release_1_0,15,gds,func,3.038,0,0.124,0,0,282153,"release 1.0: make signoff in a fresh clone of 6fcee13, SIGNOFF PASS (32 checks), every own check passes; --release on the same build passes"
signoff-6,release_1_0,15,gds,shift,6.702,0,0.124,0,0,282153,"release 1.0: make signoff in a fresh clone of 6fcee13, SIGNOFF PASS (32 checks), every own check passes; --release on the same build passes"
