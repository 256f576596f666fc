# repair_timing -hold gives up on some endpoints (RSZ-0064), mostly scan inputs whose chain steps
# between a gated and a free branch of the tree; each gets a string of small buffers in front of its
# pin, as many as its miss needs, where setup leaves room for them
proc mend_hold {margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master BUFx2_ASAP7_75t_R
  set step 10.0
  set added 0
  # every figure is read before the first edit, since a query after one retimes the design
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set misses {}
  foreach {name slack} $ends {
    set stages [expr {int(ceil(($margin - $slack) / $step))}]
    if {[get_property [get_pins $name] slack_max] < 4 * $stages * $step} continue
    lappend misses $name $stages
  }
  # edits are made on placement estimates, because after global routing each buffer would reroute the
  # design; the caller routes the new nets afterwards
  estimate_parasitics -placement
  foreach {name stages} $misses {
    set db_pin [sta::sta_to_db_pin [get_pins $name]]
    lassign [[$db_pin getInst] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $master -load_pins [list $name] -location $location \
        -buffer_name "hold_mend_$added" -net_name "hold_mend_net_$added"
      incr added
    }
  }
  puts "mend_hold: [expr {[llength $misses] / 2}] endpoints within $margin ps, $added buffers"
  return $added
}

# repair_timing -hold on global-route parasitics reroutes the design for every buffer that it adds, so the
# route's parasitics are read back over placement estimates instead, and only the nets that repair edits
# fall back to the estimate
proc repair_hold_over_route {spef margin} {
  estimate_parasitics -global_routing -spef_file $spef
  estimate_parasitics -placement
  set root [file rootname $spef]
  foreach corner {slow fast} {
    read_spef -corner $corner ${root}_$corner.spef
  }
  puts "repair_hold_over_route: hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps before repair"
  with_delay_cells {repair_timing -hold -hold_margin $margin -max_utilization 75}
  mend_hold [expr {$margin / 2.0}]
}

# The kit's delay cells (HB1xp67 to HB4xp67) fall under the platform's bar on sub-x1 drives, which is
# right for logic and slew repair but leaves hold repair only BUFx2, about 10 ps at FF a cell. They are
# freed for hold repair alone, and barred again afterwards
proc with_delay_cells {script} {
  set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  unset_dont_use $cells
  set status [catch {uplevel 1 $script} message options]
  set_dont_use $cells
  return -options $options $message
}
