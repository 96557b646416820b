# Slice pins on the spine (south) edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set middle [expr {$die_width / 2}]
set end_margin 2.0
set clock_room 1.0

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc place_groups {groups from to} {
  set counts [lmap group $groups { llength [port_names $group] }]
  set total [tcl::mathop::+ {*}$counts]
  set start $from
  foreach group $groups count $counts {
    set names [port_names $group]
    if {![llength $names]} {
      error "slice_pins: no port matches $group"
    }
    set end [expr {$start + ($to - $from) * $count / double($total)}]
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $start $end] \
      -group -order
    set start $end
  }
}

# Groups in the order of the spine's buses: the inputs from the top in the west half, the
# outputs to it and the scan ports in the east half, and clk in the middle. Each group gets a
# stretch of the edge in proportion to its pins and keeps its bits in ascending order, so a
# bus lands in the same order on every slice, mirrored ones included.
place_groups {req_* fill_* {cfg_* rst_n}} $end_margin [expr {$middle - $clock_room}]
set_io_pin_constraint -pin_names clk \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - $clock_room}] [expr {$middle + $clock_room}]]
place_groups {rsp_* out_* evt_* {scan_en scan_in* scan_out*}} \
  [expr {$middle + $clock_room}] [expr {$die_width - $end_margin}]

# Every signal port must be in one of the groups.
set grouped [port_names {req_* fill_* cfg_* rst_n clk rsp_* out_* evt_* scan_*}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $grouped [$bterm getName]] < 0} {
    error "slice_pins: port [$bterm getName] is in no group"
  }
}
