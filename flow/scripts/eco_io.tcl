# I/O ECO of the top, on the routed base

set scripts [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_REPAIR_HOOK)

# Base layout
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing: the ECO's constraints on extracted wires
# One set of extraction rules serves both corners, so the same file is read for each.
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report_timing {label} {
  foreach side {max min} {
    set slack [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    utl::info FLW 960 [format "eco_io: %s, worst %s slack %.1f ps, total negative %.1f ps" $label \
      [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $slack] [sta::time_sta_ui $tns]]
  }
}

# The port budgets count from the register nearest the mean clock arrival, which a new
# extraction can change, so the constraints are read again after each, as sign-off reads them
# on its own extraction of the final layout.
proc eco_constraints {} {
  set ::clock_tree_built 1
  source $::env(LAYOUT_SDC_FILE)
  set_propagated_clock [all_clocks]
}

eco_extract 6_0_base
eco_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
eco_report_timing "base layout"

# Cells and pins of the base, for the ECO's count
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $cells
}

proc eco_pins {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set box [$bterm getBBox]
    dict set pins [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $pins
}

set base_cells [eco_cells]
set base_pins [eco_pins]

# Placed cells outside movable are locked, and placed again by eco_unlock.
proc eco_lock {movable} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  return $held
}

proc eco_unlock {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Legalization of the named cells alone, so that only new, moved and resized cells take new sites
proc eco_legalize {movable} {
  set held [eco_lock $movable]
  detailed_placement
  eco_unlock $held
}

# Cells that are new, moved or resized since the snapshot
proc eco_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      continue
    }
    dict set changed $name $inst
  }
  return $changed
}

# The wires of every net whose pins changed or moved go, so that the router takes them anew.
proc eco_unroute {before_cells before_pins} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name inst} [eco_changed $before_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach name $::eco_rewired_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set ::eco_rewired_nets {}
  dict for {name pin} [eco_pins] {
    if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $pin} continue
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

# Fill goes before every edit, the decaps among it too, so that new cells find its sites.
proc eco_remove_fill {} {
  remove_fillers
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
    }
  }
}

