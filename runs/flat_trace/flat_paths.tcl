# Flat session as flow/measure/flat_timing.tcl builds it, then targeted path reports
# Run from /work/main with the same environment as make measure-flat, plus GAP_OUT (output prefix)
# and GAP_PATHS (list of {name delay from through to}).
set project_measure /work/main/flow/measure
source $project_measure/common.tcl
source $project_measure/partition_constraints.tcl
set start [clock seconds]
proc progress {step} { puts "gap: $step at [expr {[clock seconds] - $::start}] s" }

read_libraries
foreach netlist $::env(MEASURE_NETLISTS) { read_verilog $netlist }
link_design $::env(MEASURE_TOP)
progress "linked"

read_parasitics $::env(MEASURE_TOP_SPEF)
set instances {}
foreach {master spef} $::env(MEASURE_BLOCK_SPEFS) {
  foreach instance [get_cells -quiet -filter "ref_name == $master" *] {
    set name [get_full_name $instance]
    lappend instances $name
    read_spef -path $name $spef
  }
}
progress "parasitics"

# same handling of the top's set_disable_timing on partition cells as the project's script
rename set_disable_timing set_disable_timing_on_all
proc set_disable_timing {args} {
  set leaves {}
  foreach object [lindex $args end] {
    if {[catch {get_property $object is_hierarchical} hierarchical] || !$hierarchical} { lappend leaves $object }
  }
  if {[llength $leaves] > 0} { set_disable_timing_on_all {*}[lrange $args 0 end-1] $leaves }
}
set ::clock_tree_built 1
read_sdc $::env(MEASURE_TOP_SDC)
set left_out [partition_constraints::apply $::env(MEASURE_PARTITION_SDC) $instances]
set_propagated_clock [all_clocks]
progress "constraints"

source /var/cache/piculet-are/scratch/flatgap/reports.tcl
source $::env(GAP_PATHS_FILE)
set out $::env(GAP_OUT)
report_all_paths $out.derated
progress "derated reports"

# OCV derates off, everything else unchanged
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
report_all_paths $out.underated
progress "underated reports"
