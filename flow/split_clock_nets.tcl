# A clock net whose routed wire reaches round a macro slows its edge: in run 23 a leaf buffer in the
# channel west of u_fstore1 fed registers in the channels on both sides through 175 um of wire, and
# gave them 191 ps of clock slew at TT, where sign-off allows 60 ps. Each clock net driven by a buffer
# that has a register over the given slew at SS on the extracted wires, or a clock cell over twice
# that, gets a second buffer of the same size, fed from the same net as the first, for the sinks on the
# far side of the widest gap between them. A gap that holds a macro is taken first, so that neither
# buffer drives across it. The builder's dummy loads stay with the first buffer.

proc clock_sink_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# the index in the sorted sinks after which they part, and whether a macro lies in that gap
proc clock_split_point {sinks axis macros} {
  set other [expr {1 - $axis}]
  set low [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink $other}]]
  set high [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink $other}]]
  set best {}
  for {set i 0} {$i < [llength $sinks] - 1} {incr i} {
    set a [lindex $sinks $i $axis]
    set b [lindex $sinks [expr {$i + 1}] $axis]
    set blocked 0
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      set box_low [expr {$axis == 0 ? $x0 : $y0}]
      set box_high [expr {$axis == 0 ? $x1 : $y1}]
      set across_low [expr {$axis == 0 ? $y0 : $x0}]
      set across_high [expr {$axis == 0 ? $y1 : $x1}]
      if {$box_low >= $a && $box_high <= $b && $across_low < $high && $across_high > $low} {
        set blocked 1
      }
    }
    set gap [expr {$b - $a}]
    if {$best eq {} || $blocked > [lindex $best 1] || ($blocked == [lindex $best 1] && $gap > [lindex $best 2])} {
      set best [list $i $blocked $gap]
    }
  }
  return $best
}

proc split_clock_nets {limit} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # every figure is read before the first edit, since a query after one retimes the design
  set chosen {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set master [[$inst getMaster] getName]
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        set worst [expr {max($worst, $slew)}]
      } else {
        set worst [expr {max($worst, $slew / 2.0)}]
      }
      if {![string match clkload* [$inst getName]]} {
        lappend sinks [concat [clock_sink_location $iterm] [list $iterm]]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {$worst <= $limit || [llength $sinks] < 2} continue
    lappend chosen $net $driver $sinks $worst
  }

  set split 0
  foreach {net driver sinks worst} $chosen {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set spans [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
      [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set best {}
    foreach axis {0 1} {
      set sorted [lsort -integer -index $axis $sinks]
      lassign [clock_split_point $sorted $axis $macros] index blocked gap
      set span [lindex $spans $axis]
      if {$best eq {} || $blocked > [lindex $best 0 0] || ($blocked == [lindex $best 0 0] && $span > [lindex $best 0 1])} {
        set best [list [list $blocked $span $gap] $sorted $index]
      }
    }
    lassign $best key sorted index
    set near [lrange $sorted 0 $index]
    set far [lrange $sorted [expr {$index + 1}] end]

    # the half nearer the driver keeps it
    lassign [$driver getLocation] dx dy
    set near_middle [clock_middle $near]
    set far_middle [clock_middle $far]
    if {abs([lindex $far_middle 0] - $dx) + abs([lindex $far_middle 1] - $dy)
        < abs([lindex $near_middle 0] - $dx) + abs([lindex $near_middle 1] - $dy)} {
      lassign [list $far $near] near far
      set far_middle $near_middle
    }

    set copy [odb::dbInst_create $block [$driver getMaster] "clkeco_$split"]
    set copy_net [odb::dbNet_create $block "clkeco_net_$split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink $far {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}$far_middle
    $copy setPlacementStatus PLACED
    puts [format "eco plan: %s split, %d of %d sinks to clkeco_%d, worst slew %.1f ps%s" [$net getName] \
      [llength $far] [llength $sinks] $split $worst [expr {[lindex $key 0] ? ", across a macro" : ""}]]
    incr split
  }
  return $split
}

proc clock_middle {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set middle [expr {[llength $sinks] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}
