run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
synth-1,synthesis,0.02,0.00,,,,2721120,"64,117 cells; estimate of the synthesis tool, func mode"
place-1,detailed placement,0.84,0.00,-0.59,327,,3013291,"ideal clocks, placement parasitics, func slow corner; overflow in tracks over the adjusted capacity, none over the real one"
