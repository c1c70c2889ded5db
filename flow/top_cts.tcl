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
# Clock wire at the isolated M5 figures
# Extracted, the second pass's branches came within an 11 ps band of an
# estimate at 19.2 ohm and 0.075 fF a um once their coupling was left out.
# The lanes and the spacing rule below keep that coupling small.
set clock_wire_rc {0.0192 0.075}
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

# Clock gates split by location, each copy beside its flops
clone_clock_gates $top_gate_max_flops $top_gate_cell $build/4_cts.gates.txt

# Root at the inner corner
# The test mux moves beside the core_clk pin, at the inner corner where every
# branch starts, and the top's own sinks get a root buffer beside it, so that
# the register side can be delayed on its own to meet the partitions' flops.
set top_root_inset 2.0
set mux [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *core_clock_mux.ao22] 0]
set root_net [[[$block findInst $mux] findITerm Y] getNet]
set die [$block getDieArea]
set corner [expr {[$die xMax] / 2 - ([[$block getCoreArea] xMin] - [$die xMin])}]
set root_x [expr {$corner - [dbu $top_root_inset]}]
set root_y $root_x
[$block findInst $mux] setLocation $root_x $root_y
set register_root [tree_buffer clkbuf_core_register_root $top_root_buffer $root_x $root_y]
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
[$register_root findITerm A] connect $root_net

# Lanes
# A branch's first leg runs along its partition's arm, west of the root for
# the west column and south of it for the south row, where the L has room.
# Each leg takes the next lane out, so that no two legs share a track. A
# trunk to the register side takes a lane on the axis of its longer leg.
set top_lane_pitch 2.16
set lanes {x 0 y 0}
proc next_lane {axis} {
  dict incr ::lanes $axis
  return [expr {-[dict get $::lanes $axis] * [dbu $::top_lane_pitch]}]
}

# A repeated branch to each partition's pin
# The pin lies on the partition's edge that faces the L's inside. A pin on an
# east or west edge is met across in x, so the branch runs along y first.
# The partitions' own trees take about 300 ps at SS, so the branches are
# built for speed. At SS a BUFx24 stage took 52 ps over 100 um, and INVx13s
# every 150 um reach the far pins 54 ps sooner than BUFx24s every 100 um.
# Each branch also has a copy of the test mux at its head, which gained
# 9 ps over a shared root buffer driving the eight heads.
set top_pin_inset 1.0
set top_branch_cell INVx13_ASAP7_75t_R
set top_partition_step 150
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
    $partition_pins] {
  set name [[$iterm getInst] getName]
  set box [[$iterm getInst] getBBox]
  lassign [tree_pin_xy $iterm] x y
  set axis [expr {min(abs($x - [$box xMin]), abs($x - [$box xMax])) < min(abs($y - [$box yMin]), abs($y - [$box yMax]))
    ? "y" : "x"}]
  set lane [next_lane $axis]
  set head [build_branch clkbuf_core_branch_$name $iterm $root_x $root_y $axis $lane $top_branch_cell \
    [dbu $top_partition_step] [dbu $top_pin_inset]]
  lassign [tree_pin_xy $head] x y
  $head connect [[[clone_test_mux [$block findInst $mux] ${mux}_$name $x $y] findITerm Y] getNet]
}

# The register tree: the top's flops, the lockup latches and the SRAMs' clock
# pins (R10) on leaves, and the clock gate copies beside the leaves, grouped
# bottom up by location
lassign [build_tree_levels $sinks $gates $top_tree_sizes $top_tree_spans $top_tree_buffers clkbuf_core_tree] \
  levels built tops
# The top level's buffers lie up to 400 um from the root: each is reached by a
# repeated trunk like the partitions' pins. Without the repeaters one such
# net took 315 ps.
set index 0
foreach top $tops {
  lassign $top iterm x y
  set axis [expr {abs($x - $root_x) >= abs($y - $root_y) ? "x" : "y"}]
  set head [build_branch clkbuf_core_trunk_$index $iterm $root_x $root_y $axis [next_lane $axis] \
    $top_branch_buffer [dbu $top_branch_step] 0]
  $head connect [[$register_root findITerm Y] getNet]
  incr index
}

