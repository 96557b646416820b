# msc_slice constraints, in ps and fF

# Mode
# func (scan_en 0) and shift (every clock at 10 ns, scan_en free) are named by MODE. The
# layout flow runs with SDC_MODE=layout: func timing with scan_en left free, so that the shift
# paths between scan flops get hold repair as well.
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode func
}

# Clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1250
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Case analysis
if {$mode eq "func"} {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads at the boundary
set inputs [all_inputs]
set outputs [all_outputs]
if {![info exists ::env(ABSTRACT_VIEWS)]} {
  # Left out while the abstract's timing views are written, because the clock port's driver
  # would be counted into every arc of the view.
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 5 $outputs

# Port budgets
# Every slice output comes from a flop and every input feeds flops through at most one gate,
# so each path between the top and a slice is one flop-to-flop path split between the
# levels, and the two shares add up to the period. An input keeps 600 ps in the slice: its
# one gate is cheap, but an enable such as out_ready loads a whole register (the 256-bit beat
# and the queue pointers, about 300 flops) through a buffer tree. An output keeps 400 ps, for
# the flop's own feedback load, the inverter behind QN, the port buffer and 5 fF. The top then
# has 650 ps from its flop to a slice input and 850 ps, less 40 ps of uncertainty, from a
# slice output to its flop. That covers clock to output and the longest buffered spine wire,
# about 800 um for the fill bus from the link to column 0. Both levels count from the mean
# clock arrival at their registers. In shift mode the budgets are 40% of the period, as at
# the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set input_budget [expr {0.4 * $period}]
  set output_budget [expr {0.4 * $period}]
} else {
  set input_budget 650
  set output_budget 850
}
set_input_delay {*}$outside -max $input_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan ports in functional mode
if {$mode eq "func"} {
  # With scan_en held at 0 the scan inputs reach only unselected SI pins, and the scan outputs
  # carry the chains' last flops, which nothing samples in functional mode: the top passes
  # them straight to its own scan ports, which it does not time in that mode either. These
  # ports are timed in the shift mode, at 40% of its period.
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
# The SRAM macros have a typical view only, so they carry 10% both ways at every corner.
set macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
