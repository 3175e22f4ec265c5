run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
first_placement,place,-121.6,-678.5,-18.6,,,9570,ideal clocks
first_route,cts,-57.6,-4003,7.8,,,10548,insertion 563 ps at SS; 5973 hold buffers; setup misses on APB scan enables only
first_route,grt,-74.8,-5259,9.1,0,,10668,core clock -10.8 ps; 1207 more hold buffers
first_route,route,,,,,36817,,first detailed-route iteration; stopped in the second
