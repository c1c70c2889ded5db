yosys -import

source $::env(LEVEL_TCL)
set top $::env(DESIGN_NAME)
set out $::env(LEVEL_DIR)

# Liberty views
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set lib_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# RTL, with the clock wrappers replaced by kit cells
set rtl {}
foreach file $::env(RTL_FILES) {
  if {[lsearch -exact $::env(CLOCK_WRAPPERS) [file rootname [file tail $file]]] < 0} {
    lappend rtl $file
  }
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top \
  {*}$rtl $::env(FLOW_DIR)/clock_cells.v
setattr -unset init
hierarchy -check -top $top

# Synchronizer flops stay whole and keep their names, because the crossings
# and the scan script find them by name after synthesis.
simplemap {are_sync*/t:$dff}
yosys rename -wire -suffix _reg {are_sync*/t:$_DFF_P_}
setattr -set keep 1 {are_sync*/t:$_DFF_P_}
setattr -set sync_first_stage 1 {are_sync*/t:$_DFF_P_} {are_sync*/stage1*} %i

synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}
set sync_list [open $out/1_synth.sync.txt w]
foreach name [lsort [tee -q -s result.string select -list a:sync_first_stage]] {
  puts $sync_list [string range $name [string length $top/] end]
}
close $sync_list

# Flops, then logic for the slow corner
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use_args
opt
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $out/1_synth.check.txt check -mapped -assert
tee -o $out/1_synth.stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
