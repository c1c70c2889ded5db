source flow/top_setup.tcl
source flow/top_stages.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clock_gates.tcl
source $::env(FLOW_DIR)/top_tree.tcl
read_db $build/3_place.odb
read_top_corners
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_top_parasitics
set_wire_rc -clock -layer M5
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

# Clock gates split by location, each copy beside its flops
clone_clock_gates $top_gate_max_flops $top_gate_cell $build/4_cts.gates.txt

# Roots beside the test mux
# The partitions' pins and the top's own sinks each get a root buffer, so that
# the register side can be delayed on its own to meet the partitions' flops.
set mux [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *core_clock_mux.ao22] 0]
set root_net [[[$block findInst $mux] findITerm Y] getNet]
lassign [[$block findInst $mux] getLocation] mux_x mux_y
set partition_root [tree_buffer clkbuf_core_partition_root $top_root_buffer $mux_x $mux_y]
set register_root [tree_buffer clkbuf_core_register_root $top_root_buffer $mux_x $mux_y]
set partition_pins {}
set sinks {}
set gates {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $::env(TOP_PARTITIONS)} {
    lappend partition_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [tree_pin_xy $iterm] x y
    lappend gates [list $iterm $x $y]
  } else {
    lassign [tree_pin_xy $iterm] x y
    lappend sinks [list $iterm $x $y]
  }
}
[$partition_root findITerm A] connect $root_net
[$register_root findITerm A] connect $root_net

# A repeated branch to each partition's pin
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set head [build_branch clkbuf_core_branch_$name $iterm $mux_x $mux_y $top_branch_buffer [dbu $top_branch_step]]
  $head connect [[$partition_root findITerm Y] getNet]
}

# The register tree: the top's flops, the lockup latches and the SRAMs' clock
# pins (R10) on leaves, and the clock gate copies beside the leaves, grouped
# bottom up by location
lassign [build_tree_levels $sinks $gates $top_tree_sizes $top_tree_spans $top_tree_buffers clkbuf_core_tree] \
  levels built tops
# The top level's buffers lie up to 400 um from the root: each is reached by a
# repeated branch like the partitions' pins. Without the repeaters one such
# net took 315 ps.
set index 0
foreach top $tops {
  set head [build_branch clkbuf_core_trunk_$index [lindex $top 0] $mux_x $mux_y $top_branch_buffer \
    [dbu $top_branch_step]]
  $head connect [[$register_root findITerm Y] getNet]
  incr index
}
utl::info FLW 164 "Register tree: [llength $sinks] sinks and [llength $gates] clock gates, $levels levels, $built buffers."
detailed_placement
read_top_constraints
estimate_parasitics -placement

# Balance
# The partitions' pins first meet the latest of them. The leaves then meet the
# late end of the register side, and the register side as a whole is delayed
# until its mean arrival meets the mean of the partitions' flops, each its own
# insertion behind its pin.
proc partition_arrivals {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(TOP_PARTITIONS)} {
      dict set found [$inst getName] [tree_arrival [$inst getName]/core_clk SS]
    }
  }
  return $found
}
for {set round 0} {$round < 2} {incr round} {
  set pins [partition_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $pins]]
  dict for {name arrival} $pins {
    set count [expr {int(round(($latest - $arrival) / $top_pad_step))}]
    if {$count > 0} {
      pad_input clkbuf_core_branch_${name}_pad$round [[$block findInst clkbuf_core_branch_${name}_1] findITerm A] \
        $count $top_pad_buffer
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
for {set round 0} {$round < 2} {incr round} {
  balance_leaves clkbuf_core_tree_0_* $top_pad_buffer $top_pad_step $top_leaf_tolerance
  detailed_placement
  estimate_parasitics -placement
}
set pins [partition_arrivals]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(TOP_PARTITIONS)} {
    lappend flops [expr {[dict get $pins [$inst getName]] + [partition_insertion $master]}]
  }
}
set target [expr {[::tcl::mathop::+ {*}$flops] / [llength $flops]}]
for {set round 0} {$round < 2} {incr round} {
  set mean [mean_register_arrival]
  set count [expr {int(round(($target - $mean) / $top_pad_step))}]
  utl::info FLW 165 [format "Partition flops' mean arrival %.1f ps, top registers' %.1f ps, %d pads at the register root." \
    $target $mean [expr {max($count, 0)}]]
  if {$count > 0} {
    pad_input clkbuf_core_register_root_pad$round [$register_root findITerm A] $count $top_pad_buffer
    detailed_placement
    estimate_parasitics -placement
  }
}
set tree_report [open $build/4_cts.tree_design.txt w]
puts $tree_report "core_clk at SS, placement parasitics, ps"
dict for {name arrival} [partition_arrivals] {
  set master [[[$block findInst $name] getMaster] getName]
  puts $tree_report [format "%-8s pin %6.1f  own insertion %6.1f  flops %6.1f" $name $arrival [partition_insertion $master] \
    [expr {$arrival + [partition_insertion $master]}]]
}
puts $tree_report [format "partition flops' mean %.1f, top registers' mean %.1f" $target [mean_register_arrival]]
close $tree_report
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
