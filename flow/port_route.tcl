# Port partition settings from the clock tree on
source $::env(FLOW_DIR)/stages.tcl

# Clock tree and repair
set tree_root_buffer BUFx24_ASAP7_75t_R
set tree_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set tree_cluster_size 20
set tree_cluster_diameter 40
set tree_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
# The delay cells are free for hold repair only, where one replaces several
# buffers on each link input.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 10
set hold_margin 5
set input_pad_cell HB4xp67_ASAP7_75t_R
# Cells for the branches of short paths, largest first, with their delay at SS
# and at FF in ps, driving one gate input (are_port_s, second pass)
set leg_cells {
  {HB4xp67_ASAP7_75t_R 115 48}
  {HB3xp67_ASAP7_75t_R 95 39}
  {HB2xp67_ASAP7_75t_R 76 30}
  {HB1xp67_ASAP7_75t_R 60 23}
  {BUFx2_ASAP7_75t_R 37 15}
}
set leg_rounds 20
# Clock gate copies, each driving its group of flops with no buffer
set gate_max_flops 32
set gate_cell ICGx4_ASAP7_75t_R

# Routing
set route_adjustment 0.25
