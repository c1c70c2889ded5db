# Flat timing of the top with its partitions as netlists, one mode at one corner
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] partition_constraints.tcl]
set report_path $::env(MEASURE_REPORT)
file delete -force $report_path
set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set top $::env(MEASURE_TOP)
set path_count [setting MEASURE_PATHS 10]
require_files [concat $::env(MEASURE_NETLISTS) [list $::env(MEASURE_TOP_SDC) $::env(MEASURE_PARTITION_SDC)]]
set start [clock seconds]

proc progress {step} {
  puts "flat: $step at [expr {[clock seconds] - $::start}] s"
}

# What a command prints, and its error passed on
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$code} {
    puts $text
    return -options $options $result
  }
  return $text
}

# Netlists
read_libraries
foreach netlist $::env(MEASURE_NETLISTS) {
  read_verilog $netlist
}
link_design $top
progress "netlists linked"

# Parasitics, the top's own and each partition's on every instance of it
set origins [list "$top: [read_parasitics $::env(MEASURE_TOP_SPEF)]"]
set instances {}
foreach {master spef} $::env(MEASURE_BLOCK_SPEFS) {
  require_files [list $spef]
  set found [get_cells -quiet -filter "ref_name == $master" *]
  if {[llength $found] == 0} {
    error "$top has no instance of $master"
  }
  foreach instance $found {
    set name [get_full_name $instance]
    lappend instances $name
    read_spef -path $name $spef
  }
  lappend origins "$master ([llength $found] instances): [parasitics_origin $spef]"
}
progress "parasitics read"

# Every net with a load must be annotated. Drivers whose net has no load (a dummy clock load, an unused SRAM
# output) may stay without parasitics.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set unannotated 0
set unloaded 0
set unannotated_names {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "the parasitic annotation names $name, which is no pin of the netlist"
  }
  set net [$pin net]
  set loads 0
  if {$net ne "NULL"} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net]]
  }
  if {$loads > 0} {
    incr unannotated
    lappend unannotated_names $name
  } else {
    incr unloaded
  }
}
if {$unannotated > 0} {
  error "$unannotated loaded nets have no parasitics, [lrange $unannotated_names 0 4] among them"
}
progress "annotation checked"

# Constraints
# The top's view of a partition disables the arcs of the unused raw link clock on the partition's cell. The flat
# partition has no such cell, and its own constraints take that part, so the line is left out here.
rename set_disable_timing set_disable_timing_on_all
proc set_disable_timing {args} {
  set objects [lindex $args end]
  set leaves {}
  foreach object $objects {
    if {[catch {get_property $object is_hierarchical} hierarchical] || !$hierarchical} {
      lappend leaves $object
    } else {
      incr ::skipped_disables
    }
  }
  if {[llength $leaves] > 0} {
    set_disable_timing_on_all {*}[lrange $args 0 end-1] $leaves
  }
}
set ::skipped_disables 0
set ::clock_tree_built 1
set sdc_messages [captured {read_sdc $::env(MEASURE_TOP_SDC)}]
puts $sdc_messages
set invalid_endpoints [regexp -all -line {^Warning 1551:} $sdc_messages]
set left_out [partition_constraints::apply $::env(MEASURE_PARTITION_SDC) $instances]
set_propagated_clock [all_clocks]
progress "constraints read"

# Slack by path group
# The groups are those that OpenSTA forms by default, one for each capturing clock and one each for path delays,
# gated clocks and recovery or removal checks. Paths from or to a pin of the top are listed apart and not judged:
# each level's sign-off judges them against its budgets, and flat, the budgets that count from a mean clock
# arrival take their reference over the whole design, while in scan shift the link pins' budgets, written for the
# partitions' views, meet link registers that run on scan_clk.
proc path_group {path} {
  if {[$path is_path_delay]} {
    return "path delay"
  }
  if {[$path is_gated_clock]} {
    return "gated clock"
  }
  if {[$path check_role] in {recovery removal}} {
    return asynchronous
  }
  set clock [$path target_clk]
  if {$clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

proc path_kind {path} {
  if {[[get_property $path startpoint] is_top_level_port] || [[get_property $path endpoint] is_top_level_port]} {
    return ports
  }
  return registers
}

# A search frees the paths of the one before, so each result is read before the next search.
set failed 0
set groups {}
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set key [list [path_group $path] [path_kind $path] $check]
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $slack 0.0 0 [get_full_name [get_property $path endpoint]]]
    }
    lassign [dict get $groups $key] worst total count endpoint
    if {$slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
      if {[lindex $key 1] eq "registers"} {
        set failed 1
      }
    }
    dict set groups $key [list $worst $total $count $endpoint]
  }
  progress "slack by group, $check"
}

