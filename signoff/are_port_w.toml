include = "signoff/are_port_w.limits.toml"
design = "designs/are_port_w.json"

# Build folder of the layouts, so that a second pass can be judged beside the first (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/are_port_w/1_synth.v"
odb = "$build/are_port_w/6_final.odb"
gds = "$build/are_port_w/6_final.gds"

# The partition alone, for the core-side pins that the top's bench drives only as the top does
[[extra_bench]]
top = "are_port_tb"
files = ["tb/are_port_tb.sv"]
plusargs = ["+test=headers", "+test=lanes", "+test=link_reset", "+test=discard", "+test=core_reset_sweep", "+test=power_up"]
timescale = "1ns/100fs"

# Modes
[[mode]]
name = "func_full"
sdc = ["constraints/are_port/func_full.sdc"]

[[mode]]
name = "func_compat"
sdc = ["constraints/are_port/func_compat.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/are_port/scan_shift.sdc"]

# Link tree clock, the selected raw clock behind the mux
[[timing.clock]]
name = ["lnk_tree"]
modes = ["func_full"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lnk_tree"]
modes = ["func_compat"]
period_ns = 1.3333
uncertainty_ns = [0.010, 0.040]

# Link side, against the selected clock at the partition's pin, as Timing budgets derives them
[[timing.port]]
name = ["lnk_rx_valid", "lnk_rx_data*", "lnk_tx_credit"]
modes = ["func_full"]
input_ns = [0.065, 0.435]
against = "pin"

[[timing.port]]
name = ["lnk_rx_valid", "lnk_rx_data*", "lnk_tx_credit"]
modes = ["func_compat"]
input_ns = [0.065, 0.575]
against = "pin"

[[timing.port]]
name = ["lnk_rx_credit", "lnk_tx_valid", "lnk_tx_data*", "lnk_clk_ready"]
modes = ["func_full"]
output_ns = [-0.040, 0.420]
load_ff = 10
against = "pin"

[[timing.port]]
name = ["lnk_rx_credit", "lnk_tx_valid", "lnk_tx_data*", "lnk_clk_ready"]
modes = ["func_compat"]
output_ns = [-0.040, 0.540]
load_ff = 10
against = "pin"

# Core side and scan ports, against the core clock's mean arrival
[[timing.port]]
name = ["core_rst_n", "core_opd_valid", "core_opd_data*", "core_tx_valid", "core_tx_data*",
        "core_tx_hdr", "core_cfg_ready", "core_ctl_valid", "core_ctl_type*", "core_ctl_chunk*",
        "core_ctl_count*", "core_ctl_add", "core_ctl_discard", "scan_in*"]
modes = ["func_full", "func_compat"]
input_ns = [0.0, 0.650]

# core_sum_ready gives the top 550 ps and the partition 363.4 ps (Port budgets, section core_sum_ready)
[[timing.port]]
name = ["core_sum_ready"]
modes = ["func_full", "func_compat"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["core_sum_valid", "core_sum_data*", "core_opd_ready", "core_tx_ready", "core_hdr_*", "core_cfg_valid",
        "core_cfg_addr*", "core_cfg_data*", "core_ctl_ready", "core_stat_up", "scan_out*"]
modes = ["func_full", "func_compat"]
output_ns = [0.0, 0.650]
load_ff = 5

# Every data pin in scan shift, against scan_clk's mean arrival
[[timing.port]]
name = ["lnk_rx_valid", "lnk_rx_data*", "lnk_tx_credit", "core_rst_n", "core_sum_ready", "core_opd_valid",
        "core_opd_data*", "core_tx_valid", "core_tx_data*", "core_tx_hdr", "core_cfg_ready", "core_ctl_valid", "core_ctl_type*", "core_ctl_chunk*",
        "core_ctl_count*", "core_ctl_add", "core_ctl_discard", "scan_in*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["lnk_rx_credit", "lnk_tx_valid", "lnk_tx_data*", "lnk_clk_ready"]
modes = ["scan_shift"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = ["core_sum_valid", "core_sum_data*", "core_opd_ready", "core_tx_ready", "core_hdr_*", "core_cfg_valid",
        "core_cfg_addr*", "core_cfg_data*", "core_ctl_ready", "core_stat_up", "scan_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 2.0]
load_ff = 5

# Drivers on every input, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"

# Crossings
[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
modes = ["func_full", "func_compat"]
reason = "the link reset, asynchronous by the interface specification, reaches only two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["lnk_rst_n"]
modes = ["scan_shift"]
reason = "in scan shift the synchronizers' flops take the chain through their scan inputs, and shift uses no reset"

[[crossing]]
scheme = "synchroniser"
from = ["lnk_rate"]
reason = "the rate select, asynchronous by the interface specification, enters the rate sequencer's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*.rx_fifo.write_code*", "*.rx_fifo.read_code*", "*.tx_fifo.write_code*", "*.tx_fifo.read_code*"]
reason = "FIFO pointers in a cyclic one-bit-change code, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*.reset_control.core_request_reg", "*.reset_control.core_ready_reg", "*.reset_control.core_echo_sync.d_reg",
        "*.reset_control.core_ready_sync.d_reg", "*.mux_c_started_sync.d_reg"]
reason = "reset handshake toggles and ready flags between the core side and the link side, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["*.link_clock.mux_f_reset_hold_reg"]
reason = "the link clock mux's hold of the core side, a level from the full stop delay of a link reset until the link clock runs again"

[[crossing]]
scheme = "synchroniser"
from = ["*.link_alive_reg", "lnk_clk_ready_reg", "lnk_rx_credit_reg", "lnk_tx_valid_reg"]
reason = "the link side's reset flag and its three link outputs, which the link clock mux reads only to stop its clock in a link reset, when each of them falls and stays low"

[[crossing]]
scheme = "synchroniser"
from = ["*.enable_f_reg", "*.enable_c_reg", "*.mux_c_select_sync.d_reg"]
reason = "rate select path: the mux's enables and the sequencer's select, each held for several cycles of either clock"

[[crossing]]
scheme = "qualified"
from = ["*.rx_fifo.entries*", "*.tx_fifo.entries*"]
reason = "FIFO entries, read only once the synchronized write pointer shows them written"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow puts where a scan chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after synthesis, and scan_out is tied low in the RTL"

[power]
workload = "test=workload"
