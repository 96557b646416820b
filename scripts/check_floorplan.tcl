# Floorplan and scan targets of a placed level, from its DEF and layout settings
# Environment: CHECK_LEVEL, CHECK_DEF, CHECK_CONFIG, and CHECK_CELLS=1 once cells are legal.
# At the top, CHECK_REVISION is base (the default) or eco; the I/O ECO revision's link pins
# stand on the south edge in the base's order, so CHECK_BASE_DEF names the base's DEF.

set level $::env(CHECK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
}

# Layout settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fault "setting $name is missing from $::env(CHECK_CONFIG)"
    return 0
  }
  return [dict get $settings $name]
}

# Design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
proc um_of {a sign b} {
  global dbu
  expr "double($a $sign $b) / $dbu"
}
set die [$block getDieArea]

# Routing layers
set top_layer [setting MAX_ROUTING_LAYER]
set expected [dict get {msc_slice M6 jarrah_msc M7} $level]
if {$top_layer ne $expected} {
  fault "routing: MAX_ROUTING_LAYER is $top_layer, not $expected"
}
set top_level [[[ord::get_db_tech] findLayer $expected] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "routing: pin [$bterm getName] on [[$box getTechLayer] getName], above $expected"
      }
    }
  }
}

# Outline and utilization
set def [open $::env(CHECK_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^\s*DIEAREA(.*);} $line -> points]} {
    if {[regexp -all {\(} $points] != 2} {
      fault "outline: the die is not a rectangle"
    }
    break
  }
}
close $def
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    fault "placement: [$inst getName] is not placed"
  }
}
# The core is the die less the flow's core margin; a DEF holds no core of its own.
set margin [expr {round([setting CORE_MARGIN_UM] * $dbu)}]
set core_x0 [expr {[$die xMin] + $margin}]
set core_y0 [expr {[$die yMin] + $margin}]
set core_x1 [expr {[$die xMax] - $margin}]
set core_y1 [expr {[$die yMax] - $margin}]
set core_area [expr {[um_of $core_x1 - $core_x0] * [um_of $core_y1 - $core_y0]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]

# Keep-outs: no row within the halo of a macro, and once the cells are legal, no cell there
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list [$macro getName] [expr {[um [$box xMin]] - $halo_x}] \
    [expr {[um [$box yMin]] - $halo_y}] [expr {[um [$box xMax]] + $halo_x}] \
    [expr {[um [$box yMax]] + $halo_y}]]
}
proc in_keep_out {kind name box} {
  global keep_outs
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  foreach keep_out $keep_outs {
    lassign $keep_out macro kx0 ky0 kx1 ky1
    if {$x0 < $kx1 - 0.001 && $kx0 < $x1 - 0.001 && $y0 < $ky1 - 0.001 && $ky0 < $y1 - 0.001} {
      fault "keep-out: $kind $name lies within the halo of $macro"
      return
    }
  }
}
foreach row [$block getRows] {
  in_keep_out row [$row getName] [$row getBBox]
}
if {[info exists ::env(CHECK_CELLS)] && $::env(CHECK_CELLS)} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      in_keep_out cell [$inst getName] [$inst getBBox]
    }
  }
}

# Pins: every signal pin on one side of the die
proc pin_side {bterm} {
  global die dbu
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set sides {}
  if {[$box yMin] == [$die yMin]} { lappend sides south }
  if {[$box yMax] == [$die yMax]} { lappend sides north }
  if {[$box xMin] == [$die xMin]} { lappend sides west }
  if {[$box xMax] == [$die xMax]} { lappend sides east }
  return $sides
}
proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    fault "pins: [$bterm getName] is not placed"
    continue
  }
  lappend signal_pins $bterm
}

