source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/mend_hold.tcl

set out $::env(OUT)
read_db $out/cts.odb
set_parasitics
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $sdc_file
free_scan_enable
estimate_parasitics -placement

repair_design -max_utilization 70
estimate_parasitics -placement
repair_timing -setup -max_utilization 70 -repair_tns 0

# hold is repaired on the global route's parasitics, because the routed clock wires of the tree's long nets
# came out up to 119 ps slower at FF than their estimate
source [file dirname [info script]]/routing_layers.tcl
global_route
repair_hold_over_route $out/cts_route.spef 10

# hold cells pile up in front of the macro pins, so they may move further than the default 27 um
if {[catch {detailed_placement -max_displacement {1000 200}} message]} {
  write_db $out/cts_failed.odb
  error $message
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage "cts after repair"
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout

write_db $out/cts_repaired.odb
