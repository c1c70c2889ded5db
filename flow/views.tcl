source $::env(FLOW_DIR)/common.tcl
read_db $level_dir/$::env(VIEW_STAGE).odb

# One corner a session
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The view's own SDC has no set_driving_cell, because write_timing_model
# would count the clock pin's driver into every arc.
read_sdc constraints/are_port/timing_view.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics from the routed database, placement estimates before it
if {[string match 6_* $::env(VIEW_STAGE)]} {
  # extract_parasitics alone leaves the timer without wires, which put every
  # register of are_port_w 33 ps early and its data paths short, so the
  # parasitics are read back as at the final stage.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $level_dir/4_views_$corner.spef
  read_spef $level_dir/4_views_$corner.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $level_dir/${design}_$corner.lib
