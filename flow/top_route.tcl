source flow/top_setup.tcl
source flow/top_stages.tcl
read_db $build/4_cts.odb
read_top_corners
read_top_constraints
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_LAYER) $::env(TOP_ROUTE_ADJUSTMENT)
# The first pass overflowed on M6 between the reduce banks and the south
# partitions (x 300 to 375 um, y 100 to 175 um), where the SRAMs leave M6 the
# only horizontal layer above them, while M7 stood at 4.5% use. The upper
# layers keep less in reserve for the detailed router.
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
set_dont_use $tree_dont_use
unset_dont_use $hold_cells

# Bounds of the first routing pass
set route_iterations 15
set detailed_iterations 20

# Global route
# Layer assignment weighs each layer's resistance (-resistance_aware), so that
# long nets climb to M6 and M7. Without it, run 42 routed the multicast's head
# register to P0 (about 580 um) on M2 to M4 in 676 ps of wire and buffers, and
# its global route read core_clk at -184.7 ps over 240 endpoints before repair;
# with it, the same tree read -109.2 ps over 42 (Top level on the fourth pass's
# partitions, section Repair at global route). The assignment is single
# threaded, about 17 minutes here.
set start [clock seconds]
pin_access
# The first pass is bounded: overflow left after these iterations goes on to
# the detailed router, and is counted.
global_route -congestion_iterations $route_iterations -allow_congestion -resistance_aware \
  -congestion_report_file $build/5_route.congestion.rpt -verbose
puts "global_route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
timing_summary $build/5_global.summary.txt "after global route, before repair"

# Repair on the global route's parasitics
# The tree stage repaired on placement estimates, and routing changed slews
# and delays: run 42 had 108 slew misses on the clock gate copies' scan
# enables once extracted. Electrical repair comes first, then setup, each
# followed by legalization and a new route of the nets it changed, with the
# same resistance-aware layer assignment as ORFS's own stage gives them. Run
# 45's route, with neither the tree held nor the incremental routes resistance
# aware, went from -98.4 ps before the repair to -193.1 ps after it. Hold is
# left to the ECO on extracted parasitics: on global route parasitics the
# hold repair rerouted each net that it changed, and had not ended its first
# iteration after 11 minutes on run 41's tree.
set start [clock seconds]
set tree_masters [clock_tree_masters]
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware
estimate_parasitics -global_routing
puts "repair_design [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
restore_clock_tree $tree_masters
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware
puts "repair_timing [expr {[clock seconds] - $start}] s"
check_placement -verbose
global_connect
estimate_parasitics -global_routing
timing_summary $build/5_global_repair.summary.txt "after global route and repair"
cell_summary $build/5_global.cells.txt
write_db $build/5_global.odb

# Detailed route
set start [clock seconds]
detailed_route -output_drc $build/5_route.drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $detailed_iterations
puts "detailed_route [expr {[clock seconds] - $start}] s"
check_antennas -report_file $build/5_route.antenna.rpt
write_db $build/5_route.odb
