# are_port_w alone as the view was written: clock-to-output of two sum outputs, early and late, by edge
set here /var/cache/piculet-are/scratch/flatgap
set corner $::env(GAP_CORNER)
foreach lib $::env(GAP_LIBS) { read_liberty $lib }
read_verilog /work/main/build/signoff/are_port_w/layout/final.v
link_design are_port_w
read_spef /work/main/build/signoff/are_port_w/parasitics/$corner.spef
read_sdc /work/main/constraints/are_port/timing_view.sdc
set_propagated_clock [all_clocks]
set channel [open $here/out/part_outputs.$corner.txt w]
foreach name {core_sum_data[4] core_sum_data[130]} {
  set port [get_ports $name]
  set_output_delay 0.0 -clock core_clk $port
  foreach load {1.44 2.88 5.76} {
    set_load $load $port
    foreach edge {rise fall} {
      foreach delay {min max} {
        set path [lindex [find_timing_paths -path_delay $delay -${edge}_to $port] 0]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts $channel [format "%-20s load %5.2f %-4s %-3s arrival %8.3f" $name $load $edge $delay $arrival]
      }
    }
  }
}
close $channel
