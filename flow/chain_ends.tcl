# Runs the chain stitching (CHAIN_SCRIPT=scan_stitch.tcl) or ordering
# (scan_order.tcl) on the database that openroad has read and prints the flop
# that ends each chain, for the first-stage fault test (make
# first-stage-fault).
source $::env(CDEC_ROOT)/flow/$::env(CHAIN_SCRIPT)
set block [ord::get_db_block]
for {set chain 0} {$chain < 24} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set net [[[$block findInst "scan_out_buffer_$chain"] findITerm A] getNet]
  set seen {}
  set last ""
  while {$net ne "NULL" && $last eq "" && ![dict exists $seen [$net getId]]} {
    dict set seen [$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set last $inst
    } else {
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
  }
  if {$last eq ""} {
    utl::error FLW 1018 "no flop found ahead of scan_out_buffer_$chain"
  }
  puts "chain $chain ends on [$last getName]"
}
