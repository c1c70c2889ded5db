# Kit paths
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SITE := asap7sc7p5t

# Liberty files of one Vt at one corner
vt_tag = $(patsubst %VT,%,$(1))
liberty = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
cell_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(1))_1x_220121a.lef

# RVT is named first so that flops, clock cells and ties are RVT. SLVT stays
# out of synthesis and placement and is left to timing repair after the tree.
SYNTH_VTS := RVT LVT
ALL_VTS := RVT LVT SLVT

export SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(call liberty,$(vt),SS))
export SYNTH_DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export SLOW_LIBS := $(foreach vt,$(ALL_VTS),$(call liberty,$(vt),SS))
export FAST_LIBS := $(foreach vt,$(ALL_VTS),$(call liberty,$(vt),FF))
export TYPICAL_LIBS := $(foreach vt,$(ALL_VTS),$(call liberty,$(vt),TT))
export CELL_LEFS := $(foreach vt,$(ALL_VTS),$(call cell_lef,$(vt)))
export TECH_LEF SITE PLATFORM_DIR

# Cells kept out of mapping and repair. The platform's own list bars the
# smallest drives, and DFFHQx4 is barred because it has no scan twin.
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*
export PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_SL

# Synthesis settings
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_R
export ABC_LOAD_FF := 3.898
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_R L
export MIN_BUF_CELL_AND_PORTS := BUFx2_ASAP7_75t_R A Y
export CLOCK_WRAPPERS := are_clock_gate are_clock_mux are_clock_or

# Physical settings shared by the partitions
export TAP_CELL := TAPCELL_ASAP7_75t_R
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6
export SUPPLY_PIN_LAYER := M6
