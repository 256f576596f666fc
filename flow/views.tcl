source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/constraints.tcl

# one corner a session, because with both loaded the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set library [dict get {slow SS fast FF} $corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib [concat $corner_files($library) $macro_libs] {
  read_liberty $lib
}

set out $::env(OUT)
set views $out/views
file mkdir $views
read_db $out/final.odb

# the port drivers stay out of the timing model, since the integrating level brings its own
set handle [open $sdc_file]
set text [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $out/model_input_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $text
close $handle

set_parasitics
read_spef $out/final.spef
set ::clock_tree_built 1
read_constraints $model_sdc
read_spef $out/final.spef

write_timing_model -library_name ${::env(DESIGN)}_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
