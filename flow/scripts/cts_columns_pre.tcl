# Clock tree of a level with hardened blocks in columns, before the tree
#
# We build the clock's trunk ourselves: a buffered H-tree from the clock port to one node per
# column of blocks. Each node feeds the clock pins of its column's blocks and, through a delay
# chain that stands for the blocks' own insertion delay, a tap net for the level's own
# registers in that column. Below a tap every register hangs behind a group driver: a clock
# gate, a copy of one for each further column that its registers reach, or a plain buffer for
# the column's ungated registers. The tree builder then builds only below the taps and the
# group drivers, so a block and its neighbours in the level share the clock path down to
# their column's node, and cts_columns.tcl balances the groups and sets each chain's length.
#
# Environment: CTS_BLOCK_MACROS, CTS_BLOCK_CLOCK_PIN, CTS_BLOCK_CLOCK (the clock port),
# CTS_BLOCK_STEP_UM (longest wire between two trunk buffers), CTS_BLOCK_BUFFER and
# CTS_COLUMN_DELAY_STAGES (each chain's first length).

source [file join [file dirname [info script]] cts_pre.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::cts_block_master [[ord::get_db] findMaster $::env(CTS_BLOCK_BUFFER)]
if {$::cts_block_master eq "NULL"} {
  error "cts_columns_pre: no cell $::env(CTS_BLOCK_BUFFER)"
}
set ::cts_block_step [expr {round($::env(CTS_BLOCK_STEP_UM) * $dbu)}]
set ::cts_block_index 0

# A clock buffer at (x, y) in database units, driven from net, and its output net
proc clock_buffer {net x y {prefix clkbuf_trunk}} {
  set block [ord::get_db_block]
  set master $::cts_block_master
  set index $::cts_block_index
  incr ::cts_block_index
  set inst [odb::dbInst_create $block $master ${prefix}_$index]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block clknet_${prefix}_$index]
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

# Block clock pins off the clock net, gathered into columns that share an x
set clock_bterm [$block findBTerm $::env(CTS_BLOCK_CLOCK)]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  error "cts_columns_pre: no clock port $::env(CTS_BLOCK_CLOCK)"
}
set root_net [$clock_bterm getNet]
set columns [dict create]
set ::detached_block_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(CTS_BLOCK_MACROS) [[$inst getMaster] getName]] < 0} continue
  set iterm [$inst findITerm $::env(CTS_BLOCK_CLOCK_PIN)]
  if {$iterm eq "NULL" || [$iterm getNet] ne $root_net} {
    error "cts_columns_pre: [$inst getName]/$::env(CTS_BLOCK_CLOCK_PIN) is not on the clock port's net"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "cts_columns_pre: [$inst getName]/$::env(CTS_BLOCK_CLOCK_PIN) has no position"
  }
  $iterm disconnect
  lappend ::detached_block_pins [list [$inst getName] $::env(CTS_BLOCK_CLOCK_PIN)]
  dict lappend columns [expr {round(double($x) / $dbu)}] [list $iterm $x $y]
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
if {!$column_count || ($column_count & ($column_count - 1))} {
  error "cts_columns_pre: $column_count columns of block pins; the H-tree needs a power of two"
}
set ::cts_block_trunk_y [expr {[tcl::mathop::+ {*}[lmap column $column_list { lindex $column 1 }]] / $column_count}]

# Sinks of the level and the clock gates' registers, each to the column whose x is nearest
proc nearest_column {x} {
  set best 0
  set column 0
  foreach entry $::cts_column_xs {
    if {abs($x - $entry) < abs($x - [lindex $::cts_column_xs $best])} {
      set best $column
    }
    incr column
  }
  return $best
}
set ::cts_column_xs [lmap column $column_list { lindex $column 0 }]
set gates {}
for {set column 0} {$column < $column_count} {incr column} {
  set free($column) {}
}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lassign [$inst getLocation] x y
    lappend free([nearest_column $x]) $iterm
  }
}

