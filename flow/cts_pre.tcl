# SRAM clock gates off the clock net before the tree is built
#
# Each SRAM clock pin is driven by its own clock gate. The tree builder would
# give these gates a branch of their own and clock the macros well ahead of
# the registers that read them, so the gates are taken off here and hung at
# the register tree's leaf level once the tree exists (cts_post.tcl).

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# The gate drives the macro pin's 25 fF and up to 25 um of wire alone. ICGx1
# gives about 95 ps of slew into it at TT, over the 60 ps clock slew limit.
# ICGx8DC gives about 30 ps, and 18 ps less delay than ICGx5 at SS, which
# keeps the macro within the tree's targets.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
if {$gate_master eq "NULL"} {
  utl::error FLW 950 "no ICGx8DC_ASAP7_75t_L master"
}

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set macro_pin ""
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq ""} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne $clock_net} {
    utl::error FLW 958 "SRAM clock gate [$inst getName] is not on [$clock_net getName]"
  }
  $inst swapMaster $gate_master

  lappend ::sram_clock_pins [list [$inst getName] CLK]
  $clock_pin disconnect
}
if {[llength $::sram_clock_pins] != 16} {
  utl::error FLW 951 "expected 16 SRAM clock gates, found [llength $::sram_clock_pins]"
}
utl::info FLW 952 "[llength $::sram_clock_pins] SRAM clock gates taken off [$clock_net getName]"

# spare cells, ahead of the tree
source $::env(CDEC_ROOT)/flow/spares.tcl
