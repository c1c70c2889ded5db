# A partition's mode constraints on its instances in a flat session of the top

namespace eval partition_constraints {
  variable recorded {}
  variable left_out {}

  proc record {command arguments} {
    variable recorded
    lappend recorded [list $command $arguments]
    return ""
  }

  proc objects {kind arguments} {
    foreach argument $arguments {
      if {[string match -* $argument]} {
        error "the partition constraints use $kind with $argument, which this reading does not follow"
      }
    }
    return [list @$kind [concat {*}$arguments]]
  }

  # The partition's file runs in a child interpreter that records each constraint with its objects, since its
  # pins become an instance's pins here and its clocks the top's.
  proc read {sdc} {
    variable recorded {}
    set reader [interp create]
    foreach {command kind} {get_ports ports get_pins pins get_cells cells get_nets nets get_clocks clocks} {
      interp alias $reader $command {} [namespace current]::objects $kind
    }
    interp alias $reader all_inputs {} [namespace current]::objects ports *
    interp alias $reader record {} [namespace current]::record
    $reader eval {
      rename source read_file
      # The sign-off command's SDC procedures serve only the port budgets, which are left out.
      proc source {path} {
        if {[file tail $path] eq "sdc.tcl" && [string match /opt/signoff/* $path]} {
          return
        }
        uplevel 1 [list read_file $path]
      }
      proc at_mean_arrival {clock} {
        return [list -clock $clock]
      }
      proc unknown {command args} {
        record $command $args
      }
    }
    $reader eval [list source $sdc]
    interp delete $reader
    return $recorded
  }

  # Cells inside an instance that one of its pins drives
  proc leaf_loads {instance pin_name} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $instance/$pin_name]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    if {[llength $loads] == 0} {
      error "$instance/$pin_name drives no cell"
    }
    return $loads
  }

  # The top's clock that reaches one of an instance's pins
  proc top_clock {instance pin_name} {
    set found {}
    foreach pin [leaf_loads $instance $pin_name] {
      foreach clock [get_property $pin clocks] {
        lappend found [get_name $clock]
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
      error "$instance/$pin_name is reached by [llength $found] clocks ($found), not by one"
    }
    return [lindex $found 0]
  }

  proc has_ports {arguments} {
    foreach argument $arguments {
      if {[lindex $argument 0] eq "@ports"} {
        return 1
      }
    }
    return 0
  }

  # One argument on an instance: objects become the instance's objects, clocks the top's
  proc translate {argument instance clocks} {
    switch -- [lindex $argument 0] {
      @pins - @cells - @nets {
        set getter [dict get {@pins get_pins @cells get_cells @nets get_nets} [lindex $argument 0]]
        set found {}
        foreach pattern [lindex $argument 1] {
          set matched [$getter -quiet $instance/$pattern]
          if {[llength $matched] == 0} {
            error "$instance/$pattern matches nothing in the flat netlist"
          }
          lappend found {*}$matched
        }
        return $found
      }
      @clocks {
        return [get_clocks [lmap name [lindex $argument 1] {dict get $clocks $name}]]
      }
      @ports {
        error "a port of the partition reached an applied constraint"
      }
    }
    return $argument
  }

  # Clocks that the partition creates on its pins are the top's clocks that reach those pins. Its port budgets,
  # drivers, loads and derates stand for what the flat top now holds itself, so they are left out, and every
  # other constraint is applied to each instance.
  proc apply {sdc instances} {
    variable left_out
    set commands [read $sdc]
    foreach instance $instances {
      set clocks {}
      set created {}
      foreach entry $commands {
        lassign $entry command arguments
        switch -- $command {
          create_clock {
            set name [lindex $arguments [expr {[lsearch -exact $arguments -name] + 1}]]
            set target [lindex $arguments end]
            if {[lindex $target 0] ne "@ports" || [llength [lindex $target 1]] != 1} {
              error "$sdc creates $name on [lindex $target 1], not on one pin"
            }
            set top [top_clock $instance [lindex $target 1 0]]
            set period [lindex $arguments [expr {[lsearch -exact $arguments -period] + 1}]]
            set top_period [get_property [get_clocks $top] period]
            if {abs($period - $top_period) > 0.05} {
              error "$instance's $name has a period of $period, but the top's $top has $top_period"
            }
            dict set clocks $name $top
          }
          create_generated_clock {
            set name_index [expr {[lsearch -exact $arguments -name] + 1}]
            set name [lindex $arguments $name_index]
            set top "${instance}_$name"
            dict set clocks $name $top
            lappend created $top
            set words {}
            for {set index 0} {$index < [llength $arguments]} {incr index} {
              set argument [lindex $arguments $index]
              if {$index == $name_index} {
                lappend words $top
              } elseif {$argument eq "-source"} {
                incr index
                set master [lindex $arguments [expr {[lsearch -exact $arguments -master_clock] + 1}]]
                lappend words -source [get_property [get_clocks [dict get $clocks $master]] sources]
              } elseif {$argument eq "-master_clock"} {
                incr index
                lappend words -master_clock [dict get $clocks [lindex $arguments $index]]
              } else {
                lappend words [translate $argument $instance $clocks]
              }
            }
            create_generated_clock {*}$words
          }
          set_clock_uncertainty {
            set target [lindex $arguments end]
            if {[lindex $target 0] eq "@clocks" && [dict get $clocks [lindex $target 1 0]] in $created} {
              set_clock_uncertainty {*}[lmap argument $arguments {translate $argument $instance $clocks}]
            } else {
              dict incr left_out "set_clock_uncertainty of the top's clocks"
            }
          }
          set_case_analysis {
            # The top must drive the same value onto a partition's pin.
            lassign $arguments value target
            if {[lindex $target 0] eq "@ports"} {
              foreach name [lindex $target 1] {
                check_value $instance $name $value
              }
            } else {
              set_case_analysis $value [translate $target $instance $clocks]
            }
          }
          set_input_delay - set_output_delay - set_driving_cell - set_load - set_timing_derate - set_max_fanout -
          set_max_transition - set_max_capacitance {
            dict incr left_out $command
          }
          set_max_delay - set_min_delay - set_false_path - set_multicycle_path - set_disable_timing -
          set_clock_groups {
            if {[has_ports $arguments]} {
              dict incr left_out "$command on the partition's pins"
              continue
            }
            $command {*}[lmap argument $arguments {translate $argument $instance $clocks}]
          }
          default {
            error "$sdc uses $command, which this reading does not follow"
          }
        }
      }
    }
    return $left_out
  }

  proc check_value {instance pin_name value} {
    set seen {}
    foreach pin [leaf_loads $instance $pin_name] {
      lappend seen [sta::pin_sim_logic_value $pin]
    }
    set seen [lsort -unique $seen]
    if {$seen ne [list $value]} {
      error "$instance/$pin_name holds {$seen} in the flat session, where the partition's constraints hold $value"
    }
  }
}
