source $::env(FLOW_DIR)/common.tcl
read_db $::env(CHECK_DB)
read_liberties
set block [ord::get_db_block]
set failures {}
set report [open $::env(CHECK_REPORT) w]

proc note {line} {
  puts $::report $line
  puts $line
}

proc fail {check message} {
  lappend ::failures $check
  note "FAIL $check: $message"
}

# Design changes of a test case
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# Constraints that match nothing
# A get_* command that matches nothing only warns, and the command then acts on an empty list, so
# every warning that the timer gives while it reads the constraints fails the check.
utl::teeStringBegin
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log]
foreach warning $sdc_warnings {
  note "  $warning"
}
if {[llength $sdc_warnings] > 0} {
  fail constraints "[llength $sdc_warnings] warnings while reading $::env(CHECK_SDC)"
} else {
  note "pass constraints: $::env(CHECK_SDC) read without a warning"
}

# Unconstrained endpoints
# Every path that ends at a data pin or an output without a constraint fails. Paths that end on the
# clock network, at the gated flops' clock pins and at the link mux that the tree clock starts
# from, carry a clock and are left out.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# The endpoints are collected first, since a query of a pin's clocks frees the paths.
set endpoints {}
foreach path [find_timing_paths -unconstrained -path_group unconstrained -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend endpoints [get_property $path endpoint]
}
set unconstrained 0
foreach endpoint $endpoints {
  if {[get_property $endpoint is_port] || [llength [get_property $endpoint clocks]] == 0} {
    incr unconstrained
    if {$unconstrained <= 20} {
      note "  [get_full_name $endpoint] is unconstrained"
    }
  }
}
if {$unconstrained > 0} {
  fail timing "$unconstrained unconstrained endpoints"
}

# Clocks, loops and the other setup checks
utl::redirectStringBegin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::redirectStringEnd]]
if {$setup_log ne ""} {
  foreach line [lrange [split $setup_log \n] 0 19] {
    note "  $line"
  }
  fail timing "check_setup reports clock or loop problems"
}
if {"timing" ni $failures} {
  note "pass timing: every endpoint constrained, check_setup clean"
}

# Macros
# Every block instance must be fixed, whole inside the die, upright or mirrored, and on the row and
# site grid, and check_placement covers overlaps of every cell.
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set row_origin [$row getOrigin]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax]
      || [$box yMax] > [$die yMax]} {
    fail macros "$name reaches outside the die"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail macros "$name is turned [$inst getOrient]"
  }
  if {([$box xMin] - [lindex $row_origin 0]) % $site_width != 0
      || ([$box yMin] - [lindex $row_origin 1]) % $row_height != 0} {
    fail macros "$name at [microns [$box xMin]] [microns [$box yMin]] is off the site grid"
  }
}
if {[catch {check_placement -verbose} message]} {
  fail macros "check_placement: $message"
}
if {"macros" ni $failures} {
  note "pass macros: $macros block instances legal, check_placement clean"
}

# Supplies
# Every supply pin of every instance must be on a supply net, and each supply net's grid must
# reach every instance on it.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        note "  [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
      }
    }
  }
}
if {$open_pins > 0} {
  fail supplies "$open_pins supply pins are not connected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail supplies "check_power_grid -net [$net getName]: $message"
  }
}
if {"supplies" ni $failures} {
  note "pass supplies: every supply pin connected, check_power_grid clean on each supply net"
}

close $report
if {[llength $failures] > 0} {
  puts "placement checks failed: [join [lsort -unique $failures] {, }]"
  exit 1
}
