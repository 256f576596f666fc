source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/constraints.tcl

# the mode's constraints as the final design is timed with them, so that each port budget's clock arrival
# is written out as the register pin that at_mean_arrival chose, and the view needs no script of its own
set out $::env(OUT)
read_db $out/final.odb
read_routed_parasitics $out/final.spef
write_sdc -no_timestamp $out/views/$::env(DESIGN)_$::env(VIEW_MODE).sdc
