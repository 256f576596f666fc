source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/balance_tree.tcl
source [file dirname [info script]]/split_clock_nets.tcl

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

# The tree's upper levels stand at the centroids of their sinks, and the QR engine's gated trees share one
# centroid: in run 18, 207 BUFx12 and 46 clock gates stood in the 14 um channel between two factor-store
# columns and held every violation that its detailed route left. Moving them to just beyond the channel's
# open end (runs 19 and 20) made one bin of 10 x 10 um hold 152 clock cells, and the first pass of run 20's
# detailed route put eight times the die's mean density of violations there. So every clock cell but the
# leaf buffers leaves the channels under 20 um between two macros, a bin of 10 x 10 um in a channel keeps
# at most 4 leaf buffers, and no other bin keeps more than 24 clock cells, against a mean of 7 over the
# bins that hold any. The QR engine's registers stand in the factor store's channels: on run 22's
# placement, sending their leaf buffers out too left 93 leaf buffers more than 40 um outside their
# registers' box (at most 5 with the 4 kept), and one shift path 128 ps short of hold at the global route.
# Each cell that goes moves to the nearest bin with room off the macros (and off the channels, but for
# leaf buffers), weighing the wires from its driver and to its sinks, and moves from the root down;
# where none within three bins has room, it joins the emptiest of those. A long move makes a late branch
# that the balancing below matches across the whole tree: trials that chose bins by the distance to the
# sinks alone, or moved parents and children apart, raised the tree's latency from 508 ps to 786 and
# 565 ps. The pass runs after the build, before the branches are balanced, and again before legalization
# for the cells that the later steps add
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# the channels keep leaf buffers only (flow/channels.tcl); the zones at their open ends, which placement
# leaves about 20% full, keep theirs: on run 22's placement, emptying them too raised the tree's delay
# buffers from 1,330 to 1,561, its setup skew from 287.2 to 311.8 ps and the latest register at the
# stage's end from 576.8 to 791.3 ps
source [file dirname [info script]]/channels.tcl
set channels [macro_channels $block]

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# the macros' own clock buffers stand beside their pins, below
proc is_clock_cell {inst} {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || [string match clkbuf_macro_* [$inst getName]]} {
    return 0
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc sink_centroid {inst} {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [$sink getAvgXY] found x y
      if {!$found} {
        lassign [[$sink getInst] getLocation] x y
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
  }
  if {$n == 0} {
    return [$inst getLocation]
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# the cell that drives a clock cell's clock input, or NULL
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        return [$source getInst]
      }
    }
  }
  return NULL
}

proc clock_depth {inst} {
  set depth 0
  set driver [clock_driver $inst]
  while {$driver ne "NULL" && $depth < 100} {
    incr depth
    set driver [clock_driver $driver]
  }
  return $depth
}

# a buffer whose clock output drives registers or macros only
proc is_leaf_cell {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && [is_clock_cell [$sink getInst]]} {
        return 0
      }
    }
  }
  return 1
}

