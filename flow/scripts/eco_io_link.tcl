# Controller link of the I/O ECO revision, edited on the routed base

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Procedures of the base's port buffers
# Only the proc definitions are taken from the file: its own steps belong to the base layout.
set source [open [file join [file dirname [info script]] top_port_buffers.tcl]]
set command ""
foreach line [split [read $source] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*proc\s} $command]} {
    eval $command
  }
  set command ""
}
close $source
foreach name {port_buffer new_port_buffer split_net place_by_pin} {
  if {[info procs $name] eq ""} {
    error "eco_io_link: top_port_buffers.tcl defines no proc $name"
  }
}

# Cells and nets that the base keeps from repair can't be rewired; their flags go back at the end.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
    $inst setDoNotTouch 0
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# New port buffers are numbered on from the base's own.
set ::new_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^port_buffer_(\d+)$} [$inst getName] -> index]} {
    set ::new_buffers [expr {max($::new_buffers, $index + 1)}]
  }
}
set ::crossing_index 0

# South slices, spine and strip
set spine_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_BLOCK_MACROS) || [$inst getOrient] ne "MX"} continue
  set y [[$inst getBBox] yMax]
  set spine_bottom [expr {$spine_bottom eq "" ? $y : max($spine_bottom, $y)}]
}
if {$spine_bottom eq ""} {
  error "eco_io_link: no south slice"
}
set south_top $spine_bottom
set spine_bottom [expr {$spine_bottom + round($::env(TOP_LANDING_GAP) * $dbu)}]

# The south strip's soft blockage, across the core's whole width, kept empty by the base
set strip {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$core yMin] && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
    lappend strip $blockage
  }
}
if {[llength $strip] != 1} {
  error "eco_io_link: expected one blockage over the south strip, found [llength $strip]"
}
set strip [lindex $strip 0]
set ::eco_strip_y0 [[$strip getBBox] yMin]
set ::eco_strip_y1 [[$strip getBBox] yMax]
set strip_y [expr {($::eco_strip_y0 + $::eco_strip_y1) / 2}]
odb::dbBlockage_destroy $strip

# Free M7 tracks from the east end
# The same tracks as the NoC pins take: clear of the straps by the crossing's spacing rule and
# of the reserved bands by a further margin, and at least a wire and a spacing apart.
set m7 [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  error "eco_io_link: no M7 tracks"
}
set wire_width [$m7 getWidth]
set spacing [expr {round($::env(TOP_CROSSING_SPACING) * $dbu)}]
set clearance [expr {$wire_width / 2 + $spacing}]
set band_margin [expr {round($::env(TOP_CROSSING_BAND_MARGIN) * $dbu)}]
set keep_outs {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend keep_outs [list [expr {[$box xMin] - $band_margin}] [expr {[$box xMax] + $band_margin}]]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getName] ne "M7"} continue
      lappend keep_outs [list [$wire xMin] [$wire xMax]]
    }
  }
}

