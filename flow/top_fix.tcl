# Last repair on the routed top: only what sign-off's modes and corners fail
# The ECO's second round, which repaired every net within its margins, added
# 1,170 cells on 873 nets, and its incremental detailed route did not converge
# (Top level: repair after routing, section Run 65's ECO). This stage edits
# only the endpoints and pins that miss, in every mode at SS, TT and FF, and
# then routes the top again on its guides, in three kinds of session:
#   find    one mode's hold paths under the margin (FIX_MODE), read in a
#           session of its own, since a session holds one set of constraints;
#   edit    in func_full, the flow's constraints: setup repair on the failing
#           endpoints, electrical repair at the kit's own slew limit, and a
#           hold leg on each path that any mode's find session listed or that
#           fails here, each on a load pin with func_full setup room;
#   route   the detailed route of every net, on the guides that the edit
#           session kept and made;
# and the extraction of flow/top_eco.tcl between them. FIX_IN names the
# database, FIX_SPEF its extraction, FIX_OUT the result. The Makefile runs the
# stage in rounds (TOP_FIX_ROUNDS), each on the last one's result, since each
# whole route moves slack and slew by a few ps.
source flow/top_setup.tcl
source flow/top_stages.tcl
set step $::env(FIX_STEP)
read_db $build/$::env(FIX_IN).odb

# Sign-off times hold at TT as well, where run 68 missed by up to 6.2 ps on
# the same endpoints as at FF, so the typical corner is read here too.
set ::corner_names {SS TT FF}
proc read_fix_corners {} {
  define_corners {*}$::corner_names
  foreach {corner libs} [list SS $::env(SLOW_LIBS) TT $::env(TYPICAL_LIBS) FF $::env(FAST_LIBS)] {
    foreach lib [concat $libs $::env(TOP_SRAM_LIBS)] {
      read_liberty -corner $corner $lib
    }
    foreach partition $::env(TOP_PARTITIONS) {
      read_liberty -corner $corner build/$partition/${partition}_$corner.lib
    }
  }
}

proc read_fix_parasitics {} {
  foreach corner $::corner_names {
    read_spef -corner $corner $::build/$::env(FIX_SPEF).spef
  }
}

# Hold paths under this margin get a leg, ps. The extraction after the edits
# has moved hold by a few ps either way: legs land beside their loads, and the
# nets that they split are routed again.
set fix_hold_margin 5
# Electrical repair's margin under the kit's slew limit, percent. Sign-off
# found 8 pins over 320 ps on run 68 (up to 347.8 ps); the ECO's second round,
# at 40, changed 255 nets.
set fix_slew_margin 5

# The input pins along each hold path under the margin, worst first: the
# first point is the start, a port or the launching clock pin.
proc short_paths {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    set loads {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "input"} {
        continue
      }
      lappend loads [get_full_name $pin]
    }
    lappend found [list [get_property $path slack] $loads]
  }
  return $found
}

if {$step eq "find"} {
  set mode $::env(FIX_MODE)
  read_fix_corners
  set ::clock_tree_built 1
  read_sdc constraints/are_top/$mode.sdc
  # In scan_shift scan_en holds each clock gate's SE at 1, and with the kit's
  # Liberty OpenSTA then passes no edge through the gate, which left 4,482
  # endpoints timed here and none of the chain slices' registers that
  # sign-off's scan_shift fails at FF (-7.6 ps on run 68). Sign-off times
  # them, so scan_en is left free here, as in the flow's own constraints
  # (flow/top_stages.tcl, read_top_constraints).
  if {$mode eq "scan_shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  set_top_parasitics
  set_wire_rc -clock -layer M5
  read_fix_parasitics
  timing_summary $build/$::env(FIX_OUT).$mode.txt "$::env(FIX_IN) in $mode, extracted parasitics"
  set paths [short_paths $fix_hold_margin]
  set out [open $build/$::env(FIX_OUT).$mode.paths w]
  foreach path $paths {
    lassign $path slack loads
    puts $out "[format %.2f $slack] [join $loads { }]"
  }
  close $out
  puts "$mode: [llength $paths] hold paths under $fix_hold_margin ps"
  exit
}

# Detailed route
# Routing only the nets that the edits changed, around the old wires, stopped
# three times with DRT-1231 on run 69 (about 10, 15 and 45 minutes in), each on
# a pin of a net that no edit touched and no new cell stands near (a D pin at
# y 141.5 um, an SE pin at y 119.6 um and an SI pin, in the crowded band above
# the south partitions), and its one finished first iteration left 638
# violations and its next 386; run 65's second round stopped so three times
# and then did not converge. So every wire goes, and the whole top is routed
# again on the global route's guides, which the edit session kept for the
# nets that it did not change and made for those that it did: the ECO's
# first round routes so (5,426 s on run 67, one violation left). Violations
# left after the last iteration are counted and reported; the final stage's
# checks and sign-off's judge them.
if {$step eq "route"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
  set block [ord::get_db_block]
  set open_nets 0
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        incr open_nets
      }
    } else {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "nets without wires from the edits: $open_nets; wires taken off $destroyed more"
  if {$open_nets == 0} {
    utl::error FLW 210 "The edit session left every net routed: no edit to route."
  }
  set start [clock seconds]
  if {[catch {tee -variable route_log [list detailed_route -output_drc $build/$::env(FIX_OUT).drc.rpt \
                                          -drc_report_iter_step 5 -verbose 1 -droute_end_iter 20]} message]} {
    utl::error FLW 211 "Detailed route failed: $message"
  }
  puts "detailed route [expr {[clock seconds] - $start}] s"
  set left [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $route_log] end]
  if {$left eq ""} {
    utl::error FLW 213 "The detailed route reported no violation count."
  }
  puts "violations left by the detailed route: $left"
  check_antennas -report_file $build/$::env(FIX_OUT).antenna.rpt
  write_db $build/$::env(FIX_OUT).odb
  exit
}

