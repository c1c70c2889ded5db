# Shared set-up of the top's stages from the clock tree on
source $::env(FLOW_DIR)/stages.tcl

proc microns {dbu} {
  return [um $dbu]
}

# Slow and fast corners, each with its own partition views. The SRAMs have a
# typical view only, read into both.
proc read_top_corners {} {
  define_corners {*}$::corner_names
  foreach {corner libs} [list SS $::env(SLOW_LIBS) FF $::env(FAST_LIBS)] {
    foreach lib [concat $libs $::env(TOP_SRAM_LIBS)] {
      read_liberty -corner $corner $lib
    }
    foreach partition $::env(TOP_PARTITIONS) {
      read_liberty -corner $corner build/$partition/${partition}_$corner.lib
    }
  }
}

proc read_top_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  unset_case_analysis [get_ports scan_en]
  set_top_parasitics
  set_wire_rc -clock -layer M5
}

# The cells that may pad hold, and the repair's other cells
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set tree_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set setup_margin 10
# Electrical repair after placement aims this many percent under each slew
# limit. On run 47 the clock gate copies' scan enables, routed on M2 to M4
# through the bus band under the banks (190 um of wire over a span of about
# 130 um), reached 434 ps against the limit of 320 once extracted, where each
# repair's own estimate had found them within it.
set slew_margin 40
set hold_margin 15
set top_root_buffer $::env(TOP_ROOT_BUFFER)
set top_tree_buffers {BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
# Designed tree: clock gate copies of at most 16 flops within 30 um, leaves of
# 16 sinks within 40 um, upper levels of 8 (the first within 150 um), BUFx24
# branches to the partitions repeated every 100 um, and BUFx4 pads of about
# 30 ps each. Copies of 32 flops, as in the partitions, left 2,940 of the top's
# 8,194 register clock pins over sign-off's 60 ps slew at TT (84.9 ps, run 47):
# 32 clock pins of about 0.5 fF and their wire come to about 30 fF, and the
# ICGx4's own table reads 55 ps at TT into 23 fF before the wire's share.
set top_gate_max_flops 16
set top_gate_cell ICGx4_ASAP7_75t_R
set top_tree_sizes {16 8}
# half-perimeter spans of a leaf's sinks and of each upper level's group, um
set top_tree_spans {40 150 100000}
set top_branch_buffer BUFx24_ASAP7_75t_R
set top_branch_step 100
set top_pad_buffer BUFx4_ASAP7_75t_R
set top_pad_step 30
set top_leaf_tolerance 15

# The clock tree's own cells: every buffer, inverter, test mux copy and clock
# gate from the core_clk and scan_clk pins to the registers', SRAMs' and
# partitions' clock pins. Timing repair must leave them as the tree stage
# balanced them: once the clock pins had port buffers, the repair after the
# tree swapped the pads and trunks on the register side's launch paths to
# SLVT, which moved the gate copies' clocks about 70 ps early and took setup
# from the partitions' outputs to -227.6 ps (run 45). Held as dont-touch
# instead, the tree's gates and test mux copies stopped electrical repair
# (RSZ-3006) on the data nets that they load. So the buffers and inverters,
# which load only clock nets, are held as dont-touch through each repair, and
# after it every tree cell gets back the cell that the tree stage chose.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets {}
  foreach port {core_clk scan_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $found [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {![regexp {^(BUF|INV|AO22|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set found [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

proc clock_tree_masters {} {
  set masters [dict create]
  set held 0
  foreach inst [clock_tree_cells] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  utl::info FLW 192 "Clock tree: [dict size $masters] cells, $held buffers and inverters held."
  return $masters
}

proc restore_clock_tree {masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set restored 0
  set missing 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr missing
    } else {
      $inst setDoNotTouch 0
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
        incr restored
      }
    }
  }
  utl::info FLW 190 "Clock tree: [dict size $masters] cells, $restored put back to the tree stage's cell, $missing missing."
  if {$missing} {
    utl::error FLW 191 "The repair removed $missing clock tree cells."
  }
}
