# two outlines that the utilization check must refuse, drawn on the scan netlist like the floorplan stage
source [file dirname [info script]]/../../flow/read_kit.tcl

read_db $::env(OUT)/scan.odb

proc outline {width height file} {
  set margin 2.16
  initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] -site $::site
  write_db $file
}

# 1.7 : 1 at 52%
outline 306.396 180.360 $::env(OUT)/outline_wide.odb

# 1.6 : 1 at 50.5%
outline 301.536 188.460 $::env(OUT)/outline_loose.odb
