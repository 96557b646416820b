# Placement report: size, utilization and timing at both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $::env(REPORTS_DIR)/3_6_place_summary.txt w]
puts $summary [format "cells %d (SLVT %.1f%%)" $cells [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

set report $::env(REPORTS_DIR)/3_6_place_timing.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 \
    -fields {slew capacitance fanout} >> $report
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $report
}
