# Parasitics of one level for the measurements
source [file join [file dirname [info script]] common.tcl]
require_files [list $::env(MEASURE_DB)]
read_libraries
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set spef $::env(MEASURE_SPEF)
file mkdir [file dirname $spef]
file delete -force $spef $spef.origin

switch $::env(MEASURE_PARASITICS) {
  extract {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {$routed == 0} {
      error "[$block getName] has no routed signal net in $::env(MEASURE_DB), so nothing can be extracted"
    }
    require_files [list $::env(MEASURE_RULES)]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(MEASURE_RULES)
    write_spef $spef
    set origin "extracted from $::env(MEASURE_DB) ($routed routed nets) with $::env(MEASURE_RULES)"
  }
  placement {
    # Only while the levels are not routed: every figure from these is an estimate.
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
    set origin "ESTIMATED from the placement in $::env(MEASURE_DB), not extracted, so no figure from them is final"
  }
  default {
    error "MEASURE_PARASITICS is $::env(MEASURE_PARASITICS), not extract or placement"
  }
}

set channel [open $spef.origin w]
puts $channel $origin
close $channel
puts "parasitics $origin"
