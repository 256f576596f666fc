# Repair passes of the detailed router, shared by the detailed route (flow/route.tcl) and the ECO's
# route (flow/eco.tcl). The router must have been started with detailed_route -single_step_dr and have
# made at least one pass over the whole die, since it reads no violations back from a database.
#
# Each pass opens windows of 7 gcells around the violations only, with eight maze passes, ripup mode 0
# (the nets in each violation) and off the guides. A round of seven passes shifts the window origin by one
# gcell a pass, from 0 to -6, so that a violation on one window's edge lies inside another; from round to
# round the cost of shapes doubles (8 up to 128), the cost of a violation doubles every second round
# (32 up to 128), and the cost of fixed shapes grows by 16 (16 up to 80). The first round has the costs
# of the router's stock rows 3 to 9. The passes stop at zero violations, after $count passes, or after a
# whole round without a new lowest count, since run 17's ECO held 27 violations through its last passes at
# about ten minutes a pass. The procedure returns the violations left.
proc route_repair_passes {label count} {
  set violations [drt::detailed_route_num_drvs]
  set pass 0
  set lowest $violations
  set stalled 0
  while {$violations > 0 && $pass < $count && $stalled < 7} {
    set round [expr {$pass / 7}]
    set offset [expr {-($pass % 7)}]
    set shape_cost [expr {8 << min($round, 4)}]
    set marker_cost [expr {32 << min($round / 2, 2)}]
    set fixed_cost [expr {16 * (1 + min($round, 4))}]
    # A pin whose only access point lies outside a window's routing box stops the router with DRT-1231
    # when its net is routed in that window (run 15's ECO route, twice). The error ends only that pass,
    # whose windows keep their earlier wires, and the next pass opens its windows one gcell further on
    if {[catch {drt::step_dr 7 $offset 8 $shape_cost $marker_cost $fixed_cost 0.95 0 0} message]} {
      if {![string match *DRT-1231* $message] && ![string match "*does not have access point*" $message]} {
        error $message
      }
      puts "${label}: repair pass [expr {$pass + 1}] stopped: $message"
    }
    set violations [drt::detailed_route_num_drvs]
    incr pass
    if {$violations < $lowest} {
      set lowest $violations
      set stalled 0
    } else {
      incr stalled
    }
    puts "${label}: repair pass $pass (offset $offset, costs $shape_cost $marker_cost $fixed_cost), $violations violations"
  }
  return $violations
}
