# Shared set-up of the top's stages from the clock tree on
source $::env(FLOW_DIR)/stages.tcl

proc microns {dbu} {
  return [um $dbu]
}

# Slow and fast corners, each with its own partition views. The SRAMs have a
# typical view only, read into both.
proc read_top_corners {} {
  define_corners {*}$::corner_names
  foreach {corner libs} [list SS $::env(SLOW_LIBS) FF $::env(FAST_LIBS)] {
    foreach lib [concat $libs $::env(TOP_SRAM_LIBS)] {
      read_liberty -corner $corner $lib
    }
    foreach partition $::env(TOP_PARTITIONS) {
      read_liberty -corner $corner build/$partition/${partition}_$corner.lib
    }
  }
}

proc read_top_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  unset_case_analysis [get_ports scan_en]
  set_top_parasitics
  set_wire_rc -clock -layer M5
}

# The cells that may pad hold, and the repair's other cells
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set tree_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set setup_margin 10
set hold_margin 15
set top_root_buffer $::env(TOP_ROOT_BUFFER)
set top_tree_buffers $::env(TOP_TREE_BUFFERS)
