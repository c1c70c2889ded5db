source $::env(FLOW_DIR)/port.tcl

set link_edge south
set core_edge north
set pin_layer M5
