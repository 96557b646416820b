# Slice macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set pair_channel $::env(SRAM_PAIR_CHANNEL)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

source [file join [file dirname [info script]] floorplan_procs.tcl]

# Data SRAMs
# They stand along the north edge, the far side from the spine, as four facing pairs. The west
# macro of a pair is mirrored, so both put their pins on the pair's channel, which opens south
# toward the logic. Instance names sort by group, then by word, so group 0 takes the west two
# pairs and group 1 the east two.
set data [macros_of fakeram_256x128]
if {[llength $data] != 8} {
  error "slice_macros: expected 8 fakeram_256x128, found [llength $data]"
}
lassign [macro_size [lindex $data 0]] data_width data_height
set slot_width [expr {($core_x1 - $core_x0) / 4.0}]
set pair_width [expr {2 * $data_width + $pair_channel}]
# place_macro puts the pins on the M4 tracks, which moves a macro by up to half a track: keep
# one track from the core's top edge.
set data_y [expr {$core_y1 - $data_height - 0.048}]
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x [expr {$core_x0 + ($pair + 0.5) * $slot_width - $pair_width / 2}]
  place_macro -macro_name [lindex $data [expr {2 * $pair}]] \
    -location [list $pair_x $data_y] -orientation MY
  place_macro -macro_name [lindex $data [expr {2 * $pair + 1}]] \
    -location [list [expr {$pair_x + $data_width + $pair_channel}] $data_y] -orientation R0
}

# The row of data SRAMs and its channels hold no cells.
keep_out $core_x0 [expr {$data_y - $halo_y}] $core_x1 $core_y1

# Tag SRAMs and dirty-row table
# The tag SRAMs face each other the same way in the middle of the logic, beside the state
# array, with the dirty-row table back to back with them and its pins facing west.
set tags [macros_of fakeram7_128x64]
set rows [macros_of fakeregfile_128x64]
if {[llength $tags] != 2 || [llength $rows] != 1} {
  error "slice_macros: expected 2 fakeram7_128x64 and 1 fakeregfile_128x64, found [llength $tags] and [llength $rows]"
}
lassign [macro_size [lindex $tags 0]] tag_width tag_height
lassign [macro_size [lindex $rows 0]] row_width row_height
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set middle_y [expr {($core_y0 + $data_y - $halo_y) / 2}]

# The slice draws its supply only where the top's M7 straps land on its M6 straps: VDD at
# TOP_M7_VDD_OFFSET and VSS at TOP_M7_VSS_OFFSET in every TOP_M7_PITCH of x. The drop run
# reads each SRAM's current at its middle, and the second sign-off found the dirty-row table,
# whose middle stood 5.9 um from a VSS landing, at 1.06% against the 1.0% share. Each of the
# three middle macros therefore has its middle halfway between a VDD and a VSS landing: the
# tags' channel and the gap before the table are widened to whole periods.
set period $::env(TOP_M7_PITCH)
set landing_mid [expr {($::env(TOP_M7_VDD_OFFSET) + $::env(TOP_M7_VSS_OFFSET)) / 2.0}]
proc next_multiple {value period} {
  expr {$period * ceil($value / $period - 1e-9)}
}
set tag_channel [expr {[next_multiple [expr {$tag_width + $pair_channel}] $period] - $tag_width}]
set row_gap [expr {[next_multiple [expr {($tag_width + $row_width) / 2.0}] $period] - ($tag_width + $row_width) / 2.0}]
# The west tag's middle: the aligned point nearest to where the pair would be centred
set tag0_mid [expr {$middle_x - ($tag_width + $tag_channel) / 2.0}]
set tag0_mid [expr {$landing_mid + $period * round(($tag0_mid - $landing_mid) / $period)}]
set tag_x [expr {$tag0_mid - $tag_width / 2.0}]
set tag1_x [expr {$tag_x + $tag_width + $tag_channel}]
set tag_y [expr {$middle_y - $tag_height / 2}]
place_macro -macro_name [lindex $tags 0] -location [list $tag_x $tag_y] -orientation MY
place_macro -macro_name [lindex $tags 1] -location [list $tag1_x $tag_y] -orientation R0
set row_x [expr {$tag_x - $row_gap - $row_width}]
set row_y [expr {$middle_y - $row_height / 2}]
place_macro -macro_name [lindex $rows 0] -location [list $row_x $row_y] -orientation R0
foreach name [concat $tags $rows] {
  set box [[$block findInst $name] getBBox]
  set mid [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  utl::info FLW 903 [format "slice_macros: %s middle at x = %.3f um, %.2f um from a VDD landing and %.2f um from a VSS landing" \
    $name $mid [expr {abs(fmod($mid - $::env(TOP_M7_VDD_OFFSET) + 1.5 * $period, $period) - $period / 2.0)}] \
    [expr {abs(fmod($mid - $::env(TOP_M7_VSS_OFFSET) + 1.5 * $period, $period) - $period / 2.0)}]]
}

# The middle block and its channel hold no cells either, with a halo around it.
keep_out [expr {$row_x - $halo_x}] [expr {$row_y - $halo_y}] \
  [expr {$tag1_x + $tag_width + $halo_x}] [expr {$row_y + $row_height + $halo_y}]

foreach name [concat $data $tags $rows] {
  [$block findInst $name] setPlacementStatus FIRM
}
