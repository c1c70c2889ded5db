# Pin order along an edge. Bit i of every full-width bus sits at one place,
# so that each lane runs straight across the partition. Narrow buses and
# controls fill the middle of the edge, with the clocks at its centre.
proc edge_order {names} {
  set width [dict create]
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      dict incr width $base
    }
  }
  set full 0
  foreach base [dict keys $width] {
    set full [expr {max($full, [dict get $width $base])}]
  }
  set wide {}
  foreach base [lsort [dict keys $width]] {
    if {[dict get $width $base] == $full} {
      lappend wide $base
    }
  }
  set lanes {}
  for {set index 0} {$index < $full} {incr index} {
    foreach base $wide {
      lappend lanes "$base\[$index\]"
    }
  }
  set clocks {}
  set others {}
  foreach name [lsort -dictionary $names] {
    if {[lsearch -exact $lanes $name] >= 0} {
      continue
    }
    if {[string match *_clk $name]} {
      lappend clocks $name
    } else {
      lappend others $name
    }
  }
  set half [expr {[llength $others] / 2}]
  set middle [concat [lrange $others 0 [expr {$half - 1}]] $clocks [lrange $others $half end]]
  set split [expr {[llength $lanes] / 2}]
  return [concat [lrange $lanes 0 [expr {$split - 1}]] $middle [lrange $lanes $split end]]
}

# Even spread on the layer's tracks, clear of the corners
proc place_edge {edge names layer keepout} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set tracks [$grid getGridX]
    set low [$die xMin]
    set high [$die xMax]
  }
  set low [expr {$low + [dbu $keepout]}]
  set high [expr {$high - [dbu $keepout]}]
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  set count [llength $names]
  if {$count > [llength $usable]} {
    utl::error FLW 110 "$count pins do not fit on [llength $usable] $layer tracks of the $edge edge."
  }
  set width [microns [$tech_layer getWidth]]
  set length [expr {2 * [$tech_layer getArea] / $width}]
  set length [expr {max($length, 0.2)}]
  set index 0
  foreach name $names {
    set slot [expr {int(($index + 0.5) * [llength $usable] / $count)}]
    set position [microns [lindex $usable $slot]]
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list [microns [$die xMax]] $position]}
      south {set location [list $position 0]}
      north {set location [list $position [microns [$die yMax]]]}
    }
    if {$edge in {west east}} {
      set size [list $length $width]
    } else {
      set size [list $width $length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set link_pins {}
set core_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match lnk_* [$bterm getName]]} {
    lappend link_pins [$bterm getName]
  } else {
    lappend core_pins [$bterm getName]
  }
}
place_edge $link_edge [edge_order $link_pins] $pin_layer $pin_corner_keepout
place_edge $core_edge [edge_order $core_pins] $pin_layer $pin_corner_keepout
