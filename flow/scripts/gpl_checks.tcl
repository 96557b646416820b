# CI checks after global placement: constraints, endpoints, macros and supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set faults {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints as written
# The canonical SDC of the flow has already dropped what matched nothing, so the project's
# file is read again here and every object that it names must be found.
set ::env(SDC_MODE) layout
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {not found|matches no|matched no|no such} $line]} {
    lappend faults "constraint: $line"
  }
}

# Endpoints
# A first timing builds the graph, so that the libraries' own warnings are not taken for
# faults of the constraints.
report_checks -path_delay max -group_path_count 1 -format end > /dev/null
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock \
  -generated_clocks }
foreach line [split $unconstrained "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "timing: $line"
  }
}

# Macros
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro $name: placement status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "macro $name: orientation [$inst getOrient] turns its M4 supply bars"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name: outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "macro $name: off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name: overlaps $other"
    }
  }
  lappend boxes $name $box
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Cells are not on their rows yet, so the grid alone is checked here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "FAULT $fault"
  }
  error "gpl_checks: [llength $faults] faults"
}
puts "gpl_checks: constraints, endpoints, macros and supplies are clean"