# Clock gates whose enables miss setup
# After each round of run 69 and run 70 the one setup miss left was the enable
# of a clock gate copy of reduce_transmit.hold_register, at the end of a chain
# of five SLVT repeaters from u_port7's core_tx_ready, which pin swaps mended
# by their own view and the whole route then undid. A faster flavour of the
# gate has a shorter enable setup time, and changes no wire; it also clocks the
# gate's flops a few ps earlier. So each gate whose enable misses setup in
# func_full, with SS, TT and FF loaded, takes the next faster flavour while its
# enable still misses, and keeps it only if the worst setup slack of the whole
# top rises and the worst hold slack stays at or above the smaller of zero and
# its value before. The tree stage's masters stay on every other tree cell.
# The worst slack of all path groups: find_timing_paths gives one path a
# group, the path delay group's first, so the smallest is taken. Run 70's first
# gates step took the first path's (+232.7 ps, a scan input's bound) as the
# worst and so kept no swap.
proc worst_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 221 "No $delay path to judge a clock gate's flavour by."
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

if {$step eq "gates"} {
  read_fix_corners
  read_top_constraints
  read_fix_parasitics
  set db [ord::get_db]
  timing_summary $build/$::env(FIX_OUT).before.txt "$::env(FIX_IN) before the clock gate swaps, extracted parasitics"
  set report [open $build/$::env(FIX_OUT).gates.txt w]
  set gates {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[sta::Pin_is_top_level_port $endpoint]} {
      continue
    }
    set cell [get_cells -of_objects $endpoint]
    if {[string match ICG* [get_property $cell ref_name]] && [get_property $endpoint lib_pin_name] eq "ENA"} {
      lappend gates [list [get_full_name $cell] [get_full_name $endpoint]]
    }
  }
  set kept 0
  foreach gate $gates {
    lassign $gate name pin_name
    set inst [sta::sta_to_db_inst [get_cells $name]]
    while {1} {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
        break
      }
      set enable [get_property [get_pins $pin_name] slack_max]
      if {$enable >= 0} {
        break
      }
      set setup [worst_slack max]
      set hold [worst_slack min]
      set faster $base[expr {$flavour eq "R" ? "L" : "SL"}]
      $inst swapMaster [$db findMaster $faster]
      set new_enable [get_property [get_pins $pin_name] slack_max]
      set new_setup [worst_slack max]
      set new_hold [worst_slack min]
      set floor [expr {min(0.0, $hold)}]
      if {$new_setup > $setup && $new_hold >= $floor} {
        puts $report [format "swap %s %s -> %s, enable %.1f -> %.1f ps, worst setup %.1f -> %.1f ps, worst hold %.1f -> %.1f ps" \
          $name $master $faster $enable $new_enable $setup $new_setup $hold $new_hold]
        incr kept
      } else {
        $inst swapMaster [$db findMaster $master]
        puts $report [format "kept %s %s: %s read enable %.1f ps, worst setup %.1f -> %.1f ps, worst hold %.1f -> %.1f ps" \
          $name $master $faster $new_enable $setup $new_setup $hold $new_hold]
        break
      }
    }
  }
  puts $report "clock gates whose enables missed setup: [llength $gates], faster flavours kept: $kept"
  close $report
  utl::info FLW 222 "Clock gates: [llength $gates] enables missing setup, $kept faster flavours kept."
  timing_summary $build/$::env(FIX_OUT).summary.txt "after the clock gate swaps, extracted parasitics"
  cell_summary $build/$::env(FIX_OUT).cells.txt
  write_db $build/$::env(FIX_OUT).odb
  exit
}

