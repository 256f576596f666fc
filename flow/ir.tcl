source [file dirname [info script]]/read_kit.tcl
source [file dirname [info script]]/constraints.tcl

set out $::env(OUT)
set reports $out/reports
read_db $out/placed.odb
read_constraints $sdc_file
set_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# estimated activity: a quarter of the inputs toggle each cycle, the crossing bus every cycle
set_power_activity -input -activity 0.25 -duty 0.5
set_power_activity -input_ports [get_ports {fh_in[*]}] -activity 1.0 -duty 0.5

# macro power at the power-virus load, from the specification
foreach {master milliwatts} {fakeram_256x64 2.0 fakeram_256x128 3.5 fakeram7_64x256 4.5} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
    }
  }
}

# bumps on a 50 um grid centred on the die, VDD and VSS alternating in both directions
set pitch 50.0
set pad 16.0
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set columns [expr {round($die_width / $pitch)}]
set rows [expr {round($die_height / $pitch)}]
set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
set supply 0.63

set files(VDD) [open $reports/bumps_vdd.loc w]
set files(VSS) [open $reports/bumps_vss.loc w]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    if {($column + $row) % 2 == 0} {
      puts $files(VDD) [format "%.3f,%.3f,%.1f,%.2f" $x $y $pad $supply]
    } else {
      puts $files(VSS) [format "%.3f,%.3f,%.1f,%.2f" $x $y $pad 0.0]
    }
  }
}
close $files(VDD)
close $files(VSS)

utl::redirectFileBegin $reports/power.rpt
report_power
utl::redirectFileEnd

utl::redirectFileBegin $reports/ir.rpt
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -vsrc $reports/bumps_vdd.loc -voltage_file $reports/ir_vdd.csv
analyze_power_grid -net VSS -vsrc $reports/bumps_vss.loc -voltage_file $reports/ir_vss.csv
utl::redirectFileEnd
