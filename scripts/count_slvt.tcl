# SLVT share of a level's standard cells, from its DEF
# Environment: SLVT_DEF, SLVT_LIMIT (percent, 35 when not set), SLVT_LEFS (block abstracts),
# SLVT_BLOCKS ("MASTER=DEF ...", to count each placed block's own cells as well).

set limit 35.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
}
set platform $::env(FLOW_HOME)/platforms/asap7

# Masters and their LEF classes
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(SLVT_LEFS)]} {
  foreach lef $::env(SLVT_LEFS) {
    read_lef $lef
  }
}
set db [ord::get_db]

# Cells of one DEF, by kind
# Fill, decap and tap cells (LEF classes CORE SPACER and CORE WELLTAP) hold no logic and
# are left out of both counts, and their own SLVT count is printed apart.
proc count_cells {def} {
  global db
  set counts [dict create cells 0 slvt 0 physical 0 physical_slvt 0 blocks {}]
  set file [open $def]
  set declared -1
  set listed 0
  set section 0
  while {[gets $file line] >= 0} {
    if {!$section} {
      if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        set section 1
      }
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      set section 2
      break
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
      close $file
      error "count_slvt: cannot read this line of $def: $line"
    }
    incr listed
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      close $file
      error "count_slvt: $master_name ($name) is in no LEF read"
    }
    set type [$master getType]
    if {[$master isBlock]} {
      dict lappend counts blocks $master_name
    } elseif {$type in {CORE_SPACER CORE_WELLTAP}} {
      dict incr counts physical
      if {[string match *_SL $master_name]} {
        dict incr counts physical_slvt
      }
    } else {
      dict incr counts cells
      if {[string match *_SL $master_name]} {
        dict incr counts slvt
      }
    }
  }
  close $file
  if {$section != 2 || $listed != $declared} {
    error "count_slvt: $def lists $listed of its $declared components"
  }
  return $counts
}

proc share {slvt cells} {
  if {$cells == 0} {
    error "count_slvt: no standard cells counted"
  }
  expr {100.0 * $slvt / $cells}
}

# Level
set def $::env(SLVT_DEF)
set counts [count_cells $def]
set cells [dict get $counts cells]
set slvt [dict get $counts slvt]
puts [format "count_slvt: %s: %d of %d standard cells are SLVT (%.1f%%)" $def $slvt $cells [share $slvt $cells]]
puts [format "count_slvt: %d fill, decap and tap cells left out, %d of them SLVT" \
  [dict get $counts physical] [dict get $counts physical_slvt]]
set failed [expr {[share $slvt $cells] > $limit}]

# Placed blocks, each counted once for every instance
if {[info exists ::env(SLVT_BLOCKS)]} {
  set all_cells $cells
  set all_slvt $slvt
  foreach entry $::env(SLVT_BLOCKS) {
    lassign [split $entry =] block block_def
    set instances [llength [lsearch -all -exact [dict get $counts blocks] $block]]
    if {$instances == 0} {
      error "count_slvt: $def places no $block"
    }
    set block_counts [count_cells $block_def]
    incr all_cells [expr {$instances * [dict get $block_counts cells]}]
    incr all_slvt [expr {$instances * [dict get $block_counts slvt]}]
    puts [format "count_slvt: %d x %s: %d of %d standard cells each are SLVT" $instances $block \
      [dict get $block_counts slvt] [dict get $block_counts cells]]
  }
  puts [format "count_slvt: with its blocks: %d of %d standard cells are SLVT (%.1f%%)" \
    $all_slvt $all_cells [share $all_slvt $all_cells]]
  if {[share $all_slvt $all_cells] > $limit} {
    set failed 1
  }
}

if {$failed} {
  puts "count_slvt: FAIL, over the limit of $limit%"
  exit 1
}
puts "count_slvt: PASS, within the limit of $limit%"
