source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/mend_hold.tcl

set out $::env(OUT)
set reports $out/reports
read_db $out/groute_setup.odb
read_constraints $sdc_file
set_parasitics
set_dont_use $dont_use
source [file dirname [info script]]/routing_layers.tcl
set ::clock_tree_built 1
read_constraints $sdc_file
free_scan_enable

global_route -congestion_report_file $reports/congestion_hold.rpt
repair_hold_over_route $out/groute_route.spef 5
detailed_placement
global_route -congestion_report_file $reports/congestion_hold.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_stage "global route after repair"
report_check_types -max_slew -max_capacitance -max_fanout

set file [open $reports/groute_setup.txt w]
puts $file [sta::time_sta_ui [sta::worst_slack_cmd max]]
close $file
write_db $out/groute.odb