# Link ports in their order up the east edge
set link_ports {}
foreach bterm [$block getBTerms] {
  if {![string match mc_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend link_ports [list $bterm [expr {[$box yMin] + [$box yMax]}] [$bterm getName]]
}
set link_ports [lsort -integer -index 1 [lsort -dictionary -index 2 $link_ports]]
set port_count [llength $link_ports]

# The strip buffer of the easternmost pin must stay inside the core under its pin.
set x_last [expr {[$core xMax] - $clearance - round($::env(TOP_CROSSING_BAND_MARGIN) * $dbu)}]
set tracks {}
set last_x {}
foreach x [lsort -integer -decreasing [$grid getGridX]] {
  if {$x > $x_last || $x < [$core xMin]} continue
  set clear 1
  foreach keep_out $keep_outs {
    lassign $keep_out x0 x1
    if {$x + $clearance > $x0 && $x - $clearance < $x1} {
      set clear 0
      break
    }
  }
  if {!$clear} continue
  if {$last_x ne "" && $last_x - $x < $wire_width + $spacing} continue
  lappend tracks $x
  set last_x $x
  if {[llength $tracks] == $port_count} break
}
if {[llength $tracks] < $port_count} {
  error "eco_io_link: $port_count link ports but only [llength $tracks] free M7 tracks"
}

# South pins, west to east in the order that the east edge gave south to north
set tracks [lsort -integer $tracks]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set index 0
foreach port $link_ports {
  set x [lindex $tracks $index]
  place_pin -pin_name [lindex $port 2] -layer M7 -location [list [expr {double($x) / $dbu}] $die_bottom] \
    -force_to_die_boundary
  incr index
}
utl::info FLW 950 [format "eco_io_link: %d link pins on free M7 tracks along the south edge, %.2f to %.2f um" \
  $port_count [expr {double([lindex $tracks 0]) / $dbu}] [expr {double([lindex $tracks end]) / $dbu}]]

# Clock leaves
# The tree is walked from the clock port. A leaf is a net that clocks scan flops; it is ungated
# if no clock gate stands above it. Every cell and net of the tree is recorded, so that the
# repairs leave the tree as it is.
set clock_port [$block findBTerm $::env(CTS_BLOCK_CLOCK)]
set queue [list [list [$clock_port getNet] 0 0]]
set ::eco_clock_insts {}
set ::eco_clock_nets {}
set leaves {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net gated inverted
  set queue [lrange $queue 1 end]
  lappend ::eco_clock_nets $net
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master_name] && $pin eq "CLK"} {
      incr flops
    } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
      lappend queue [list [[$inst findITerm GCLK] getNet] 1 $inverted]
    } elseif {[regexp {^(BUF|HB)} $master_name] && $pin eq "A"} {
      lappend queue [list [[$inst findITerm Y] getNet] $gated $inverted]
    } elseif {[string match INV* $master_name] && $pin eq "A"} {
      lappend queue [list [[$inst findITerm Y] getNet] $gated [expr {!$inverted}]]
    } else {
      error "eco_io_link: [$inst getName] ($master_name/$pin) on the clock tree is no buffer, inverter, gate or flop"
    }
    if {![string match SDFH* $master_name]} {
      lappend ::eco_clock_insts $inst
    }
  }
  if {$flops && !$gated && !$inverted} {
    dict set leaves [$net getName] [list $net $flops [[$net getFirstOutput] getInst]]
  }
}
if {![dict size $leaves]} {
  error "eco_io_link: the clock tree has no ungated leaf"
}

# A cell whose outputs nothing reads goes, and so do the cells that fed only it.
proc sweep {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} return
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![$iterm isOutputSignal]} {
      lappend inputs [$net getName]
    } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      return
    } else {
      lappend outputs $net
    }
  }
  lappend ::eco_swept [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach name [lsort -unique $inputs] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      sweep [$driver getInst]
    } else {
      lappend ::eco_rewired_nets $name
    }
  }
}

set ::eco_swept {}

