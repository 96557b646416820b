# Scan chain stitching by location, after the first global placement

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set max_flops $::env(SCAN_MAX_FLOPS)
set first_port $::env(SCAN_FIRST_CHAIN)

# Scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] $x $y $inst]
  }
}
set count [llength $flops]
if {$count > $chains * $max_flops} {
  error "scan_stitch: $count flops do not fit $chains chains of $max_flops"
}

# Order of each chain
# The flops are cut into vertical strips of equal count. A chain runs up the west half of its
# strip and down the east half, so it starts and ends near the spine edge.
set by_x [lsort -integer -index 1 [lsort -index 0 $flops]]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [concat $up $down]

  # A chain must not end on a synchronizer's first stage, whose output is sampled
  # asynchronously: swap it with the nearest earlier flop that is not one.
  set end [expr {[llength $order] - 1}]
  if {[string match *sync_stage1* [lindex $order $end 0]]} {
    for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
      if {![string match *sync_stage1* [lindex $order $other 0]]} break
    }
    if {$other < 0} {
      error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set moved [lindex $order $end]
    lset order $end [lindex $order $other]
    lset order $other $moved
  }
  lappend orders $order
}

# Nets
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc find_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

# The RTL's constant on a scan output goes with its tie cells, unless something else reads it.
proc drop_tie {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance"
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  # Scan input
  set port [expr {$first_port + $chain}]
  set bterm [find_port "scan_in\[$port\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$port"]
    $bterm connect $net
  }

  # Stages
  # SDFH has only QN, so every stage inverts a shifted pattern.
  set position 0
  foreach flop $order {
    set inst [lindex $flop 3]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
    puts $report "$port $position [lindex $flop 0]"
    incr position
  }

  # Scan output
  # The RTL ties it low: the tie goes, and the port joins the chain's last QN net.
  set bterm [find_port "scan_out\[$port\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    drop_tie $old
  }
  $bterm connect $net
  puts "scan_stitch: chain $chain has [llength $order] flops"
}
close $report
