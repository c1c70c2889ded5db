# Targeted reports for the flat and view sessions
# ::gap_paths: list of {name delay from through to}, "-" for an unused field

proc gap_pins {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} { return $pin }
  set found [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $found] != 1} { error "$name matches [llength $found] pins" }
  return $found
}

proc gap_args {from through to} {
  set args {}
  if {$from ne "-"} { lappend args -from [gap_pins $from] }
  foreach pin $through { if {$pin ne "-"} { lappend args -through [gap_pins $pin] } }
  if {$to ne "-"} { lappend args -to [gap_pins $to] }
  return $args
}

proc gap_level {name} {
  if {[regexp {^(u_port\d)/} $name -> instance]} { return $instance }
  return top
}

proc report_all_paths {prefix} {
  foreach spec $::gap_paths {
    lassign $spec name delay from through to
    set args [gap_args $from $through $to]
    set file $prefix.$name.rpt
    report_checks -path_delay $delay {*}$args -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3 > $file
    # per-arc delay calculation along the data path, and the nets that cross a level
    set channel [open $prefix.$name.dcalc w]
    set ends [find_timing_paths -path_delay $delay {*}$args]
    if {[llength $ends] == 0} { puts $channel "no path"; close $channel; continue }
    set end [lindex $ends 0]
    puts $channel "slack [get_property $end slack]"
    set pins {}
    if {[catch {get_property $end points} points]} {
      puts $channel "points unavailable: $points"
    } else {
      foreach point $points {
        set pin [get_property $point pin]
        lappend pins $pin
        puts $channel [format "point %-70s arrival %s" [get_full_name $pin] [get_property $point arrival]]
      }
    }
    close $channel
    set minmax [expr {$delay eq "max" ? "-max" : "-min"}]
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set from_pin [lindex $pins [expr {$index - 1}]]
      set to_pin [lindex $pins $index]
      set from_name [get_full_name $from_pin]
      set to_name [get_full_name $to_pin]
      if {[gap_level $from_name] ne [gap_level $to_name]} {
        set channel [open $prefix.$name.dcalc a]
        puts $channel "=== crossing $from_name -> $to_name"
        close $channel
        catch {report_dcalc -from $from_pin -to $to_pin $minmax -digits 4 >> $prefix.$name.dcalc} message
        catch {report_net -digits 4 [get_nets -of_objects $from_pin] >> $prefix.$name.dcalc}
        catch {report_net -digits 4 [get_nets -of_objects $to_pin] >> $prefix.$name.dcalc}
      }
    }
  }
}
