source [file dirname [info script]]/read_kit.tcl
source [file dirname [info script]]/constraints.tcl

set out $::env(OUT)
file mkdir $out/reports
read_db $out/placed.odb
read_constraints $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops of a clock, gated branches included; the TAP's flops have no scan twin
proc scan_flops {clock} {
  set points {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set domain [[[$inst findITerm CLK] getNet] getName]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] $inst $domain]
  }
  return $points
}

# a chain runs south down the west half of its flops and back north up the east half, so both ends lie
# near the north edge; each half is walked in bands of eight rows whose direction alternates
set band 2.16
proc walk {points direction} {
  set bands {}
  foreach point $points {
    dict lappend bands [expr {int(floor([lindex $point 1] / $::band))}] $point
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    set eastward [expr {!$eastward}]
    lappend order {*}[lmap point $row {lindex $point 2}]
  }
  return $order
}

# A step of the chain from one branch of the clock tree to another meets the skew between them: on run 09's
# balanced tree, with placement estimates, 4,723 scan inputs missed hold where the step crossed between
# clock nets, and 95 where it did not. So
# the flops are taken one clock net (the clock gate's output or the free clock) at a time. The nets run south
# down the west half of the chain and back north up the east half, by their centres, so both ends lie near
# the north edge; each net's flops are walked in bands of eight rows whose direction alternates
proc order_chain {points} {
  set groups {}
  foreach point $points {
    dict lappend groups [lindex $point 3] $point
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  dict for {domain members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
    if {$x < $middle} {
      lappend west [list $y $members]
    } else {
      lappend east [list $y $members]
    }
  }
  set order {}
  foreach group [lsort -real -decreasing -index 0 $west] {
    lappend order {*}[walk [lindex $group 1] south]
  }
  foreach group [lsort -real -increasing -index 0 $east] {
    lappend order {*}[walk [lindex $group 1] north]
  }

  # a synchronizer's first stage must feed only its second stage in operation, so it never drives scan_out
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *stage1* [[lindex $order $last] getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    incr last -1
  }
  return $order
}

# sixteen chains on clk in strips of equal count from west to east, one on pclk
set core_points [lsort -real -index 0 [scan_flops clk]]
set core_count [llength $core_points]
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $core_count / 16}]
  set last [expr {($chain + 1) * $core_count / 16 - 1}]
  lappend chains [order_chain [lrange $core_points $first $last]]
}
lappend chains [order_chain [scan_flops pclk]]

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set chained [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
if {$chained != $flop_count} {
  error "stitch: $chained of $flop_count scan flops fall into a chain"
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

# scan_out is tied low until now, through one buffer a port
proc port_buffer {name} {
  set net [[$::block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "stitch: $name is driven by [$inst getName], not by a buffer"
      }
      return $inst
    }
  }
  error "stitch: $name has no driver"
}

set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# the gates take scan_en behind its port buffer
set scan_enable {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$scan_enable eq {}} {
  error "stitch: scan_en has no port buffer"
}

# each scan_in gets a port buffer beside its pin, as every other input has
proc input_buffer {index} {
  set bterm [$::block findBTerm "scan_in\[$index\]"]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $::block $::buffer_master "scan_in_buffer_$index"]
  set core [$::block getCoreArea]
  $buffer setLocation [$box xMin] [expr {[$core yMax] - [$::buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  return $net
}

set ties {}
set report [open $out/reports/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
set index 0
foreach chain $chains {
  set previous [input_buffer $index]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  # an AND with the scan enable drives the port's buffer: a chain may end on a datapath flop that no
  # reset reaches, and scan_out must still be known once the reset has ended
  set buffer [port_buffer "scan_out\[$index\]"]
  set input [$buffer findITerm A]
  lappend ties [$input getNet]
  $input disconnect
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  $input connect $gated

  set clock [expr {$index < 16 ? "clk" : "pclk"}]
  set position 0
  foreach inst $chain {
    puts $report "$index\t$clock\t$position\t[$inst getName]"
    incr position
  }
  incr index
}
close $report

# tie cells left without a load
foreach net [lsort -unique $ties] {
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$driver ne {}} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# trace every chain from its port through SI and QN and hold it to the order written above
proc trace_chains {file} {
  set expected {}
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain clock position name
    dict lappend expected $chain $name
  }
  close $handle
  set faults {}
  dict for {chain names} $expected {
    set net [[[$::block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
    set found {}
    while {1} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] != 1} break
      set inst [lindex $next 0]
      lappend found [$inst getName]
      set net [[$inst findITerm QN] getNet]
      if {[llength $found] > [llength $names]} break
    }
    if {$found ne $names} {
      lappend faults "chain $chain: traced [llength $found] flops, listed [llength $names]"
      continue
    }
    set gate [$::block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL" || [[$gate findITerm A] getNet] ne $net || [[$gate findITerm B] getNet] ne $::scan_enable
        || [[[port_buffer "scan_out\[$chain\]"] findITerm A] getNet] ne [[$gate findITerm Y] getNet]} {
      lappend faults "chain $chain: scan_out\[$chain\] is not [lindex $names end] gated by scan_en"
    }
    if {[string match *stage1* [lindex $names end]]} {
      lappend faults "chain $chain: ends on the synchronizer stage [lindex $names end]"
    }
  }
  return $faults
}

set faults [trace_chains $out/reports/scan_chains.tsv]
if {[llength $faults]} {
  error "stitch: [join $faults {; }]"
}

set index 0
foreach chain $chains {
  set length 0.0
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set previous [list [$box xMin] [$box yMin]]
  foreach inst $chain {
    set here [$inst getLocation]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  set changes 0
  set domain {}
  foreach inst $chain {
    set here [[[$inst findITerm CLK] getNet] getName]
    if {$domain ne {} && $here ne $domain} {
      incr changes
    }
    set domain $here
  }
  puts [format "stitch: chain %2d, %4d flops, %.0f um, %d steps between clock nets" $index [llength $chain] [expr {$length / $dbu}] $changes]
  incr index
}

write_db $out/stitched.odb
