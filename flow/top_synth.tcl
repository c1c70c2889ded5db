yosys -import

set top $::env(TOP_DESIGN)
set out $::env(TOP_BUILD)
set period $::env(TOP_CLOCK_PERIOD_PS)

# Liberty views, the SRAMs as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(TOP_SRAM_LIBS)] {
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

# RTL, with the clock wrappers replaced by kit cells and the partitions left out
set rtl {}
foreach file $::env(TOP_RTL) {
  if {[lsearch -exact $::env(CLOCK_WRAPPERS) [file rootname [file tail $file]]] < 0} {
    lappend rtl $file
  }
}
set black_boxes {}
foreach partition $::env(TOP_PARTITIONS) {
  lappend black_boxes --blackboxed-module $partition
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$black_boxes \
  {*}$rtl flow/clock_cells.v
setattr -unset init
hierarchy -check -top $top

# Synchronizer flops stay whole and keep their names, as in the partitions.
simplemap {are_sync*/t:$dff}
yosys rename -wire -suffix _reg {are_sync*/t:$_DFF_P_}
setattr -set keep 1 {are_sync*/t:$_DFF_P_}

synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# The top's clock gates drive a few registers each, so the smallest ICG serves.
chtype -map ICGx2_ASAP7_75t_R $::env(TOP_CLOCK_GATE_CELL)

# Flops, then logic for the slow corner
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use_args
opt
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $period
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# The partitions' abstracts are built at their own DEPTH, and the netlist reader takes no
# parameters on a black box.
foreach partition $::env(TOP_PARTITIONS) {
  setparam -unset DEPTH t:$partition
}

# Reports
tee -o $out/1_synth.check.txt check -mapped -assert
tee -o $out/1_synth.stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
