# Top level of piculet-are, with the eight port partitions as hardened blocks.
# Figures from the requirements of piculet-are: Clocks and modes, Interfaces, Targets, Physical, Function.
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the 18,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop; each partition holds 1%

[routing]
top_layer = "M7"               # the top routes to M7
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 5.0          # the specification's assumption for the static IR drop
fakeram_256x64 = 3.0

# Clocks. The shift clock's entry comes first, so that no functional entry binds it.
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
name = ["p*_lnk_f"]
modes = ["func_full", "func_compat", "scan_shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["p*_lnk_c"]
modes = ["func_full", "func_compat", "scan_shift"]
period_ns = 1.3333
uncertainty_ns = [0.010, 0.040]

# Link side, against the selected link clock's edge at the pin.
[[timing.port]]
name = ["p*_rx_valid", "p*_rx_data*", "p*_tx_credit"]
modes = ["func_full"]
input_ns = [0.080, 0.420]
against = "pin"

[[timing.port]]
name = ["p*_rx_valid", "p*_rx_data*", "p*_tx_credit"]
modes = ["func_compat"]
input_ns = [0.080, 0.560]
against = "pin"

[[timing.port]]
name = ["p*_rx_credit", "p*_tx_valid", "p*_tx_data*"]
modes = ["func_full"]
output_ns = [-0.040, 0.380]
against = "pin"

[[timing.port]]
name = ["p*_rx_credit", "p*_tx_valid", "p*_tx_data*"]
modes = ["func_compat"]
output_ns = [-0.040, 0.500]
against = "pin"

# Event port to the fabric switch, against core_clk.
[[timing.port]]
name = ["evt_valid", "evt_data*"]
modes = ["func_full", "func_compat"]
output_ns = [0.0, 0.470]

# Ring throughput from the bench's workload run ('FIGURE ring_permille N').
[[goal]]
figure = "bench_ring_permille"
min = 1000
