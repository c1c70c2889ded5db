# Procedures common to the measurement scripts

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc require_files {paths} {
  foreach path $paths {
    if {![file isfile $path]} {
      error "missing input $path"
    }
  }
}

proc read_libraries {} {
  if {[info commands suppress_message] ne ""} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  }
  require_files $::env(MEASURE_LIBS)
  foreach library $::env(MEASURE_LIBS) {
    read_liberty $library
  }
}

# A SPEF that this flow writes carries a note of its origin beside it, so that every report says whether its
# parasitics were extracted.
proc read_parasitics {spef} {
  require_files [list $spef]
  set origin [parasitics_origin $spef]
  read_spef $spef
  return $origin
}

proc parasitics_origin {spef} {
  if {![file exists $spef.origin]} {
    return "read from $spef"
  }
  set channel [open $spef.origin]
  set origin [string trim [read $channel]]
  close $channel
  return $origin
}

proc report_line {channel text} {
  puts $channel $text
  puts $text
}

# A paragraph in lines of at most 110 characters
proc report_paragraph {channel text} {
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 110} {
      report_line $channel $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " " $word
    }
  }
  if {$line ne ""} {
    report_line $channel $line
  }
}

# Cells that fill space, and cells that hold no logic
proc filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
    || [string match DECAP* [$master getName]]}]
}

proc physical_only {master} {
  return [expr {[filler $master] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}
    || [string match TAPCELL* [$master getName]]}]
}

# Area of an odb polygon in um2
proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set count [$points size]
  set twice 0.0
  for {set index 0} {$index < $count} {incr index} {
    set here [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set twice [expr {$twice + double([$here x]) * [$next y] - double([$next x]) * [$here y]}]
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {abs($twice) / 2.0 / $unit / $unit}]
}
