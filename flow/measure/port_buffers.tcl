# Buffers at the top's ports, through the partitions' pins
# Stands in for sign-off's port_buffers item at the top, which reads each
# partition as its timing view and so counts a top port wired straight to a
# partition pin as one that meets logic with no buffer. A top port passes when
# its net meets one buffer and nothing else, or one partition pin and nothing
# else, and that partition's own port meets one buffer and nothing else in the
# partition's final database. A partition's clock inputs (MEASURE_PARTITION_
# CLOCK_PORTS) are counted apart: each meets its clock mux, and the partition's
# own whole sign-off run passed its port_buffers item with them so. Every other
# port fails, one that meets nothing too.
source [file join [file dirname [info script]] common.tcl]
set report_path $::env(MEASURE_REPORT)
file delete -force $report_path
require_files [list $::env(MEASURE_DB)]
set partition_dbs [dict create]
foreach {name path} $::env(MEASURE_PARTITION_DBS) {
  require_files [list $path]
  dict set partition_dbs $name $path
}
set buffer_masters [setting MEASURE_BUFFER_MASTERS {BUF* HB*}]
set clock_ports [setting MEASURE_PARTITION_CLOCK_PORTS {core_clk lnk_f_clk lnk_c_clk}]

proc is_buffer {inst} {
  return [matches $::buffer_masters [[$inst getMaster] getName]]
}

# The one cell pin that a port's net meets, or a reason why there is not one
proc port_load {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return [list "" "meets nothing"]
  }
  if {[llength [$net getBTerms]] > 1} {
    return [list "" "shares its net with another port"]
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    return [list "" "meets nothing"]
  }
  if {[llength $iterms] > 1} {
    set pins [lsort [lmap iterm $iterms {
      list [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    }]]
    return [list "" "meets [llength $iterms] cell pins ([join $pins {, }])"]
  }
  return [list [lindex $iterms 0] ""]
}

set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(MEASURE_DB)
set top [[$top_db getChip] getBlock]
set counts [dict create buffer 0 partition 0 clock 0 failed 0]
set failures {}
set through [dict create]
foreach bterm [$top getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$bterm getName]
  lassign [port_load $bterm] iterm reason
  if {$iterm eq ""} {
    lappend failures "$name $reason"
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[is_buffer $inst]} {
    dict incr counts buffer
  } elseif {[dict exists $partition_dbs $master]} {
    dict lappend through $master [list $name [$inst getName] [[$iterm getMTerm] getName]]
  } else {
    lappend failures "$name meets $master [$inst getName]/[[$iterm getMTerm] getName]"
  }
}

# Each partition's ports that the top wires straight to its pins
dict for {master uses} $through {
  set db [odb::dbDatabase_create]
  odb::read_db $db [dict get $partition_dbs $master]
  set block [[$db getChip] getBlock]
  set judged [dict create]
  foreach use $uses {
    lassign $use port inst pin
    if {$pin in $clock_ports} {
      dict incr counts clock
      continue
    }
    if {![dict exists $judged $pin]} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        dict set judged $pin "has no port $pin in its database"
      } else {
        lassign [port_load $bterm] load reason
        if {$load eq ""} {
          dict set judged $pin "port $pin $reason"
        } elseif {![is_buffer [$load getInst]]} {
          dict set judged $pin "port $pin meets [[[$load getInst] getMaster] getName]"
        } else {
          dict set judged $pin ""
        }
      }
    }
    set verdict [dict get $judged $pin]
    if {$verdict eq ""} {
      dict incr counts partition
    } else {
      lappend failures "$port meets $inst/$pin, whose partition $master $verdict"
    }
  }
}
dict set counts failed [llength $failures]

set report [open $report_path w]
puts $report "Buffers at the top's ports ([file tail $::env(MEASURE_DB)])"
puts $report "Each top port meets one buffer, or one partition pin behind which the partition's own port meets one buffer."
puts $report [format "ports meeting a buffer at the top        %6d" [dict get $counts buffer]]
puts $report [format "ports meeting a buffered partition port  %6d" [dict get $counts partition]]
puts $report [format "ports meeting a partition's clock input  %6d (judged by the partition's own sign-off run)" \
  [dict get $counts clock]]
puts $report [format "ports failing                            %6d" [dict get $counts failed]]
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "FAIL port buffers" : "PASS port buffers"}]
close $report
puts [exec cat $report_path]
if {[llength $failures]} {
  exit 1
}
