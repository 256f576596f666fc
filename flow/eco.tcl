# The ECO on the routed database: the edits that flow/eco_plan.tcl found are made here, the nets that
# they change are routed again, and the result is extracted
source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/constraints.tcl

set out $::env(OUT)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set reports $out/reports
read_db $out/$from.odb
set_parasitics
source [file dirname [info script]]/routing_layers.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# the edits that flow/eco_plan.tcl found are made while the global router follows them, so that it
# routes every net that they change; each net that a moved, resized, new or reconnected cell touches
# loses its wires and is routed again
set touched {}
proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}
proc eco_find {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}
proc eco_net {name {type SIGNAL}} {
  [odb::dbNet_create $::block $name] setSigType $type
}
proc eco_cell {name master} {
  odb::dbInst_create $::block [$::db findMaster $master] $name
}
proc eco_swap {name old_master master} {
  set inst [eco_find $name]
  if {[[$inst getMaster] getName] ne $old_master} {
    error "eco: $name is [[$inst getMaster] getName], not $old_master"
  }
  $inst swapMaster [$::db findMaster $master]
  # the threshold-voltage flavours of a cell share its layout, so their wires stay
  if {[eco_footprint $old_master] ne [eco_footprint $master]} {
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
}
proc eco_footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
  return $footprint
}
proc eco_place {name x y orient} {
  set inst [eco_find $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}
proc eco_connect {name mterm net_name} {
  set iterm [[eco_find $name] findITerm $mterm]
  set net [$::block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "eco: cannot connect $name/$mterm to $net_name"
  }
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}
proc eco_disconnect {name mterm} {
  set iterm [[eco_find $name] findITerm $mterm]
  eco_touch [$iterm getNet]
  $iterm disconnect
}
proc eco_remove {name} {
  set inst [eco_find $name]
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)

# The router can stop with DRT-1231 (a pin without an access point) on a net that the edits did not
# touch, although the pin has one in a pin access run on the same database. The remedy is to route
# that net again too: the stage's recipe (flow/backend.mk) lists each such pin in ${to}_reroute.txt and
# starts the stage again, and the nets of the listed pins lose their wires here
if {[file exists $out/${to}_reroute.txt]} {
  set handle [open $out/${to}_reroute.txt]
  foreach pin [split [string trim [read $handle]] "\n"] {
    set slash [string last / $pin]
    set inst [eco_find [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net at $pin"
    }
    eco_touch [$iterm getNet]
    puts "eco: [[$iterm getNet] getName] at $pin routed again"
  }
  close $handle
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $reports/congestion_$to.rpt
check_placement -verbose

global_connect

# The router's stock schedule opens with three passes that visit every window of the die; on a routed
# database they route only the nets without wires, yet each costs as much as a first route (about
# 70 minutes here). The ECO runs one such pass, which routes the edited nets and finds every
# violation, and then repair passes, which open only the windows that hold a violation and rip up
# only the nets in it. Each round of seven repair passes shifts the windows by one gcell a pass, so
# that a violation on one window's edge lies inside the next, and doubles the cost of shapes and
# violations from round to round (flow/route_steps.tcl). ECO_REPAIR_PASSES bounds their number; the
# route stops at zero.
detailed_route -output_drc $reports/${to}_drc.rpt -single_step_dr -verbose 1
# window 14 gcells (flow/route.tcl), 3 maze passes, shape cost 8, no violation cost, fixed-shape cost 8,
# cost decay 0.95, ripup mode 3 (nets without wires only), along the guides.
# A pin whose one access point lies across a window's edge stops the pass with DRT-1231 (run 17: four
# pins on nets without edits, in four starts of the stage). The router cannot go on after that error:
# run 18's pass, started again in the same process, aborted in initDR_mergeBoundaryPin. So the stage
# ends, and its recipe (flow/backend.mk) lists the pin and starts it again
source [file dirname [info script]]/route_steps.tcl
drt::step_dr 14 0 3 8 0 8 0.95 3 1
puts "eco route: first pass, [drt::detailed_route_num_drvs] violations"
route_repair_passes "eco route" $::env(ECO_REPAIR_PASSES)
drt::step_end
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
write_db $out/$to.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$to.spef
read_routed_parasitics $out/$to.spef
free_scan_enable
report_stage $to
report_check_types -max_slew -max_capacitance -max_fanout
