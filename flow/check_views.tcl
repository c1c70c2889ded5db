set design $::env(DESIGN_NAME)
set clock_pins {lnk_f_clk lnk_c_clk core_clk}
set failed 0

# Arcs by clock pin and role
foreach view $::env(VIEW_FILES) {
  if {[catch {read_liberty $view} message]} {
    puts "FAIL $view does not read: $message"
    incr failed
    continue
  }
  set library [file rootname [file tail $view]]
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    puts "FAIL $view has no cell $design in library $library"
    incr failed
    continue
  }
  set arcs [dict create]
  foreach arc_set [concat {*}[get_timing_edges -of_objects $cell]] {
    set from [$arc_set from]
    if {$from ne "NULL"} {
      dict lappend arcs [get_name $from] [$arc_set role]
    }
  }
  foreach pin $clock_pins {
    set roles {}
    if {[dict exists $arcs $pin]} {
      set roles [dict get $arcs $pin]
    }
    puts [format "%-16s %-10s %6d arcs  %s" $library $pin [llength $roles] [lsort -unique $roles]]
    foreach role {setup hold {Reg Clk to Q}} {
      if {[lsearch -exact $roles $role] < 0} {
        puts "FAIL $library has no $role arc from $pin"
        incr failed
      }
    }
  }
}
if {$failed > 0} {
  puts "$failed view checks failed"
  exit 1
}
puts "every view reads and has arcs from [join $clock_pins {, }]"
