# Clock tree: wire values and SRAM clock pins

# Clock wires are routed on M4 and up, so the tree is estimated with M5's values rather than
# the platform's mean of 51 ohm/um, which would make every branch look three times too slow.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a tree of their own and clock them well ahead of the
# flops that read and write them, which costs hold buffers on every input. Their clock pins
# therefore leave the clock net while the tree is built, and cts_post.tcl hangs each one on the
# leaf net of the nearest flop that shared that clock net.
set ::detached_clock_pins {}
if {[info exists ::env(CTS_DETACHED_MACROS)]} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::env(CTS_DETACHED_MACROS) [$master getName]] < 0} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {![llength $pin] || ![get_property $pin is_clock]} continue

      # Flops on the same clock net, which the tree will reach
      set flops {}
      foreach other [$net getITerms] {
        set other_master [[$other getInst] getMaster]
        if {[$other_master isBlock] || ![$other_master isSequential]} continue
        if {[string match ICG* [$other_master getName]]} continue
        lappend flops [[$other getInst] getName]
      }
      if {![llength $flops]} {
        error "cts_pre: [$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no flop"
      }
      lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $flops]
      $iterm disconnect
    }
  }
  utl::info FLW 910 "cts_pre: [llength $::detached_clock_pins] macro clock pins detached"
}
