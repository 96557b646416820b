# Slice outline from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Flops count as the scan flops that replace them after the floorplan, so that the starting
# utilization still holds at placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(SLICE_UTILIZATION)}]

# Width on the top's grid, height from the area
# The die width plus the top's channel must be a multiple of the top's M7 pitch, so that
# every slice sees the top's straps at the same places. Of those widths, the one that makes
# the core closest to square is taken.
set margin $::env(CORE_MARGIN_UM)
set pitch $::env(TOP_M7_PITCH)
set channel $::env(TOP_SLICE_CHANNEL)
set row_height 0.27
set best {}
for {set k 4} {$k <= 40} {incr k} {
  set die_width [expr {$k * $pitch - $channel}]
  set core_width [expr {$die_width - 2 * $margin}]
  if {$core_width <= 0} continue
  set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]
  set skew [expr {abs(log($core_height / $core_width))}]
  if {$best eq "" || $skew < [lindex $best 0]} {
    set best [list $skew $die_width $core_height]
  }
}
lassign $best skew die_width core_height
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::info FLW 901 [format "slice outline %.3f x %.3f um: cells %.1f um2 (as scan flops), macros %.1f um2, %.1f%% of the core" \
  $die_width $die_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / (($die_width - 2 * $margin) * $core_height)}]]
