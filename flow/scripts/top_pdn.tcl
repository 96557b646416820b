# Top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 period, from the first slice's west edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "msc_slice"} {
    set x [lindex [$inst getOrigin] 0]
    if {[$inst getOrient] eq "MY" || [$inst getOrient] eq "R180"} {
      set x [[$inst getBBox] xMin]
    }
    if {$first_x eq "" || $x < $first_x} {
      set first_x $x
    }
  }
}
set core_x0 [[$block getCoreArea] xMin]
set pitch $::env(TOP_M7_PITCH)
set vdd_offset [expr {fmod(double($first_x - $core_x0) / $dbu + $::env(TOP_M7_VDD_OFFSET), $pitch)}]
set strap_width 0.544

# Core grid
# The spine's rows get the slice's grid. M7 carries one VDD and one VSS strap in every M7
# period beside the reserved band, over the whole die; they are the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $strap_width -pitch $pitch -offset $vdd_offset \
  -spacing [expr {$::env(TOP_M7_VSS_OFFSET) - $::env(TOP_M7_VDD_OFFSET) - $strap_width}] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias of one strap's width stand too close on V6 otherwise.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Slices: the M7 straps drop onto their M6 straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {msc_slice}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
