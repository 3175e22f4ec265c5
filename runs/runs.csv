run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
base-first,placement,-121.6,-678.5,-18.6,,,,first full RTL with 32 entries (first_placement.rst)
q35,placement,-15.5,-35.0,-18.6,,,8077,35 entries and registered inversion mismatches (qual_entries.rst)
