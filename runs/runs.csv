run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilisation_pct,notes
synth-1,35219a9,synthesis,,,,,,517686,,first full-size synthesis at VOTE_COMPARATORS 18; 30437 cells
place-1,b73c496,detailed placement,0.23,0.00,-0.48,,,523828,55,func slow corner ideal clocks; hold before the tree
route-1,b677c81,sign-off,+0.185,0.000,-0.029,0,0,713433,56,whole sign-off run; hold figure is removal in the scan modes at the fast corner; setup and hold from sign-off extraction
route-2,b677c81,sign-off timing,+0.185,0.000,+0.035,0,0,713491,56,route-1 with the hold ECO (four delay cells); slack electrical and clocks only
signoff-1,b75b1a1,sign-off,+0.185,0.000,+0.035,0,0,713491,56,whole sign-off run on route-2: SIGNOFF PASS in every mode and corner