# Repeaters on the register tree's long nets
# The upper levels' groups are bounded in count only, and the second pass
# clocked the two scheduler SRAMs through one unrepeated 309 um net, 200 ps
# after the registers around them.
set repeated 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_core_tree_* [$inst getName]] || [string match clkbuf_core_tree_0_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr repeated [repeat_load clkbuf_core_repeat_$repeated $iterm $top_branch_buffer [dbu $top_branch_step]]
    }
  }
}
utl::info FLW 164 "Register tree: [llength $sinks] sinks and [llength $gates] clock gates, $levels levels, $built buffers,\
  [llength $tops] trunks, $repeated repeaters."

# Port buffers on the clock inputs
# Sign-off wants a buffer or pad at every port that switches, and the test
# mux's copies took core_clk and scan_clk straight from their pins (run 42's
# partial sign-off run listed core_clk among the ports with no buffer). Each
# gets one at the root, where the copies stand, ahead of every copy, so that it
# delays the whole tree alike.
set top_port_clock_buffer BUFx16f_ASAP7_75t_R
foreach port {core_clk scan_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  set buffer [tree_buffer ${port}_port_buffer $top_port_clock_buffer $root_x $root_y]
  set buffered [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
}

# Spacing rule on every net above the leaves
# The leaves' nets are short, and their loads' pins lie on the lower layers.
# The stubs into the partitions' pins stay without it, since the global
# router drops it there to reach the pins.
set top_spacing_layers M4:M7
set top_spacing_factor 3
set spaced 0
create_ndr -name clock_spacing -width *1 -spacing [list M1:M9 *1 $top_spacing_layers *$top_spacing_factor]
set rule [$block findNonDefaultRule clock_spacing]
foreach inst [$block getInsts] {
  if {[string match clkbuf_core_* [$inst getName]] && ![string match clkbuf_core_tree_0_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {[lsearch -exact [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}] 1] < 0} {
      $net setNonDefaultRule $rule
      incr spaced
    }
  }
}
$root_net setNonDefaultRule $rule
utl::info FLW 166 "Spacing rule on [incr spaced] clock nets."
detailed_placement
read_top_constraints
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
estimate_parasitics -placement

# Balance
# Arrivals are late ones at SS, as the specification's limits count them.
# Other heads, last pads and roots trim what is left below a pad's delay.
set top_trim_tolerance 2.0
set top_branch_trim_cells {INVx13_ASAP7_75t_R INVx11_ASAP7_75t_R INVx8_ASAP7_75t_R INVx6_ASAP7_75t_R INVx5_ASAP7_75t_R
  INVx4_ASAP7_75t_R INVx3_ASAP7_75t_R}
set top_pad_trim_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set top_root_trim_cells {BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx10_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_R}

proc partition_arrivals {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(TOP_PARTITIONS)} {
      dict set found [$inst getName] [tree_arrival [$inst getName]/core_clk SS]
    }
  }
  return $found
}

