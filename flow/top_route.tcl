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
set start [clock seconds]
pin_access
# The first pass is bounded: overflow left after these iterations goes on to
# the detailed router, and is counted.
global_route -congestion_iterations $route_iterations -allow_congestion \
  -congestion_report_file $build/5_route.congestion.rpt -verbose
puts "global_route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
timing_summary $build/5_global.summary.txt "after global route, before repair"

# No repair on global route parasitics in the first pass: repair_design there
# stood at its first iteration after 25 minutes, against 13 minutes for the
# same repair at placement, so the tree stage's repair is the last one.
write_db $build/5_global.odb

# Detailed route
set start [clock seconds]
detailed_route -output_drc $build/5_route.drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $detailed_iterations
puts "detailed_route [expr {[clock seconds] - $start}] s"
check_antennas -report_file $build/5_route.antenna.rpt
write_db $build/5_route.odb