if {$level eq "msc_slice"} {
  # Pins: the spine (south) side, on M3 and M5, grouped in order
  set order {req_ fill_ cfg_ clk rsp_ out_ evt_ scan_}
  set spans {}
  foreach bterm $signal_pins {
    set name [$bterm getName]
    if {[pin_side $bterm] ne "south"} {
      fault "pins: $name is not on the south edge"
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {M3 M5}} {
      fault "pins: $name is on $layer"
    }
    foreach prefix $order {
      if {[string match $prefix* $name] || ($prefix eq "cfg_" && $name eq "rst_n")} {
        set x [pin_x $bterm]
        if {![dict exists $spans $prefix]} {
          dict set spans $prefix [list $x $x]
        }
        lassign [dict get $spans $prefix] low high
        dict set spans $prefix [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
      }
    }
  }
  set previous ""
  foreach prefix $order {
    if {![dict exists $spans $prefix]} {
      fault "pins: no $prefix* pin"
      continue
    }
    if {$previous ne "" && [lindex [dict get $spans $prefix] 0] <= [lindex [dict get $spans $previous] 1]} {
      fault "pins: the $prefix* group does not follow the $previous* group"
    }
    set previous $prefix
  }
  set clock_x [um [lindex [dict get $spans clk] 0]]
  set middle [expr {[um_of [$die xMin] + [$die xMax]] / 2}]
  if {abs($clock_x - $middle) > 0.05 * [um [$die dx]]} {
    fault [format "pins: clk at %.1f um is not in the middle (%.1f um)" $clock_x $middle]
  }

  # Utilization at the starting figure
  set target [setting SLICE_UTILIZATION]
  if {abs($utilization - $target) > 1.5} {
    fault [format "outline: utilization %.1f%% is not the starting %s%%" $utilization $target]
  }

  # Width on the top's M7 grid
  set channel [setting TOP_SLICE_CHANNEL]
  set pitch [setting TOP_M7_PITCH]
  set span [expr {[um [$die dx]] + $channel}]
  if {$channel > 12 || abs($span / $pitch - round($span / $pitch)) > 1e-6} {
    fault [format "outline: width %.3f plus channel %s um is not a multiple of %s um" \
      [um [$die dx]] $channel $pitch]
  }

  # Macros: data SRAMs along the north edge as facing pairs, the others in the middle
  set data {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MY}} {
      fault "macros: [$macro getName] is turned ([$macro getOrient])"
    }
    if {$master eq "fakeram_256x128"} {
      if {[um_of $core_y1 - [$box yMax]] > 1.0} {
        fault "macros: [$macro getName] is not on the north edge"
      }
      lappend data [list [$box xMin] $macro]
    } else {
      set y [um_of [$box yMin] + [$box yMax]]
      if {abs($y / 2 - [um_of $core_y0 + $core_y1] / 2) > [um_of $core_y1 - $core_y0] / 4 + 20} {
        fault "macros: [$macro getName] is not in the middle"
      }
    }
  }
  set data [lmap entry [lsort -integer -index 0 $data] { lindex $entry 1 }]
  if {[llength $data] != 8} {
    fault "macros: [llength $data] data SRAMs, not 8"
  } else {
    foreach {west east} $data {
      if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        fault "macros: [$west getName] and [$east getName] do not face each other"
      }
      set gap [um_of [[$east getBBox] xMin] - [[$west getBBox] xMax]]
      if {$gap > [setting SRAM_PAIR_CHANNEL] + 0.5 || $gap < 2} {
        fault [format "macros: the channel of %s and %s is %.2f um" [$west getName] [$east getName] $gap]
      }
      # Channel mouth, south of the pair, free of keep-outs
      set mouth_x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
      set mouth_y [expr {[[$west getBBox] yMin] - round(10 * $dbu)}]
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$mouth_x > [$box xMin] && $mouth_x < [$box xMax] && $mouth_y > [$box yMin] && $mouth_y < [$box yMax]} {
          fault "macros: the channel of [$west getName] opens on a keep-out"
        }
      }
    }
  }

}

