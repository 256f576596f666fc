source [file dirname [info script]]/read_kit.tcl
source [file dirname [info script]]/constraints.tcl

set out $::env(OUT)
read_db $out/io.odb
read_constraints $sdc_file
set_parasitics
set_dont_use $dont_use
check_constraints
free_scan_enable

# insbuf leaves a buffer on every constant module output, read or not, so drop the ones that drive nothing
set block [ord::get_db_block]
set unloaded {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    lappend unloaded $inst
  }
}
foreach inst $unloaded {
  odb::dbInst_destroy $inst
}
puts "removed [llength $unloaded] buffers that drive nothing"

# one tie cell a module drives every constant pin of it, so give the loads their own ties
foreach tie [list $tie_low $tie_high] {
  set cell [lindex $tie 0]
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/[lindex $tie 1]
}

buffer_ports -inputs -outputs

# the rows in front of each macro's pin edge are kept free through placement and handed back after it, so
# that the tree's and hold repair's cells in front of the pins find room there: run 10 had 974 hold cells in
# one combining-store unit, whose last ones legalization put across the macro from their pins
set reserve_width 2.7
set halo 1.08
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reserved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    }
  }
  set width [expr {round(($halo + $reserve_width) * $dbu)}]
  if {$west > $east} {
    set x0 [expr {max([$core xMin], [$box xMin] - $width)}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {min([$core xMax], [$box xMax] + $width)}]
  }
  set strip [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  odb::dbStringProperty_create $strip pin_reserve [$inst getName]
  incr reserved
}
puts "reserved the rows in front of $reserved macros' pin edges"

# the zones at the channels' open ends take cells to at most mouth_fill percent of their rows while the
# cells are spread (flow/channels.tcl); the limit is lifted before legalization, which would read it as a
# full blockage
source [file dirname [info script]]/channels.tcl
set mouth_fill 40.0
set mouths 0
foreach zone [channel_mouths $block] {
  set limit [odb::dbBlockage_create $block {*}$zone]
  $limit setMaxDensity $mouth_fill
  odb::dbStringProperty_create $limit mouth_limit 1
  incr mouths
}
puts "limited $mouths channel mouths to $mouth_fill% of their rows"

global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/global.odb
