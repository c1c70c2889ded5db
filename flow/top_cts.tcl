source flow/top_setup.tcl
source flow/top_stages.tcl
read_db $build/3_place.odb
read_top_corners
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_top_parasitics
set_wire_rc -clock -layer M5
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers beside them. Their clock pins leave the net
# here and join the register tree's nearest leaf after it is built (R10).
set srams [instances_of $::env(TOP_SRAMS)]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}

# Two roots behind the test mux
# The partitions' core_clk pins and the top's own registers get a root
# buffer each, so that the register side can be delayed to meet the
# partitions' flops, which lie their own insertion behind their pins.
set mux [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *core_clock_mux.ao22] 0]
set root_net [[[$block findInst $mux] findITerm Y] getNet]
lassign [[$block findInst $mux] getLocation] mux_x mux_y
set root_master [$db findMaster $top_root_buffer]
foreach side {partition register} {
  set buffer [odb::dbInst_create $block $root_master core_clk_${side}_root]
  set net [odb::dbNet_create $block core_clk_${side}s]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $mux_x $mux_y
  $buffer setPlacementStatus PLACED
  set root_nets($side) $net
}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $root_nets(partition)
  } else {
    $iterm disconnect
    $iterm connect $root_nets(register)
  }
}
foreach side {partition register} {
  [[$block findInst core_clk_${side}_root] findITerm A] connect $root_net
}

# Trees
set start [clock seconds]
set tree_nets [tree_nets {} {core_clk_partition_root core_clk_register_root}]
utl::info FLW 140 "Clock tree on [llength $tree_nets] nets."
clock_tree_synthesis -root_buf $top_root_buffer -buf_list $top_tree_buffers -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load -clk_nets [join $tree_nets " "]
puts "clock_tree_synthesis [expr {[clock seconds] - $start}] s"

# SRAMs onto the register tree, each at the leaf net of its nearest register
set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend leaves $inst
  }
}
foreach sram $srams {
  set pin [[$sram findITerm clk] getBBox]
  set best ""
  foreach inst $leaves {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$sram findITerm clk] connect $leaf
  utl::info FLW 141 "[$sram getName] clocked from [$leaf getName], [format %.1f [um $best]] um away."
}
detailed_placement

# Balance the register side against the partitions
# Target: the latest partition pin plus that partition's own mean insertion.
read_top_constraints
estimate_parasitics -placement
proc pin_arrival {name corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}
set target 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $::env(TOP_PARTITIONS)} {
    continue
  }
  set master [[$inst getMaster] getName]
  set file [open build/$master/6_final.insertion.txt]
  set inside [lindex [regexp -inline -line {^core_clk SS (\S+)$} [read $file]] 1]
  close $file
  set arrival [pin_arrival [$inst getName]/core_clk SS]
  set target [expr {max($target, $arrival + $inside)}]
  puts [format "%s core_clk pin %.1f ps, inside %.1f ps" [$inst getName] $arrival $inside]
}
set delay_master [$db findMaster $top_delay_buffer]
set added 0
set registers [mean_clock_arrival core_clk SS]
puts [format "register mean %.1f ps, target %.1f ps" $registers $target]
while {$registers < $target - $balance_tolerance && $added < $max_delay_buffers} {
  set root [$block findInst core_clk_register_root]
  set input [$root findITerm A]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block $delay_master core_clk_delay_$added]
  set delayed [odb::dbNet_create $block core_clk_delay_${added}_y]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $input disconnect
  $input connect $delayed
  $buffer setLocation $mux_x $mux_y
  $buffer setPlacementStatus PLACED
  incr added
  detailed_placement
  estimate_parasitics -placement
  set registers [mean_clock_arrival core_clk SS]
}
puts [format "register mean %.1f ps after %d delay buffers" $registers $added]
set balance [open $build/4_cts.balance.txt w]
puts $balance [format "target %.1f ps, register mean %.1f ps, delay buffers %d" $target $registers $added]
close $balance

# The port budgets count from the new mean arrival.
read_top_constraints
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $build/4_cts.latency.txt
timing_summary $build/4_cts.tree.txt "after the tree, before repair"
write_db $build/4_cts_tree.odb

# Repair
set_dont_use $tree_dont_use
unset_dont_use $hold_cells
set start [clock seconds]
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 20
puts "repair_timing [expr {[clock seconds] - $start}] s"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
timing_summary $build/4_cts.summary.txt "after the tree and repair, placement parasitics"
cell_summary $build/4_cts.cells.txt
write_db $build/4_cts.odb
