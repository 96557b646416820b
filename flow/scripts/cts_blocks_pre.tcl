# Clock tree of a level with hardened blocks, before the tree: the shared steps of
# cts_pre.tcl, then the blocks' clock pins off the clock net. cts_blocks.tcl feeds them from the
# clock port by a tree of their own once the level's own tree is built.

source [file join [file dirname [info script]] cts_pre.tcl]

set ::detached_block_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(CTS_BLOCK_MACROS) [[$inst getMaster] getName]] < 0} continue
  set iterm [$inst findITerm $::env(CTS_BLOCK_CLOCK_PIN)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts_blocks_pre: [$inst getName] has no connected pin $::env(CTS_BLOCK_CLOCK_PIN)"
  }
  lappend ::detached_block_pins [list [$inst getName] $::env(CTS_BLOCK_CLOCK_PIN)]
  $iterm disconnect
}
if {![llength $::detached_block_pins]} {
  error "cts_blocks_pre: no instance of $::env(CTS_BLOCK_MACROS)"
}
utl::info FLW 912 "cts_blocks_pre: [llength $::detached_block_pins] block clock pins detached"
