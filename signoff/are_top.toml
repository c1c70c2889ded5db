include = "signoff/are_top.limits.toml"
design = "designs/are_top.json"
# The top holds eight partitions and fourteen SRAMs: every tool gets four times its time-out.
patience = 4

# Build folder of the layouts, so that a second pass can be judged beside the first (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/are_top/1_synth.v"
odb = "$build/are_top/6_final.odb"
gds = "$build/are_top/6_final.gds"

# Test mode, where scan_clk clocks the core and every link tree, which the main bench keeps in the functional modes
[[extra_bench]]
top = "are_scan_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/are_scan_tb.sv"]
plusargs = ["+test=capture"]
timescale = "1ns/100fs"

# Modes
[[mode]]
name = "func_full"
sdc = ["constraints/are_top/func_full.sdc"]

[[mode]]
name = "func_compat"
sdc = ["constraints/are_top/func_compat.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/are_top/scan_shift.sdc"]

# SRAMs, with a typical view only
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

# Port partitions, hardened
[[macro]]
name = "are_port_w"
lef = "$build/are_port_w/are_port_w.block.lef"
gds = "$build/are_port_w/6_final.gds"
lib = { slow = "$build/are_port_w/are_port_w_SS.lib", typical = "$build/are_port_w/are_port_w_TT.lib", fast = "$build/are_port_w/are_port_w_FF.lib" }

[[macro]]
name = "are_port_s"
lef = "$build/are_port_s/are_port_s.block.lef"
gds = "$build/are_port_s/6_final.gds"
lib = { slow = "$build/are_port_s/are_port_s_SS.lib", typical = "$build/are_port_s/are_port_s_TT.lib", fast = "$build/are_port_s/are_port_s_FF.lib" }

# lnk_clk_ready, which the specification's limits leave out, with the link outputs' figures
[[timing.port]]
name = ["p*_lnk_clk_ready"]
modes = ["func_full"]
output_ns = [-0.040, 0.380]

[[timing.port]]
name = ["p*_lnk_clk_ready"]
modes = ["func_compat"]
output_ns = [-0.040, 0.500]

# Scan shift keeps the full-rate link budgets, since the partitions' views time the link pins on the link clocks
[[timing.port]]
name = ["p*_rx_valid", "p*_rx_data*", "p*_tx_credit"]
modes = ["scan_shift"]
input_ns = [0.080, 0.420]

[[timing.port]]
name = ["p*_rx_credit", "p*_tx_valid", "p*_tx_data*", "p*_lnk_clk_ready"]
modes = ["scan_shift"]
output_ns = [-0.040, 0.380]

# Event input and scan ports, against the core clock's mean arrival
[[timing.port]]
name = ["evt_ready", "scan_in*"]
modes = ["func_full", "func_compat"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_out*"]
modes = ["func_full", "func_compat"]
output_ns = [0.0, 0.470]

# Event and scan ports in scan shift, against scan_clk's mean arrival
[[timing.port]]
name = ["evt_ready", "scan_in*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["evt_valid", "evt_data*", "scan_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 2.0]

# Drivers and loads on every pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func_full", "func_compat"]
reason = "the core reset, asynchronous by the interface specification, reaches only the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["scan_shift"]
reason = "in scan shift the synchronizer's flops take the chain through their scan inputs, and shift uses no reset"

[[crossing]]
scheme = "other"
from = ["p*_lnk_rst_n"]
reason = "each link reset goes straight to its partition's pin, and the partition's own sign-off checks its synchronizers"

[[crossing]]
scheme = "other"
from = ["p*_lnk_rate"]
modes = ["scan_shift"]
reason = "each rate select goes straight to its partition's pin, and the partition's own sign-off checks its synchronizer"

# Scan links carry data only in scan shift, where scan_clk clocks the flops at both ends through each partition's
# test mux. The scan inputs reach the partitions' pins straight from the top's ports. The partitions' views of runs
# 63 and 64 time their scan_out pins on core_clk, so the chain links from them into the top's segments are no
# crossing (sign-off's crossings check on run 68 found none).
[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan links between chains, used only in scan shift, where scan_clk clocks both ends"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_top_*"]
reason = "lockup latches that the flow puts at the start of each top scan segment, after P7's chain"

[[allow]]
what = "constant_output"
names = ["evt_data[3]", "evt_data[7]", "evt_data[8]", "evt_data[9]", "evt_data[10]", "evt_data[11]", "evt_data[12]",
         "evt_data[13]", "evt_data[14]", "evt_data[15]", "evt_data[16]", "evt_data[17]", "evt_data[18]",
         "evt_data[19]", "evt_data[20]", "evt_data[21]", "evt_data[22]", "evt_data[23]", "evt_data[49]",
         "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]", "evt_data[54]", "evt_data[55]",
         "evt_data[56]", "evt_data[57]", "evt_data[58]", "evt_data[59]", "evt_data[60]", "evt_data[61]", "evt_data[62]"]
reason = "event word bits that the Interface specification, section Events, holds at 0: the reserved fields 23:8 and 62:49, bit 3 of the code (codes 1 to 4) and bit 7 of the port (ports 0 to 7)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops and the chains' ends are stitched after synthesis, and scan_out is tied low in the RTL"

[power]
workload = "test=workload"
