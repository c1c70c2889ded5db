# Shared set-up of the top's OpenROAD stages
set_thread_count $::env(TOP_THREADS)
set build $::env(TOP_BUILD)

proc read_top_libraries {} {
  foreach library [concat $::env(SLOW_LIBS) $::env(TOP_SRAM_LIBS)] {
    read_liberty $library
  }
}

# The partitions' slow timing views, needed from placement on
proc read_partition_views {} {
  foreach library $::env(TOP_PARTITION_LIBS) {
    read_liberty $library
  }
}

proc read_top_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(TOP_SRAM_LEFS) $::env(TOP_PARTITION_LEFS)] {
    read_lef $lef
  }
}

proc set_top_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Macros by master
proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}
