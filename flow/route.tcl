source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/mend_hold.tcl

set out $::env(OUT)
set reports $out/reports
file mkdir $reports
set step $::env(ROUTE_STEP)

proc report_routing {stage} {
  report_stage $stage
  report_check_types -max_slew -max_capacitance -max_fanout
}

if {$step eq "global"} {
  read_db $out/cts_repaired.odb
} else {
  read_db $out/groute.odb
}
read_constraints $sdc_file
set_parasitics
set_dont_use $dont_use

source [file dirname [info script]]/routing_layers.tcl

if {$step eq "global"} {
  global_route -congestion_report_file $reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_constraints $sdc_file
  free_scan_enable
  estimate_parasitics -global_routing
  report_routing "global route"

  # The detailed route detours nets that the global route draws straight: setup fell from -11.23 ps at
  # the global route to -50.47 ps routed in run 23 (run 21: -19.32 to -44.44 ps), and routed slews rose
  # over the limit on 14 pins at SS, up to 380 ps against 320. Setup is therefore repaired here to
  # setup_margin ps above the limit and slew to slew_margin percent below it
  set setup_margin 30
  set slew_margin 15
  # the hold cells in front of the macro pins may move further than the default 27 um, as after the tree
  repair_design -max_utilization 75 -slew_margin $slew_margin
  global_route -start_incremental
  detailed_placement -max_displacement {1000 200}
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -max_utilization 75 -repair_tns 0 -setup_margin $setup_margin
  global_route -start_incremental
  detailed_placement -max_displacement {1000 200}
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
  estimate_parasitics -global_routing
  report_routing "global route after setup repair"

  # Hold is repaired on this route, and the route is then only mended where the repair changed a net. Each
  # fresh global route detours some clock nets differently: in run 09 a new route after hold repair on the
  # last one brought hold from +5 ps back to -72 ps. The detailed route follows this route's guides
  global_route -start_incremental
  repair_hold_over_route $out/groute_route.spef 5
  detailed_placement -max_displacement {1000 200}
  global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt

  # The strings of hold cells can leave a slew to mend. Legalization puts some hold cells in front of a
  # macro's pins on the far side of the macro, where the near side is full (run 10: -209 ps at
  # u_cstore1's wd_in pins, from -34 ps before hold repair), so setup is repaired once more, by sizing
  # and new buffers only, since removing buffers would take the hold cells out again
  estimate_parasitics -global_routing
  repair_design -max_utilization 75 -slew_margin $slew_margin
  repair_timing -setup -max_utilization 75 -repair_tns 0 -skip_buffer_removal -setup_margin $setup_margin
  global_route -start_incremental
  detailed_placement -max_displacement {1000 200}
  global_route -end_incremental -congestion_report_file $reports/congestion_final.rpt

  check_placement -verbose
  estimate_parasitics -global_routing
  report_routing "global route after repair"
  set file [open $reports/groute_setup.txt w]
  puts $file [sta::time_sta_ui [sta::worst_slack_cmd max]]
  close $file
  write_db $out/groute.odb
  exit
}

# detailed routing only where the global route left timing nearly met
set file [open $reports/groute_setup.txt]
set slack [string trim [read $file]]
close $file
if {$slack < $::env(ROUTE_SETUP_FLOOR)} {
  error "route: setup slack $slack ps after global route is below $::env(ROUTE_SETUP_FLOOR) ps"
}

# The route runs the router one step at a time: two passes over the whole die (rows 0 and 1 of its
# schedule: three maze passes, every net ripped up, along the guides), then at most ROUTE_REPAIR_PASSES
# repair passes, which open only the windows that hold a violation (flow/route_steps.tcl). The router
# forgets its violations when the process ends, so the ECO's route must pass over the whole die once
# more to find them, and then repairs what this stage left as well as what the edits add; the repair
# passes here are bounded for that reason.
# The passes over the die use windows of 14 gcells, not the stock 7: a pass keeps the routing grids of a
# whole batch of windows until the batch is written back, and each window's grid carries a margin, so
# at 7 gcells the route held 46 GB (run 17) and at 14 a probe held 42% less at 10% of the first pass
detailed_route -output_drc $reports/route_drc.rpt -single_step_dr -verbose 1
drt::step_dr 14 0 3 8 0 8 0.95 1 1
puts "route: first pass, [drt::detailed_route_num_drvs] violations"
drt::step_dr 14 -4 3 8 8 8 0.95 1 1
puts "route: second pass, [drt::detailed_route_num_drvs] violations"
source [file dirname [info script]]/route_steps.tcl
route_repair_passes "route" $::env(ROUTE_REPAIR_PASSES)
drt::step_end

# the kit has no antenna rules, so this stays a check unless the LEF gains some
if {[check_antennas -report_file $reports/antennas.rpt]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  check_antennas -report_file $reports/antennas.rpt
}

if {![design_is_routed]} {
  error "route: nets left unrouted"
}
write_db $out/routed.odb

# extraction drops the router's patches, so it comes after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/routed.spef
read_routed_parasitics $out/routed.spef
report_routing "detailed route"