# Crossings of the south slices
# Each link wire crosses a south slice on M7 as a NoC wire crosses a north slice, with the
# procedures of top_port_buffers.tcl: an input runs from its port buffer in the south strip to a
# landing buffer at the spine's south edge, an output from a launch buffer there to its port
# buffer in the strip.
set strip_master [[ord::get_db] findMaster $::env(TOP_STRIP_BUFFER)]
set landing_master [[ord::get_db] findMaster $::env(TOP_LANDING_BUFFER)]
if {$strip_master eq "NULL" || $landing_master eq "NULL"} {
  error "eco_io_link: no cell $::env(TOP_STRIP_BUFFER) or $::env(TOP_LANDING_BUFFER)"
}
set ::eco_crossing_buffers {}
set ::eco_crossing_nets {}
set ::eco_port_nets {}
set landings {}
set launches {}
foreach port $link_ports {
  lassign $port bterm - name
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "eco_io_link: link port $name has no net"
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$bterm getIoType] eq "INPUT"} {
    set inst [port_buffer $bterm]
    if {$inst eq ""} {
      set inst [new_port_buffer $bterm $strip_master]
    }
    $inst swapMaster $strip_master
    place_by_pin $inst Y $pin_x $strip_y
    set crossing [[$inst findITerm Y] getNet]
    set far [split_net $crossing $landing_master $pin_x $spine_bottom link_landing]
    place_by_pin $far A $pin_x $spine_bottom
    dict set landings $name $far
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [llength [$net getITerms]] != 1} {
      set inst [split_net $net $landing_master $pin_x $strip_y link_port_buffer]
      utl::info FLW 951 "eco_io_link: output $name had no port buffer of its own; one put in"
    } else {
      set inst [$driver getInst]
    }
    place_by_pin $inst A $pin_x $strip_y

    # The buffers that took the output to the east edge go: the launch buffer takes the net
    # where they started, for the repairs to buffer anew along the new way.
    set feed [[$inst findITerm A] getNet]
    set head $feed
    while {[llength [$head getITerms]] == 2 && ![llength [$head getBTerms]]} {
      set driver [$head getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
      set head [[[$driver getInst] findITerm A] getNet]
    }
    set index $::crossing_index
    incr ::crossing_index
    set far [odb::dbInst_create $block $strip_master link_launch_$index]
    set crossing [odb::dbNet_create $block link_launch_net_$index]
    [$far findITerm A] connect $head
    [$far findITerm Y] connect $crossing
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $crossing
    if {$feed ne $head} {
      sweep [[$feed getFirstOutput] getInst]
    }
    place_by_pin $far Y $pin_x $spine_bottom
    dict set launches $name $far
  }
  lappend ::eco_crossing_buffers [list $inst $pin_x $name strip] [list $far $pin_x $name spine]
  lappend ::eco_crossing_nets $crossing
  lappend ::eco_port_nets [$bterm getNet]
}

# The crossings' buffers are legalized first, so that they keep their pins' x. The base's own
# cells in the first rows of the spine above the link's pins may give way to them, since the
# receive buffer fills the spine's south-east corner: the clock tree's cells and those that the
# base keeps from repair stay where they are.
set movable {}
foreach entry $::eco_crossing_buffers {
  dict set movable [[lindex $entry 0] getName] 1
}
set band_x0 [expr {[lindex $tracks 0] - round(5 * $dbu)}]
set band_y1 [expr {$spine_bottom + round(5 * $dbu)}]
set fixed {}
foreach inst $::eco_clock_insts {
  dict set fixed [$inst getName] 1
}
foreach name $held_cells {
  dict set fixed $name 1
}
set given_way 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "PLACED" || [$master isBlock] || [dict exists $fixed [$inst getName]] ||
      [string match TAPCELL* [$master getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < $band_x0 || $y < $south_top || $y > $band_y1} continue
  dict set movable [$inst getName] 1
  incr given_way
}