# Group drivers of each column: a gate's registers in other columns move to a copy of it there.
set copies 0
for {set column 0} {$column < $column_count} {incr column} {
  set drivers($column) {}
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set by_column [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend by_column [nearest_column $x] $iterm
  }
  set home [nearest_column [lindex [$gate getLocation] 0]]
  if {[dict size $by_column]} {
    set most 0
    dict for {column iterms} $by_column {
      if {[llength $iterms] > $most} {
        set most [llength $iterms]
        set home $column
      }
    }
  }
  lappend drivers($home) $gate
  if {![dict size $by_column]} continue

  # The gate itself moves to the middle of its own column's registers.
  set xs {}
  set ys {}
  foreach iterm [dict get $by_column $home] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  dict for {column iterms} $by_column {
    if {$column == $home} continue
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_column$column]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_column$column]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set xs {}
    set ys {}
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $copy setPlacementStatus PLACED
    lappend drivers($column) $copy
    incr copies
  }
}

# The H-tree over the columns: each node halves its columns and sits at their middle, so every
# column is as far from the root as any other. At a column's node the blocks' pins hang on the
# node's net, and the delay chain starts there.
set ::cts_column_nodes {}
proc feed_columns {net x columns} {
  set trunk_y $::cts_block_trunk_y
  if {[llength $columns] == 1} {
    lassign [lindex $columns 0] column_x column_y pins
    set node [clock_run $net $x $trunk_y $column_x $trunk_y]
    foreach pin $pins {
      [lindex $pin 0] connect $node
    }
    lappend ::cts_column_nodes [list $node $column_x]
    return
  }
  set half [expr {[llength $columns] / 2}]
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
    set xs [lmap column $part { lindex $column 0 }]
    set node_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    feed_columns [clock_run $net $x $trunk_y $node_x $trunk_y] $node_x $part
  }
}
set port_box [$clock_bterm getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set xs [lmap column $column_list { lindex $column 0 }]
set root_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
feed_columns [clock_run $root_net $port_x $::cts_block_trunk_y $root_x $::cts_block_trunk_y] \
  $root_x $column_list

# Delay chains, taps and group drivers
# A chain's buffers stand in a row beside the node, and its last one drives the tap net. The
# column's ungated registers get a plain buffer at their middle as their group driver.
set ::cts_column_taps {}
set ::cts_group_drivers {}
set clock_nets {}
set column 0
foreach entry $::cts_column_nodes {
  lassign $entry node column_x
  set net $node
  set chain {}
  for {set stage 0} {$stage < max(1, $::env(CTS_COLUMN_DELAY_STAGES))} {incr stage} {
    set x [expr {$column_x + round((2.0 + 1.5 * $stage) * $dbu)}]
    set net [clock_buffer $net $x $::cts_block_trunk_y clkbuf_column${column}_delay]
    lappend chain [[$net getFirstOutput] getInst]
  }
  lappend ::cts_column_taps [list $net $chain $column_x]
  lappend clock_nets [$net getName]
  if {[llength $free($column)]} {
    set xs [lmap iterm $free($column) { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $free($column) { lindex [[$iterm getInst] getLocation] 1 }]
    set free_net [clock_buffer $net [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
      [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] clkbuf_column${column}_free]
    foreach iterm $free($column) {
      $iterm connect $free_net
    }
    lappend drivers($column) [[$free_net getFirstOutput] getInst]
  }
  foreach driver $drivers($column) {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      [$driver findITerm CLK] connect $net
      lappend clock_nets [[[$driver findITerm GCLK] getNet] getName]
    } else {
      lappend clock_nets [[[$driver findITerm Y] getNet] getName]
    }
    lappend ::cts_group_drivers [list $column $driver]
  }
  incr column
}

# Gates behind other gates keep their place and get a tree of their own.
set nested 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $gates $inst] >= 0} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [lsearch -exact $clock_nets [$gated getName]] < 0} {
    lappend clock_nets [$gated getName]
    incr nested
  }
}

# The tree builder builds below the taps and the group drivers.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
utl::info FLW 912 [format "cts_columns_pre: %d block pins in %d columns, %d clock gates and %d copies of them, %d gates behind others, trees on %d nets" \
  [llength $::detached_block_pins] $column_count [llength $gates] $copies $nested [llength $clock_nets]]
