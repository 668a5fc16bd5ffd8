# laypnr's own reports on a placed stage: congestion, and the registers nearest to missing setup

source flow/load.tcl
set stage [file rootname [file tail $::env(STAGE_INPUT)]]

estimate_parasitics -placement
check_routability -report_file $::env(RESULTS_DIR)/${stage}_congestion.rpt
report_failing_paths -slack_max $::env(REPORT_SLACK_PS) -format tsv -file $::env(RESULTS_DIR)/${stage}_paths.tsv
