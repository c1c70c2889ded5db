# Slack by clock at the slow corner with ideal clocks
set summary [open $level_dir/3_place.summary.txt w]
puts $summary "constraints $sdc_file"
puts $summary [format "%-10s %5s %10s %10s %10s %10s" clock check wns_ps tns_ps failing endpoints]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq ""} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      set worst nan
    } else {
      set worst [format %.1f $worst]
    }
    puts $summary [format "%-10s %5s %10s %10.1f %10d %10d" $clock $check $worst $total $failing [llength $paths]]
  }
}
unset paths

# Size
set block [ord::get_db_block]
set cells 0
set area 0.0
set taps 0
set slvt 0
set flops 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match SDF* $name]} {
    incr scan
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]
puts $summary [format "cells %d" $cells]
puts $summary [format "taps %d" $taps]
puts $summary [format "flops %d" $flops]
puts $summary [format "scan_flops %d" $scan]
puts $summary [format "slvt_cells %d" $slvt]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "die_um %.3f %.3f" [microns [$die dx]] [microns [$die dy]]]
puts $summary [format "core_um %.3f %.3f" [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
close $summary

# Paths under 50 ps of slack by family, bit indices folded, so that the RTL's
# critical registers show at a glance
set families [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 50 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  regsub -all {\\?\[[0-9]+\\?\]} $start {[*]} start
  regsub -all {\\?\[[0-9]+\\?\]} $end {[*]} end
  set key "$start -> $end"
  if {![dict exists $families $key]} {
    dict set families $key [list [get_property $path slack] 0 [expr {[llength [get_property $path points]] / 2}]]
  }
  dict set families $key [lreplace [dict get $families $key] 1 1 [expr {[lindex [dict get $families $key] 1] + 1}]]
}
set out [open $level_dir/3_place.families.txt w]
puts $out [format "%8s %9s %6s  %s" slack_ps endpoints cells family]
dict for {key value} $families {
  puts $out [format "%8.1f %9d %6d  %s" {*}$value $key]
}
close $out

# Worst paths with their cells
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {input_pins fanout cap slew} -digits 1 > $level_dir/3_place.setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {input_pins fanout} -digits 1 > $level_dir/3_place.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/3_place.electrical.txt

# Congestion estimate by a global route that is not kept
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $level_dir/3_place.congestion.rpt
