# Clock tree: hardened blocks fed early, the top's own tree behind a trunk
#
# The hook after the tree of a level with hardened blocks, whose clock pins cts_blocks_pre.tcl
# has taken off the clock net; the shared steps of cts_post.tcl follow at the end. A block's registers lie its own insertion delay (its view's clock tree arcs,
# about 360 ps for the slice at SS) behind its clock pin. Balanced against that by the tree
# builder, the top's registers sat 670 to 1,130 ps down trees of 10 to 23 levels, 257 ps
# apart by the timer, and hold repair stopped at its cap (runs/04_second_pass.rst). Here the
# tree builder balances the top's own registers alone; the blocks' pins then get a balanced
# buffered H-tree of their own from the clock port, and the top's tree is moved behind a
# chain of buffers at the port until the mean clock arrival of its registers equals the mean
# of the blocks' register arrivals (pin arrival plus the middle of the view's min and max
# tree arcs). The shared delay sits at the root, so it adds no skew among the top's registers.
#
# Environment: CTS_BLOCK_CLOCK (the clock port), CTS_BLOCK_VIEW (the block's view at the slow
# corner), CTS_BLOCK_STEP_UM (longest wire between two feed buffers), CTS_BLOCK_BUFFER.

# Hooks are sourced inside a procedure, so what the procedures below share is global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::cts_block_ps [expr {[sta::unit_scale time] / 1e-12}]
set ps $::cts_block_ps
set feed_master [[ord::get_db] findMaster $::env(CTS_BLOCK_BUFFER)]
set ::cts_block_master $feed_master
if {$feed_master eq "NULL"} {
  error "cts_blocks: no cell $::env(CTS_BLOCK_BUFFER)"
}
set clock_bterm [$block findBTerm $::env(CTS_BLOCK_CLOCK)]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  error "cts_blocks: no clock port $::env(CTS_BLOCK_CLOCK)"
}
set root_net [$clock_bterm getNet]
set ::cts_block_step [expr {round($::env(CTS_BLOCK_STEP_UM) * $dbu)}]
set ::cts_block_index 0

# A clock buffer at (x, y) in database units, driven from net, and its output net
proc clock_buffer {net x y} {
  set block [ord::get_db_block]
  set feed_master $::cts_block_master
  set index $::cts_block_index
  incr ::cts_block_index
  set inst [odb::dbInst_create $block $feed_master clkbuf_block_$index]
  set width [$feed_master getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block clknet_block_$index]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  return $out
}

# A buffered straight run from (x0, y0) to (x1, y1), driven from net: a buffer every step
# along it and one at its end. Returns the net at the end.
proc clock_run {net x0 y0 x1 y1} {
  set step $::cts_block_step
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil(double($length) / $step)))}]
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set x [expr {$x0 + ($x1 - $x0) * $piece / double($pieces)}]
    set y [expr {$y0 + ($y1 - $y0) * $piece / double($pieces)}]
    set net [clock_buffer $net $x $y]
  }
  return $net
}

# Block clock pins, gathered into columns that share an x
set columns [dict create]
set pin_count 0
foreach entry $::detached_block_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "cts_blocks: $inst_name/$pin_name has no position"
  }
  set key [expr {round(double($x) / $dbu)}]
  dict lappend columns $key [list $iterm $x $y]
  incr pin_count
}
set column_list {}
foreach key [lsort -integer [dict keys $columns]] {
  set pins [dict get $columns $key]
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  lappend column_list [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $pins]
}
set column_count [llength $column_list]
if {$column_count & ($column_count - 1)} {
  error "cts_blocks: $column_count columns of block pins; the H-tree needs a power of two"
}
set trunk_y [expr {[tcl::mathop::+ {*}[lmap column $column_list { lindex $column 1 }]] / $column_count}]
set ::cts_block_trunk_y $trunk_y

# The H-tree over the columns: each node halves its columns and sits at their middle, so every
# column is as far from the root as any other.
proc feed_columns {net x columns} {
  set trunk_y $::cts_block_trunk_y
  if {[llength $columns] == 1} {
    lassign [lindex $columns 0] column_x column_y pins
    set net [clock_run $net $x $trunk_y $column_x $trunk_y]
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
    return
  }
  set half [expr {[llength $columns] / 2}]
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
    set xs [lmap column $part { lindex $column 0 }]
    set node_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    feed_columns [clock_run $net $x $trunk_y $node_x $trunk_y] $node_x $part
  }
}

