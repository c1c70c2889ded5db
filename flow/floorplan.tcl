source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
read_views
read_verilog $level_dir/1_synth.v
link_design $design

# Scan flops
scan_swap $level_dir/1_synth.sync.txt $raw_clocks $level_dir/2_floorplan.scan.txt

# Ties
set tie_lo [get_lib_pins -quiet */TIELOx1_ASAP7_75t_R/L]
set tie_hi [get_lib_pins -quiet */TIEHIx1_ASAP7_75t_R/H]
repair_tie_fanout -separation 5 [lindex $tie_lo 0]
repair_tie_fanout -separation 5 [lindex $tie_hi 0]

# Outline. The core holds the cells after the scan swap at the utilization
# target, with room for the clock tree and repair, in the plan's aspect.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {$cell_area * (1.0 + $area_growth) / ($utilization / 100.0)}]
set along [expr {sqrt($core_area * $edge_aspect)}]
set depth [expr {$core_area / $along}]
if {$link_edge in {west east}} {
  set core_width $depth
  set core_height $along
} else {
  set core_width $along
  set core_height $depth
}
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set outline [open $level_dir/2_floorplan.outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "core_um %.3f %.3f" $core_width $core_height]
puts $outline [format "die_um %.3f %.3f" $die_width $die_height]
puts $outline [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $outline

# Well taps
set ::env(TAP_CELL_NAME) $::env(TAP_CELL)
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

# Pins
source $::env(FLOW_DIR)/pins.tcl

write_db $level_dir/2_floorplan.odb
write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
report_design_area