# Violations that a routing report lists
proc eco_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Over the south slices M7 is packed with crossings, and the router can end a call with a few
# crossings sharing a track. A further call goes on from its wires and clears them, so the route
# is repeated up to three times while the report lists violations.
proc eco_route {round} {
  set report $::env(REPORTS_DIR)/6_eco_io_drc_$round.rpt
  for {set pass 1} {1} {incr pass} {
    file delete -force $report
    detailed_route -output_drc $report -verbose 1
    set violations [eco_violations $report]
    if {!$violations} break
    if {$pass == 4} {
      utl::error FLW 969 "eco_io: $violations routing violations left after $pass routes of round $round ($report)"
    }
    utl::warn FLW 970 "eco_io: $violations routing violations after route $pass of round $round; routing again"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Link edits
# Nets that only lost pins are listed in eco_rewired_nets for eco_unroute.
set ::eco_rewired_nets {}
eco_remove_fill

# The crossings must stay on M7 over the south slices. grt_pre.tcl closes M2 to M6 over the
# slice rows inside the core only, which leaves a lane of about a micrometre beside the die's
# east edge, and the router took some crossings down it on M3. The lanes beside the south row
# are closed as well.
set die [$block getDieArea]
set core [$block getCoreArea]
set lanes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {M2 M3 M4 M5 M6} && [$box xMin] == [$core xMin] &&
      [$box xMax] == [$core xMax] && [$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
    lappend lanes [list [$box getTechLayer] [$box yMin] [$box yMax]]
  }
}
if {[llength $lanes] != 5} {
  error "eco_io: expected the base's obstructions of M2 to M6 over the south slice row, found [llength $lanes]"
}
foreach lane $lanes {
  lassign $lane layer y0 y1
  odb::dbObstruction_create $block $layer [$die xMin] $y0 [$core xMin] $y1
  odb::dbObstruction_create $block $layer [$core xMax] $y0 [$die xMax] $y1
}
set ::eco_south_row [lrange [lindex $lanes 0] 1 2]

# M7 keeps its whole capacity in this session: the link's crossings fill much of it over the
# south slice row.
set_global_routing_layer_adjustment M7 0
global_route -start_incremental
source $scripts/eco_io_link.tcl

# The clock tree is kept from the repairs, which would otherwise size or move its cells.
set clock_flags {}
foreach object [concat $::eco_clock_insts $::eco_clock_nets] {
  lappend clock_flags $object [$object isDoNotTouch]
  $object setDoNotTouch 1
}

# Repair before routing
# The link's new and rewired nets and cells are repaired on placement estimates first, with the
# margins of the base's timing ECO, so that the router takes them as they will stay. Every other
# net and cell keeps its routed wires and is held from this repair, since estimates would see
# faults there that the wires don't have.
set changed [eco_changed $base_cells]
set link_nets {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set link_nets [[$iterm getNet] getName] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {[dict exists $link_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
set locked [eco_lock $changed]
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing_helper -max_buffer_percent 40 -setup_margin 25
eco_unlock $locked
foreach object $held {
  $object setDoNotTouch 0
}
eco_legalize [eco_changed $base_cells]
set touched [eco_unroute $base_cells $base_pins]
utl::info FLW 961 "eco_io: $touched nets of the link edits routed again"
global_route -end_incremental
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "route"} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco_global_route.odb
  utl::info FLW 963 "eco_io: stopped after the link edits' global route (ECO_STOP=route)"
  exit
}

# The crossings take their M7 spacing rule only now, for detailed routing. Global routing
# charges a crossing on the rule two whole tracks in every gcell column (0.57 um, 8 or 9 M7
# tracks), but crossings at the 0.128 um pin pitch share their spacing with the next column:
# a column with five pins needs 10 tracks by that count and has only 9. Given the rule, global
# routing dropped it on some 400 crossings (GRT-0273) and jogged them into their neighbours'
# free tracks. Without it global routing keeps each crossing in its pin's column, at one
# track; detailed routing is not held to the pin's track (runs/06_io_eco.rst).
foreach net $::eco_crossing_nets {
  assign_ndr -ndr noc_crossing -net [$net getName]
}

# Routing of the link edits
eco_route 0
eco_extract 6_0_link
eco_constraints
eco_report_timing "link edits"

# Repair rounds
# Slew, capacitance, setup and hold are repaired on the extracted wires, as in the base's
# timing ECO, with the same margins. Here the repair may move the cells of late paths; the
# clock tree's cells are kept from it and locked in place.
proc eco_round {round} {
  set before [eco_cells]
  set pins [eco_pins]
  eco_remove_fill
  global_route -start_incremental
  set clock_cells {}
  foreach inst $::eco_clock_insts {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend clock_cells $inst
  }
  repair_design -slew_margin 10
  repair_timing_helper -max_buffer_percent 40 -setup_margin 25
  eco_unlock $clock_cells
  eco_legalize [eco_changed $before]
  set touched [eco_unroute $before $pins]
  utl::info FLW 962 "eco_io: repair round $round, $touched nets routed again"
  global_route -end_incremental
  eco_route $round
  eco_extract 6_0_repair_$round
  eco_constraints
  eco_report_timing "repair round $round"
}

# Up to three rounds, while hold misses or setup still gains
# The NoC inputs and link outputs that miss at the ECO's budgets are design faults, which
# repair can't close, so a round that gains under 2 ps of setup ends the repair, unless its
# routing left slew or capacitance over the limits: on the layout of commit e6ac6ab the second
# round's routing took a new repair buffer's 29 um net through M7 and back, the flow read
# 408 ps at its load, and the repair ended there (runs/07_release.rst).
proc eco_electrical {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  utl::info FLW 975 "eco_io: $label, $slew pins over the slew limit, $capacitance over the capacitance limit"
  return [expr {$slew + $capacitance}]
}
set setup [sta::worst_slack_cmd max]
foreach round {1 2 3} {
  eco_round $round
  set gain [sta::time_sta_ui [expr {[sta::worst_slack_cmd max] - $setup}]]
  set setup [sta::worst_slack_cmd max]
  set electrical [eco_electrical "repair round $round"]
  if {[sta::worst_slack_cmd min] >= 0 && ($setup >= 0 || $gain < 2) && !$electrical} break
}

# Crossings between two neighbours
# Detailed routing does not keep every crossing on its spacing rule: on the base of commit
# 144ea69 it left 13 pairs one track apart over the whole slice, and in one group of three the
# middle crossing had a neighbour one track away on each side. Sign-off's timer read that
# crossing's far end at 348 ps at SS, against 256 ps for a crossing with one such neighbour and
# 137 ps for one with none; the flow's timer read 209 ps on the same parasitics, so repair
# never saw it. A stronger driver doesn't cure it: on sign-off's timer BUFx16f gave 338 ps and
# BUFx24 330 ps (runs/06_io_eco.rst). Each crossing with a neighbour one track away on both
# sides over the slice row is therefore routed again on a free track near its pins: its wire
# goes, every other free M7 track within ECO_SPACING_WINDOW um of it is blocked over the slice
# row, the router takes it, and the blockages go again. A free track is one with no metal of
# any net and no blockage on it or on the tracks on either side, so that wherever among those
# three the router puts the crossing, no wire stands one track from it on both sides.
proc eco_m7_runs {} {
  set block [ord::get_db_block]
  lassign $::eco_south_row row_y0 row_y1
  set crossing [dict create]
  foreach net $::eco_crossing_nets {
    dict set crossing [$net getName] 1
  }
  set runs {}
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} continue
          if {[$box yMax] <= $row_y0 || [$box yMin] >= $row_y1} continue
          lappend shapes [list [$box xMin] [$box xMax] [$net getName]]
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
      if {[$shape yMax] <= $row_y0 || [$shape yMin] >= $row_y1} continue
      lappend shapes [list [$shape xMin] [$shape xMax] [$net getName]]
      if {[dict exists $crossing [$net getName]] &&
          [$shape yMax] - [$shape yMin] > 0.5 * ($row_y1 - $row_y0)} {
        lappend runs [list [$net getName] [$shape xMin] [$shape xMax]]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMax] <= $row_y0 || [$box yMin] >= $row_y1} continue
    lappend shapes [list [$box xMin] [$box xMax] ""]
  }
  return [list $runs $shapes]
}