proc spread_clock_cells {capacity channel_capacity} {
  global bin_size core block dbu macros channels
  set x0 [$core xMin]
  set y0 [$core yMin]
  set columns [expr {int(ceil(double([$core dx]) / $bin_size))}]
  set rows [expr {int(ceil(double([$core dy]) / $bin_size))}]
  set count [dict create]
  set members [dict create]
  set leaving {}
  # leaf buffers that stay in a channel are counted apart, against channel_capacity
  set channel_count [dict create]
  set channel_members [dict create]
  foreach inst [$block getInsts] {
    if {![is_clock_cell $inst]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {int(($x - $x0) / $bin_size)}] [expr {int(($y - $y0) / $bin_size)}]]
    if {[inside $x $y $channels]} {
      if {$channel_capacity > 0 && [is_leaf_cell $inst]} {
        dict lappend channel_members $key $inst
        dict incr channel_count $key
      } else {
        lappend leaving [list [clock_depth $inst] [$inst getName] $inst]
      }
      continue
    }
    dict lappend members $key $inst
    dict incr count $key
  }
  # a bin takes cells when its middle lies in the core and off every macro; one in a channel takes
  # leaf buffers only, channel_capacity of them
  set open [dict create]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$x0 + ($i + 0.5) * $bin_size}]
      set y [expr {$y0 + ($j + 0.5) * $bin_size}]
      if {$x >= [$core xMax] || $y >= [$core yMax] || [inside $x $y $macros]} {
        dict set open [list $i $j] 0
      } elseif {[inside $x $y $channels]} {
        dict set open [list $i $j] channel
      } else {
        dict set open [list $i $j] 1
      }
    }
  }
  # of a full bin's cells, those farthest from their sinks go
  foreach {group limit tally} [list $members $capacity count $channel_members $channel_capacity channel_count] {
  dict for {key cells} $group {
    if {[llength $cells] <= $limit} continue
    set ranked {}
    foreach inst $cells {
      lassign [$inst getLocation] x y
      lassign [sink_centroid $inst] cx cy
      lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] [$inst getName] $inst $cx $cy]
    }
    set ranked [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]]
    foreach entry [lrange $ranked 0 end-$limit] {
      set inst [lindex $entry 2]
      lappend leaving [list [clock_depth $inst] [$inst getName] $inst]
      dict incr $tally $key -1
    }
  }
  }
  # from the root down, so that each cell's driver stands where it will stay; a cell goes where the
  # wires from its driver and to its sinks are shortest, near where it stood
  set moved 0
  set far 0.0
  foreach entry [lsort -integer -index 0 [lsort -index 1 $leaving]] {
    set inst [lindex $entry 2]
    set leaf [is_leaf_cell $inst]
    lassign [sink_centroid $inst] cx cy
    lassign [$inst getLocation] ox oy
    set driver [clock_driver $inst]
    if {$driver ne "NULL"} {
      lassign [$driver getLocation] dx dy
    } else {
      lassign [list $cx $cy] dx dy
    }
    set ci [expr {int(($ox - $x0) / $bin_size)}]
    set cj [expr {int(($oy - $y0) / $bin_size)}]
    set floor [expr {abs($dx - $cx) + abs($dy - $cy)}]
    set best {}
    set emptiest {}
    set reach 3
    for {set r 0} {$r <= $reach || ($best eq {} && $emptiest eq {})} {incr r} {
      if {$r > max($columns, $rows)} break
      for {set i [expr {$ci - $r}]} {$i <= $ci + $r} {incr i} {
        for {set j [expr {$cj - $r}]} {$j <= $cj + $r} {incr j} {
          if {max(abs($i - $ci), abs($j - $cj)) != $r} continue
          if {![dict exists $open [list $i $j]]} continue
          set kind [dict get $open [list $i $j]]
          if {$kind eq "0" || ($kind eq "channel" && !($leaf && $channel_capacity > 0))} continue
          if {$kind eq "channel"} {
            set limit $channel_capacity
            set held [expr {[dict exists $channel_count [list $i $j]] ? [dict get $channel_count [list $i $j]] : 0}]
          } else {
            set limit $capacity
            set held [expr {[dict exists $count [list $i $j]] ? [dict get $count [list $i $j]] : 0}]
          }
          set bx [expr {$x0 + ($i + 0.5) * $bin_size}]
          set by [expr {$y0 + ($j + 0.5) * $bin_size}]
          set d [expr {abs($bx - $dx) + abs($by - $dy) + abs($bx - $cx) + abs($by - $cy) + 0.5 * (abs($bx - $ox) + abs($by - $oy))}]
          if {$held < $limit && ($best eq {} || $d < [lindex $best 0])} {
            set best [list $d $i $j $held $kind]
          }
          if {$emptiest eq {} || $held < [lindex $emptiest 3] || ($held == [lindex $emptiest 3] && $d < [lindex $emptiest 0])} {
            set emptiest [list $d $i $j $held $kind]
          }
        }
      }
      # every bin of a ring further out costs at least half of (r + 0.5) bins more than standing still
      if {$best ne {} && [lindex $best 0] <= $floor + 0.5 * ($r + 0.5) * $bin_size} break
    }
    if {$best eq {}} {
      set best $emptiest
    }
    if {$best eq {}} {
      error "cts: no bin for [$inst getName]"
    }
    lassign $best d i j held kind
    # cells that share a bin stand on a grid of 2 x 2 um about its middle
    set x [expr {round($x0 + ($i + 0.5) * $bin_size + (2.0 * ($held % 4) - 3.0) * $dbu)}]
    set y [expr {round($y0 + ($j + 0.5) * $bin_size + (2.0 * ($held / 4 % 4) - 3.0) * $dbu)}]
    set far [expr {max($far, double(abs($x - $ox) + abs($y - $oy)) / $dbu)}]
    $inst setLocation $x $y
    if {$kind eq "channel"} {
      dict set channel_count [list $i $j] [expr {$held + 1}]
    } else {
      dict set count [list $i $j] [expr {$held + 1}]
    }
    incr moved
  }
  return [list $moved $far]
}

set bin_size [expr {10 * $dbu}]
set clock_bin_capacity 24
set channel_leaf_capacity 4
lassign [spread_clock_cells $clock_bin_capacity $channel_leaf_capacity] moved far
puts "cts: [llength $channels] macro channels under 20 um; $moved clock cells moved out of channels and full bins, the farthest [format %.1f $far] um"
write_db $out/tree.odb

# the builder balances gated branches against free ones only coarsely: the core registers arrived from
# 446 to 572 ps at SS. Each branch that arrives early gets a string of small buffers at its input, ahead of
# its clock gate, or of its leaf buffer where no gate is above it
puts "cts: [split_register_nets] nets split between registers and other clock cells"
puts "cts: [split_leaf_nets_at_macros] leaf buffers added where a leaf net's registers stand on both sides of a macro"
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

lassign [spread_clock_cells $clock_bin_capacity $channel_leaf_capacity] moved far
puts "cts: $moved clock cells moved out of full bins before legalization, the farthest [format %.1f $far] um"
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
