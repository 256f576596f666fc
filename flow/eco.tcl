source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/mend_hold.tcl

set out $::env(OUT)
set reports $out/reports
read_db $out/routed.odb
set_parasitics
set_dont_use $dont_use
source [file dirname [info script]]/routing_layers.tcl
set block [ord::get_db_block]
read_routed_parasitics $out/routed.spef
free_scan_enable
report_stage "eco start"

# where every cell stood and what it was, so that the nets of new, moved and resized cells can be rerouted
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -max_utilization 80 -repair_tns 0 -skip_buffering
mend_hold 5
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

global_connect

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
write_db $out/eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco.spef
read_routed_parasitics $out/eco.spef
report_stage "eco"