# Rows of the crossings' buffers
# The pins stand 0.128 um apart and a strip buffer is 0.972 um wide, so the legalizer, given
# them all on one row, shifted some by up to 7 um (strip) and 10 um (spine) and the crossings
# jogged there. Each buffer therefore takes, in the order of its pin's x, the lowest row of its
# side where it fits at its pin's x, clear of the cells that stay and of the buffers already
# set, and is held there; the base's cells that may give way are legalized around them. A
# buffer that finds no such row is left to the legalizer.
set band_x1 [$core xMax]
set sides [dict create strip {} spine {}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < $band_x0 || [$box xMin] > $band_x1} continue
  if {[$box yMin] >= $::eco_strip_y0 && [$box yMax] <= $::eco_strip_y1} {
    dict lappend sides strip [list [$box yMin] $row]
  } elseif {[$box yMax] > $spine_bottom && [$box yMin] < $band_y1} {
    dict lappend sides spine [list [$box yMin] $row]
  }
}
set busy {}
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $band_x0 || [$box yMax] <= $::eco_strip_y0 || [$box yMin] >= $band_y1} continue
  dict lappend busy [$box yMin] [list [$box xMin] [$box xMax]]
}
set unset 0
foreach side {strip spine} {
  set rows [lsort -integer -index 0 [dict get $sides $side]]
  set buffers {}
  foreach entry $::eco_crossing_buffers {
    if {[lindex $entry 3] eq $side} {
      lappend buffers [list [lindex [[lindex $entry 0] getLocation] 0] [lindex $entry 0]]
    }
  }
  foreach buffer [lsort -integer -index 0 $buffers] {
    lassign $buffer x inst
    set width [[$inst getMaster] getWidth]
    set spot {}
    foreach entry $rows {
      lassign $entry y row
      set site [[$row getSite] getWidth]
      lassign [$row getOrigin] origin_x
      set x0 [expr {$origin_x + round(double($x - $origin_x) / $site) * $site}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < [[$row getBBox] xMin] || $x1 > [[$row getBBox] xMax]} continue
      set clear 1
      if {[dict exists $busy $y]} {
        foreach span [dict get $busy $y] {
          if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        set spot [list $x0 $y [$row getOrient]]
        break
      }
    }
    if {$spot eq ""} {
      incr unset
      continue
    }
    lassign $spot x0 y orient
    $inst setOrient $orient
    $inst setLocation $x0 $y
    $inst setPlacementStatus FIRM
    dict lappend busy $y [list $x0 [expr {$x0 + $width}]]
  }
}
utl::info FLW 959 "eco_io_link: crossing buffers set on rows at their pins' x, $unset left to the legalizer"
eco_legalize $movable
set worst {strip 0 spine 0}
foreach entry $::eco_crossing_buffers {
  lassign $entry inst pin_x name side
  set box [$inst getBBox]
  if {$side eq "strip" && ([$box yMin] < $::eco_strip_y0 || [$box yMax] > $::eco_strip_y1)} {
    error "eco_io_link: the port buffer of $name left the south strip"
  }
  if {$side eq "spine" && [$box yMin] < $south_top} {
    error "eco_io_link: the spine buffer of $name stands over the south slices"
  }
  dict set worst $side [expr {max([dict get $worst $side], abs(([$box xMin] + [$box xMax]) / 2 - $pin_x))}]
  $inst setPlacementStatus FIRM
}
if {[$block findNonDefaultRule noc_crossing] eq "NULL"} {
  create_ndr -name noc_crossing -spacing [list M7 $::env(TOP_CROSSING_SPACING)]
}
utl::info FLW 952 [format "eco_io_link: %d link crossings, their buffers at most %.2f um (strip) and %.2f um (spine) from their pins' x; %d of the base's cells in the spine's first rows could give way" \
  [llength $::eco_crossing_nets] [expr {[dict get $worst strip] / $dbu}] [expr {[dict get $worst spine] / $dbu}] $given_way]

# Link registers of the ECO's RTL
# Each input is registered behind its landing buffer. The registers take the names and
# cells that synthesis of the ECO's RTL gives them (ECO_SYNTH_NETLIST), so that equivalence
# pairs them, each as its scan twin as in scan_swap.tcl. A register that the core reset clears
# gets an AND gate with the reset ahead of D, since no scan flop has a reset pin.
set link_registers {
  mc_rx_valid  u_link.rx_valid_landed  clear
  mc_rx_tag    u_link.rx_tag_landed    none
  mc_rx_data   u_link.rx_data_landed   none
  mc_tx_credit u_link.tx_credit_landed clear
}
set synthesized {}
set netlist [open $::env(ECO_SYNTH_NETLIST)]
foreach line [split [read $netlist] \n] {
  if {![regexp {^\s*(DFFHQNx[123]_ASAP7_75t_\w+)\s+\\(\S+)\s+\(} $line -> cell name]} continue
  if {![regexp {^(.*?)(\[\d+\])?(\$_\w+_)$} $name -> register bit kind]} continue
  dict set synthesized $register$bit [list $cell $name]
}
close $netlist

# Each register bit with its port, its database name, its cell and its reset
set registers {}
foreach {pattern register reset} $link_registers {
  foreach port $link_ports {
    set name [lindex $port 2]
    if {![regexp "^${pattern}(\\\[\\d+\\\])?\$" $name -> bit]} continue
    if {![dict exists $synthesized $register$bit]} {
      error "eco_io_link: the ECO netlist has no register $register$bit for $name"
    }
    lassign [dict get $synthesized $register$bit] cell full
    regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $cell -> size vt
    lappend registers [list $name [string map {[ \\[ ] \\]} $full] SDFHx${size}_ASAP7_75t_$vt $reset]
  }
}
set input_count [llength [dict keys $landings]]
if {[llength $registers] != $input_count} {
  error "eco_io_link: [llength $registers] link registers for $input_count link inputs"
}

# Core reset, active low: the synchronizer's last stage through an inverter, past any buffers
# on either side of it, and every net of that buffer tree, any of which a cleared register may take
set reset_roots {}
set complements {}
foreach inst [$block getInsts] {
  if {[string match *u_core_reset_sync.sync_stage2* [$inst getName]]} {
    lappend complements [[$inst findITerm QN] getNet]
  }
}
while {[llength $complements]} {
  set net [lindex $complements 0]
  set complements [lrange $complements 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match INV* $master_name]} {
      lappend reset_roots [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      lappend complements [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set reset_nets {}
while {[llength $reset_roots]} {
  set net [lindex $reset_roots 0]
  set reset_roots [lrange $reset_roots 1 end]
  lappend reset_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    lappend reset_roots [[[$iterm getInst] findITerm Y] getNet]
  }
}

set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set ::eco_link_flops {}
set companions {}
set index 0
foreach entry $registers {
  lassign $entry port name master_name reset
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_io_link: no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco_io_link: the base already has an instance $name"
  }
  set landing [dict get $landings $port]
  set landed [[$landing findITerm Y] getNet]
  lassign [$landing getLocation] x y
  set y [expr {$y + round($dbu)}]

  # The flop, and an inverter that gives the register's value to the landing net's loads
  set flop [odb::dbInst_create $block $master $name]
  set inverter [odb::dbInst_create $block $inverter_master link_landed_inverter_$index]
  set qn [odb::dbNet_create $block link_landed_qn_$index]
  set q [odb::dbNet_create $block link_landed_q_$index]

  # The landing net's loads are its logic, reached through the port's old buffers, which padded
  # the port's hold and now go.
  set trees [list $landed]
  set buffers {}
  set loads {}
  while {[llength $trees]} {
    set net [lindex $trees 0]
    set trees [lrange $trees 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $landing} continue
      set cell [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
        lappend buffers [$cell getName]
        lappend trees [[$cell findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $q
  }
  [$flop findITerm QN] connect $qn
  [$inverter findITerm A] connect $qn
  [$inverter findITerm Y] connect $q
  if {$reset eq "none"} {
    [$flop findITerm D] connect $landed
  } else {
    if {![llength $reset_nets]} {
      error "eco_io_link: no core reset net found for $name"
    }
    set best {}
    foreach net $reset_nets {
      lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    set gate [odb::dbInst_create $block $gate_master link_landed_reset_$index]
    set d [odb::dbNet_create $block link_landed_d_$index]
    [$gate findITerm A] connect $landed
    [$gate findITerm B] connect [lindex $best 1]
    [$gate findITerm Y] connect $d
    [$flop findITerm D] connect $d
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    dict lappend companions $name $gate
  }
  foreach buffer [lreverse $buffers] {
    set cell [$block findInst $buffer]
    if {$cell ne "NULL"} {
      sweep $cell
    }
  }
  foreach inst [list $flop $inverter] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  dict lappend companions $name $inverter
  lappend ::eco_link_flops $flop
  incr index
}
utl::info FLW 953 "eco_io_link: $index link registers put in behind their landing buffers"

# Outputs of the ECO's RTL
# The valid, write and credit outputs come straight from their flops, no longer gated with the
# core reset: each launch buffer takes an inverter on its flop's QN, and the gates that fed it
# go when nothing else reads them. tx_write leaves the transmit clock gate for clk and is
# cleared by the reset instead: its D becomes tx_valid's D (line_send while out of reset) and
# its old D (the line's write flag).
proc link_flop {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_link.$name\$_*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco_io_link: expected one flop u_link.$name, found [llength $found]"
  }
  return [lindex $found 0]
}

set index 0
foreach {port register} {mc_tx_valid tx_valid mc_tx_write tx_write mc_rx_credit rx_credit} {
  set flop [link_flop $register]
  set launch [dict get $launches $port]
  set old [[$launch findITerm A] getNet]
  set inverter [odb::dbInst_create $block $inverter_master link_output_inverter_$index]
  set net [odb::dbNet_create $block link_output_net_$index]
  [$inverter findITerm A] connect [[$flop findITerm QN] getNet]
  [$inverter findITerm Y] connect $net
  [$launch findITerm A] disconnect
  [$launch findITerm A] connect $net
  $inverter setLocation {*}[$flop getLocation]
  $inverter setPlacementStatus PLACED
  set driver [$old getFirstOutput]
  if {$driver ne "NULL" && [llength [$old getITerms]] == 1} {
    sweep [$driver getInst]
  }
  incr index
}

set write_flop [link_flop tx_write]
set valid_flop [link_flop tx_valid]
set write_gate [odb::dbInst_create $block $gate_master link_write_gate]
set write_d [odb::dbNet_create $block link_write_d]
[$write_gate findITerm A] connect [[$valid_flop findITerm D] getNet]
[$write_gate findITerm B] connect [[$write_flop findITerm D] getNet]
[$write_gate findITerm Y] connect $write_d
[$write_flop findITerm D] disconnect
[$write_flop findITerm D] connect $write_d
$write_gate setLocation {*}[$write_flop getLocation]
$write_gate setPlacementStatus PLACED
lappend ::eco_rewired_nets [[[$write_flop findITerm CLK] getNet] getName]
[$write_flop findITerm CLK] disconnect

# The receive credit goes back as a fill starts to leave its entry (design review row 28):
# rx_credit takes fill_second's D, which is fill_start while out of reset, and the gates of its
# old D go when nothing else reads them.
set credit_flop [link_flop rx_credit]
set second_flop [link_flop fill_second]
set credit_old_d [[$credit_flop findITerm D] getNet]
set credit_new_d [[$second_flop findITerm D] getNet]
[$credit_flop findITerm D] disconnect
[$credit_flop findITerm D] connect $credit_new_d
lappend ::eco_rewired_nets [$credit_new_d getName] [$credit_old_d getName]
set driver [$credit_old_d getFirstOutput]
if {$driver ne "NULL" && [llength [$credit_old_d getITerms]] == 1 && ![llength [$credit_old_d getBTerms]]} {
  sweep [$driver getInst]
}
utl::info FLW 958 "eco_io_link: link outputs from their flops; [llength $::eco_swept] buffers and gates of the old east-edge ports swept"

# Each register on the nearest ungated leaf that has room, placed at the leaf's buffer so that
# the leaf stays compact; the data wire from the landing buffer takes the distance. Sign-off
# holds the registers' clock slew to 60 ps at the typical corner. The slow corner reads about
# 1.35 times that, and extracted wires some 10 ps more than placement estimates, so every leaf
# that takes registers is held to 55 ps at the slow corner on estimates: a leaf over it takes
# fewer, and the rest go to the next leaf.
proc leaf_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set leaf_slew_limit 55
set leaf_flops [concat [list $write_flop] $::eco_link_flops]
set origins {}
foreach flop $leaf_flops {
  dict set origins [$flop getName] [$flop getLocation]
}
set movable {}
foreach inst [$block getInsts] {
  if {[regexp {^link_(landed_|output_inverter_|write_gate)} [$inst getName]]} {
    dict set movable [$inst getName] 1
  }
}
foreach flop $::eco_link_flops {
  dict set movable [$flop getName] 1
}
set row [[lindex [$block getRows] 0] getSite]
set row_height [$row getHeight]
set spots {}
for {set column -4} {$column <= 4} {incr column} {
  for {set line -8} {$line <= 8} {incr line} {
    set dx [expr {$column * round(2.2 * $dbu)}]
    set dy [expr {$line * 2 * $row_height}]
    lappend spots [list $dx $dy [expr {abs($dx) + abs($dy)}]]
  }
}
set spots [lsort -integer -index 2 $spots]

# A leaf starts with room up to 64 sinks, so that the first round spreads the registers, and
# a leaf that is over the limit already takes none.
estimate_parasitics -placement
set caps {}
dict for {name leaf} $leaves {
  if {[leaf_slew [lindex $leaf 0]] > $leaf_slew_limit} {
    dict set caps $name [lindex $leaf 1]
  } else {
    dict set caps $name 64
  }
}
# With ECO_AREA_REGISTERS above 0, the registers are also held to at most that many on the
# leaves whose buffers lie within ECO_AREA_WINDOW um of a leaf's buffer in x and in y, so that
# they don't all go to the few leaves nearest the landing buffers (runs/05_closure.rst, the
# tenth attempt). At 0, the default, only the leaves' own caps apply.
set area_window [expr {round($::env(ECO_AREA_WINDOW) * $dbu)}]
set area_cap $::env(ECO_AREA_REGISTERS)
set neighbours {}
dict for {name leaf} $leaves {
  lassign [[lindex $leaf 2] getLocation] leaf_x leaf_y
  set near {}
  dict for {other other_leaf} $leaves {
    lassign [[lindex $other_leaf 2] getLocation] other_x other_y
    if {abs($other_x - $leaf_x) <= $area_window && abs($other_y - $leaf_y) <= $area_window} {
      lappend near $other
    }
  }
  dict set neighbours $name $near
}
for {set round 1} {1} {incr round} {
  set loads {}
  set area {}
  dict for {name leaf} $leaves {
    dict set loads $name [lindex $leaf 1]
    dict set area $name 0
  }
  set joined {}
  set members {}
  foreach flop $leaf_flops {
    lassign [dict get $origins [$flop getName]] x y
    set best {}
    dict for {name leaf} $leaves {
      if {[dict get $loads $name] >= [dict get $caps $name]} continue
      if {$area_cap > 0 && [dict get $area $name] >= $area_cap} continue
      lassign [[lindex $leaf 2] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $name]
      }
    }
    if {$best eq ""} {
      error "eco_io_link: no ungated clock leaf has room for [$flop getName]"
    }
    set name [lindex $best 1]
    lassign [dict get $leaves $name] net flops driver
    set clock [$flop findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    $clock connect $net
    dict incr loads $name
    dict incr joined $name
    foreach other [dict get $neighbours $name] {
      dict incr area $other
    }
    if {$flop ne $write_flop} {
      dict lappend members $name $flop
    }
  }

  # The leaf's registers on a grid of spots around its buffer, nearest first, every second
  # row and a flop and its gates apart, for the legalizer to settle among the cells there
  dict for {name flops} $members {
    lassign [[lindex [dict get $leaves $name] 2] getLocation] leaf_x leaf_y
    set spot 0
    foreach flop $flops {
      lassign [lindex $spots $spot] dx dy
      set x [expr {$leaf_x + $dx}]
      set y [expr {$leaf_y + $dy}]
      $flop setLocation $x $y
      set right [expr {$x + [[$flop getMaster] getWidth]}]
      set left $x
      foreach inst [dict get $companions [$flop getName]] {
        if {[string match link_landed_inverter_* [$inst getName]]} {
          $inst setLocation $right $y
        } else {
          set left [expr {$left - [[$inst getMaster] getWidth]}]
          $inst setLocation $left $y
        }
      }
      incr spot
    }
  }
  eco_legalize $movable
  estimate_parasitics -placement
  set over 0
  dict for {name count} $joined {
    set slew [leaf_slew [lindex [dict get $leaves $name] 0]]
    if {$slew > $leaf_slew_limit} {
      dict set caps $name [expr {max([lindex [dict get $leaves $name] 1], [dict get $loads $name] - max(2, $count / 6))}]
      incr over
    }
  }
  utl::info FLW 954 "eco_io_link: clock leaves, round $round: [dict size $joined] leaves take link registers, $over over $leaf_slew_limit ps"
  if {!$over} break
  if {$round == 8} {
    error "eco_io_link: clock leaves still over $leaf_slew_limit ps after $round rounds"
  }
}
set ::eco_clock_leaves {}
dict for {name count} $joined {
  lassign [dict get $leaves $name] net flops driver
  lappend ::eco_clock_leaves $net
  utl::info FLW 955 [format "eco_io_link: clock leaf %s (%s) takes %d link registers, %d sinks now, %.1f ps at the slow corner" \
    $name [[$driver getMaster] getName] $count [dict get $loads $name] [leaf_slew $net]]
}

# Scan chains
# The registers of a leaf go into the chain of one of that leaf's own flops, right behind it,
# as a run in order of location: links between flops of one leaf see no clock skew, so they
# need no hold buffers. Each new link runs from a QN straight to the next SI, so a chain still
# inverts only at its flops. The buffers of the link that the run replaces go with it; they
# may not be moved onto the run's last flop, since a buffer of a QN can feed logic as well.
set chains {}
set report [open $::env(ECO_BASE_SCAN_CHAINS)]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
  lassign [regexp -all -inline {\S+} $line] chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_io_link: scan flop $name of chain $chain is not in the base"
  }
  dict lappend chains $chain [$inst getName]
}
close $report
set next {}
dict for {chain order} $chains {
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    dict set next $from $to
  }
}

# The SI of a flop, traced back through buffers, must come from the QN of the one before it.
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return {}
}

set added 0
set new_flops {}
foreach flop $leaf_flops {
  dict set new_flops [$flop getName] 1
}
dict for {leaf flops} $members {
  set net [lindex [dict get $leaves $leaf] 0]
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set x [expr {$x + $flop_x / [llength $flops]}]
    set y [expr {$y + $flop_y / [llength $flops]}]
  }

  # The leaf's own flop nearest to its new registers, with a flop after it in its chain
  set best {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[$iterm isOutputSignal] || ![dict exists $next $name] || [dict exists $new_flops $name]} continue
    lassign [$inst getLocation] own_x own_y
    set distance [expr {abs($own_x - $x) + abs($own_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  if {$best eq ""} {
    error "eco_io_link: clock leaf $leaf has no flop of its own inside a scan chain"
  }
  set from [lindex $best 1]

  # The run, each register after the nearest one before it
  set rest $flops
  while {[llength $rest]} {
    lassign [[$block findInst $from] getLocation] from_x from_y
    set best {}
    foreach flop $rest {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $from_x) + abs($flop_y - $from_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $flop]
      }
    }
    set flop [lindex $best 1]
    set rest [lsearch -all -inline -not -exact $rest $flop]
    set to [dict get $next $from]
    set later [$block findInst $to]
    if {[scan_source $later] ne $from} {
      error "eco_io_link: the SI of $to does not come from $from, as the stitch report gives"
    }
    set earlier [$block findInst $from]
    set later_si [$later findITerm SI]
    set old [$later_si getNet]
    [$flop findITerm SI] connect [[$earlier findITerm QN] getNet]
    [$flop findITerm SE] connect [[$earlier findITerm SE] getNet]
    $later_si disconnect
    $later_si connect [[$flop findITerm QN] getNet]
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      sweep [$driver getInst]
    } else {
      lappend ::eco_rewired_nets [$old getName]
    }
    set name [$flop getName]
    dict set next $from $name
    dict set next $name $to
    set from $name
    incr added
  }
}

# The ECO's stitch report, for the scan shift check
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance"
dict for {chain order} $chains {
  set name [lindex $order 0]
  set position 0
  while {1} {
    puts $report "$chain $position $name"
    incr position
    if {![dict exists $next $name]} break
    set name [dict get $next $name]
  }
  if {$position > $::env(SCAN_MAX_FLOPS)} {
    error "eco_io_link: chain $chain has $position flops, over $::env(SCAN_MAX_FLOPS)"
  }
  utl::info FLW 956 "eco_io_link: scan chain $chain has $position flops"
}
close $report
utl::info FLW 957 "eco_io_link: $added link registers stitched into the top's scan chains"

# Crossings, their buffers and the port nets are kept from repair, as the NoC's are.
foreach entry $::eco_crossing_buffers {
  [lindex $entry 0] setDoNotTouch 1
}
foreach net [concat $::eco_crossing_nets $::eco_port_nets] {
  $net setDoNotTouch 1
}
foreach name $held_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
