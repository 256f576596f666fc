# The channels under 20 um between two side-by-side macros, and the zones at their open ends, each as
# {x0 y0 x1 y1} in database units. A zone reaches mouth_depth um beyond the open end and mouth_margin um
# to each side of the channel. In run 21 the detailed route left 451 of its 685 violations in a strip at
# the south mouth of the factor store's channel, where both macros' pins escape, the QR engine's gated
# clock roots start and the rows were 55 to 88% full, against 55% over the core
proc macro_channels {block} {
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channels {}
  foreach left $macros {
    foreach right $macros {
      set gap [expr {[lindex $right 0] - [lindex $left 2]}]
      set low [expr {max([lindex $left 1], [lindex $right 1])}]
      set high [expr {min([lindex $left 3], [lindex $right 3])}]
      if {$gap > 0 && $gap < 20 * $dbu && $high > $low} {
        lappend channels [list [lindex $left 2] $low [lindex $right 0] $high]
      }
    }
  }
  return $channels
}

set mouth_depth 20.0
set mouth_margin 4.0
proc channel_mouths {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set depth [expr {round($::mouth_depth * $dbu)}]
  set margin [expr {round($::mouth_margin * $dbu)}]
  set mouths {}
  foreach channel [macro_channels $block] {
    lassign $channel x0 y0 x1 y1
    set left [expr {max([$core xMin], $x0 - $margin)}]
    set right [expr {min([$core xMax], $x1 + $margin)}]
    if {$y0 > [$core yMin] + $dbu} {
      lappend mouths [list $left [expr {max([$core yMin], $y0 - $depth)}] $right $y0]
    }
    if {$y1 < [$core yMax] - $dbu} {
      lappend mouths [list $left $y1 $right [expr {min([$core yMax], $y1 + $depth)}]]
    }
  }
  return $mouths
}
