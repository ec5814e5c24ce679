run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilisation_pct,notes
synth-1,35219a9,synthesis,,,,,,517686,,first full-size synthesis at VOTE_COMPARATORS 18; 30437 cells
place-1,b73c496,detailed placement,0.23,0.00,-0.48,,,523828,55,func slow corner ideal clocks; hold before the tree
