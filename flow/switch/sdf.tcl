# SDF of one corner for the switch test
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_db $::env(SWITCH_ODB)
foreach lib $::env(SWITCH_LIBS) {
  read_liberty $lib
}

# Parasitics
# A routed database is extracted. A placed one has no wires yet, so its nets are estimated from placement,
# which the result line says.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SWITCH_SPEF)
  read_spef $::env(SWITCH_SPEF)
  set parasitics extracted
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Drivers and loads of the partition's constraints
# No clock is defined, so no net is ideal and every clock pin gets its real slew. The mode constraints are left
# out, so that no case analysis or derate changes the delays that are written.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {lnk_rx_credit lnk_tx_valid lnk_tx_data* lnk_clk_ready}]

write_sdf -no_timestamp -no_version $::env(SWITCH_SDF)
set report [open $::env(SWITCH_SDF).parasitics w]
puts $report $parasitics
close $report
