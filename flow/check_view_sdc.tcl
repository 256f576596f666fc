source [file dirname [info script]]/read_kit.tcl

set design $::env(DESIGN)
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)

proc fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

# the netlist is read again only to bind the constraints, since OpenSTA keeps one set of them a session
read_verilog $views/$design.v
link_design $design

utl::teeStringBegin
set failed [catch {read_sdc $views/${design}_$mode.sdc} message]
set text [utl::teeStringEnd]
if {$failed} {
  fail "sdc $mode: $message"
}
set warnings [regexp -all -line -inline {^\[WARNING [A-Z]+-[0-9]+\].*$} $text]
if {[llength $warnings]} {
  fail "sdc $mode: [llength $warnings] warnings, first: [lindex $warnings 0]"
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks "[get_full_name $clock] [format %g [get_property $clock period]] ps"
}
if {![llength $clocks]} {
  fail "sdc $mode: no clock"
}

utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
set text [string trim [utl::teeStringEnd]]
if {$text ne ""} {
  fail "sdc $mode: check_setup reports [lindex [split $text \n] 0]"
}

# endpoints left unconstrained are a matter of timing coverage, which sign-off judges, so they are only counted
utl::teeStringBegin
check_setup -unconstrained_endpoints
set text [utl::teeStringEnd]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
puts "views: sdc $mode clocks [join $clocks {, }]; every port has a delay; $unconstrained unconstrained endpoints"
