source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/port_route.tcl
source $::env(FLOW_DIR)/clock_gates.tcl
read_db $level_dir/3_place.odb
read_corners
read_sdc $sdc_file
# The shift enable stays free, so that shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire estimate is 51 ohm/um, where the tree's M5 has 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# Clock gates split by location, each copy beside its flops
clone_clock_gates $gate_max_flops $gate_cell $level_dir/4_cts.gates.txt
detailed_placement

# Clock trees
# core_clk from its pin through the clock gates, and the link tree from the test
# mux output, where lnk_tree is defined.
set start [clock seconds]
set test_clock_pin [detach_test_clock *link_clock.test_mux.ao22 core_clk]
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -sink_clustering_enable \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The raw link clocks reach only the mux and a few enable and synchronizer
# flops beside it. The buffers that the tree builder puts there would stand
# ahead of the whole link tree, so they are taken out again.
set raw_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_.*_lnk_[fc]_clk$} [$inst getName]]} {
    lappend raw_buffers [$inst getName]
  }
}
if {[llength $raw_buffers]} {
  remove_buffers {*}$raw_buffers
}
utl::info FLW 131 "Removed [llength $raw_buffers] buffers from the raw link clocks."
attach_test_clock $test_clock_pin core_clk
# Port budgets count from the clocks' mean arrival once the tree is built, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
puts "clock_tree_synthesis [expr {[clock seconds] - $start}] s"
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 1
timing_summary $level_dir/4_cts.tree.txt "after the tree, before repair"
report_clock_latency -include_internal_latency -digits 1 > $level_dir/4_cts.latency.txt
write_db $level_dir/4_cts_tree.odb

# Link input hold
# Link inputs are valid from 65 ps after the clock edge at the pin, and their
# flops lie the link tree's insertion behind it (R10). Each input is padded
# once, after its port buffer and ahead of its fanout to the FIFO entries, so
# that repair does not pad every entry on its own.
pad_link_inputs {lnk_rx_valid lnk_rx_data* lnk_tx_credit} $input_pad_cell $hold_margin \
  $level_dir/4_cts.padding.txt

# Timing repair after the tree
# SLVT is free from here on, within the specification's share.
set_dont_use $tree_dont_use
unset_dont_use $hold_cells
set start [clock seconds]
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
# Hold first where setup allows, then on the branches of short paths. Repair at
# the cost of setup is left out: with one path left to it, it put four delay
# cells on the framing logic's long path (-349.1 ps, third pass).
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30} message]} {
  utl::warn FLW 132 "Hold repair stopped: $message"
}
pad_hold_legs $leg_cells $hold_margin $leg_rounds {estimate_parasitics -placement} $level_dir/4_cts.legs.txt
puts "repair_timing [expr {[clock seconds] - $start}] s"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

timing_summary $level_dir/4_cts.summary.txt "after the tree and repair, placement parasitics"
cell_summary $level_dir/4_cts.cells.txt
report_clock_skew -setup -digits 1 > $level_dir/4_cts.skew.txt
report_clock_min_period >> $level_dir/4_cts.skew.txt
write_db $level_dir/4_cts_func.odb
