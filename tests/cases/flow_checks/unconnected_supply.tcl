# The first scan flop by name loses its VDD connection
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flop [[ord::get_db_block] findInst [lindex [lsort $flops] 0]]
[$flop findITerm VDD] disconnect
