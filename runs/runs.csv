run,record,depth,stage_reached,mode,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,result
floorplan-1,flow_bringup,12,floorplan,,,,,,,,SRAM pin drivers merged by the floorplan repair
place-1,flow_bringup,12,global placement,,,,,,,,scan_out still tied through a removed buffer
place-2,flow_bringup,12,detailed placement,flow,,,,,,,5183 unconstrained SCE endpoints
place-3,sram_pin_slew,12,detailed placement,func,2.414,0,,,,,SRAM pins 76 to 139 ps
place-4,sram_pin_slew,12,detailed placement,func,2.399,0,,,,,pre-drivers: SRAM pins 43.5 to 46.8 ps
place-5,flow_bringup,8,detailed placement,func,1.529,0,,,,,macro halo 40 um
place-6,placement,8,detailed placement,func,2.000,0,0.062,0,,232216,all checks pass
place-6,placement,8,detailed placement,shift,6.659,0,0.084,0,,232216,all checks pass
