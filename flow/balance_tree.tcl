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
