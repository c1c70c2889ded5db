# Scan at the top, with the partitions' procedures of flow/scan.tcl

# The top's flops become scan flops, all but the synchronizers' first stages.
proc top_scan_swap {report} {
  set block [ord::get_db_block]
  set sync_list $::build/1_synth.sync.txt
  set out [open $sync_list w]
  foreach inst [$block getInsts] {
    if {[string match *_sync.stage1*_reg [$inst getName]]} {
      puts $out [$inst getName]
    }
  }
  close $out
  scan_swap $sync_list {} $report
}

# The partitions' chains run from scan_in through P0 to P7 in the RTL. Each
# top segment takes P7's scan output through a lockup latch on P7's clock
# pin, runs through an equal share of the top's flops walked in bands by
# location, and ends on the top's scan_out, which the RTL ties low.
proc top_scan_stitch {chains band hop_limit last_partition report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set band [dbu $band]
  set hop_limit [dbu $hop_limit]

  set flops {}
  set roots {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {[lsearch -exact $roots $root] < 0} {
      lappend roots $root
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $root]
  }
  if {[llength $roots] != 1} {
    utl::error FLW 110 "Top scan flops have [llength $roots] clock roots ($roots), where one is expected."
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

  set partition [$block findInst $last_partition]
  set partition_clock [[$partition findITerm core_clk] getNet]
  lassign [$partition getLocation] px py
  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
  set out [open $report w]
  puts $out "chain  flops  lockups  buffers  roots"
  set total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set share [share $flops $chain $chains]
    # The segment starts at its end nearer the partition.
    lassign [[$block findInst [lindex $share 0 2]] getLocation] x0 y0
    lassign [[$block findInst [lindex $share end 2]] getLocation] x1 y1
    if {abs($x1 - $px) + abs($y1 - $py) < abs($x0 - $px) + abs($y0 - $py)} {
      set share [lreverse $share]
    }
    set start [$partition findITerm "scan_out\[$chain\]"]
    set previous_net [$start getNet]
    if {$previous_net eq "NULL"} {
      utl::error FLW 111 "$last_partition scan_out\[$chain\] is unconnected."
    }
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_top_$chain"]
    set latch_net [odb::dbNet_create $block "scan_lockup_top_${chain}_q"]
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect $partition_clock
    [$latch findITerm Q] connect $latch_net
    $latch setLocation {*}[[$block findInst [lindex $share 0 2]] getLocation]
    $latch setPlacementStatus PLACED
    set previous_net $latch_net
    set previous_inst $latch
    set hops 0
    foreach entry $share {
      set inst [$block findInst [lindex $entry 2]]
      if {[hop_length $previous_inst $inst] > $hop_limit} {
        set hop [odb::dbInst_create $block $buffer_master "scan_hop_buffer_top_${chain}_$hops"]
        set hop_net [odb::dbNet_create $block "scan_hop_buffer_top_${chain}_${hops}_y"]
        [$hop findITerm A] connect $previous_net
        [$hop findITerm Y] connect $hop_net
        $hop setLocation {*}[$previous_inst getLocation]
        $hop setPlacementStatus PLACED
        set previous_net $hop_net
        incr hops
      }
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      }
      set previous_net [$output getNet]
      set previous_inst $inst
    }
    scan_drive_output [$block findBTerm "scan_out\[$chain\]"] $previous_net $previous_inst $buffer_master
    puts $out [format "%5d  %5d  %7d  %7d  %s" $chain [llength $share] 1 $hops "$last_partition [lindex $roots 0]"]
    incr total [llength $share]
  }
  close $out
  utl::info FLW 112 "Top scan stitch: $total flops in $chains chains after $last_partition."
}
