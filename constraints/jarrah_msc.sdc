# jarrah_msc constraints, in ps and fF

# Mode
# func (test_mode 0, scan_en 0) and shift (test_mode 1, scan_en free, every clock at 10 ns)
# are named by MODE. The layout flow runs with SDC_MODE=layout: func timing with scan_en left
# free, so that the shift paths between scan flops get hold repair as well.
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode func
}

# Core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1250
}
create_clock -name clk -period $period [get_ports clk]

# Register clock
# clk passes the divider's clock gate on every other cycle, so the gate's output carries a
# clock of twice the period that rises with edges 1 and 5 of clk. It is defined on the gate's
# output, behind the latch, so that its latency is that of clk through the gate alone. In
# shift mode test_mode holds the gate open and the register logic runs on clk itself.
if {$mode ne "shift"} {
  set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_reg_clock_gate*]
  create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $divider_gate -filter "direction == output"]
}
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Case analysis
if {$mode eq "shift"} {
  # Test mode holds the divider's gate open.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional mode: the divider runs.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports
source /opt/signoff/sdc.tcl
set resets [get_ports {rst_n reg_rst_n}]
set core [at_mean_arrival clk]
if {$mode eq "shift"} {
  # Every port at 40% of the 10 ns shift period, on clk.
  set budget [expr {0.4 * $period}]
  set inputs [get_ports -filter "direction == input" {noc_* mc_* axi_* scan_in* scan_en test_mode}]
  set outputs [all_outputs]
  set_input_delay {*}$core -max $budget $inputs
  set_input_delay {*}$core -min 0 $inputs
  set_output_delay {*}$core -max $budget $outputs
  set_output_delay {*}$core -min 0 $outputs
} else {
  # Budgets outside the block
  # The I/O ECO revision (constraints/jarrah_msc_eco.sdc) sets port_revision to eco.
  if {[info exists ::port_revision] && $::port_revision eq "eco"} {
    set noc_budget 625
    set link_budget 600
  } else {
    set noc_budget 500
    set link_budget 450
  }

  # NoC port, far mesh stop
  set noc_inputs [get_ports -filter "direction == input" noc_*]
  set noc_outputs [get_ports -filter "direction == output" noc_*]
  set_input_delay {*}$core -max $noc_budget $noc_inputs
  set_input_delay {*}$core -min 0 $noc_inputs
  set_output_delay {*}$core -max $noc_budget $noc_outputs
  set_output_delay {*}$core -min 0 $noc_outputs

  # Memory-controller link
  set link_inputs [get_ports -filter "direction == input" mc_*]
  set link_outputs [get_ports -filter "direction == output" mc_*]
  set_input_delay {*}$core -max $link_budget $link_inputs
  set_input_delay {*}$core -min 0 $link_inputs
  set_output_delay {*}$core -max $link_budget $link_outputs
  set_output_delay {*}$core -min 0 $link_outputs

  # AXI4-Lite register bus, on reg_clk
  set register [at_mean_arrival reg_clk]
  set axi_inputs [get_ports -filter "direction == input" axi_*]
  set axi_outputs [get_ports -filter "direction == output" axi_*]
  set_input_delay {*}$register -max 1100 $axi_inputs
  set_input_delay {*}$register -min 0 $axi_inputs
  set_output_delay {*}$register -max 1100 $axi_outputs
  set_output_delay {*}$register -min 0 $axi_outputs
  if {$mode eq "layout"} {
    # In shift mode the register block runs on clk and its ports count from clk's mean, where
    # the divider gate's registers, balanced against the read data, stand about 100 ps late.
    # The flow times one merged mode, so it also holds them against clk's mean here.
    set_input_delay {*}$core -min 0 -add_delay $axi_inputs
    set_output_delay {*}$core -min 0 -add_delay $axi_outputs
  }

  # Phase and test ports, at half the period
  set half [expr {0.5 * $period}]
  set test_inputs [get_ports {scan_in* scan_en test_mode}]
  set test_outputs [get_ports {reg_phase scan_out*}]
  set_input_delay {*}$core -max $half $test_inputs
  set_input_delay {*}$core -min 0 $test_inputs
  set_output_delay {*}$core -max $half $test_outputs
  set_output_delay {*}$core -min 0 $test_outputs
}

# Reset inputs
# rst_n and reg_rst_n are asynchronous and land on the first stage of their synchronizers
# only. They are bounded instead of budgeted: one core period from the port, with the clock's
# latency left out, so that a release reaches its synchronizer within a cycle. The input
# delay of 0 only gives the paths a start. Hold is meaningless for an asynchronous input.
set_input_delay -clock clk 0 $resets
set_max_delay 1250 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan ports in functional mode
if {$mode eq "func"} {
  # With scan_en held at 0 the scan inputs reach only unselected SI pins, and the scan outputs
  # carry the chains' last flops, which nothing outside samples. These ports are timed in the
  # shift mode, at 40% of its period.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# Scan ports in the layout flow
if {$mode eq "layout"} {
  # scan_en, scan_in and scan_out change only at the 10 ns shift clock, eight periods of clk,
  # so the flow gives their paths that long, counted in clk periods also where they meet
  # reg_clk; their hold checks stay on the edge itself.
  set_multicycle_path 8 -setup -start -from [get_ports {scan_en scan_in*}]
  set_multicycle_path 7 -hold -start -from [get_ports {scan_en scan_in*}]
  set_multicycle_path 8 -setup -end -to [get_ports scan_out*]
  set_multicycle_path 7 -hold -end -to [get_ports scan_out*]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
