source $::env(FLOW_DIR)/port.tcl

set link_edge south
set core_edge north
set pin_layer M5

# Input hold legs at the capturing registers: on the fourth pass's
# rebuilt layout, 119 legs on the first loads crowded the core-side pin band
# and the ECO's detailed route stopped with 292 violations there
# (runs/port_route4.rst, Budget for core_sum_ready).
set input_leg_load last
