# After the clock tree: SRAM clock pins, port budgets and timing repair

set block [ord::get_db_block]

# SRAMs on the register tree
# Each detached clock pin gets a buffer of its own, driven from the same net as the leaf buffer
# nearest to it, so the SRAM is clocked at the depth of the flops around it. The data SRAMs
# have their clock pins at the far end of an 84 um channel, and hung straight on a leaf net
# that wire alone took 240 ps. The buffer goes on the line from the pin toward that leaf
# buffer, at the first point clear of macros and keep-outs.
set dbu [$block getDbUnitsPerMicron]
set blocked {}
foreach blockage [$block getBlockages] {
  lappend blocked [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}
proc point_is_free {x y boxes} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  return 1
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set index 0
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name flops
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  # Leaf buffers of the flops that shared the pin's clock net
  set best {}
  foreach flop_name $flops {
    set flop [$block findInst $flop_name]
    if {$flop eq "NULL"} continue
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf $x $y]
    }
  }
  if {$best eq ""} {
    error "cts_post: no leaf buffer found for $inst_name/$pin_name"
  }
  lassign $best distance leaf leaf_x leaf_y
  set parent [[$leaf findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "cts_post: leaf [$leaf getName] has no input net"
  }

  # First free point from the pin toward the leaf buffer
  set steps [expr {max(1, int($distance / $dbu))}]
  set place_x $leaf_x
  set place_y $leaf_y
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$pin_x + ($leaf_x - $pin_x) * $step / $steps}]
    set y [expr {$pin_y + ($leaf_y - $pin_y) * $step / $steps}]
    if {[point_is_free $x $y $blocked]} {
      set place_x $x
      set place_y $y
      break
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  $buffer setLocation $place_x $place_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::info FLW 911 [format "cts_post: %s/%s on clkbuf_macro_%d at (%.1f, %.1f), beside %s" $inst_name \
    $pin_name $index [expr {double($place_x) / $dbu}] [expr {double($place_y) / $dbu}] [$leaf getName]]
  incr index
}
global_connect

# Port budgets against the built tree
# The constraints are read again with the tree in place, so that every port delay counts from
# the registers' mean clock arrival. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# Timing repair
detailed_placement
estimate_parasitics -placement
# Every input has a hold bound of 0 at the mean clock arrival, and every scan link runs flop
# to flop, so hold buffers go on about half the endpoints, past the repair's default cap of 20%:
# 40% of the instances unless HOLD_BUFFER_PERCENT says otherwise.
set hold_buffer_percent 40
if {[info exists ::env(HOLD_BUFFER_PERCENT)] && $::env(HOLD_BUFFER_PERCENT) ne ""} {
  set hold_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
repair_timing_helper -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
