source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/port_route.tcl
read_db $level_dir/5_eco.odb
read_corners
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Filler, supplies
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Instance names with brackets, such as the scan output buffers', would be read
# as bus bits from the netlist and the parasitics, so they are renamed.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {[][]} $name] && ![regexp {\\[][]} $name]} {
    $inst rename [string map {[ _ ] ""} $name]
  }
}
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $level_dir/6_final.v

# Final timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/6_final.spef
# One read a corner, or the fast corner's hold is left off sign-off's
read_spef -corner SS $level_dir/6_final.spef
read_spef -corner FF $level_dir/6_final.spef
timing_summary $level_dir/6_final.summary.txt "final, extracted parasitics"
cell_summary $level_dir/6_final.cells.txt
report_clock_skew -setup -digits 1 > $level_dir/6_final.skew.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 -corner SS \
  > $level_dir/6_final.timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 -corner FF \
  >> $level_dir/6_final.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $level_dir/6_final.timing.rpt

# Mean core_clk insertion to the registers, by corner, which the top's trunk
# balances against
set insertion [open $level_dir/6_final.insertion.txt w]
foreach corner $::corner_names {
  puts $insertion [format "core_clk %s %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
close $insertion
