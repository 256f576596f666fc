source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/constraints.tcl

set out $::env(OUT)
set reports $out/reports
read_db $out/$::env(FINISH_FROM).odb
set block [ord::get_db_block]

# fill goes in after routing, because the router's memory grows with every instance; the fillers carry no
# shape but the rails, and the decap cells, whose M1 the router would have to avoid, are left out
set fill_masters {}
foreach vt {L SL R} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILL_ $fill_masters
global_connect
check_placement -verbose

# every site of every row is taken
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error [format "finish: %.3f um2 of the rows left empty" [expr {double($row_area - $cell_area) / [$block getDbUnitsPerMicron] ** 2}]]
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# database and DEF before any extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
# the netlist leaves out the cells without a function; they have no Liberty view, so they are found in the LEF
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v

read_constraints $sdc_file
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
read_routed_parasitics $out/final.spef
report_stage "final"
report_check_types -max_slew -max_capacitance -max_fanout

# layout picture without the supply straps; the viewer draws a freshly read block only after the first walk over it
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Instances/Physical/*" visible false
puts "finish: [llength [$block getInsts]] instances"
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 1600 $reports/final.png
