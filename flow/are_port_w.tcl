source $::env(FLOW_DIR)/port.tcl

set link_edge west
set core_edge east
set pin_layer M4
