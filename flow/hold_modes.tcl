source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/port_route.tcl
# Hold in one more mode
# The tree stage repairs func_full. Scan shift and the compatibility rate time
# other paths for hold (the link flops on core_clk through the test mux, the
# rate sequencer's enables), so each mode gets a hold repair of its own, in a
# session of its own since a session holds one set of constraints.
set mode $::env(HOLD_MODE)
read_db $level_dir/$::env(HOLD_IN).odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/are_port/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
timing_summary $level_dir/4_cts.$mode.before.txt "$mode before its hold repair"
set_dont_use $tree_dont_use
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
  utl::warn FLW 155 "Hold repair in $mode stopped: $message"
}
pad_hold_legs $leg_cells $hold_margin $leg_rounds {estimate_parasitics -placement} $level_dir/4_cts.$mode.legs.txt
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
timing_summary $level_dir/4_cts.$mode.txt "$mode after its hold repair"
cell_summary $level_dir/4_cts.$mode.cells.txt
write_db $level_dir/$::env(HOLD_OUT).odb
