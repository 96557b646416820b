# gatesyn synthesis of one level at the slow corner; options as in tools.mk

set options [dict create -blackbox {} -macro_lib {} -macro_lef {} -threads 4]
foreach {key value} $argv {
  if {![dict exists $options $key] && $key ni {-top -out -sdc -rtl}} {
    error "synth.tcl: unknown option $key"
  }
  dict set options $key $value
}
foreach key {-top -out -sdc -rtl} {
  if {![dict exists $options $key]} { error "synth.tcl: $key is required" }
}
set top [dict get $options -top]
set out [dict get $options -out]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out/reports

set_thread_count [dict get $options -threads]

# Standard cells, SS at 0.63 V and 100 C
# The first library sets the units (ps, fF). RVT comes first, LVT and SLVT may be mixed in
# where timing needs them.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

# Macros last, since their Liberty is in ns and pF
foreach lib {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$lib.lib
}
foreach lib [dict get $options -macro_lib] {
  read_liberty $lib
}

# Wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$lef.lef
}
foreach lef [dict get $options -macro_lef] {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# Cells kept out
# The platform's list, then every flop without a scan twin: the scan step swaps DFFHQN for
# SDFH after the floorplan, and DFFHQx4, the low-active and the set/reset flops have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
              DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers as written
# Every register keeps its name and polarity, so equivalence and the RTL checks pair them
# one to one. Clock gates are instantiated in the wrappers and kept as placed.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_options [list -top $top]
foreach module [dict get $options -blackbox] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[dict get $options -rtl]

read_sdc -read_dir /opt/signoff [dict get $options -sdc]
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort medium -stages $out/stages

# Results
write_netlist $out/$top.v
file copy -force [dict get $options -sdc] $out/$top.sdc
write_register_record $out/reports/registers.tsv
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