# Worst paths across a partition's edge
set edge_pins {}
foreach instance $instances {
  lappend edge_pins {*}[get_pins $instance/*]
}
proc level_of {name instances} {
  foreach instance $instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}
set crossing_rows {}
foreach {check delay} {setup max hold min} {
  set rows {}
  foreach path [find_timing_paths -through $edge_pins -path_delay $delay -group_path_count 10000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set launch [get_property $path startpoint_clock]
    set capture [$path target_clk]
    set launch [expr {$launch eq "NULL" ? "-" : [get_name $launch]}]
    set capture [expr {$capture eq "NULL" ? "-" : [get_name $capture]}]
    lappend rows [list $check [get_property $path slack] $launch $capture \
      "[level_of $from $instances] -> [level_of $to $instances]" $from $to]
  }

  # The worst paths, then the worst of each pair of levels that they leave out
  set rows [lsort -real -index 1 $rows]
  set shown [lrange $rows 0 [expr {$path_count - 1}]]
  set pairs [lsort -unique [lmap row $shown {lindex $row 4}]]
  foreach row [lrange $rows $path_count end] {
    if {[lindex $row 4] ni $pairs} {
      lappend shown $row
      lappend pairs [lindex $row 4]
    }
  }
  lappend crossing_rows {*}$shown
  progress "paths across the edges, $check"
}

# Report
set channel [open $report_path w]
report_line $channel "Flat timing of $top in $mode at $corner"
report_line $channel "netlists $::env(MEASURE_NETLISTS)"
report_line $channel "libraries $::env(MEASURE_LIBS)"
foreach origin $origins {
  report_line $channel "parasitics $origin"
}
report_line $channel "constraints $::env(MEASURE_TOP_SDC), and $::env(MEASURE_PARTITION_SDC) on each partition instance"
report_line $channel ""
report_line $channel "The partitions' own clocks and exceptions are applied to each instance with the top's clock names."
report_line $channel "Left out of the partitions' constraints, since the flat top holds these itself:"
dict for {command count} $left_out {
  report_line $channel [format "  %-40s %6d" $command $count]
}
report_line $channel "Left out of the top's constraints: set_disable_timing on $::skipped_disables partition instances,"
report_line $channel "which a flat partition does not have as a cell. $invalid_endpoints exception ends name a partition's pin,"
report_line $channel "which is no endpoint in the flat netlist, so the partitions' own bounds take those paths."
report_line $channel "Every loaded net is annotated. $unloaded drivers without a load have no parasitics."
report_line $channel ""
report_line $channel "Slack by path group (ps). Register paths are judged, and paths from or to the top's pins are listed."
set format "%-20s %-10s %-6s %10s %12s %8s  %s"
report_line $channel [format $format group paths check wns tns failing worst_endpoint]
foreach key [lsort -index 0 [lsort -index 1 -decreasing [lsort -index 2 -decreasing [dict keys $groups]]]] {
  lassign [dict get $groups $key] wns tns count endpoint
  report_line $channel [format $format {*}$key [format %.1f $wns] [format %.1f $tns] $count $endpoint]
}
report_line $channel ""
report_line $channel "Worst paths across a partition's edge, then the worst of each other pair of levels (ps)"
set format "%-6s %9s %-17s %-17s %-20s %s -> %s"
report_line $channel [format $format check slack launch capture levels startpoint endpoint]
foreach row $crossing_rows {
  lassign $row check slack launch capture levels from to
  report_line $channel [format $format $check [format %.1f $slack] $launch $capture $levels $from $to]
}
report_line $channel ""
report_line $channel "session [expr {[clock seconds] - $start}] s"
if {$failed} {
  report_line $channel "RESULT FAIL: negative slack on a register path in $mode at $corner"
} else {
  report_line $channel "RESULT PASS"
}
close $channel
exit $failed