if {$step ne "edit"} {
  utl::error FLW 214 "FIX_STEP is '$step', not find, edit, route or gates."
}

# Edit session
read_fix_corners
read_top_constraints
read_fix_parasitics
set_dont_use $tree_dont_use
unset_dont_use $hold_cells
set block [ord::get_db_block]
timing_summary $build/$::env(FIX_OUT).before.txt "$::env(FIX_IN) before the edits, extracted parasitics"

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [[$inst getMaster] getWidth]]
}

# Nets over the slew limit, read on the extraction before any edit: their
# load pins, by name
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $channel
  return [lsort -unique $pins]
}
set slew_pins [slew_violators $build/$::env(FIX_OUT).slew_before.txt]

set start [clock seconds]
global_route -start_incremental
set tree_masters [clock_tree_masters]
# Electrical repair first, then setup on the failing endpoints only: on run
# 65's first round one pin swap took the same five endpoints from -10.4 ps to
# +10.1 ps (its second round's repair log). A pin swap moves a net's pins off
# its global route, and electrical repair after it stopped on such a net
# (RSZ-0074), so the order is that of the ECO's repair session.
repair_design -slew_margin $fix_slew_margin
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# Load splits on the nets that were over the slew limit
# Electrical repair sees a net that it has changed without wires, so on run
# 69 it isolated the 27 scan enable pins of chain[0].slice's clock gate copies,
# a column of 121 um beside the west partitions, behind one BUFx6f, which the
# whole route left at 328.4 ps, and left the 19 of the write registers' gates
# (up to 343.4 ps) as they were. Here the loads of each net that a pin over
# the limit is on, as it stands after the repairs, go in groups of at most
# eight along the longer side of their box, each group behind a buffer of its
# own at its centre, so that the net drives one short pin a group and each
# group's wire is a fraction of the whole.
set split_cell BUFx6f_ASAP7_75t_R
set split_nets {}
foreach name $slew_pins {
  set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 223 "The slew report names $name, which is no pin."
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && [lsearch -exact $split_nets $net] < 0} {
    lappend split_nets $net
  }
}
set split_index 0
set split_buffers 0
set split_report [open $build/$::env(FIX_OUT).splits.txt w]
foreach net $split_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $loads] < 2} {
    puts $split_report "[$net getName]: [llength $loads] load, not split"
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    while {[$block findInst "slew_split_$split_index"] ne "NULL" || [$block findNet "slew_split_${split_index}_y"] ne "NULL"} {
      incr split_index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $split_cell] "slew_split_$split_index"]
    set buffer_net [odb::dbNet_create $block "slew_split_${split_index}_y"]
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $buffer_net
      incr x $load_x
      incr y $load_y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  puts $split_report "[$net getName]: [llength $loads] loads in $groups groups"
}
puts $split_report "nets over the slew limit before the edits: [llength $split_nets], buffers added: $split_buffers"
close $split_report
utl::info FLW 224 "Load splits: [llength $split_nets] nets, $split_buffers buffers."

