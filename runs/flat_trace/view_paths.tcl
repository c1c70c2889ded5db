# Top with the partitions' timing views, as sign-off's timing session loads it, then targeted path reports
# Environment: GAP_CORNER, GAP_MODE, GAP_OUT, GAP_PATHS_FILE
set here /var/cache/piculet-are/scratch/flatgap
set corner $::env(GAP_CORNER)
set mode $::env(GAP_MODE)
set spef /work/main/build/signoff/are_top.r70t/parasitics/$corner.spef
set start [clock seconds]
proc progress {step} { puts "gap: $step at [expr {[clock seconds] - $::start}] s" }

suppress_message STA 1212
set channel [open $here/view_libs_$corner.txt]
foreach lib [split [string trim [read $channel]] \n] { read_liberty $lib }
close $channel
read_db /work/main/build/signoff/are_top.r70t/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
progress "loaded"

set ::clock_tree_built 1
set SIGNOFF_CORNER $corner
set SIGNOFF_MODE $mode
cd /work/main
source constraints/are_top/$mode.sdc
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
progress "constraints"

source $here/reports.tcl
source $::env(GAP_PATHS_FILE)
report_all_paths $::env(GAP_OUT).derated
progress "derated reports"

set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
report_all_paths $::env(GAP_OUT).underated
progress "underated reports"
