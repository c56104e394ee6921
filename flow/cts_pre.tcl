# SRAM clock pins off the clock net before the tree is built
#
# The tree builder puts the 14 SRAMs on a macro tree of their own, which
# clocks them well ahead of the registers that read them. Their clock pins
# are taken off here and hung on register leaf nets once the tree exists
# (cts_post.tcl).

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $clock_net} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if {[llength $::sram_clock_pins] != 16} {
  utl::error FLW 951 "expected 16 SRAM clock pins, found [llength $::sram_clock_pins]"
}
utl::info FLW 952 "[llength $::sram_clock_pins] SRAM clock pins taken off [$clock_net getName]"
