source flow/top_setup.tcl
source flow/top_stages.tcl
source $::env(FLOW_DIR)/scan.tcl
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
# buffer each, so that the two sides are built as trees of their own and the
# register side can later be delayed to meet the partitions' flops, which lie
# their own insertion behind their pins.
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
clock_tree_synthesis -root_buf $top_root_buffer -buf_list $top_tree_buffers -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
puts "clock_tree_synthesis [expr {[clock seconds] - $start}] s"

# The tree builder takes the two root buffers as the sinks of the test mux's
# net and builds a small tree to them, and in the first pass it left one root
# buffer's input unconnected, with its leaf net driving nothing, so that no
# top register was clocked. Each root buffer with an open input takes the
# leaf net of that small tree that drives nothing.
foreach side {partition register} {
  set input [[$block findInst core_clk_${side}_root] findITerm A]
  if {[$input getNet] ne "NULL"} {
    continue
  }
  set leaf ""
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clknet_* $name] && [string range $name end-[string length [$root_net getName]] end] eq "_[$root_net getName]"
        && [string first leaf_ $name] >= 0 && [llength [$net getITerms]] == 1} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 143 "core_clk_${side}_root has an open input and no leaf net of the mux's tree is free."
  }
  $input connect $leaf
  utl::warn FLW 144 "core_clk_${side}_root had an open input after the tree, now on [$leaf getName]."
}

# SRAMs onto the register tree, each at the leaf net of its nearest register
# that no clock gate stands ahead of
proc ungated {net} {
  set path {}
  for {set step 0} {$step < 64} {incr step} {
    set driver [net_driver $net]
    lappend path [$net getName]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "core_clk_register_root"} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::warn FLW 142 "[$net getName] is more than 64 cells from the register root: [lrange $path 0 5]"
  return 0
}
set leaves {}
set checked [dict create]
puts "finding ungated leaves"
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $checked [$net getName]]} {
    dict set checked [$net getName] [ungated $net]
  }
  if {[dict get $checked [$net getName]]} {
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

# The register side is not yet delayed to meet the partitions' flops: the
# stock tree builds both sides, and the insertion and skew across the
# hierarchy are measured on the routed levels.
# The port budgets count from the mean arrival of the built tree.
read_top_constraints
estimate_parasitics -placement
if {[mean_clock_arrival core_clk SS] <= 0.0} {
  utl::error FLW 145 "core_clk reaches no top register after the tree."
}
puts [format "core_clk mean arrival at the top's registers %.1f ps" [mean_clock_arrival core_clk SS]]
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
