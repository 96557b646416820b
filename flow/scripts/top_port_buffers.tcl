# Top port buffers, after global placement
#
# The NoC inputs enter on M7 at the north edge and cross a north slice, about 210 um with no
# row beneath, to the ingress logic in the spine. Driven by the port's own BUFx4, that wire
# broke the library's slew limit at the spine (the first routed sign-off of the top). Each
# such input's port buffer therefore becomes a strong buffer in the strip of rows under its
# pin, fixed there, and drives the crossing itself. Every input's port buffer is then kept
# from later repairs, which had taken two of them out.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_master_name $::env(TOP_STRIP_BUFFER)
set strip_master [[ord::get_db] findMaster $strip_master_name]
if {$strip_master eq "NULL"} {
  error "top_port_buffers: no cell $strip_master_name"
}

# The strip's placement blockage, which reaches the core's north edge across its whole width
set strip {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] == [$core yMax] && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
    lappend strip $blockage
  }
}
if {[llength $strip] != 1} {
  error "top_port_buffers: expected one blockage over the north strip, found [llength $strip]"
}
set strip [lindex $strip 0]
set strip_y0 [[$strip getBBox] yMin]
set strip_y1 [[$strip getBBox] yMax]

# The port buffer of an input: the one load of its net, a buffer
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return {}
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return {}
  }
  return $inst
}

# A new port buffer for an input whose own was taken out: it takes over every load of the port
set ::new_buffers 0
proc new_port_buffer {bterm master} {
  set block [ord::get_db_block]
  set name [$bterm getName]
  set net [$bterm getNet]
  set index $::new_buffers
  incr ::new_buffers
  set inst [odb::dbInst_create $block $master port_buffer_$index]
  set out [odb::dbNet_create $block port_buffer_net_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  utl::info FLW 942 "top_port_buffers: input $name had lost its port buffer; port_buffer_$index put back"
  return $inst
}

# Strip buffers under their pins
set moved {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  set in_strip 0
  foreach pattern $::env(TOP_STRIP_PORTS) {
    if {[string match $pattern $name]} {
      set in_strip 1
    }
  }
  if {!$in_strip} continue
  if {[$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]]} continue
  set inst [port_buffer $bterm]
  if {$inst eq ""} {
    set inst [new_port_buffer $bterm $strip_master]
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  $inst swapMaster $strip_master
  set width [$strip_master getWidth]
  $inst setLocation [expr {$pin_x - $width / 2}] [expr {($strip_y0 + $strip_y1) / 2}]
  $inst setPlacementStatus PLACED
  lappend moved [list $inst $pin_x $name]
}
if {![llength $moved]} {
  error "top_port_buffers: no input matches TOP_STRIP_PORTS ($::env(TOP_STRIP_PORTS))"
}

# The strip opens, and the legalizer puts the buffers on its rows.
odb::dbBlockage_destroy $strip
detailed_placement

set worst 0
foreach entry $moved {
  lassign $entry inst pin_x name
  set box [$inst getBBox]
  if {[$box yMin] < $strip_y0} {
    error "top_port_buffers: the buffer of $name left the strip"
  }
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]
  set worst [expr {max($worst, $offset)}]
  $inst setPlacementStatus FIRM
}
utl::info FLW 940 [format "top_port_buffers: %d NoC input buffers (%s) in the north strip, at most %.2f um from their pins" \
  [llength $moved] $strip_master_name [expr {double($worst) / $dbu}]]

# Every input's port buffer stays. Global placement's own repair takes some out, so those are
# put back first, beside their pins. The clock's root and the inputs that case analysis holds
# in every mode (TOP_UNBUFFERED_INPUTS) have none, as the port buffering step leaves them.
set port_master [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
if {$port_master eq "NULL"} {
  error "top_port_buffers: no cell $::env(TOP_PORT_BUFFER)"
}
set kept 0
set put_back 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  if {[lsearch -exact $::env(TOP_UNBUFFERED_INPUTS) [$bterm getName]] >= 0} continue
  if {[$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]]} continue
  set inst [port_buffer $bterm]
  if {$inst eq ""} {
    set inst [new_port_buffer $bterm $port_master]
    incr put_back
  }
  $inst setDoNotTouch 1
  incr kept
}
if {$put_back} {
  detailed_placement
}
utl::info FLW 941 "top_port_buffers: $kept input port buffers kept from repair, $put_back of them put back"
