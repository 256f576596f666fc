source [file dirname [info script]]/kit.tcl

set design $::env(DESIGN)
set views $::env(VIEWS)

proc fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

# a reader's warning is a name or a statement of the view that it could not place
proc read_view {label command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    fail "$label: $message"
  }
  set warnings [regexp -all -line -inline {^\[WARNING [A-Z]+-[0-9]+\].*$} $text]
  if {[llength $warnings]} {
    fail "$label: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

proc compare_pins {label names reference} {
  set missing [lmap name $reference {expr {$name in $names ? [continue] : $name}}]
  set extra [lmap name $names {expr {$name in $reference ? [continue] : $name}}]
  if {[llength $missing] || [llength $extra]} {
    fail "$label: [llength $missing] pins of the LEF abstract missing ([lrange $missing 0 2]), [llength $extra] not in it ([lrange $extra 0 2])"
  }
}

# abstract
read_lef $tech_lef
read_view lef {read_lef $views/$design.lef}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "lef: no macro $design in $views/$design.lef"
}
if {[$master getType] ne "BLOCK"} {
  fail "lef: $design is of class [$master getType], not BLOCK"
}
set lef_dbu [[$master getLib] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $lef_dbu}]
set height [expr {double([$master getHeight]) / $lef_dbu}]
if {$width <= 0 || $height <= 0} {
  fail "lef: $design has no size"
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {![llength [$mterm getMPins]]} {
    fail "lef: pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [$mterm getIoType]
  }
}
if {![dict size $lef_pins] || ![llength $supply_pins]} {
  fail "lef: $design has [dict size $lef_pins] signal and [llength $supply_pins] supply pins"
}
lassign [$master getOrigin] origin_x origin_y
set left [expr {0.0 - double($origin_x) / $lef_dbu}]
set bottom [expr {0.0 - double($origin_y) / $lef_dbu}]
set die [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
puts [format "views: lef macro %s, class BLOCK, %.3f x %.3f um, %d signal pins, supply pins %s" \
  $design $width $height [dict size $lef_pins] [lsort $supply_pins]]

# kit under the netlist
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib [concat $corner_files(SS) $macro_libs] {
  read_liberty $lib
}

# timing models
foreach corner {slow fast} {
  read_view "liberty $corner" {read_liberty $views/${design}_$corner.lib}
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    fail "liberty $corner: no cell $design in library ${design}_$corner"
  }
  set bits {}
  set supplies {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    # write_timing_model gives the supply ports plain input pins without arcs
    if {[$port is_pwr_gnd] || [$port name] in $supply_pins} {
      lappend supplies [$port name]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [[$members next] name]
      }
      $members finish
    } else {
      lappend bits [$port name]
    }
  }
  $ports finish
  compare_pins "liberty $corner" $bits [dict keys $lef_pins]
  if {[lsort $supplies] ne [lsort $supply_pins]} {
    fail "liberty $corner: supply pins [lsort $supplies], the LEF's [lsort $supply_pins]"
  }
  set arcs [llength [$cell timing_arc_sets]]
  if {!$arcs} {
    fail "liberty $corner: $design has no timing arc"
  }
  puts [format "views: liberty %s cell %s, %d signal pins as in the LEF, supply pins %s, %d timing arc sets, area %.1f um2" \
    ${design}_$corner $design [llength $bits] [lsort $supplies] $arcs [get_property $cell area]]
}

# netlist on the kit's cells and the macros
read_view netlist {
  read_verilog $views/$design.v
  link_design $design
}
set block [ord::get_db_block]
set cells 0
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } else {
    incr cells
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
  if {[dict exists $lef_pins [$bterm getName]] && [dict get $lef_pins [$bterm getName]] ne [$bterm getIoType]} {
    fail "netlist: port [$bterm getName] is [$bterm getIoType], the LEF pin [dict get $lef_pins [$bterm getName]]"
  }
}
compare_pins netlist $ports [dict keys $lef_pins]
if {!$cells || !$macros} {
  fail "netlist: $cells cells and $macros macros"
}
puts "views: netlist $cells cells, $macros macros, [llength [$block getNets]] nets, [llength $ports] ports equal to the LEF's signal pins"

# parasitics on the linked netlist
read_view spef {read_spef $views/$design.spef}
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "spef: no annotation report"
}
if {$partial} {
  fail "spef: $partial drivers with loads missing from their parasitic networks"
}

# a net with one terminal (an unread input, a cell output without load) has no wire to extract
set lone 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "spef: unannotated driver $name is not in the netlist"
    }
    set net [$bterm getNet]
  }
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    fail "spef: net [$net getName] of driver $name has loads and no parasitics"
  }
  incr lone
}
set wired 0
foreach net [$block getNets] {
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    incr wired
  }
}
puts "views: spef on all $wired nets with more than one terminal, none partial; $lone drivers alone on their nets have none"

# what the layout check holds the GDS to
set handle [open $::env(VIEWS_SUMMARY) w]
puts $handle "die $die"
puts $handle "cells [expr {$cells + $macros}]"
puts $handle "macros $macros"
close $handle
