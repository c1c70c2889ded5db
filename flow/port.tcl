# Clock
set clock_period_ps 943.4

# Outline from the synthesized area. Cells grew 24% from the floorplan to the
# routed layout in the second pass (gate copies, tree, hold cells and repair).
set utilization 58
set edge_aspect [expr {84.0 / 90.0}]
set area_growth 0.28
set core_margin 1.08
set pin_corner_keepout 2.0

# Power grid
set strap_pitch 5.4

# Scan. Registers on the raw link clocks, ahead of the link clock mux, stay
# out of the chains.
set scan_chains 8
set scan_main_root core_clk
set raw_clocks {lnk_f_clk lnk_c_clk}

# Placement
set place_density 0.60
set sdc_file constraints/are_port/func_full.sdc

# Post-route ECO. An input hold leg goes on the first load along its path
# that has setup room, or with "last" on the last such load, at the
# capturing register.
set input_leg_load first
