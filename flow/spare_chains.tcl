# Spare flops that have joined a scan chain
# A free spare flop has SI on its group's tie net (spare_gNN_low) and QN
# open. The metal-only ECO stage is the only place where a spare may join a
# chain.
proc spares_on_chains {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {($input ne "NULL" && ![string match spare_*_low [$input getName]]) || $output ne "NULL"} {
      lappend found [$inst getName]
    }
  }
  return $found
}
