# A misspelt port, which get_ports matches to nothing
set_load 5.0 [get_ports core_sum_vaild]
