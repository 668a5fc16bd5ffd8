run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
bitmap_trial,585066d,synth-unit,16,0,,,,1028.3,7908,sfq_bitmap alone at 909 ps SS LVT+RVT; two-stage search; speed build reaches 606 ps