# Pins
# A branch first takes the whole pads that fit below the latest pin, at a
# pad's delay guessed high, and then one pad more than the measured delay
# fills, so that it ends up to a pad late. Other heads and last pads then
# trim it back, since at this load a weaker head speeds up the pad before it
# more than it slows its own stage.
set pad_delay [expr {1.2 * $top_pad_step}]
for {set round 0} {$round < 2} {incr round} {
  set pins [partition_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $pins]]
  if {$round == 0} {
    set latest_name [lindex [lsort -real -stride 2 -index 1 $pins] end-1]
  } else {
    set latest [dict get $pins $latest_name]
  }
  set padded {}
  dict for {name arrival} $pins {
    set gap [expr {$latest - $arrival}]
    if {$round == 0} {
      set count [expr {int(floor($gap / $pad_delay))}]
    } else {
      set count [expr {$gap > $top_trim_tolerance ? int(ceil($gap / $pad_delay)) : 0}]
    }
    if {$count > 0} {
      pad_input clkbuf_core_branch_${name}_pad$round [[$block findInst clkbuf_core_branch_${name}_0] findITerm A] \
        $count $top_pad_buffer
      dict set padded $name $count
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set delays [lsort -real [dict values [dict map {name count} $padded {
    expr {([tree_arrival $name/core_clk SS] - [dict get $pins $name]) / $count}
  }]]]
  if {$round == 0 && [llength $delays]} {
    set pad_delay [lindex $delays [expr {[llength $delays] / 2}]]
  }
}
set pins [partition_arrivals]
set latest [dict get $pins $latest_name]
proc head_pad {head} {
  foreach iterm [[[$head findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *_pad* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# A branch still late after its trim loses its last pad and is trimmed again,
# and the better of the two stands.
dict for {name arrival} $pins {
  if {abs($latest - $arrival) <= $top_trim_tolerance} {
    continue
  }
  set head [$block findInst clkbuf_core_branch_${name}_0]
  set pad [head_pad $head]
  set error [trim_cells $head $top_branch_trim_cells $pad $top_pad_trim_cells $name/core_clk $latest \
    $top_trim_tolerance]
  if {$error <= $top_trim_tolerance || $pad eq "" || [tree_arrival $name/core_clk SS] < $latest} {
    continue
  }
  set kept [list [[$head getMaster] getName] [[$pad getMaster] getName]]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  [$head findITerm A] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  [$head findITerm A] connect $input
  set fewer [trim_cells $head $top_branch_trim_cells [head_pad $head] $top_pad_trim_cells $name/core_clk $latest \
    $top_trim_tolerance]
  if {$fewer > $error} {
    pad_input clkbuf_core_branch_${name}_pad2 [$head findITerm A] 1 [lindex $kept 1]
    $head swapMaster [$db findMaster [lindex $kept 0]]
  }
}
utl::info FLW 167 [format "Pad delay %.1f ps, pins %.1f to %.1f ps." $pad_delay \
  [tcl::mathfunc::min {*}[dict values [partition_arrivals]]] [tcl::mathfunc::max {*}[dict values [partition_arrivals]]]]

# Register side
# The leaves meet the late end of the register side, and the side as a whole
# is then delayed until its mean arrival meets the mean of the partitions'
# flops, each its own insertion behind its pin. Should it come out the later
# one, every branch is padded instead.
for {set round 0} {$round < 2} {incr round} {
  balance_leaves clkbuf_core_tree_0_* $top_pad_buffer $top_pad_step $top_leaf_tolerance
  detailed_placement
  estimate_parasitics -placement
}
proc partition_flops_mean {} {
  set flops {}
  dict for {name arrival} [partition_arrivals] {
    lappend flops [expr {$arrival + [partition_insertion [[[[ord::get_db_block] findInst $name] getMaster] getName]]}]
  }
  return [expr {[::tcl::mathop::+ {*}$flops] / [llength $flops]}]
}
set target [partition_flops_mean]
set mean [mean_register_arrival]
set count [expr {int(floor(abs($target - $mean) / $pad_delay))}]
utl::info FLW 165 [format "Partition flops' mean arrival %.1f ps, top registers' %.1f ps, %d pads on the %s side." \
  $target $mean $count [expr {$mean < $target ? "register" : "partition"}]]
# On the register side a pad adds more than the branches' pad delay: on run
# 36's placement one pad moved the side's mean by 29.4 ps, and on run 39's the
# six pads that the count asked for moved it by 192.1 ps, 71.6 ps past the
# partitions' flops (run 40). So the side gets one pad at a time, measured
# after each, until it lies within half a pad of the target.
if {$count > 0 && $mean < $target} {
  for {set added 0} {$added < $count} {incr added} {
    pad_input clkbuf_core_register_root_pad$added [$register_root findITerm A] 1 $top_pad_buffer
    detailed_placement
    estimate_parasitics -placement
    set padded [mean_register_arrival]
    utl::info FLW 185 [format "Register side pad %d: mean arrival %.1f ps." [expr {$added + 1}] $padded]
    if {$padded >= $target - $pad_delay / 2} {
      break
    }
  }
} elseif {$count > 0} {
  foreach name [dict keys [partition_arrivals]] {
    pad_input clkbuf_core_branch_${name}_pad3 [[$block findInst clkbuf_core_branch_${name}_0] findITerm A] $count \
      $top_pad_buffer
  }
}
detailed_placement
estimate_parasitics -placement
if {$mean < $target} {
  set target [partition_flops_mean]
  set best [[$register_root getMaster] getName]
  set best_error [expr {abs($target - [mean_register_arrival])}]
  foreach cell $top_root_trim_cells {
    $register_root swapMaster [$db findMaster $cell]
    set error [expr {abs($target - [mean_register_arrival])}]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  $register_root swapMaster [$db findMaster $best]
}
detailed_placement
estimate_parasitics -placement
set target [partition_flops_mean]
set tree_report [open $build/4_cts.tree_design.txt w]
puts $tree_report "core_clk at SS, placement parasitics, ps"
dict for {name arrival} [partition_arrivals] {
  set master [[[$block findInst $name] getMaster] getName]
  puts $tree_report [format "%-8s pin %6.1f  own insertion %6.1f  flops %6.1f" $name $arrival [partition_insertion $master] \
    [expr {$arrival + [partition_insertion $master]}]]
}
puts $tree_report [format "partition flops' mean %.1f, top registers' mean %.1f" $target [mean_register_arrival]]
set registers [lmap entry [sink_arrivals] {lindex $entry 2}]
puts $tree_report [format "top registers and SRAMs %d, %.1f to %.1f" [llength $registers] \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
foreach sram [instances_of $::env(TOP_SRAMS)] {
  puts $tree_report [format "%-8.1f %s" [tree_arrival [$sram getName]/clk SS] [$sram getName]]
}
close $tree_report
report_clock_latency -include_internal_latency -digits 1 > $build/4_cts.latency.txt
timing_summary $build/4_cts.tree.txt "after the tree, before repair"
write_db $build/4_cts_tree.odb

# Repair
# Placement bars SLVT so that its share is spent here, after the tree; the
# placement's dont-use list stood through this repair until run 29, which
# repaired with no SLVT cell at all.
set_dont_use $tree_dont_use
unset_dont_use *_ASAP7_75t_SL
set_dont_use $tree_dont_use
unset_dont_use $hold_cells
set start [clock seconds]
set tree_masters [clock_tree_masters]
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
# Hold legs ahead of the hold repair
# The tree is balanced at SS, and a branch of long trunk wires against one of
# pad buffers comes apart at FF, where only the gates speed up: on run 52 an
# SRAM clocked 105 ps after the register that drives its address at FF (431.2
# against 326.3 ps). repair_timing -hold then padded that address net behind
# the mux that it shares with the setup paths into the SRAM, and left -213.1
# ps over 17 endpoints (Top level: repair after routing, section Run 52). A leg
# sits on the first load pin of each short path whose setup has room for it,
# as in the partitions' stages, so that only that path pays; the hold repair
# mends what is left.
set top_leg_cells {
  {HB4xp67_ASAP7_75t_R 115 48}
  {HB3xp67_ASAP7_75t_R 95 39}
  {HB2xp67_ASAP7_75t_R 76 30}
  {HB1xp67_ASAP7_75t_R 60 23}
  {BUFx2_ASAP7_75t_R 37 15}
}
set top_leg_rounds 20
pad_hold_legs $top_leg_cells $hold_margin $top_leg_rounds {estimate_parasitics -placement} $build/4_cts.legs.txt
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 20
restore_clock_tree $tree_masters
puts "repair_timing [expr {[clock seconds] - $start}] s"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
timing_summary $build/4_cts.summary.txt "after the tree and repair, placement parasitics"
cell_summary $build/4_cts.cells.txt
write_db $build/4_cts.odb
