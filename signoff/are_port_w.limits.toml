# Port partition, variant with its link pins on the west edge.
# Figures from the requirements of piculet-are: Clocks and modes, Targets, Physical.
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the 25,000-cell estimate of a port partition

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop; the top holds 2%

[routing]
top_layer = "M6"               # partitions route M1 to M6
top_supply_layer = "M6"

# The shift clock enters on the core_clk pin in scan_shift, so its entry comes first.
[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift", "func_full", "func_compat"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func_full", "func_compat", "scan_shift"]
period_ns = 0.9434
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lnk_f"]
modes = ["func_full", "func_compat", "scan_shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lnk_c"]
modes = ["func_full", "func_compat", "scan_shift"]
period_ns = 1.3333
uncertainty_ns = [0.010, 0.040]
