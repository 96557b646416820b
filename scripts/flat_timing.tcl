# Flat timing of the top with every slice copy as its own netlist, one mode and corner a session
# Timing (sta): FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF, FLAT_SLICE_SPEF, FLAT_MODE
# (func or shift), FLAT_CORNER (SS or FF), FLAT_SDC, FLAT_REPORT; FLAT_ESTIMATE=1 accepts parasitics
# estimated from placement, FLAT_IDEAL_CLOCKS=1 keeps clocks ideal before the clock tree.
# Estimate (openroad, FLAT_STEP=estimate): FLAT_DEF, FLAT_LEFS, FLAT_SPEF.

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    error "flat_timing: $name $path is missing"
  }
  return $path
}

# The cell libraries of the flow's corner lists
proc read_libraries {corner} {
  global platform macros
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  # The SRAMs have one view, which serves every corner.
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Placement estimate of one level's parasitics, written as SPEF
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "estimate"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  if {[info exists ::env(FLAT_LEFS)]} {
    foreach lef $::env(FLAT_LEFS) {
      read_lef $lef
    }
  }
  read_libraries SS
  read_def [input_file FLAT_DEF]
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file [setting FLAT_SPEF]
  puts "flat_timing: parasitics of [setting FLAT_DEF] estimated from placement"
  exit 0
}

# Design
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "flat_timing: mode $mode or corner $corner unknown"
}
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) == 1}]
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) == 1}]
if {$ideal && !$estimate} {
  error "flat_timing: ideal clocks are only for a placement estimate"
}

set slice_netlist [input_file FLAT_SLICE_NETLIST]
set top_netlist [input_file FLAT_TOP_NETLIST]
set slice_spef [input_file FLAT_SLICE_SPEF]
set top_spef [input_file FLAT_TOP_SPEF]
set sdc [input_file FLAT_SDC]
set report [setting FLAT_REPORT]

read_libraries $corner
read_verilog $slice_netlist
read_verilog $top_netlist
link_design jarrah_msc

# Parasitics
# Every copy of the slice takes the slice's own SPEF under its instance name.
set slices [get_cells -filter "ref_name == msc_slice" *]
if {[llength $slices] != 8} {
  error "flat_timing: the top holds [llength $slices] slices, not 8"
}
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
if {$estimate} {
  puts "flat_timing: NOTE the parasitics are placement estimates, not extracted"
}

# Constraints
# With a clock tree, the port budgets count from the registers' mean clock arrival, which the
# constraints measure only once told that the tree is built.
set ::MODE $mode
if {!$ideal} {
  set ::clock_tree_built 1
}
source $sdc
# The SRAMs have a typical view only, so they carry 10% both ways at every corner, as in
# the slice's own constraints, which the flat design does not read.
set sram_cells [get_lib_cells -quiet [lmap macro $macros {string cat */$macro}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
if {$ideal} {
  puts "flat_timing: NOTE clocks are ideal, since the layout has no clock tree yet"
} else {
  set_propagated_clock [all_clocks]
}

# Every driven net with a load must have parasitics. Unused inputs and full-adder carries
# that drive nothing are not in the SPEF, and are only counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: cannot read the parasitic annotation report"
}
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "flat_timing: unannotated driver $name not found"
  }
  set loads 0
  if {$net ne ""} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
puts "flat_timing: $unannotated drivers without parasitics, $unloaded of them with no load"
if {[llength $missing] > 0 || $partial > 0} {
  puts "flat_timing: no parasitics for [lrange $missing 0 9]"
  error "flat_timing: [llength $missing] loaded nets and $partial partly annotated nets lack parasitics"
}

# Setup and hold
# Paths between registers, inside either level and across them, are what only a flat run
# sees, and they decide this check. Port paths are shown beside them, in groups of their own,
# but their budgets count here from the mean clock arrival over the registers of both levels,
# where sign-off takes the top's own, so sign-off judges them.
group_path -name input_ports -from [all_inputs]
group_path -name output_ports -to [all_outputs]

proc worst_slack {min_max groups} {
  set worst ""
  foreach group $groups {
    foreach path [find_timing_paths -path_delay $min_max -path_group $group -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "flat_timing: no $min_max paths in $groups"
  }
  return $worst
}

set ps [expr {[sta::unit_scale time] / 1e-12}]
set clock_groups [lmap clock [all_clocks] {get_name $clock}]
file mkdir [file dirname $report]
file delete -force $report
set failed 0
foreach min_max {max min} check {setup hold} {
  report_checks -path_delay $min_max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
  set internal [expr {[worst_slack $min_max $clock_groups] * $ps}]
  set ports [expr {[worst_slack $min_max {input_ports output_ports}] * $ps}]
  puts [format "flat_timing: %s %s %s: worst %.1f ps between registers, %.1f ps at the ports" \
    $mode $corner $check $internal $ports]
  if {$internal < 0} {
    set failed 1
  }
}

if {$failed} {
  puts "flat_timing: FAIL, negative slack between registers in $mode at $corner, paths in $report"
  exit 1
}
puts "flat_timing: PASS, $mode at $corner"
