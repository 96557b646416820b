# Abstract of the slice for the top: LEF, and Liberty for one corner
# Each corner has a session of its own, since with several corners loaded every view takes the
# slow corner's clock to output.

set corner $::env(ABSTRACT_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
# No driving cells, which would be counted into every arc, and scan_en free, so that the view
# holds the shift paths as well.
set ::env(ABSTRACT_VIEWS) 1
set ::env(SDC_MODE) layout
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 6_* $::env(ABSTRACT_STAGE)]} {
  # Routed: the built tree and extracted wires
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE)_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}

# The model counts the clock's source latency, so none is left in it.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