if {$level eq "jarrah_msc"} {
  set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
  if {$revision ni {base eco}} {
    fault "revision: CHECK_REVISION is $revision, not base or eco"
  }
  set link_side [dict get {base east eco south} $revision]

  # Settings: a plain channel of at most 12 um, and a third of every 15 um M7 period reserved
  set m7_pitch 15.0
  set m7_reserved [expr {$m7_pitch / 3}]
  if {[setting TOP_SLICE_CHANNEL] > 12} {
    fault "settings: TOP_SLICE_CHANNEL is [setting TOP_SLICE_CHANNEL] um, over 12 um"
  }
  if {abs([setting TOP_M7_PITCH] - $m7_pitch) > 1e-6} {
    fault "settings: TOP_M7_PITCH is [setting TOP_M7_PITCH] um, not $m7_pitch um"
  }
  if {abs([setting TOP_M7_RESERVED] - $m7_reserved) > 1e-6} {
    fault "settings: TOP_M7_RESERVED is [setting TOP_M7_RESERVED] um, not a third of the M7 period"
  }

  # Pins by side
  foreach bterm $signal_pins {
    set name [$bterm getName]
    set side [pin_side $bterm]
    if {[string match noc_* $name]} {
      set expected north
    } elseif {[string match mc_* $name]} {
      set expected $link_side
    } else {
      set expected west
    }
    if {$side ne $expected} {
      fault "pins: $name is on the [join $side] side, not $expected"
    }
  }

  # Slices: two rows of four facing the spine, plain channels
  set slices {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "msc_slice"} {
      lappend slices $macro
    }
  }
  if {[llength $slices] != 8} {
    fault "slices: [llength $slices] placed, not 8"
  } else {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set rows {north {} south {}}
    foreach slice $slices {
      set box [$slice getBBox]
      set row [expr {[$box yMin] > $middle ? "north" : "south"}]
      dict lappend rows $row [list [$box xMin] $slice]
      set expected [expr {$row eq "north" ? "R0" : "MX"}]
      if {[$slice getOrient] ne $expected} {
        fault "slices: [$slice getName] in the $row row is [$slice getOrient], not $expected"
      }
    }
    dict for {row entries} $rows {
      if {[llength $entries] != 4} {
        fault "slices: the $row row holds [llength $entries] slices"
        continue
      }
      set ordered [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
      foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
        set gap [um_of [[$east getBBox] xMin] - [[$west getBBox] xMax]]
        if {$gap > 12.0 + 1e-6} {
          fault [format "slices: the channel between %s and %s is %.2f um" [$west getName] [$east getName] $gap]
        }
        set step [um_of [[$east getBBox] xMin] - [[$west getBBox] xMin]]
        if {abs($step / 15.0 - round($step / 15.0)) > 1e-6} {
          fault [format "slices: the pitch of %s is %.3f um, not a multiple of the M7 pitch" [$east getName] $step]
        }
      }
    }
  }

  # NoC pins over slices 1 and 2, the others at the spine
  if {[llength $slices] == 8 && [llength [dict get $rows north]] == 4 && [llength [dict get $rows south]] == 4} {
    set north_row [lmap entry [lsort -integer -index 0 [dict get $rows north]] { lindex $entry 1 }]
    set noc_x0 [[[lindex $north_row 1] getBBox] xMin]
    set noc_x1 [[[lindex $north_row 2] getBBox] xMax]
    set spine_y0 [tcl::mathfunc::max {*}[lmap entry [dict get $rows south] { [[lindex $entry 1] getBBox] yMax }]]
    set spine_y1 [tcl::mathfunc::min {*}[lmap entry [dict get $rows north] { [[lindex $entry 1] getBBox] yMin }]]
    foreach bterm $signal_pins {
      set name [$bterm getName]
      if {[string match noc_* $name]} {
        if {[pin_x $bterm] < $noc_x0 || [pin_x $bterm] > $noc_x1} {
          fault "pins: $name is not over slices 1 and 2"
        }
      } elseif {[string match mc_* $name] && $link_side eq "south"} {
        # Below slice 7, or slices 6 and 7 where one is not wide enough
        set south_row [lmap entry [lsort -integer -index 0 [dict get $rows south]] { lindex $entry 1 }]
        if {[pin_x $bterm] < [[[lindex $south_row 2] getBBox] xMin]} {
          fault "pins: $name is not below slices 6 and 7"
        }
      } elseif {[pin_y $bterm] < $spine_y0 || [pin_y $bterm] > $spine_y1} {
        fault "pins: $name is not at the spine"
      }
    }
  }

  # The I/O ECO revision's link pins, west to east, in the order of the base's up the east edge
  if {$link_side eq "south"} {
    if {![info exists ::env(CHECK_BASE_DEF)]} {
      fault "pins: no CHECK_BASE_DEF, so the link's pin order cannot be read"
    } else {
      set base_y {}
      set def [open $::env(CHECK_BASE_DEF)]
      set in_pins 0
      set name ""
      while {[gets $def line] >= 0} {
        if {[regexp {^\s*PINS\s} $line]} { set in_pins 1; continue }
        if {[regexp {^\s*END PINS} $line]} break
        if {!$in_pins} continue
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
          set name [string map {\\ {}} $name]
        }
        if {[string match mc_* $name] && [regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x y]} {
          dict set base_y $name $y
        }
      }
      close $def
      set eco_order [lmap bterm [lsort -command {apply {{a b} { expr {[pin_x $a] - [pin_x $b]} }}} \
        [lmap bterm $signal_pins { expr {[string match mc_* [$bterm getName]] ? $bterm : [continue]} }]] { $bterm getName }]
      set base_order [lmap pair [lsort -integer -index 1 [lsort -dictionary -index 0 [lmap {n y} $base_y { list $n $y }]]] { lindex $pair 0 }]
      if {![llength $base_order]} {
        fault "pins: no link pin placed in $::env(CHECK_BASE_DEF)"
      } elseif {$eco_order ne $base_order} {
        fault "pins: the link's pins along the south edge are not in the base's order up the east edge"
      }
    }
  }

  # M7 bands: a routing blockage of 5 um in every 15 um, over the die's whole height, from
  # one edge of the die to the other
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    lappend bands [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
  set bands [lsort -real -index 0 $bands]
  if {[llength $bands] < 2} {
    fault "M7: [llength $bands] reserved bands"
  } else {
    if {[lindex $bands 0 0] - [um [$die xMin]] > $m7_pitch - 0.01} {
      fault [format "M7: no band starts within %.0f um of the die's west edge" $m7_pitch]
    }
    if {[um [$die xMax]] - [lindex $bands end 0] > $m7_pitch + 0.01} {
      fault [format "M7: no band starts within %.0f um of the die's east edge" $m7_pitch]
    }
  }
  foreach band $bands next [lrange $bands 1 end] {
    lassign $band x0 x1 y0 y1
    set at_edge [expr {$x0 <= [um [$die xMin]] || $x1 >= [um [$die xMax]]}]
    if {!$at_edge && abs($x1 - $x0 - $m7_reserved) > 0.01} {
      fault [format "M7: band at %.3f um is %.3f um wide" $x0 [expr {$x1 - $x0}]]
    }
    if {$y0 > [um [$die yMin]] + 0.001 || $y1 < [um [$die yMax]] - 0.001} {
      fault [format "M7: band at %.3f um spans %.3f to %.3f um, not the die's height" $x0 $y0 $y1]
    }
    if {$next ne "" && abs([lindex $next 0] - $x0 - $m7_pitch) > 0.01} {
      fault [format "M7: band at %.3f um is not %.0f um from the next" $x0 $m7_pitch]
    }
  }
}

