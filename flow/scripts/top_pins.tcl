# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slices and spine
set north {}
set spine_y0 {}
set spine_y1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "msc_slice"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend north [list [$box xMin] [$box xMax]]
    set spine_y1 [expr {$spine_y1 eq "" ? [$box yMin] : min($spine_y1, [$box yMin])}]
  } else {
    set spine_y0 [expr {$spine_y0 eq "" ? [$box yMax] : max($spine_y0, [$box yMax])}]
  }
}
set north [lsort -integer -index 0 $north]
if {[llength $north] != 4} {
  error "top_pins: expected four slices in the north row"
}
set noc_x0 [expr {double([lindex $north 1 0]) / $dbu}]
set noc_x1 [expr {double([lindex $north 2 1]) / $dbu}]
set spine [format "%.3f-%.3f" [expr {double($spine_y0) / $dbu + 1}] [expr {double($spine_y1) / $dbu - 1}]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# The NoC port is on M7 over slices 1 and 2, whose wires run straight down over the slices
# into the spine; the link and the rest are at the spine's east and west ends.
set_io_pin_constraint -pin_names [port_names noc_*] -region [format "top:%.3f-%.3f" $noc_x0 $noc_x1]
set_io_pin_constraint -pin_names [port_names mc_*] -region right:$spine
set_io_pin_constraint -pin_names [port_names {axi_* clk rst_n reg_rst_n reg_phase scan_* test_mode}] \
  -region left:$spine

# Reserved M7 bands closed to pins
set excluded {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  lappend excluded -exclude [format "top:%.3f-%.3f" [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}]]
}
set ::env(PLACE_PINS_ARGS) $excluded
