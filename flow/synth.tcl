yosys -import
source [file dirname [info script]]/kit.tcl

set top $::env(DESIGN)
set out $::env(OUT)
file mkdir $out

# kit cells and macros as black boxes
foreach lib [concat [kit_libs SS {LVT RVT}] $macro_libs] {
  read_liberty -lib $lib
}

set include_args {}
foreach folder [lsort -unique [lmap file $::env(RTL_FILES) {file dirname $file}]] {
  lappend include_args -I $folder
}
read_slang --keep-hierarchy --top $top {*}$include_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# register arrays become flops before synth, whose memory passes would drop constant bit lanes, join words
# and move read registers, and so name flops after other words and bits than the RTL's
yosys proc -norom
memory_collect
memory_map
opt_clean

# Booth multipliers, carry-save trees and Kogge-Stone carries; state machines keep their RTL encoding
synth -top $top -hieropt -nofsm -booth -arith_tree -extra-map +/choices/kogge-stone.v -noabc
opt -purge

# flops only with scan twins
set logic_libs [kit_libs SS LVT]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
# flops take the names of their registers, so that timing reports point at the RTL
yosys rename -wire -suffix _reg
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

setundef -zero

# combinational mapping for delay at the slow corner
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
# map for the time left after uncertainty (30 ps), the 5% late derate, setup and about 50 ps of wire
set mapping_target_ps [expr {$clock_period_ps - 140.0}]
abc -D $mapping_target_ps {*}$liberty_args {*}$dont_use_args -constr $constraints
opt_clean -purge

splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -o $out/synth_check.txt check
check -assert -mapped
set stat_args {}
foreach lib [concat [kit_libs SS {LVT RVT}] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
# the netlist keeps its modules, so that every cell of the linked design carries its instance path
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