# Scan chains: scan_in[i] through SI and QN to scan_out[i], for the level's own flops
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc through_buffers_to_port {net} {
  # Walks back from a net through single-input cells to a port or a scan flop's QN.
  for {set hop 0} {$hop < 20} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
    set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} { return {} }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}
set flops {}
set previous {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL"} {
    fault "scan: [$inst getName] has no scan input"
    continue
  }
  dict set previous [$inst getName] [through_buffers_to_port [$si getNet]]
}
set chains [setting SCAN_CHAINS]
set most [setting SCAN_MAX_FLOPS]
set first_port [setting SCAN_FIRST_CHAIN]
set seen 0
for {set chain $first_port} {$chain < $first_port + $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "scan: no scan_out\[$chain\]"
    continue
  }
  set from [through_buffers_to_port [$port getNet]]
  if {[lindex $from 0] ne "flop"} {
    fault "scan: scan_out\[$chain\] is not driven by a scan flop"
    continue
  }
  set last [[lindex $from 1] getName]
  if {[string match *sync_stage1* $last]} {
    fault "scan: chain $chain ends on the synchronizer stage $last"
  }
  set length 0
  set name $last
  while {1} {
    incr length
    if {$length > $most} {
      fault "scan: chain $chain has over $most flops"
      break
    }
    set source [dict get $previous $name]
    if {[lindex $source 0] eq "port"} {
      if {[lindex $source 1] ne "scan_in\[$chain\]"} {
        fault "scan: chain $chain starts at [lindex $source 1]"
      }
      break
    }
    if {[lindex $source 0] ne "flop"} {
      fault "scan: chain $chain is broken before $name"
      break
    }
    set name [[lindex $source 1] getName]
  }
  incr seen $length
  puts "scan chain $chain: $length flops"
}
if {$seen != [llength $flops]} {
  fault "scan: the chains hold $seen of [llength $flops] scan flops"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] \
        && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    fault "scan: [$inst getName] is a [$master getName], not a scan flop"
  }
}

foreach text $faults {
  puts "check_floorplan: FAULT $text"
}
if {[llength $faults]} {
  puts "check_floorplan: FAIL, [llength $faults] faults"
  exit 1
}
puts "check_floorplan: PASS, $level meets its floorplan and scan targets"
