source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
read_db $level_dir/2_floorplan.odb
read_liberties

# Constraints
if {[file exists $sdc_file]} {
  read_sdc $sdc_file

  # The shift enable stays free in the flow, so that its net is buffered and
  # the shift paths are timed and later repaired like any other. The modes
  # of sign-off hold it by case analysis.
  unset_case_analysis [get_ports scan_en]
} else {
  set sdc_file $level_dir/core_clk.sdc
  set sdc [open $sdc_file w]
  puts $sdc "create_clock -name core_clk -period $clock_period_ps \[get_ports core_clk\]"
  puts $sdc "set_clock_uncertainty -setup 30.0 \[get_clocks core_clk\]"
  puts $sdc "set_clock_uncertainty -hold 10.0 \[get_clocks core_clk\]"
  close $sdc
  read_sdc $sdc_file
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)

# Global placement
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
scan_stitch $scan_chains 5.4 10.0 $scan_main_root $level_dir/3_place.scan.txt
write_db $level_dir/3_place_global.odb

# Port buffers
buffer_ports

# buffer_ports leaves out inputs under case analysis. Those get a buffer here,
# so that every switching port has one.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[$net getSigType] ne "SIGNAL" || [string match *_clk [$bterm getName]] || [llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_buffer_${added}_net"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
utl::info FLW 120 "Buffered $added more ports."

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the cells added since the floorplan
global_connect

write_db $level_dir/3_place.odb
write_def $level_dir/3_place.def
source $::env(FLOW_DIR)/report_place.tcl
