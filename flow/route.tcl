source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/port_route.tcl
read_db $level_dir/4_cts.odb
read_corners
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $route_adjustment
set_dont_use $tree_dont_use
unset_dont_use $hold_cells

# Global route
set start [clock seconds]
pin_access
global_route -congestion_iterations 50 -congestion_report_file $level_dir/5_route.congestion.rpt -verbose
puts "global_route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
timing_summary $level_dir/5_global.summary.txt "after global route, before repair"

# Repair on global route parasitics
set start [clock seconds]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/5_route.congestion_repair.rpt
estimate_parasitics -global_routing
# Setup repair keeps the hold cells of the tree stage: removed on a link input
# path, they came back between the gates of the framing logic (second pass).
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal
# Hold first where setup allows, then on the branches of short paths.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
  utl::warn FLW 132 "Hold repair stopped: $message"
}
global_route -start_incremental
pad_hold_legs $leg_cells $hold_margin $leg_rounds \
  {global_route -end_incremental; estimate_parasitics -global_routing; global_route -start_incremental} \
  $level_dir/5_route.legs.txt
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/5_route.congestion_timing.rpt
puts "repair at global route [expr {[clock seconds] - $start}] s"
check_placement -verbose
global_connect
estimate_parasitics -global_routing
timing_summary $level_dir/5_global.repaired.txt "after global route and repair, global route parasitics"
write_db $level_dir/5_global.odb

# Detailed route
set start [clock seconds]
detailed_route -output_drc $level_dir/5_route.drc.rpt -drc_report_iter_step 5 -verbose 1
puts "detailed_route [expr {[clock seconds] - $start}] s"
check_antennas -report_file $level_dir/5_route.antenna.rpt
write_db $level_dir/5_route.odb
