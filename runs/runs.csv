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
tag_trial,b52380f,synth-unit,0,0,,,,838.9,5663,sfq_tag alone at 909 ps SS LVT+RVT; speed build 853 ps
qstate_trial,4bfc4fe,synth-unit,2,0,,,,744.2,406,sfq_qstate alone with macro timing; speed build 767 ps
blist_trial,661d314,synth-unit,5,0,,,,1632.9,5666,sfq_blist alone with macro timing; first try missed by 84 ps; speed build 810 ps
dequeue_trial,82f9bb4,synth-unit,5,0,,,,163.0,1238,sfq_dequeue alone; first try missed by 137 ps; speed build 857 ps
engine_trial,5d1f48e,synth-unit,3,0,,,,4517.0,21838,sfq_engine flat with 4 macros; speed build 749 ps
tag_units_final,fa9b05d,synth-unit,7,0,,,,817.1,5611,sfq_tag alone at 909 ps SS LVT+RVT; speed build 880 ps
qstate_units_final,fa9b05d,synth-unit,-1,-1,,,,770.6,567,sfq_qstate alone with macro timing; miss on an assumed port budget; speed build 858 ps
blist_units_final,fa9b05d,synth-unit,0,0,,,,1630.3,5588,sfq_blist alone with macro timing; speed build 871 ps
bitmap_units_final,fa9b05d,synth-unit,9,0,,,,1017.2,7821,sfq_bitmap alone; speed build 502 ps
dequeue_units_final,fa9b05d,synth-unit,9,0,,,,151.8,1102,sfq_dequeue alone; speed build 613 ps
engine_units_final,fa9b05d,synth-unit,3,0,,,,4445.6,21096,sfq_engine flat with 4 macros; speed build 696 ps
slice_e4_engine_paths,fa9b05d,synth,13.7,,,,,18395.8,90392,ENGINES=4 slice synthesis after the engine's path changes; was -97.2 ps at 5d1f48e
slice_e3_engine_paths,fa9b05d,synth,5.2,,,,,13803.2,67899,ENGINES=3 slice synthesis after the engine's path changes; was -31.0 ps at 5d1f48e
signoff_first,1a40e50,6_final,31.8,0,9.5,0,0,15931,75183,whole sign-off run; slack/routing/drc/lvs/clocks pass; trunk net names broke the final netlist reader
cts_tree_builder,fddc43b,4_cts,-24.1,-123.7,-27.8,,,21112,99415,four engines; tree builder from the pin with its own settings; core_clk 333-369 ps at SS and 1926 buffers; before repair
cts_macros_after,fddc43b,4_cts,-0.9,-1.3,-25.1,,,21270,99054,four engines; H trunk with macros hung on leaf nets after the tree; macro pins 298-324 ps and 343 at global route; before repair
cts_trunk,fddc43b,4_cts,2.1,0,-23.4,,,21252,99063,four engines; H trunk with macros behind own buffers; core_clk 271-305 ps and skew 34 ps at SS; 1574 buffers; before repair
route_no_keep_out,fddc43b,5_2_route,,,,0,409,21396,101038,four engines; markers at the east heads macros' pin columns; M5 straps moved away left 376 and pin-edge capacity cuts 388
route_keep_out,fddc43b,5_2_route,,,,0,0,21396,101038,four engines; M5 kept out over macro pin columns; route closed in 45 s
route_first,ee363fb,4_cts,13.1,0,10.0,,,15941,73918,three engines; core_clk 283.9-321.8 ps and skew 37.9 ps at SS; fab_clk 89-91 ps; 1151 clock buffers; 3.0% SLVT; 96 s 1.8 GB
route_first,ee363fb,5_1_grt,12.8,0,10.4,0,,16035,75131,one gcell edge one track over the derated capacity and none short of tracks; 3.8% SLVT; 27 s 1.8 GB
route_first,ee363fb,5_2_route,83.9,0,-29.2,,0,16035,75131,router's own timer on its extraction; no antenna rules on ASAP7; 31 s 1.8 GB
route_first,ee363fb,6_final,23.0,0,9.2,,0,16035,75131,slack by sign-off at SS and FF; clock check 275.9-315.2 ps at SS with skew 39.3 ps; clock slew 48.4 ps at TT; GDS merged with empty macro cells
signoff_second,a1ee5ec,6_final,23.0,0,9.2,,0,16087,75788,whole sign-off in both modes at SS TT FF; all checks pass but structure and crossings (entries added in bbb18eb and passed on the same layout); IR 2.64%; 90.0 mW
flow_report_corners,43be876,6_final,16.5,0,9.9,,0,16087,75736,same layout; the flow's report now times the fast corner on extracted wires (was -19.4 ps hold without them)
rtl_freeze,056bf70,6_final,31.1,0,9.0,,0,15968,74521,RTL frozen at 0b2d9a8; whole sign-off in both modes at SS TT FF gives SIGNOFF PASS (28 passed); IR 2.69%; 89.7 mW; flow's own report +21.5 ps setup and +9.2 ps hold
make_signoff_clean,b88d7b0,6_final,31.1,0,9.0,,0,15968,74521,make signoff from a clean clone with an empty home: every stage rebuilt; SIGNOFF PASS (28 passed) with the same figures as rtl_freeze; 49 min at 8 threads
spares_eco_first,dce21aa,6_final,30.6,0,9.5,,0,16118,75793,130 spare clusters (1170 cells) after global placement and the first post-route ECO (5 input buffers resized; flow hold 9.4 to 10.1 ps); whole sign-off with the release bars SIGNOFF PASS (29 passed)
closure,aaff129,6_final,30.6,0,10.3,,0,16120,75814,ECO hold margin 11 ps: 21 hold buffers on scan inputs and 8 input buffers resized; 60 nets rerouted; make signoff-record SIGNOFF PASS (28 passed); IR 2.69%; 90.1 mW; flow +17.6 ps setup and +11.1 ps hold
release_1_0,aa34533,6_final,30.6,0,10.3,,0,16120,75814,make signoff from a clean clone with an empty home and the release bars: every stage rebuilt; SIGNOFF PASS (29 passed; lock passed); figures equal to closure; 58 min at 8 threads
slice4_place_by_location,234e2b0,3_place,32.1,0,13.3,,,20808,96339,sfq_slice4 on its derived outline (225.18 x 150.12 um); chains by place: 12163 of 21401 scan neighbours on one clock net
slice4_place,234e2b0,3_place,27.7,0,13.2,,,20826,96500,chains ordered by clock net: 20038 of 21401 scan neighbours on one clock net; kept
slice4_layout,17fff69,6_final,23.6,0,11.5,3,0,21329,99302,clock taps by engine; global route overflow 3 tracks on 3 edges; 5 ECO hold buffers on scan inputs; flow figures; report-taps 0 of 98 paths under 50 ps across taps
slice4_record,17fff69,6_final,30.5,0,11.6,,0,16062,99534,make signoff-record-slice4: SIGNOFF FAIL (26 passed; mutants 80% of 85%; outline goal bound 33804 below the die's 33804.02 and corrected to 33805); IR 1.28%; 119.6 mW
slice4_mutants,caf2b43,6_final,,,,,,,,signoff --only mutants on the layout of 17fff69 with the sharper bench: all 96.7% (29 of 30); control 95% (19 of 20)
release_1_0_recheck,985696d,6_final,30.6,0,10.3,,0,16120,75814,make signoff of release 1.0 from a clean clone with an empty home after the derivative was added: SIGNOFF PASS (29 passed; record 29 of 29); 66 min at 8 threads
release_1_1,cb40620,6_final,30.5,0,11.6,,0,16062,99534,make signoff-slice4 from a clean clone with an empty home and the release bars: every stage rebuilt (final netlist and ECO database equal to 17fff69); SIGNOFF PASS (29 passed; goals 5 of 5; record 85 of 85; mutants 96.7% and 95%); 116 min at 8 threads and 4 sign-off jobs
ci_four_jobs,7c31481,ci,,,,,,,,.ci/run from a clean clone with an empty home with four recipes at a time: passed in 1386 s (against 2526 s at two for 10c0fc8); peak memory in use 13.8 GB; simulator builds ran beside it for part of the time
ci_head,41dfa76,ci,,,,,,,,.ci/run from a clean clone with an empty home alone on the machine with the slot rounds: passed in 1449 s
eco_b_first_fit,e7948e0,7_final,-129.2,,11.1,,0,,,revision B metal-only ECO of sfq_slice with the patch script before e352d4c: first fitting point (an existing net at each engine's read_valid input); proved equal to revision B's RTL; setup missed at SS
eco_b_levels,e352d4c,7_final,-65.3,-368.9,11.1,,0,,,revision B ECO of sfq_slice with points chosen for fewest logic levels; refused register by register (engine cur registers) and left unproved by eqcheck after 15 min
eco_b_sfq_slice,12f44cd,7_final,-116.7,-4888.8,11.1,,0,,,revision B ECO of sfq_slice kept: points at register outputs first then released timing; 8 spares; 22 nets rerouted; frozen 10 of 10 (no cell added removed resized or moved); proved equal to revision B's RTL
eco_b_sfq_slice4,12f44cd,7_final,-268.4,-27475.0,11.5,,0,,,revision B ECO of sfq_slice4 kept: 9 spares; 24 nets rerouted; proved equal to revision B's RTL
ci_revision_b,12f44cd,ci,,,,,,,,.ci/run from a clean clone with an empty home with the revision B lanes: passed in 2643 s; patch.txt and 7_final.def of both slices identical to main's build; a signoff --only slack run went beside it for 22 minutes
eco_b_later_slice,ceba4ee,7_final,10.1,0,11.1,,0,,,revision B ECO of sfq_slice with each engine's fix joined at the end of its chain of ANDs (OA211 or AO32 and AND2); 9 spares; 29 nets routed; frozen 10 of 10; proved equal to revision B's RTL; the kept patch
eco_b_later_slice4_first,uncommitted,7_final,-53.1,-238.0,11.5,,0,,,trial of the patch script before ceba4ee: revision B ECO of sfq_slice4 with the later join and the spare cluster by a centre that left out resizer cells; engines -25.9 +8.4 -53.1 +66.9
eco_b_pair_slice4,uncommitted,7_final,-54.2,-231.2,11.5,,0,,,trial of the patch script before ceba4ee: revision B ECO of sfq_slice4 with the zero test's two halves inverted on an OA331 on engines 0 2 3; engines 0 -4.7 and 3 +0.4; form dropped
eco_b_product_slice4,uncommitted,7_final,-141.2,-5058.4,11.5,,0,,,trial of the patch script before ceba4ee: revision B ECO of sfq_slice4 with products on spare gates wired as ANDs then an OA211 (engine 0 two inverted halves; engine 2 the 14 length registers -92.9); form dropped
eco_b_later_slice4,ceba4ee,7_final,-81.6,-895.6,11.5,,0,,,"revision B ECO of sfq_slice4 kept: later join, cluster nearest the chain net; engines -25.9 +8.4 -81.6 +40.1; 9 spares; 33 nets routed"
release_1_2_sfq_slice,ceba4ee,signoff,28.7,,10.3,,0,12163.6,75995,make signoff from a clean clone with an empty home and the release bars: SIGNOFF PASS 29 checks; lock n/a in that run (no locked limits beside the clone) and passed alone after; first attempt stopped on a full disk
release_1_2_sfq_slice4,e17237a,signoff,-66.6,-432.1,11.6,,0,,,signoff run --release from a clean clone after its make prerequisites: SIGNOFF FAIL 28 passed; slack (setup open and listed; 23 of 45692 endpoints) and record (setup figure) failed
eco_b_rebuild_driver_slice4,uncommitted,7_final,-23.6,-47.2,11.5,,0,,,trial of the patch script before 435c580: revision B ECO of sfq_slice4 with the zero test rebuilt from the length registers on engines 0 and 2 and the final gate at the chain net's driver (engine 2 joined at _052371_ by the dispatcher); engines +12.8 +7.7 -23.6 +39.5
eco_b_rebuild_slice4,435c580,7_final,7.7,0.0,11.5,,0,,,revision B ECO of sfq_slice4 kept: zero test rebuilt from the length registers on engines 0 and 2 with the final gate at the chain net's sinks; engines +15.4 +7.7 +8.6 +39.5; 21 spares; 79 nets routed; frozen 10 of 10 on main
ci_release_1_2,2f17c4f,ci,,,,,,,,.ci/run from a clean clone with an empty home alone on the machine with the rebuilt terms: passed in 2156 s; patch.txt and 7_final.def of both slices identical to main's build (7_final.def MD5 5014249a and 65d813ed)
layout_c_first_slice,5db52c2,6_final,32.6,0,10.2,,0,,77777,"revision C first layout (RTL 3572307) from a clean build at 10.8 um M8/M9 pitch: flow +20.4/+11.1 ps; signoff --only slack,power,ir: power 86.59 mW at SS; drop 1.38% VSS; merge later replaced"
layout_c_first_slice4,5db52c2,6_final,35.3,0,10.7,,0,,99047,revision C first layout of sfq_slice4 (RTL 3572307): flow +29.2/+11.3 ps; power 115.67 mW at SS; drop 1.58% VSS
layout_c_slice,83bd1bf,6_final,32.5,0,10.3,,0,12477.3,79418,"revision C layout as released: flow +26.6/+11.1 ps after the ECO (4 hold buffers); signoff --only slack,power,ir,clocks: 87.37 mW at SS; drop 1.38% VSS 1.36% VDD; 6_final.def MD5 1d5affc8"
layout_c_slice4,83bd1bf,6_final,29.8,0,9.8,,0,,99000,revision C layout of sfq_slice4 as released: flow +22.0/+11.4 ps after the ECO (2 hold buffers and 1 resize); signoff --only: 115.75 mW at SS; drop 1.58% VSS 1.48% VDD; 6_final.def MD5 5b6d7658
release_1_3_sfq_slice,efc1a91,signoff,32.5,,10.3,,0,12477.3,79418,make signoff from a clean clone with an empty home and the release bars: SIGNOFF PASS 29 checks; record 38 of 38; mutants 93.3% (survivors 19 and 20) and 100%; 2816 s
ci_release_1_3,3e42689,ci,,,,,,,,.ci/run from a clean clone with an empty home beside the sfq_slice4 release run: passed in 1074 s
ci_release_1_3_tests,1feef74,ci,,,,,,,,".ci/run from a clean clone with an empty home beside the sfq_slice4 release run, with the bench's hold rounds and neighbour marks: passed in 1004 s"
release_1_3_sfq_slice4,3e42689,signoff,29.8,,9.8,,0,16050.9,99254,make signoff-slice4 from a clean clone with an empty home and the release bars: SIGNOFF PASS 29 checks; record 94 of 94; mutants 90.0% (survivors 5 9 26) and 95.0% (91); 5003 s
mutants_slice4_wrap_search,dd48882,signoff-mutants,,,,,,,,signoff --only mutants on sfq_slice4 with the wrap_search test in the models run: 28 of 30 (survivors 9 and 26) and 19 of 20 (91); mutant 5 caught in test=models; 809 s
mutants_slice4_counting,7152339,signoff-mutants,,,,,,,,signoff --only mutants on sfq_slice4 with the bench's counting rule of the interface's definition: 28 of 30 and 19 of 20; survivors 9 26 91; 791 s
bench_sweep,9d97905,bench,,,,,,,,make bench-sweep on both slices: 924 of 924 cases pass; lowest share of decisions 0.74 (holds every 5 cycles) and 0.60 (open 5 or more) at three engines and 0.74 and 0.49 at four; halves 232+199 s and 377+333 s; under the previous counting rule 157 and 268 checks failed
signoff_61b4b44_sfq_slice,61b4b44,signoff,32.5,,10.3,,0,12477.3,79418,make signoff from a clean clone with an empty home and the release bars after the bench changes: SIGNOFF PASS 29 checks; record 38 of 38; mutants 96.7% (survivor 20) and 100%; 6_final.def MD5 1d5affc8 as released; 2774 s
ci_61b4b44,61b4b44,ci,,,,,,,,.ci/run from a clean clone with an empty home beside the sfq_slice4 sign-off run: passed in 1015 s
signoff_61b4b44_sfq_slice4,61b4b44,signoff,29.8,,9.8,,0,16050.9,99254,make signoff-slice4 from a clean clone with an empty home and the release bars after the bench changes: SIGNOFF PASS 29 checks; record 94 of 94; mutants 93.3% (survivors 9 and 26) and 95.0% (91); 6_final.def MD5 5b6d7658 as released; 5398 s
held_turn_sweep,0850761,bench,,,,,,,,"scratch copy of the bench (not committed): 256 cases a slice of a held credit after a hold of 0 to 12 edges, enqueue 0 to 7 edges after the rise, credit before or after the hold, four credit phases; enqueue to decision at most 14 (three engines) and 23 (four); wait for a merge turn at most 2 and 11 cycles; the held bound of 6 + 3 cycles failed 6 of the 128 four-engine cases with the credit after the hold"
signoff_72e1e95_sfq_slice,72e1e95,signoff,32.5,,10.3,,0,12477.3,79418,make signoff from a clean clone with an empty home and the release bars with the held-turn cases: SIGNOFF FAIL on the record check alone (37 of 38): the two held-turn figures had no rows in runs/signoff.csv; the other 28 checks passed; mutants 96.7% (survivor 20) and 100%; 2843 s
record_held_turn,623a0a3,signoff-record,,,,,,,,"signoff run --only bench --record on both slices: the held-turn rows added (14 and limit 20 at three engines, 23 and limit 29 at four), every other bench row written with its old value; bench 16 of 16 on both; 434 s and 469 s"
ci_85952a3,85952a3,ci,,,,,,,,.ci/run from a clean clone with an empty home beside the sfq_slice4 sign-off run: passed in 1055 s
signoff_85952a3_sfq_slice4,85952a3,signoff,29.8,,9.8,,0,16050.9,99254,make signoff-slice4 from a clean clone with an empty home and the release bars with the held-turn cases: SIGNOFF PASS 29 checks; record 96 of 96; mutants 93.3% (survivors 9 and 26) and 95.0% (91); 6_final.def MD5 5b6d7658 as released; 4789 s
signoff_85952a3_sfq_slice,85952a3,signoff,32.5,,10.3,,0,12477.3,79418,make signoff from a clean clone with an empty home and the release bars with the held-turn cases: SIGNOFF PASS 29 checks; record 40 of 40; mutants 96.7% (survivor 20) and 100%; 6_final.def MD5 1d5affc8 as released; 2629 s