# Hold legs, as flow/stages.tcl pads them (pad_hold_legs), for the paths of
# every mode: each path gets a cell ahead of its first load pin whose func_full
# setup slack can take one, driving that pin alone, and paths through a pin
# padded earlier in this session are passed over, since the worst path of each
# endpoint comes first.
set leg_cells {
  {HB4xp67_ASAP7_75t_R 115 48}
  {HB3xp67_ASAP7_75t_R 95 39}
  {HB2xp67_ASAP7_75t_R 76 30}
  {HB1xp67_ASAP7_75t_R 60 23}
  {BUFx2_ASAP7_75t_R 37 15}
}
set candidates [short_paths $fix_hold_margin]
set own [llength $candidates]
foreach mode [regexp -all -inline {\S+} $::env(FIX_MODES)] {
  set channel [open $build/$::env(FIX_OUT).$mode.paths]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    lappend candidates [list [lindex $words 0] [lrange $words 1 end]]
  }
  close $channel
}
set candidates [lsort -real -index 0 $candidates]
puts "hold paths under $fix_hold_margin ps: $own in func_full, [expr {[llength $candidates] - $own}] from the other modes"
set pin_setup [dict create]
foreach candidate $candidates {
  foreach name [lindex $candidate 1] {
    if {![dict exists $pin_setup $name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 215 "A hold path names $name, which is no pin."
      }
      dict set pin_setup $name [get_property $pin slack_max]
    }
  }
}
set smallest [lindex $leg_cells end 1]
set touched_pins [dict create]
set added 0
set unplaced 0
set passed 0
set index 0
set legs [open $build/$::env(FIX_OUT).legs.txt w]
foreach candidate $candidates {
  lassign $candidate slack loads
  set blocked 0
  set chosen ""
  foreach name $loads {
    if {[dict exists $touched_pins $name]} {
      set blocked 1
      break
    }
    if {$chosen eq "" && [dict get $pin_setup $name] >= $smallest + $setup_margin} {
      set chosen $name
    }
  }
  if {$blocked} {
    incr passed
    continue
  }
  if {$chosen eq ""} {
    incr unplaced
    puts $legs [format "%7.2f no pin with setup room: %s" $slack [lindex $loads end]]
    continue
  }
  set need [expr {$fix_hold_margin - $slack}]
  set room [expr {[dict get $pin_setup $chosen] - $setup_margin}]
  set cell ""
  foreach entry $leg_cells {
    lassign $entry name slow fast
    if {$slow <= $room && ($cell eq "" || $fast >= $need)} {
      set cell $name
    }
  }
  set iterm [sta::sta_to_db_pin [sta::find_pin $chosen]]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  while {[$block findInst "hold_leg_fix_$index"] ne "NULL" || [$block findNet "hold_leg_fix_${index}_y"] ne "NULL"} {
    incr index
  }
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "hold_leg_fix_$index"]
  set pad_net [odb::dbNet_create $block "hold_leg_fix_${index}_y"]
  $iterm disconnect
  $iterm connect $pad_net
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  dict set touched_pins $chosen 1
  incr added
  puts $legs [format "%7.2f %s %s (setup room %.1f ps)" $slack $cell $chosen $room]
}
puts $legs "legs $added, paths with no pin to spare $unplaced, paths through a padded pin $passed"
close $legs
utl::info FLW 216 "Hold legs: $added cells, $unplaced paths with no pin to spare, $passed through a padded pin."
restore_clock_tree $tree_masters
puts "edits [expr {[clock seconds] - $start}] s"

# Legalization that moves only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]} {
    continue
  }
  lassign [dict get $before_cells $name] master location width
  if {[[$inst getMaster] getWidth] == $width && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
# Nets that the edits changed have no parasitics here (their old extraction
# names pins that they lost, and new nets have none), so this reads the edits
# short of their wires.
timing_summary $build/$::env(FIX_OUT).after.txt \
  "after the edits, extracted parasitics of the nets that they kept"

# Nets whose pins changed, or whose cells moved or changed size, lose their
# wires; so do the nets in the last detailed route's violations (FIX_DRC, the
# ECO's report), such as run 68's M6 short beside u_port1.
set touched {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    continue
  }
  lassign [dict get $before_cells $name] master location width
  set size_changed [expr {[[$inst getMaster] getWidth] != $width}]
  set place_changed [expr {[$inst getLocation] ne $location}]
  incr resized $size_changed
  incr moved $place_changed
  if {$size_changed || $place_changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
set drc_report $build/$::env(FIX_DRC)
if {![file exists $drc_report]} {
  utl::error FLW 217 "No report of the last detailed route ($drc_report)."
}
set channel [open $drc_report]
set marked 0
foreach name [regexp -all -inline {net:(\S+)} [read $channel]] {
  if {[string match net:* $name]} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 218 "The last detailed route's report names $name, which is no net."
  }
  lappend touched $name
  incr marked
}
close $channel
puts "nets in the last detailed route's violations: $marked"
set touched [lsort -unique $touched]
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    incr new_cells
  }
}
utl::info FLW 219 "Fix: $new_cells cells added, $resized resized, $moved moved, [llength $touched] nets changed;\
  wires taken off $destroyed nets."
global_route -end_incremental -allow_congestion -resistance_aware \
  -congestion_report_file $build/$::env(FIX_OUT).congestion.rpt
cell_summary $build/$::env(FIX_OUT).cells.txt
write_db $build/$::env(FIX_OUT).odb
