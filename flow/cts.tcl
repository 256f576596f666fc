source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/balance_tree.tcl

set out $::env(OUT)
read_db $out/stitched.odb
read_constraints $sdc_file
set_parasitics
set_dont_use $dont_use
set block [ord::get_db_block]

# the macros' clock pins leave the net during the build, so that the builder gives them no tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# the global route detours long clock nets, whose wire delay grows with the square of their length, so no
# net of the tree may span much more than 50 um
repair_clock_nets -max_wire_length 50

# The QR engine's clock gates and the roots of their gated trees land near the engine's middle, in the
# 14 um channel between two factor-store columns: in run 18, 80 BUFx12 roots and 35 gates there held
# every violation that the detailed route left. Clock gates and tree buffers in a channel narrower than
# 20 um between two macros move to just beyond the channel's open end. The legalizer puts about half of
# them back (run 19); blocking the channels while it ran left the global route congested
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set channels {}
foreach left $macros {
  foreach right $macros {
    set gap [expr {[$right xMin] - [$left xMax]}]
    set low [expr {max([$left yMin], [$right yMin])}]
    set high [expr {min([$left yMax], [$right yMax])}]
    if {$gap > 0 && $gap < 20 * $dbu && $high > $low} {
      lappend channels [list [$left xMax] $low [$right xMin] $high]
    }
  }
}
set moved_out 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set clock_cell [string match ICG* $master]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {!$clock_cell || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      if {$y0 - $dbu > [$core yMin]} {
        set target [expr {$y0 - 2 * $dbu}]
      } else {
        set target [expr {$y1 + $dbu}]
      }
      $inst setLocation $x $target
      incr moved_out
      break
    }
  }
}
puts "cts: [llength $channels] macro channels under 20 um, $moved_out clock cells moved out of them"
write_db $out/tree.odb

# the builder balances gated branches against free ones only coarsely: the core registers arrived from
# 446 to 572 ps at SS. Each branch that arrives early gets a string of small buffers at its input, ahead of
# its clock gate, or of its leaf buffer where no gate is above it
puts "cts: [split_register_nets] nets split between registers and other clock cells"
lassign [spread_leaf_nets 5.0 40.0] moved split
puts "cts: $moved leaf buffers moved to their registers, $split leaf nets split"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: [balance_branches [clock_branches] 8.0 {estimate_parasitics -placement} clkdelay] delay buffers ahead of early branches"

# each macro takes the clock from the nearest leaf of the register tree below its old net
proc leaf_nets {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # the builder's dummy loads have no output net
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {[string match SDF* $master]} {
      incr flops
    }
  }
  if {$flops > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "cts: [$net getName] has no driver"
}

# the slow-corner arrival at a register's clock pin, with the tree's estimated wires
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc leaf_latency {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend arrivals [clock_arrival [$iterm getInst]]
    }
  }
  return [mean $arrivals]
}

# every net of the register tree below a clock net, clock gates excluded
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[tree_nets $output]
      }
    }
  }
  return $nets
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
}

proc distance_to {net x y} {
  lassign [driver_location $net] net_x net_y
  return [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $::dbu}]
}

# A macro is clocked macro_advance ps (SS) ahead of the registers that launch into it. Its inputs need
# 50 ps of hold at every corner and a register's clock-to-output at FF is about 20 ps, so a macro clocked
# with its launching registers took about four hold buffers on each of its 1,766 inputs (run 15: 7,686
# after the tree). Reads lose nothing, since the macro's output comes 218 ps after its clock. The clock
# pin loads a wire of 25 fF, so it gets a buffer of its own beside the pin, fed from the tree net whose
# arrival plus that buffer's delay comes nearest to the target, among the nets within reach
set macro_advance 80.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reach 60.0
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_buffers {}
set index 0
foreach {pin name} $macro_clocks {
  set inst [$pin getInst]
  set leaves [leaf_nets [$block findNet $name]]
  if {![llength $leaves]} {
    error "cts: no leaf of the register tree below $name"
  }
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set launch {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set cell [sta::sta_to_db_inst $start]
    if {[string match SDF* [[$cell getMaster] getName]]} {
      lappend launch [clock_arrival $cell]
    }
  }
  if {![llength $launch]} {
    error "cts: no register launches into [$inst getName]"
  }
  lassign [$pin getAvgXY] found x y
  set nearest {}
  foreach leaf $leaves {
    set distance [distance_to $leaf $x $y]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }

  # the buffer stands in the channel that the pins face
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  $buffer setLocation [expr {round($x + $side * 2.0 * $dbu)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  [$buffer findITerm A] connect [lindex $nearest 1]
  lappend macro_buffers $pin $buffer [$block findNet $name] [expr {[mean $launch] - $macro_advance}] [llength $launch]
  incr index
}

# the buffer's delay depends on the wire to the net chosen, so the choice is refined three times,
# and each macro keeps the net that came nearest
set chosen {}
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  foreach {pin buffer root target count} $macro_buffers {
    set inst [$pin getInst]
    set input [[$buffer findITerm A] getNet]
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set error [expr {abs($arrival - $target)}]
    if {![dict exists $chosen $buffer] || $error < [lindex [dict get $chosen $buffer] 0]} {
      dict set chosen $buffer [list $error $input]
    }
    if {$pass == 3} continue
    set delay [expr {$arrival - [driver_arrival $input]}]
    lassign [$pin getAvgXY] found x y
    set best {}
    foreach net [lrange [tree_nets $root] 1 end] {
      set cost [expr {abs([driver_arrival $net] + $delay - $target) + max(0.0, [distance_to $net $x $y] - $reach)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 1]
  }
}
dict for {buffer choice} $chosen {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $choice 1]
}

estimate_parasitics -placement
foreach {pin buffer root target count} $macro_buffers {
  set inst [$pin getInst]
  set input [[$buffer findITerm A] getNet]
  lassign [$pin getAvgXY] found x y
  puts [format "cts: %s from %s, %.1f um away; clock pin %.1f ps, target %.1f ps (%d launching registers)" \
    [$inst getName] [$input getName] [distance_to $input $x $y] \
    [get_property [get_pins [$inst getName]/clk] arrival_max_rise] $target $count]
}

detailed_placement

# port budgets now count from the tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
free_scan_enable

estimate_parasitics -placement
report_stage "cts before repair"
report_clock_skew -setup
report_clock_skew -hold

write_db $out/cts.odb
