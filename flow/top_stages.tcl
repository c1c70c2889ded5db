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
set top_tree_buffers {BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
# Designed tree: clock gate copies of at most 32 flops within 30 um, leaves of
# 16 sinks within 40 um, upper levels of 8 (the first within 150 um), BUFx24
# branches to the partitions repeated every 100 um, and BUFx4 pads of about
# 30 ps each
set top_gate_max_flops 32
set top_gate_cell ICGx4_ASAP7_75t_R
set top_tree_sizes {16 8}
# half-perimeter spans of a leaf's sinks and of each upper level's group, um
set top_tree_spans {40 150 100000}
set top_branch_buffer BUFx24_ASAP7_75t_R
set top_branch_step 100
set top_pad_buffer BUFx4_ASAP7_75t_R
set top_pad_step 30
set top_leaf_tolerance 15