proc eco_flanked {runs pitch} {
  set flanked {}
  set sorted [lsort -integer -index 1 $runs]
  for {set i 1} {$i < [llength $sorted] - 1} {incr i} {
    lassign [lindex $sorted $i] name x0
    set left [expr {$x0 - [lindex $sorted $i-1 1]}]
    set right [expr {[lindex $sorted $i+1 1] - $x0}]
    if {$left <= $pitch && $right <= $pitch} {
      lappend flanked $name
    }
  }
  return $flanked
}

proc eco_space_crossings {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  set tracks [lsort -integer [$grid getGridX]]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  for {set k 1} {$k < [llength $tracks]} {incr k} {
    if {[lindex $tracks $k] - [lindex $tracks $k-1] != $pitch} {
      error "eco_io: M7 tracks are not evenly spaced at x = [lindex $tracks $k]"
    }
  }
  set half [expr {[$layer getWidth] / 2}]
  set window [expr {round($::env(ECO_SPACING_WINDOW) * $dbu)}]
  lassign $::eco_south_row row_y0 row_y1

  lassign [eco_m7_runs] runs shapes
  set flanked [eco_flanked $runs $pitch]
  utl::info FLW 971 "eco_io: [llength $flanked] crossings with a neighbour one track away on both sides"
  if {![llength $flanked]} {
    return 0
  }

  # Tracks that hold metal or a blockage, the moving crossings' own wires left out
  set moving [dict create]
  foreach name $flanked {
    dict set moving $name 1
  }
  set origin [lindex $tracks 0]
  set last [expr {[llength $tracks] - 1}]
  set taken [dict create]
  foreach entry $shapes {
    lassign $entry x0 x1 name
    if {$name ne "" && [dict exists $moving $name]} continue
    set k0 [expr {max(0, int(ceil(double($x0 - $half - $origin + 1) / $pitch)))}]
    set k1 [expr {min($last, int(floor(double($x1 + $half - $origin - 1) / $pitch)))}]
    for {set k $k0} {$k <= $k1} {incr k} {
      dict set taken [lindex $tracks $k] 1
    }
  }

  # A target for each: the free track nearest its pins whose neighbours are free too
  set kept {}
  set blocked {}
  set index [dict create]
  set i 0
  foreach track $tracks {
    dict set index $track $i
    incr i
  }
  foreach name $flanked {
    set net [$block findNet $name]
    set xs {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set best ""
    foreach track $tracks {
      if {abs($track - $x) > $window} continue
      set k [dict get $index $track]
      if {$k == 0 || $k == [llength $tracks] - 1} continue
      set trio [lrange $tracks $k-1 $k+1]
      set free 1
      foreach t $trio {
        if {[dict exists $taken $t]} {
          set free 0
        }
      }
      if {!$free} continue
      if {$best eq "" || abs($track - $x) < abs($best - $x)} {
        set best $track
      }
    }
    if {$best eq ""} {
      utl::warn FLW 972 "eco_io: no free track within $::env(ECO_SPACING_WINDOW) um of crossing $name"
      continue
    }
    set k [dict get $index $best]
    foreach t [lrange $tracks $k-1 $k+1] {
      dict set taken $t 1
      lappend kept $t
    }
    lappend blocked [list $name $best $x]
  }
  if {![llength $blocked]} {
    return 0
  }

  # Blockages on every other free track near the moving crossings
  eco_remove_fill
  global_route -start_incremental
  set obstructions {}
  set covered [dict create]
  foreach entry $blocked {
    lassign $entry name best x
    foreach track $tracks {
      if {abs($track - $x) > $window + $pitch && abs($track - $best) > $window} continue
      if {[dict exists $taken $track] || [dict exists $covered $track]} continue
      dict set covered $track 1
      lappend obstructions [odb::dbObstruction_create $block $layer         [expr {$track - $half}] $row_y0 [expr {$track + $half}] $row_y1]
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 973 [format "eco_io: crossing %s to the track at x = %.3f um (pins at %.3f um)" \
      $name [expr {double($best) / $dbu}] [expr {double($x) / $dbu}]]
  }
  global_route -end_incremental
  eco_route spacing
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }

  lassign [eco_m7_runs] runs shapes
  set left [eco_flanked $runs $pitch]
  utl::info FLW 974 "eco_io: [llength $left] crossings left with a neighbour one track away on both sides"
  return [llength $blocked]
}

if {[eco_space_crossings]} {
  eco_extract 6_0_spacing
  eco_constraints
  eco_report_timing "crossing spacing"
  eco_electrical "crossing spacing"
}

foreach {object flag} $clock_flags {
  $object setDoNotTouch $flag
}

# Timing at each corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  utl::info FLW 963 [format "eco_io: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Far ends of the crossings
# The library allows 320 ps; a lone crossing on its spacing rule reads about 210 ps at SS.
set slews {}
foreach net $::eco_crossing_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend slews [list [get_property $pin slew_max] [$net getName]]
  }
}
set slews [lsort -real -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > 320} {
    incr over
  }
}
utl::info FLW 964 [format "eco_io: link crossings' far-end slew %.1f ps at the median, %.1f ps at worst (%s), %d over 320 ps" \
  [lindex $slews [expr {[llength $slews] / 2}] 0] [lindex $slews end 0] [lindex $slews end 1] $over]

