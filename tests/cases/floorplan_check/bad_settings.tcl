source $::env(FLOW_DIR)/port.tcl

set utilization 65
set link_edge east
set core_edge west
set pin_layer M7
