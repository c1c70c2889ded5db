source flow/top_setup.tcl
source flow/top_stages.tcl
read_db $build/5_mend.odb
read_top_corners
read_top_constraints

# No routing obstruction besides the notch's may reach the layout: the ECO's
# routes take out any keep-out strips that a route stage of commit 4066b06 left.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {![$obstruction isSystemReserved]} {
    utl::error FLW 200 "A routing obstruction besides the notch's is left in the routed top."
  }
}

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
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner SS $build/6_final.spef
read_spef -corner FF $build/6_final.spef
timing_summary $build/6_final.summary.txt "final, extracted parasitics"
cell_summary $build/6_final.cells.txt
report_clock_latency -include_internal_latency -digits 1 > $build/6_final.latency.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 -corner SS \
  > $build/6_final.timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 -corner FF \
  >> $build/6_final.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/6_final.timing.rpt
