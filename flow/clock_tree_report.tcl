source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/constraints.tcl

# the tree's figures at SS on the extracted final design, one corner loaded
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib [concat $corner_files(SS) $macro_libs] {
  read_liberty $lib
}

set out $::env(OUT)
set design [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "final"}]
read_db $out/$design.odb
read_spef $out/$design.spef
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc clock_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
      return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  error "clock tree: no clock pin on [$inst getName]"
}

# core registers: every scan flop on clk
set arrivals {}
set register_arrival [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_property $clocks name] ne "clk"} continue
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  dict set register_arrival [$inst getName] $arrival
}
if {[llength $arrivals] < 1000} {
  error "clock tree: only [llength $arrivals] registers on clk"
}

set figures [dict create]
dict set figures registers [llength $arrivals]
dict set figures insertion_min_ps [tcl::mathfunc::min {*}$arrivals]
dict set figures insertion_mean_ps [mean $arrivals]
dict set figures insertion_max_ps [tcl::mathfunc::max {*}$arrivals]
dict set figures spread_ps [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
dict set figures spread_1_99_ps [expr {[percentile $arrivals 0.99] - [percentile $arrivals 0.01]}]

# setup skew as the timer reports it for clk paths
utl::teeStringBegin
report_clock_skew -setup -digits 1
set text [utl::teeStringEnd]
if {![regexp -line {^\s*(-?[0-9.]+)\s+setup skew} $text match setup_skew]} {
  error "clock tree: no setup skew in the timer's report"
}
dict set figures setup_skew_ps $setup_skew

# macros: the clock pin's arrival against the mean of the registers that launch into it
set macro_lines {}
set advances {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set launch {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set start_name [[sta::sta_to_db_inst $start] getName]
    if {[dict exists $register_arrival $start_name]} {
      lappend launch [dict get $register_arrival $start_name]
    }
  }
  if {![llength $launch]} {
    error "clock tree: no register launches into $name"
  }
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set advance [expr {[mean $launch] - $arrival}]
  lappend advances $advance
  lappend macro_lines [format "%-24s %6d %9.1f %9.1f %8.1f" $name [llength $launch] [mean $launch] $arrival $advance]
}
if {[llength $advances] != 11} {
  error "clock tree: [llength $advances] macros, not 11"
}
dict set figures macro_advance_min_ps [tcl::mathfunc::min {*}$advances]
dict set figures macro_advance_max_ps [tcl::mathfunc::max {*}$advances]

# tree cells by the stage that added them
set counts [dict create tree_buffers 0 dummy_loads 0 builder_delay_buffers 0 balance_buffers 0 split_buffers 0 macro_buffers 0 gates 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict incr counts gates
  } elseif {[string match clkbuf_macro_* $name]} {
    dict incr counts macro_buffers
  } elseif {[string match clkbuf* $name]} {
    dict incr counts tree_buffers
  } elseif {[string match clkload* $name]} {
    dict incr counts dummy_loads
  } elseif {[string match *delaybuf_* $name]} {
    dict incr counts builder_delay_buffers
  } elseif {[string match clkdelay_* $name]} {
    dict incr counts balance_buffers
  } elseif {[string match clksplit_* $name] || [string match clkspread_* $name]} {
    dict incr counts split_buffers
  }
}
dict for {key value} $counts {
  dict set figures $key $value
}

set report [open $out/reports/clock_tree.txt w]
puts $report "clock tree of clk at SS on $design.odb with $design.spef"
dict for {key value} $figures {
  puts $report [format "%-22s %s" $key [expr {[string is integer $value] ? $value : [format %.1f $value]}]]
}
puts $report ""
puts $report [format "%-24s %6s %9s %9s %8s" macro launch mean_ps clk_ps ahead_ps]
foreach line $macro_lines {
  puts $report $line
}
close $report
puts "clock tree: [file normalize $out/reports/clock_tree.txt]"