# The top's own tree leaves the port for the trunk's end, which starts as the port itself.
set port_box [$clock_bterm getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set tree_loads [$root_net getITerms]
if {![llength $tree_loads]} {
  error "cts_blocks: the clock port drives no tree"
}
set trunk_net [odb::dbNet_create $block clknet_block_trunk]
$trunk_net setSigType CLOCK
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $trunk_net
}
set trunk_driver [clock_buffer $root_net [expr {$port_x + round(4.0 * $dbu)}] $trunk_y]
foreach iterm [$trunk_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_driver
}
odb::dbNet_destroy $trunk_net
set trunk_end $trunk_driver
set trunk_stages 1

# The blocks' H-tree from the port, rooted at the middle of the columns
set xs [lmap column $column_list { lindex $column 0 }]
set root_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
feed_columns [clock_run $root_net $port_x $trunk_y $root_x $trunk_y] $root_x $column_list

# Timing of both sides, without derates, as the views' tree arcs carry none
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}
set_propagated_clock [all_clocks]

proc view_insertion {liberty slew} {
  set file [open $liberty]
  set text [read $file]
  close $file
  regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set values {}
  foreach kind {min max} {
    set arc {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\((\w+)\)\s*\x7b\s*values\("([^"]+)"\)}
    if {![regexp [string map [list KIND $kind] $arc] $text -> template table]} {
      error "cts_blocks: no ${kind}_clock_tree_path in $liberty"
    }
    set lookup {lu_table_template\(NAME\)\s*\x7b[^\x7d]*index_1\("([^"]+)"\)}
    if {![regexp [string map [list NAME $template] $lookup] $text -> index]} {
      error "cts_blocks: no template $template in $liberty"
    }
    set index [split $index ,]
    set table [split $table ,]
    set x [expr {$slew / $scale}]
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $table $i [expr {$i + 1}]] y0 y1
    lappend values [expr {($y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)) * $scale}]
  }
  return $values
}

set register_pins {}
foreach pin [get_pins [all_registers -clock $::env(CTS_BLOCK_CLOCK) -clock_pins]] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[lsearch -exact $::env(CTS_BLOCK_MACROS) $master] < 0} {
    lappend register_pins $pin
  }
}
set block_pins [lmap entry $::detached_block_pins { get_pins [join $entry /] }]
set ::cts_block_register_pins $register_pins
set ::cts_block_pins $block_pins

# Mean arrival at the top's registers, and the blocks' registers as their views give them
proc mean_arrivals {} {
  set register_pins $::cts_block_register_pins
  set block_pins $::cts_block_pins
  set ps $::cts_block_ps
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $register_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise] * $ps}]
  }
  set top [expr {$sum / [llength $register_pins]}]
  set sum 0.0
  foreach pin $block_pins {
    set slew [expr {[get_property $pin slew_max_rise] * $ps}]
    lassign [view_insertion $::env(CTS_BLOCK_VIEW) $slew] least most
    set sum [expr {$sum + [get_property $pin arrival_max_rise] * $ps + ($least + $most) / 2.0}]
  }
  return [list $top [expr {$sum / [llength $block_pins]}]]
}

# Trunk stages, one at a time, while a stage brings the two means closer
lassign [mean_arrivals] top blocks
utl::info FLW 930 [format "cts_blocks: %d block pins in %d columns; top registers at %.1f ps, block registers at %.1f ps" \
  $pin_count $column_count $top $blocks]
while {$top < $blocks} {
  set before [expr {$blocks - $top}]
  set trunk_x [expr {$port_x + round((4.0 + 2.0 * $trunk_stages) * $dbu)}]
  # The new stage goes between the trunk's last buffer and the tree.
  set loads [$trunk_end getITerms]
  set stage_net [odb::dbNet_create $block clknet_block_stage_$trunk_stages]
  $stage_net setSigType CLOCK
  set driver {}
  foreach iterm $loads {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $stage_net
  }
  set new_end [clock_buffer $trunk_end $trunk_x $trunk_y]
  foreach iterm [$stage_net getITerms] {
    $iterm disconnect
    $iterm connect $new_end
  }
  odb::dbNet_destroy $stage_net
  set trunk_end $new_end
  incr trunk_stages
  lassign [mean_arrivals] top blocks
  if {abs($blocks - $top) > $before} {
    # This stage overshot by more than the gap it closed: take it back.
    set last_buffer [[$trunk_end getFirstOutput] getInst]
    set input_net [[$last_buffer findITerm A] getNet]
    foreach iterm [$trunk_end getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $last_buffer
    odb::dbNet_destroy $trunk_end
    set trunk_end $input_net
    incr trunk_stages -1
    lassign [mean_arrivals] top blocks
    break
  }
}
utl::info FLW 931 [format "cts_blocks: %d trunk stages; top registers at %.1f ps, block registers at %.1f ps (%+.1f ps)" \
  $trunk_stages $top $blocks [expr {$top - $blocks}]]

# The shared steps: port budgets against the built tree, and timing repair
source [file join [file dirname [info script]] cts_post.tcl]
