run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
bitmap_trial,585066d,synth-unit,16,0,,,,1028.3,7908,sfq_bitmap alone at 909 ps SS LVT+RVT; two-stage search; speed build reaches 606 ps
place_first,adb7e8e,3_place,16.0,0,11.7,,,20580,95380,first full netlist (90220 synthesized cells) placed and repaired at 909 ps SS with FF hold; ideal clocks; 7.3% SLVT
place_two_engines,0c89bee,3_place,36.8,0,14.5,,,10498,48740,ENGINES=2 trial; channels fitted to the core and side margins by aspect (die 1.4995:1)
place_margins,0c89bee,3_place,35.0,0,10.5,0,,20872,97489,92009 synthesized cells; make place 82 s and 1.5 GB; no routing hot spot over 100%; 5.7% SLVT
synth_e2,5d1f48e,synth,-30.0,,,,,9295.8,45172,ENGINES=2 at 909 ps SS LVT+RVT; slack by the layout estimate; 8 macros; 45164 standard cells
synth_e3,5d1f48e,synth,-31.0,,,,,14007.7,69966,ENGINES=3 at 909 ps SS LVT+RVT; slack by the layout estimate; 12 macros; 69954 standard cells
synth_e4,5d1f48e,synth,-97.2,,,,,18538.4,92009,ENGINES=4 at 909 ps SS LVT+RVT; slack by the layout estimate; 16 macros; 91993 standard cells; proved equal to the RTL
engine_count_e3,5d1f48e,3_place,41.6,0,10.4,,,15818,74477,ENGINES=3 placed; 3576 taps not counted; chosen as nearest 80000
engine_count_e4,5d1f48e,3_place,35.0,0,10.5,,,20872,97557,ENGINES=4 placed; 4512 taps not counted
