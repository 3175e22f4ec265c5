run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
base-first,placement,-121.6,-678.5,-18.6,,,,first full RTL with 32 entries (first_placement.rst)
q35,placement,-15.5,-35.0,-18.6,,,8077,35 entries and registered inversion mismatches (qual_entries.rst)
base-route,clock tree,-57.6,-4003,7.8,,,10548,insertion 563 ps at SS; 5973 hold buffers; setup misses on APB scan enables only
base-route,global route,-74.8,-5259,9.1,0,,10668,core clock -10.8 ps; 1207 more hold buffers
base-route,detailed route,,,,,36817,,first iteration; stopped in the second
base,placement,-13.1,-46.3,,,,9762,frozen RTL in the fixed outline; scan chains stitched after global placement
base,clock tree,-13.2,-69.3,8.9,,,10336,1485 gates at the taps; insertion 378 ps at SS (placement parasitics); 2202 hold buffers
base,global route,0.0,0.0,9.0,0,,10568,706 more hold buffers; insertion 393 ps at SS
base,detailed route,-53.9,-1618.6,-10.7,0,2,,63 min on 8 threads; 2 M4 spacing markers where stacked ring macros abut; final report with extracted parasitics
