# Top level (are_top) settings by stage, read after flow/config.mk

export TOP_DESIGN = are_top
export TOP_BUILD = build/are_top
export TOP_THREADS = 4
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen

# Libraries
export TOP_SRAMS = fakeram_256x128 fakeram_256x64
export TOP_SRAM_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export TOP_SRAM_LIBS = $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib)

# Partition abstracts from the partition floorplan, slow timing views from its placement
export TOP_PARTITIONS = are_port_w are_port_s
export TOP_PARTITION_LEFS = build/are_port_w/are_port_w.lef build/are_port_s/are_port_s.lef
export TOP_PARTITION_LIBS = build/are_port_w/are_port_w_SS.lib build/are_port_s/are_port_s_SS.lib
export TOP_PARTITION_INSERTIONS = build/are_port_w/6_final.insertion.txt build/are_port_s/6_final.insertion.txt

# Synthesis
# The partitions stay black boxes, and the top's clock gate is the smallest ICG.
export TOP_RTL = rtl/are_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/port/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
export TOP_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export TOP_CLOCK_PERIOD_PS = 943.4
export TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v

# Floorplan
# Utilization counts the top's cells, the SRAMs and the partitions' footprints over the L.
# Placement repair adds about 2,500 um2 of buffers to the synthesized cells, a point of the L, and
# the tree and hold repair add more, so the outline is sized for 51% to stay under the
# specification's 52%.
export TOP_UTILIZATION = 0.51
export TOP_CHANNEL_MAX_UM = 12
export TOP_EDGE_MARGIN_UM = 1.08
export TOP_HOLD_BUFFERS_PER_INPUT = 5
export TOP_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export TOP_BANK_CHANNEL_UM = 12
export TOP_MACRO_HALO_UM = 2
export TOP_REDUCE_BANKS = reduce_bank*
export TOP_POOL_BANKS = pool_bank*
export TOP_NOTCH_PIN_LAYER = M5

# Power grid
export TOP_M7_STRAP_WIDTH_UM = 0.544
export TOP_M7_STRAP_PITCH_UM = 10.8
export TOP_M6_M7_CUT_PITCH_UM = 0.078

# Placement
export TOP_SDC = constraints/are_top/func_full.sdc
export TOP_PLACE_DENSITY = 0.55
# The partitions' views give their pins no slew limit, so repair sees no fault on a bus that runs
# along an arm into them. Wires are cut at this length instead.
export TOP_MAX_WIRE_UM = 150
# The kit's own limit of 320 ps leaves single small gates on select trees of 256 loads with about
# 300 ps of slew, which costs each of them 100 to 150 ps. Repair holds data nets to this instead.
export TOP_MAX_TRANSITION_PS = 150
export TOP_MAX_LAYER = M7

# Corner route check
export TOP_ROUTE_CHECK_ITERATIONS = 5

# Clock tree
export TOP_ROOT_BUFFER = BUFx24_ASAP7_75t_R
export TOP_TREE_BUFFERS = BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R

# Routing
export TOP_ROUTE_ADJUSTMENT = 0.25
export TOP_FAST_PARTITION_LIBS = build/are_port_w/are_port_w_FF.lib build/are_port_s/are_port_s_FF.lib
export TOP_PARTITION_GDS = build/are_port_w/6_final.gds build/are_port_s/6_final.gds
