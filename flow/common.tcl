source $::env(LEVEL_TCL)
set design $::env(DESIGN_NAME)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_liberties
}

proc read_liberties {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
