# Port paths of the top's layout under the I/O ECO's port budgets, at one corner

set platform $::env(FLOW_HOME)/platforms/asap7

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_budgets: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    error "eco_budgets: $name $path is missing"
  }
  return $path
}

set corner [setting BUDGET_CORNER]
if {![dict exists {SS max FF min} $corner]} {
  error "eco_budgets: corner $corner unknown, SS or FF"
}
set min_max [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $min_max]
foreach name {BUDGET_NOC BUDGET_LINK} {
  if {![string is double -strict [setting $name]] || [setting $name] < 0} {
    error "eco_budgets: $name [setting $name] is not a delay in ps"
  }
}
set eco_noc_budget [setting BUDGET_NOC]
set eco_link_budget [setting BUDGET_LINK]
set report [setting BUDGET_REPORT]

# Libraries and design
# The slices are timed by their own Liberty views, as sign-off times the top. The session is
# openroad's rather than sta's because only with the LEFs loaded are the slices known as blocks,
# which the mean clock arrival behind the port budgets leaves out, as it does in sign-off.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef [input_file BUDGET_SLICE_LEF]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty [input_file BUDGET_SLICE_LIBERTY]
read_verilog [input_file BUDGET_NETLIST]
link_design jarrah_msc
set slices [get_cells -quiet -filter "ref_name == msc_slice" *]
if {[llength $slices] != 8} {
  error "eco_budgets: the top holds [llength $slices] slices, not 8"
}
read_spef [input_file BUDGET_SPEF]

# Every driven net with a load must have parasitics, or the netlist and SPEF are not a pair.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "eco_budgets: cannot read the parasitic annotation report"
}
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
    error "eco_budgets: unannotated driver $name not found"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                     + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0 || $partial > 0} {
  error "eco_budgets: [llength $missing] loaded nets and $partial partly annotated nets lack parasitics, [lrange $missing 0 9]"
}

# Constraints of the ECO revision
set ::MODE func
set ::clock_tree_built 1
source [input_file BUDGET_SDC]
set_propagated_clock [all_clocks]
if {![info exists core] || [lindex $core 1] ne "clk"} {
  error "eco_budgets: the constraints no longer leave the core clock's reference in core"
}
set ps [expr {[sta::unit_scale time] / 1e-12}]
set reference "the clock port"
if {[llength $core] > 2} {
  set reference [get_full_name [lindex $core end]]
}
puts "eco_budgets: $corner, expecting NoC ports at $eco_noc_budget ps and link ports at $eco_link_budget ps, on clk from $reference"

# Port groups
# The delays are the constraints' own; the report only groups the paths.
set groups [dict create \
  noc_inputs   [list input $eco_noc_budget [get_ports -filter "direction == input" noc_*]] \
  noc_outputs  [list output $eco_noc_budget [get_ports -filter "direction == output" noc_*]] \
  link_inputs  [list input $eco_link_budget [get_ports -filter "direction == input" mc_*]] \
  link_outputs [list output $eco_link_budget [get_ports -filter "direction == output" mc_*]]]
dict for {group entry} $groups {
  lassign $entry direction budget ports
  if {[llength $ports] == 0} {
    error "eco_budgets: no ports for $group"
  }
  if {$direction eq "input"} {
    group_path -name $group -from $ports
  } else {
    group_path -name $group -to $ports
  }
}

# Worst path of each group
# The external delay that the worst path carries is read back from its report, which shows
# that the constraints give the ECO's budget and not the base's.
file mkdir [file dirname $report]
file delete -force $report
set failed {}
dict for {group entry} $groups {
  lassign $entry direction budget ports
  set worst [find_timing_paths -path_delay $min_max -path_group $group -group_path_count 1]
  if {[llength $worst] == 0} {
    puts "eco_budgets: $group has no timed $check path"
    lappend failed $group
    continue
  }
  set worst [lindex $worst 0]
  set slack [expr {[get_property $worst slack] * $ps}]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]

  set failing 0
  set ends 0
  set listed {}
  foreach path [find_timing_paths -path_delay $min_max -path_group $group -group_path_count 1000000] {
    incr ends
    if {[get_property $path slack] < 0} {
      incr failing
      if {[llength $listed] < 20} {
        lappend listed [format "%.1f ps %s -> %s" [expr {[get_property $path slack] * $ps}] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }

  with_output_to_variable text [list report_checks -path_delay $min_max -path_group $group \
    -format full_clock_expanded -digits 3]
  set file [open $report a]
  puts $file $text
  close $file
  if {![regexp "(\\S+)\\s+\\S+\\s+(?:\[\\^v\]\\s+)?$direction external delay" $text -> external]} {
    error "eco_budgets: no $direction external delay in the worst path of $group"
  }
  set external [expr {abs($external) * $ps}]
  set expected [expr {$min_max eq "max" ? $budget : 0}]

  puts [format "eco_budgets: %-12s %s worst %7.1f ps, %d of %d endpoints failing, %s delay %.1f ps, %s -> %s" \
    $group $check $slack $failing $ends $direction $external $start $end]
  foreach line $listed {
    puts "eco_budgets:   failing $line"
  }
  if {abs($external - $expected) > 0.05} {
    puts "eco_budgets: $group carries $external ps at its port, not the $expected ps set here"
    lappend failed $group
  } elseif {$slack < 0} {
    lappend failed $group
  }
}

if {[llength $failed] > 0} {
  puts "eco_budgets: FAIL, $check at $corner in [join $failed {, }], paths in $report"
  exit 1
}
puts "eco_budgets: PASS, $check at $corner in every port group"
