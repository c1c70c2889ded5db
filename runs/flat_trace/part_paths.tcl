# are_port_w alone, as flow/views.tcl times it for write_timing_model (timing view SDC, no derates),
# then the same paths with the slews that the flat session sees at the first cells behind the pins
set here /var/cache/piculet-are/scratch/flatgap
set corner $::env(GAP_CORNER)
foreach lib $::env(GAP_LIBS) { read_liberty $lib }
read_verilog /work/main/build/signoff/are_port_w/layout/final.v
link_design are_port_w
read_spef /work/main/build/signoff/are_port_w/parasitics/$corner.spef
read_sdc /work/main/constraints/are_port/timing_view.sdc
set_propagated_clock [all_clocks]
source $here/reports.tcl
proc port {name} { get_ports $name }

# as the view was written: ideal slews at every input, no load on the outputs beyond the table's index
set_input_delay 0.0 -clock core_clk [port core_ctl_chunk\[2\]]
set_output_delay 0.0 -clock core_clk [port core_sum_data\[4\]]
set_output_delay 0.0 -clock core_clk [port core_sum_data\[130\]]
set_load 3.083 [port core_sum_data\[4\]]
set out $here/out/part.$corner
report_checks -path_delay max -from [port core_ctl_chunk\[2\]] -to [gap_pins port.ctl_slice.out_data\[12\]_reg/D] \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $out.ideal.setup_ctl.rpt
report_checks -path_delay max -from [port core_ctl_chunk\[2\]] -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $out.ideal.setup_ctl_worst.rpt
foreach delay {min max} {
  report_checks -path_delay $delay -to [port core_sum_data\[4\]] -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $out.ideal.out4_$delay.rpt
}

# the flat session's slews at the first cells behind the pins
set_input_transition $::env(GAP_CLOCK_SLEW) [port core_clk]
set_input_transition $::env(GAP_DATA_SLEW) [port core_ctl_chunk\[2\]]
report_checks -path_delay max -from [port core_ctl_chunk\[2\]] -to [gap_pins port.ctl_slice.out_data\[12\]_reg/D] \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $out.slewed.setup_ctl.rpt
foreach delay {min max} {
  report_checks -path_delay $delay -to [port core_sum_data\[4\]] -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $out.slewed.out4_$delay.rpt
}
