source flow/top_setup.tcl
suppress_message PPL 70
read_top_lefs
read_top_libraries
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)
set block [ord::get_db_block]

# Partitions by data flow
# Port i is the partition whose link receive pin comes from the top's p<i>_ pins.
set partition_of {}
foreach inst [instances_of $::env(TOP_PARTITIONS)] {
  set net [[$inst findITerm lnk_rx_valid] getNet]
  foreach bterm [$net getBTerms] {
    if {[regexp {^p([0-9]+)_rx_valid$} [$bterm getName] -> index]} {
      dict set partition_of $index $inst
    }
  }
}
if {[dict size $partition_of] != 8} {
  error "found [dict size $partition_of] port partitions on the p<i>_rx_valid pins, expected 8"
}
set west_ports {}
set south_ports {}
foreach index [lsort -integer [dict keys $partition_of]] {
  if {[[[dict get $partition_of $index] getMaster] getName] eq [lindex $::env(TOP_PARTITIONS) 0]} {
    lappend west_ports $index
  } else {
    lappend south_ports $index
  }
}

# Partition sizes from the abstracts
# A west partition is a along y and d deep in x; a south partition is a along x and d deep in y.
set west_master [[dict get $partition_of [lindex $west_ports 0]] getMaster]
set south_master [[dict get $partition_of [lindex $south_ports 0]] getMaster]
set along [expr {max([um [$west_master getHeight]], [um [$south_master getWidth]])}]
set deep [expr {max([um [$west_master getWidth]], [um [$south_master getHeight]])}]
set partition_area [expr {4 * [um [$west_master getWidth]] * [um [$west_master getHeight]]
  + 4 * [um [$south_master getWidth]] * [um [$south_master getHeight]]}]

