run,commit,stage,FINGERS,synth_cells,wns_ns,tns_ns,wns_after_repair_ns,hold_ns,overflow,drc,std_cell_area_um2,utilization_pct,note
ci-1,0ce4d8f,global placement and detailed placement,4,58138,-13.27,-15339,-5.84,-0.63,15.86% of tiles (placement estimate),not run,933884,51.82,slow corner before timing repair; hold at slow corner with ideal clocks
