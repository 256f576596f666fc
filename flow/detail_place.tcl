source [file dirname [info script]]/read_kit.tcl
source [file dirname [info script]]/constraints.tcl

set out $::env(OUT)
read_db $out/global.odb
read_constraints $sdc_file
set_parasitics
set_dont_use $dont_use
free_scan_enable

# the channel mouths' density limit holds only while global placement spreads the cells
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[odb::dbStringProperty_find $blockage mouth_limit] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

# electrical repair, then setup repair against the slow corner
estimate_parasitics -placement
repair_design -max_utilization 70
estimate_parasitics -placement
repair_timing -setup -max_utilization 70 -repair_tns 100

detailed_placement
optimize_mirroring

# the rows in front of the macros' pins are free again for the tree and hold repair
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[odb::dbStringProperty_find $blockage pin_reserve] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "released $released reserved strips"
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $out/placed.odb
