# Bad inputs of the top's floorplan check: a copy of a placed top DEF with one fault drawn in
# Environment: BAD_CASE, BAD_DEF_IN, BAD_DEF_OUT, BAD_LEFS (the slice's abstract)
#   channel-13um     the north row's east slice 3 um further east, so its channel is 13 um
#   missing-m7-band  one reserved M7 band in the middle of the die taken away
#   narrow-m7-band   one reserved M7 band in the middle of the die 1 um narrower
#   short-m7-band    one reserved M7 band in the middle of the die stopped 20 um short of the north edge
#   link-pin-order   the two westernmost link pins swapped (for the I/O ECO revision's layout)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(BAD_LEFS) {
  read_lef $lef
}
read_def $::env(BAD_DEF_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc middle_band {} {
  global block die
  set bands {}
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      lappend bands [list [[$obstruction getBBox] xMin] $obstruction]
    }
  }
  set bands [lsort -integer -index 0 $bands]
  if {[llength $bands] < 3} {
    error "floorplan_top_bad: [llength $bands] M7 bands"
  }
  return [lindex $bands [expr {[llength $bands] / 2}] 1]
}

switch $::env(BAD_CASE) {
  channel-13um {
    set north {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "msc_slice" && [[$inst getBBox] yMin] > ([$die yMin] + [$die yMax]) / 2} {
        lappend north [list [[$inst getBBox] xMin] $inst]
      }
    }
    set east [lindex [lsort -integer -index 0 $north] end 1]
    lassign [$east getLocation] x y
    $east setPlacementStatus PLACED
    $east setLocation [expr {$x + 3 * $dbu}] $y
  }
  missing-m7-band {
    odb::dbObstruction_destroy [middle_band]
  }
  narrow-m7-band {
    set box [[middle_band] getBBox]
    set layer [$box getTechLayer]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    odb::dbObstruction_destroy [middle_band]
    odb::dbObstruction_create $block $layer $x0 $y0 [expr {$x1 - $dbu}] $y1
  }
  short-m7-band {
    set box [[middle_band] getBBox]
    set layer [$box getTechLayer]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    odb::dbObstruction_destroy [middle_band]
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 [expr {$y1 - 20 * $dbu}]
  }
  link-pin-order {
    set pins {}
    foreach bterm [$block getBTerms] {
      if {[string match mc_* [$bterm getName]]} {
        set pin [lindex [$bterm getBPins] 0]
        lappend pins [list [[$pin getBBox] xMin] $bterm]
      }
    }
    set pins [lsort -integer -index 0 $pins]
    set a [lindex $pins 0 1]
    set b [lindex $pins 1 1]
    set layer [[lindex [[lindex [$a getBPins] 0] getBoxes] 0] getTechLayer]
    set box_a [[lindex [$a getBPins] 0] getBBox]
    set box_b [[lindex [$b getBPins] 0] getBBox]
    foreach {bterm box} [list $a $box_b $b $box_a] {
      set pin [lindex [$bterm getBPins] 0]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus PLACED
    }
  }
  default {
    error "floorplan_top_bad: no case $::env(BAD_CASE)"
  }
}
write_def $::env(BAD_DEF_OUT)
puts "floorplan_top_bad: $::env(BAD_CASE) written to $::env(BAD_DEF_OUT)"