# Clock leaves that took link registers
foreach net $::eco_clock_leaves {
  set worst 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    incr sinks
  }
  utl::info FLW 965 [format "eco_io: clock leaf %s, %d sinks, worst slew %.1f ps" [$net getName] $sinks $worst]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count against the base
# Fill and tap cells are counted apart, since fill is laid anew after every route.
set counts [dict create added 0 moved 0 resized 0 removed 0 base 0 fill_added 0 fill_removed 0]
set physical {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set is_physical [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                         [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
  dict set physical [$master getName] $is_physical
  if {![dict exists $base_cells $name]} {
    dict incr counts [expr {$is_physical ? "fill_added" : "added"}]
    continue
  }
  lassign [dict get $base_cells $name] location orient master_name
  if {$is_physical} continue
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict incr counts moved
  }
  if {$master_name ne [$master getName]} {
    dict incr counts resized
  }
}
dict for {name cell} $base_cells {
  set is_physical [expr {[dict exists $physical [lindex $cell 2]] ? [dict get $physical [lindex $cell 2]] :
                         [regexp {^(FILLER|DECAP|TAPCELL)} [lindex $cell 2]]}]
  if {!$is_physical} {
    dict incr counts base
  }
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts [expr {$is_physical ? "fill_removed" : "removed"}]
  }
}

# The clock tree and the slices stay as they were.
set frozen_faults {}
foreach inst $::eco_clock_insts {
  set name [$inst getName]
  if {[dict get $base_cells $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend frozen_faults "clock cell $name"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] && [dict get $base_cells $name] ne [list [$inst getLocation] [$inst getOrient] [$master getName]]} {
    lappend frozen_faults "slice $name"
  }
  if {![dict exists $base_cells $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $::eco_clock_nets [$iterm getNet]] >= 0} {
        lappend frozen_faults "new cell $name drives the clock tree"
      }
    }
  }
}

set base [dict get $counts base]
set share [expr {100.0 * ([dict get $counts added] + [dict get $counts moved]) / $base}]
set lines [list \
  [format "base instances (without fill and taps)  %d" $base] \
  [format "added                                   %d" [dict get $counts added]] \
  [format "moved                                   %d" [dict get $counts moved]] \
  [format "resized                                 %d" [dict get $counts resized]] \
  [format "removed                                 %d" [dict get $counts removed]] \
  [format "added or moved                          %.2f%% (limit 20%%)" $share] \
  [format "link registers                          %d" [llength $::eco_link_flops]] \
  [format "link crossings                          %d" [llength $::eco_crossing_nets]] \
  [format "fill and taps added, removed            %d, %d" [dict get $counts fill_added] [dict get $counts fill_removed]] \
  [format "clock tree and slices                   %s" [expr {[llength $frozen_faults] ? "changed" : "unchanged"}]]]
set report [open $::env(REPORTS_DIR)/6_eco_io_counts.txt w]
foreach line $lines {
  puts $report $line
  utl::info FLW 966 "eco_io: $line"
}
foreach fault $frozen_faults {
  puts $report "changed: $fault"
}
close $report
if {[llength $frozen_faults]} {
  utl::error FLW 967 "eco_io: the ECO changed what must stay: [lrange $frozen_faults 0 9]"
}
if {$share > 20} {
  utl::error FLW 968 [format "eco_io: %.2f%% of the base's instances added or moved, over 20%%" $share]
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
