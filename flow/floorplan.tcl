source [file dirname [info script]]/read_kit.tcl

set out $::env(OUT)
read_db $out/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-9)) * $grid}]
}

# outline: cells with scan flops plus macros at 52%, 1.6 : 1 (Specification, floorplan)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed with the RTL (commit 408d893, 15,465 um2 of cells with scan flops): a netlist
# whose cells differ from that by more than 1% needs a new freeze, not a silently moved outline
set frozen_cell_area 15465.0
if {abs($cell_area - $frozen_cell_area) > 0.01 * $frozen_cell_area} {
  error [format "floorplan: %.0f um2 of cells against the freeze's %.0f um2" $cell_area $frozen_cell_area]
}
set target [expr {($cell_area + $macro_area) / 0.52}]

# The die keeps a margin around the core, so that the outermost rails have room for their vias;
# 2.16 um keeps the rows and the macros' M4 pins on the kit's tracks. The height is rounded to whole
# 2.16 um (eight rows, 45 M4 tracks), so that rows, M4 pin tracks and the macros flush with the north
# edge line up, and the width to the 0.054 um placement grid; nothing else moves the outline
set margin 2.16
set row_step 2.16
set column_step 0.054
set height [expr {round(sqrt($target / 1.6) / $row_step) * $row_step}]
set width [expr {round(1.6 * $height / $column_step) * $column_step}]
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%, aspect %.4f" \
  $cell_area $macro_area $width $height [expr {100 * $utilization}] [expr {$width / $height}]]

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# floorplan coordinates are drawn on a 256 x 160 um reference core
set scale_x [expr {$width / 256.0}]
set scale_y [expr {$height / 160.0}]

# macros
set channel 14.0
set sample_w 16.72
set sample_h 42.0
set factor_w 16.72
set factor_h 84.0
set combining_w 33.25
set combining_h 46.8

proc put {name x y orientation} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: macro $name not found"
  }
  set x [expr {$x + $::margin}]
  set y [expr {$y + $::margin}]
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
}

# Combining store in the north-east, a mirrored and an R0 column around one channel. The columns stand
# at x 154 and 235 of the reference core, so the channel is 27.6 um wide: its 2,084 pins sit on every
# M4 track of their edges, and a 14 um channel held fewer M4 tracks (1,952) and rows than they need
set east_end [snap [expr {235 * $scale_x}] 0.054]
set combining_x [snap [expr {154 * $scale_x}] 0.054]
set combining_east [expr {$east_end - $combining_w}]
if {$combining_east - $combining_x - $combining_w < $channel} {
  error "floorplan: the combining store's channel is narrower than $channel um"
}
put u_cstore0/u_macro $combining_x [expr {$height - $combining_h}] MY
put u_cstore1/u_macro $combining_east [expr {$height - $combining_h}] R0
# The lower pair stands two M4 tracks (0.096 um) below the upper one, so that its M4 pins stay on the
# tracks. Abutted, the upper macros' lowest pins (rd_out[0], 0.048 um above their edge) and the wires to
# them lay 0.048 um from the lower macros' obstructions, which M4's spacing table holds as wide metal
# (0.072 um): run 15's ECO route ended with those two violations after 35 repair passes
set stack_gap 0.096
put u_cstore2/u_macro $combining_x [expr {$height - 2 * $combining_h - $stack_gap}] MY
put u_cstore3/u_macro $combining_east [expr {$height - 2 * $combining_h - $stack_gap}] R0

# factor store at the north edge: F0 mirrored and F1 face one channel, F2 faces the channel behind F1
# on a narrow outline F2's back abuts the combining store's
set factor_span [expr {3 * $factor_w + 2 * $channel}]
set factor_x [expr {min([snap [expr {74 * $scale_x}] 0.054], $combining_x - $factor_span)}]
set factor_y [expr {$height - $factor_h}]
put u_fstore0/u_macro $factor_x $factor_y MY
put u_fstore1/u_macro [expr {$factor_x + $factor_w + $channel}] $factor_y R0
put u_fstore2/u_macro [expr {$factor_x + 2 * ($factor_w + $channel)}] $factor_y R0

# sample buffer at the south edge, two pairs that face their own channels
set sample_x [expr {$east_end - 4 * $sample_w - 2 * $channel}]
put u_sbuf0/u_macro $sample_x 0 MY
put u_sbuf1/u_macro [expr {$sample_x + $sample_w + $channel}] 0 R0
put u_sbuf2/u_macro [expr {$sample_x + 2 * $sample_w + $channel}] 0 MY
put u_sbuf3/u_macro [expr {$sample_x + 3 * $sample_w + 2 * $channel}] 0 R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# gaps narrower than a pin channel get no rows: the core edge and the macros' backs are blocked
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
      [expr {[um [$box xMax]] - $margin}] [expr {[um [$box yMax]] - $margin}]]
  }
}
proc block_area {x0 y0 x1 y1} {
  set corners {}
  foreach value [list $x0 $y0 $x1 $y1] {
    lappend corners [expr {round(($value + $::margin) * $::dbu)}]
  }
  odb::dbBlockage_create $::block {*}$corners
}

set blocked 0
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  set right $width
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0 && $bx0 < $right} {
      set right $bx0
    }
  }
  if {$right > $ax1 && $right - $ax1 < $channel - 0.01} {
    block_area $ax1 $ay0 $right $ay1
    incr blocked
  }
  if {$ax0 > 0 && $ax0 < $channel - 0.01} {
    block_area 0 $ay0 $ax0 $ay1
    incr blocked
  }
}
puts "floorplan: $blocked narrow gaps blocked"

# crossing bus stages in the west and east strips
proc fence {name instance_pattern x0 x1} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($x0 + $::margin) * $::dbu)}] [expr {round($::margin * $::dbu)}] \
    [expr {round(($x1 + $::margin) * $::dbu)}] [expr {round(($::height + $::margin) * $::dbu)}]
  set members 0
  foreach inst [$::block getInsts] {
    if {[string match $instance_pattern [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no instance matches $instance_pattern"
  }
  puts "floorplan: $members instances in $name"
}
fence fh_west u_fh_west/* 0 [expr {20 * $scale_x}]
fence fh_east u_fh_east/* [expr {$width - 20 * $scale_x}] $width

# rows around the macros and tap cells
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.08 -halo_width_y 0.54

write_db $out/floorplan.odb
