# the clock input of a register's branch: its clock gate, or its leaf buffer where no gate is above it
proc branch_input {flop} {
  set net [[$flop findITerm CLK] getNet]
  set leaf_input {}
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return $leaf_input
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {![string match BUF* $master]} {
      return $leaf_input
    }
    set input [$inst findITerm A]
    if {$leaf_input eq {}} {
      set leaf_input $input
    }
    set net [$input getNet]
  }
}

# Leaf nets of the tree, which drive registers, are routed as signal nets on M2 to M7 (the global router
# keeps the clock layers for the nets above them), so their length costs slew. The tree builder leaves
# some leaf buffers outside their registers' box, up to 30 um from them, and some leaf nets spread over
# 50 um. Each leaf buffer that stands more than min_um outside its registers' box moves to their median,
# with the tree's load cells on its net, and each leaf net whose registers span more than split_um
# (half-perimeter) is halved along its longer side: a copy of its buffer, on the same input net,
# drives the far half from that half's median. Returns the moved and the split nets' counts
proc spread_leaf_nets {min_um split_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set moved 0
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    set loads {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]]} {
        lappend loads $inst
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
    if {$driver eq {} || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [leaf_box $sinks] x0 y0 x1 y1
    lassign [$driver getLocation] x y
    if {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0) > $min_um * $dbu} {
      set centre [leaf_median $sinks]
      $driver setLocation {*}$centre
      foreach load $loads {
        $load setLocation {*}$centre
      }
      incr moved
    }
    if {[llength $sinks] < 4 || ($x1 - $x0) + ($y1 - $y0) <= $split_um * $dbu} continue
    set sinks [lsort -integer -index [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    set far [lrange $sinks $half end]
    set copy [odb::dbInst_create $block $buffer "clkspread_$split"]
    set copy_net [odb::dbNet_create $block "clkspread_net_$split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink $far {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[leaf_median $far]
    $copy setPlacementStatus PLACED
    set centre [leaf_median [lrange $sinks 0 [expr {$half - 1}]]]
    $driver setLocation {*}$centre
    foreach load $loads {
      $load setLocation {*}$centre
    }
    incr split
  }
  global_connect
  return [list $moved $split]
}
# A leaf net whose registers stand on both sides of a macro reaches across it on the signal layers: in
# run 23 one leaf buffer fed registers in the channels west and east of u_fstore1 through 175 um of
# wire, which gave 191 ps of clock slew at TT and 68 ps of port skew. Such a net is parted at the gap
# that holds the macro (clock_split_point in flow/split_clock_nets.tcl), again for each part until no
# part has a macro between its registers. A leaf buffer's part on the far side gets a copy of the
# buffer on the same input net, at that part's median; a clock gate's leaf net gets a BUFx12 for each
# part, so that both parts keep one delay below the gate. Done at the tree stage, the global route
# finds tracks for the parent net across the macro; run 24 did it as an ECO on the routed design, and
# the route stalled over the macros. Returns the number of parts added
proc split_leaf_nets_at_macros {} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  set added 0
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    set driver {}
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      } elseif {![string match clkload* [$inst getName]]} {
        incr others
      }
    }
    # a net that also feeds clock cells is parted below them (split_register_nets runs first)
    if {$driver eq {} || $others || [llength $sinks] < 2} continue
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    set best {}
    foreach axis {0 1} {
      set sorted [lsort -integer -index $axis $sinks]
      lassign [clock_split_point $sorted $axis $macros] index blocked gap
      if {$blocked && ($best eq {} || $gap > [lindex $best 2])} {
        set best [list $sorted $index $gap]
      }
    }
    if {$best eq {}} continue
    lassign $best sorted index
    set near [lrange $sorted 0 $index]
    set far [lrange $sorted [expr {$index + 1}] end]
    if {[string match BUF* $master]} {
      # the part nearer the buffer keeps it
      lassign [$driver getLocation] dx dy
      lassign [leaf_median $near] nx ny
      lassign [leaf_median $far] fx fy
      if {abs($fx - $dx) + abs($fy - $dy) < abs($nx - $dx) + abs($ny - $dy)} {
        lassign [list $far $near] near far
      }
      set input [[$driver findITerm A] getNet]
      set parts [list $far]
    } else {
      set input $net
      set parts [list $near $far]
    }
    foreach part $parts {
      set copy [odb::dbInst_create $block $buffer "clkmacro_$added"]
      set copy_net [odb::dbNet_create $block "clkmacro_net_$added"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      foreach sink $part {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation {*}[leaf_median $part]
      $copy setPlacementStatus PLACED
      lappend queue $copy_net
      incr added
    }
    if {[string match BUF* $master]} {
      lappend queue $net
    }
  }
  global_connect
  return $added
}

proc leaf_box {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}
proc leaf_median {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set middle [expr {[llength $sinks] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# registers that share a net with other clock cells get a buffer of their own, so that a delay ahead of
# them reaches no other branch
proc split_register_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set flops {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master]} {
        lappend flops [[$iterm getInst] getName]/CLK
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        incr others
      }
    }
    if {![llength $flops] || !$others} continue
    set first [sta::sta_to_db_pin [get_pins [lindex $flops 0]]]
    lassign [[$first getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $flops \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name "clksplit_$split" -net_name "clksplit_net_$split"
    [$first getNet] setSigType CLOCK
    incr split
  }
  return $split
}

# the core registers of clk by the input of their branch
proc clock_branches {} {
  set branches {}
  foreach cell [all_registers -clock [get_clocks clk] -cells] {
    set flop [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$flop getMaster] getName]]} continue
    set input [branch_input $flop]
    if {$input eq {}} continue
    dict lappend branches [[$input getInst] getName]/[[$input getMTerm] getName] $flop
  }
  return $branches
}

proc branch_latencies {branches} {
  set means {}
  dict for {key flops} $branches {
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
    }
    dict set means $key [expr {$sum / [llength $flops]}]
  }
  return $means
}

# in rounds, each branch whose mean latency at SS lies more than the tolerance before the 95th percentile
# of all its registers gets one more small buffer at its input; refresh brings the parasitics up to date
proc balance_branches {branches tolerance refresh prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latencies {}
  dict for {key flops} $branches {
    foreach flop $flops {
      lappend latencies [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    }
  }
  set latencies [lsort -real $latencies]
  set target [lindex $latencies [expr {int(0.95 * [llength $latencies])}]]
  set added 0
  for {set round 0} {$round < 10} {incr round} {
    set early 0
    dict for {key mean} [branch_latencies $branches] {
      if {$mean > $target - $tolerance} continue
      incr early
      set db_pin [sta::sta_to_db_pin [get_pins $key]]
      lassign [[$db_pin getInst] getLocation] x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $key] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "${prefix}_$added" -net_name "${prefix}_net_$added"
      [$db_pin getNet] setSigType CLOCK
      incr added
    }
    puts [format "balance: round %d, %d of %d branches more than %.0f ps before %.1f ps" \
      $round $early [dict size $branches] $tolerance $target]
    if {!$early} break
    uplevel #0 $refresh
  }
  return $added
}