# SRAMs and the top's own cells
set srams [instances_of $::env(TOP_SRAMS)]
set sram_area 0.0
set sram_inputs 0
foreach sram $srams {
  set master [$sram getMaster]
  set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"
        && [[$iterm getMTerm] getName] ne "clk"} {
      incr sram_inputs
    }
  }
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
  }
}
set hold_buffer [[ord::get_db] findMaster $::env(TOP_HOLD_BUFFER)]
set hold_area [expr {$sram_inputs * $::env(TOP_HOLD_BUFFERS_PER_INPUT)
  * [um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]

# Outline
# The L is three quarters of an S by S square, sized for the utilization target. Along each arm
# S = 2e + d + g + 4a + 3c, with the core inset by e from the die edge.
set margin $::env(TOP_EDGE_MARGIN_UM)
set filled [expr {$cell_area + $hold_area + $sram_area + $partition_area}]
set side_for_utilization [expr {sqrt($filled / (0.75 * $::env(TOP_UTILIZATION)))}]
set arm_depth [expr {$margin + $deep}]
set side_minimum [expr {2 * $margin + $deep + 4 * $along}]
set side [expr {max($side_for_utilization, $side_minimum)}]
set side [expr {ceil($side / 4.32) * 4.32}]
set half [expr {$side / 2.0}]
set slack [expr {$side - $side_minimum}]
set channel [expr {min($::env(TOP_CHANNEL_MAX_UM), floor($slack / 4.0 / 0.216) * 0.216)}]
set corner_gap [expr {$slack - 3 * $channel}]
set utilization [expr {$filled / (0.75 * $side * $side)}]

set report [open $build/2_floorplan.outline.txt w]
foreach channel_out [list stdout $report] {
  puts $channel_out "Outline derivation"
  puts $channel_out [format "  top cells         %6d cells %10.1f um2" $cell_count $cell_area]
  puts $channel_out [format "  hold padding      %6d inputs x %d buffers %6.1f um2" $sram_inputs \
    $::env(TOP_HOLD_BUFFERS_PER_INPUT) $hold_area]
  puts $channel_out [format "  SRAMs             %6d macros %9.1f um2" [llength $srams] $sram_area]
  puts $channel_out [format "  partitions        %6d blocks %9.1f um2 (a %.2f along the edge, d %.2f deep)" \
    8 $partition_area $along $deep]
  puts $channel_out [format "  S for %.1f%%      %10.2f um = sqrt(%.1f / (0.75 x %.3f))" \
    [expr {100 * $::env(TOP_UTILIZATION)}] $side_for_utilization $filled $::env(TOP_UTILIZATION)]
  puts $channel_out [format "  S                 %10.2f um (on a 4.32 um grid, at least 2e + d + 4a = %.2f)" $side \
    $side_minimum]
  puts $channel_out [format "  e                 %10.2f um core margin" $margin]
  puts $channel_out [format "  c                 %10.2f um (at most %.0f)" $channel $::env(TOP_CHANNEL_MAX_UM)]
  puts $channel_out [format "  g                 %10.2f um = S - 2e - d - 4a - 3c" $corner_gap]
  puts $channel_out [format "  notch             %10.2f x %.2f um at the northeast" $half $half]
  puts $channel_out [format "  L area            %10.1f um2" [expr {0.75 * $side * $side}]]
  puts $channel_out [format "  utilization       %10.1f %%" [expr {100 * $utilization}]]
}
close $report

# Die and core
# OpenROAD takes the L as a polygon and cuts the rows to it, so the notch needs no blockage.
set outline [list 0 0 $side 0 $side $half $half $half $half $side 0 $side]
set inner [expr {$side - $margin}]
set inner_half [expr {$half - $margin}]
set core [list $margin $margin $inner $margin $inner $inner_half $inner_half $inner_half \
  $inner_half $inner $margin $inner]
initialize_floorplan -site $::env(SITE) -die_area $outline -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partition placement
# The west column runs from P0 at the north corner down, and the south row from the corner gap
# east. The southwest corner square stays with the top, so P3's inner edge faces no partition.
foreach index $west_ports {
  set inst [dict get $partition_of $index]
  set row [lsearch $west_ports $index]
  set y [expr {$inner - ($row + 1) * $along - $row * $channel}]
  place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation R0
}
foreach index $south_ports {
  set column [lsearch $south_ports $index]
  set inst [dict get $partition_of $index]
  set x [expr {$arm_depth + $corner_gap + $column * ($along + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation R0
}

# Staging banks by instance path
# A bank is the first level of a macro's path that matches the set's pattern, and it holds
# both halves of the word.
proc banks_matching {srams pattern} {
  set banks {}
  foreach sram $srams {
    set path {}
    foreach level [split [$sram getName] .] {
      lappend path $level
      if {[string match $pattern [string map {\\ {}} $level]]} {
        dict lappend banks [join $path .] $sram
        break
      }
    }
  }
  return [lsort -stride 2 -index 0 -dictionary $banks]
}
set staging [instances_of fakeram_256x128]
set schedule [instances_of fakeram_256x64]
set reduce_banks [banks_matching $staging $::env(TOP_REDUCE_BANKS)]
set pool_banks [banks_matching $staging $::env(TOP_POOL_BANKS)]
set schedule_banks [banks_matching $schedule *]
foreach {name banks expected} [list reduce $reduce_banks 2 pool $pool_banks 4 schedule $schedule_banks 1] {
  if {[dict size $banks] != $expected} {
    error "found [dict size $banks] $name banks ([dict keys $banks]), expected $expected"
  }
  dict for {bank macros} $banks {
    if {[llength $macros] != 2} {
      error "bank $bank has [llength $macros] macros"
    }
  }
}

# Bank geometry
# The two macros of a bank face their pin edges into one channel. It holds the hold buffers of
# both macros at half density between the row halos, and is never narrower than the setting,
# which leaves room for the 552 pins to escape.
set staging_master [[lindex $staging 0] getMaster]
set macro_width [um [$staging_master getWidth]]
set macro_height [um [$staging_master getHeight]]
set halo $::env(TOP_MACRO_HALO_UM)
set bank_inputs [expr {$sram_inputs / [llength $srams] * 2}]
set buffer_width [expr {$bank_inputs * $::env(TOP_HOLD_BUFFERS_PER_INPUT) * [um [$hold_buffer getWidth]]
  * [um [$hold_buffer getHeight]] / (0.5 * $macro_height)}]
set bank_channel [expr {max($::env(TOP_BANK_CHANNEL_UM), ceil((2 * $halo + $buffer_width) / 0.216) * 0.216)}]
set bank_width [expr {2 * $macro_width + $bank_channel}]

# Bank row
# The row stands above the south partitions, with a band below it for the three 256-bit buses
# along the arm (chain, multicast, ring) on M4 and M6 at 60% of their tracks.
set bus_band [expr {3 * 256 / (0.6 * (1 / 0.048 + 1 / 0.064))}]
set row_y [expr {$arm_depth + $bus_band}]
if {$row_y + $macro_height + 2 * $halo > $inner_half} {
  set row_y [expr {$inner_half - $macro_height - 2 * $halo}]
}
set p5_east [um [[[dict get $partition_of [lindex $south_ports 1]] getBBox] xMax]]
set p6_west [um [[[dict get $partition_of [lindex $south_ports 2]] getBBox] xMin]]
set reduce_x [expr {($p5_east + $p6_west) / 2.0 - $bank_width}]

# Reduce set over the P5 to P6 channel, the pool on both flanks of it
set bank_x {}
set x $reduce_x
foreach bank [dict keys $reduce_banks] {
  lappend bank_x $bank $x
  set x [expr {$x + $bank_width}]
}
set pool_names [dict keys $pool_banks]
foreach bank [lrange $pool_names 2 3] {
  lappend bank_x $bank $x
  set x [expr {$x + $bank_width}]
}
set x $reduce_x
foreach bank [lreverse [lrange $pool_names 0 1]] {
  set x [expr {$x - $bank_width}]
  lappend bank_x $bank $x
}
set all_banks [dict merge $reduce_banks $pool_banks]

proc by_name {instances} {
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances]
}

# The first macro of a bank by name is mirrored, so its pins face east into the channel.
proc place_bank {macros x y channel} {
  lassign [by_name $macros] west east
  set width [um [[$west getMaster] getWidth]]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}
foreach {bank x} $bank_x {
  place_bank [dict get $all_banks $bank] $x $row_y $bank_channel
}

# Schedule macros at the inner corner
# They stand just north-west of it, beside the notch, with the scheduler around them.
set schedule_master [[lindex $schedule 0] getMaster]
set schedule_width [expr {2 * [um [$schedule_master getWidth]] + $bank_channel}]
set schedule_x [expr {$inner_half - $schedule_width - $halo}]
set schedule_y [expr {$inner_half + 2 * $halo}]
place_bank [lindex [dict values $schedule_banks] 0] $schedule_x $schedule_y $bank_channel

foreach inst [concat [dict values $partition_of] $srams] {
  $inst setPlacementStatus FIRM
}

set report [open $build/2_floorplan.outline.txt a]
foreach channel_out [list stdout $report] {
  puts $channel_out [format "  bank channel      %10.2f um (hold buffers %.2f um, halos %.2f um)" $bank_channel $buffer_width \
    [expr {2 * $halo}]]
  puts $channel_out [format "  bus band          %10.2f um below the bank row" $bus_band]
  foreach inst [by_name [concat [dict values $partition_of] $srams]] {
    set box [$inst getBBox]
    puts $channel_out [format "  %-40s %-16s %-3s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
}
close $report

# Hold buffer room in the bank channels
# A soft blockage keeps global placement out of each channel, so that its rows stay free for
# the hold buffers added after the tree and for the legalizer.
dict for {bank macros} [dict merge $all_banks $schedule_banks] {
  lassign [by_name $macros] left right
  set x0 [um [[$left getBBox] xMax]]
  set x1 [um [[$right getBBox] xMin]]
  set y0 [um [[$left getBBox] yMin]]
  set y1 [um [[$left getBBox] yMax]]
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# Link pins
# Each top pin stands on the die edge straight in front of the partition pin that it drives.
set pin_length 0.192
foreach bterm [$block getBTerms] {
  if {![regexp {^p([0-9]+)_} [$bterm getName] -> index]} {
    continue
  }
  set partition [dict get $partition_of $index]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] ne $partition} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {$index in $west_ports} {
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      place_pin -pin_name [$bterm getName] -layer $layer -location [list 0 $y] \
        -pin_size [list $pin_length [um [expr {[$box yMax] - [$box yMin]}]]] -force_to_die_boundary
    } else {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] \
        -pin_size [list [um [expr {[$box xMax] - [$box xMin]}]] $pin_length] -force_to_die_boundary
    }
  }
}

# Notch pins
# core_clk sits at the inner corner, where the clock trunk starts, and the event port and the
# test and reset pins follow it east along the notch's south edge.
set notch_pins [list core_clk]
foreach pattern {evt_ready evt_valid evt_data* core_rst_n test_mode scan_en scan_clk scan_in* scan_out*} {
  foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[string match $pattern $bterm] && $bterm ni $notch_pins} {
      lappend notch_pins $bterm
    }
  }
}
set pin_pitch [expr {4 * 0.048}]
set x [expr {$half + 2.0}]
foreach name $notch_pins {
  place_pin -pin_name $name -layer $::env(TOP_NOTCH_PIN_LAYER) \
    -location [list $x [expr {$half - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]
  set x [expr {$x + $pin_pitch}]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place in the floorplan"
  }
}

# Taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Power grid
# Rails and M5/M6 straps serve the top's cells, M7 crosses the whole L and joins the partitions'
# M6 pins, and M5 straps cross the SRAMs' M4 pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $::env(TOP_M7_STRAP_WIDTH_UM) -spacing 0.512 \
  -pitch $::env(TOP_M7_STRAP_PITCH_UM) -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen packs M6 to M7 cuts 34 nm apart, and the rule deck wants 45 nm.
set cut_pitch [list $::env(TOP_M6_M7_CUT_PITCH_UM) $::env(TOP_M6_M7_CUT_PITCH_UM)]
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(TOP_SRAMS) \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

define_pdn_grid -name partition -voltage_domains CORE -macro -cells $::env(TOP_PARTITIONS)
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $cut_pitch
pdngen

write_db $build/2_floorplan.odb
