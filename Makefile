THREADS ?= 4
BUILD := build
export THREADS
export FLOW_DIR := $(CURDIR)/flow
export TMPDIR := /tmp

include flow/config.mk

RESULTS :=

.PHONY: all FORCE
.DELETE_ON_ERROR:
all: results

# Stage hashes. A stage reruns when the content of its inputs changes: its
# hash file is rewritten only then, and the stage depends on that file's date.
define hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

# GDS from the final DEF and the cells' GDS. KLayout finds the LEFs from the
# DEF's folder, so the technology file is written there.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) --lef-files $(TECH_LEF) $(CELL_LEFS) $(4)
	QT_QPA_PLATFORM=offscreen GDS_ALLOW_EMPTY="$(5)" klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def -rd in_files="$(3)" \
	  -rd seal_file="" -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/6_final.gds.log 2>&1 \
	  || { tail -20 $(1)/6_final.gds.log; rm -f $(1)/6_final.gds; exit 1; }
endef

# Partition flow
PORT_RTL := rtl/are_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/port/*.sv))
PORT_SDC := $(sort $(wildcard constraints/are_port/*.sdc))
PORT_SETTINGS := flow/config.mk flow/port.tcl
OPENROAD := stdbuf -oL -eL openroad -no_init -no_splash -exit -threads $(THREADS)

# Timing views, written from the routed database with extracted parasitics
VIEW_STAGE := 6_final
VIEW_CORNERS := SS TT FF
VIEW_LIBS_SS := $(SLOW_LIBS)
VIEW_LIBS_TT := $(TYPICAL_LIBS)
VIEW_LIBS_FF := $(FAST_LIBS)

define partition
$(1)_DIR := $(BUILD)/$(2)
$(1)_ENV := DESIGN_NAME=$(2) LEVEL_DIR=$(CURDIR)/$(BUILD)/$(2) LEVEL_TCL=$(CURDIR)/flow/$(2).tcl

$$($(1)_DIR)/1_synth.hash: FORCE
	$$(call hash,$(PORT_RTL) flow/synth.tcl flow/clock_cells.v flow/$(2).tcl $(PORT_SETTINGS))

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.hash
	$$($(1)_ENV) RTL_FILES="$(PORT_RTL)" yosys -c flow/synth.tcl -l $$($(1)_DIR)/1_synth.log > /dev/null

$$($(1)_DIR)/2_floorplan.hash: $$($(1)_DIR)/1_synth.v FORCE
	$$(call hash,$$< $$($(1)_DIR)/1_synth.sync.txt flow/common.tcl flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl flow/$(2).tcl $(PORT_SETTINGS))

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.hash
	$$($(1)_ENV) $(OPENROAD) flow/floorplan.tcl > $$($(1)_DIR)/2_floorplan.log 2>&1

$$($(1)_DIR)/3_place.hash: $$($(1)_DIR)/2_floorplan.odb FORCE
	$$(call hash,$$< $(PORT_SDC) flow/common.tcl flow/place.tcl flow/report_place.tcl flow/scan.tcl flow/$(2).tcl $(PORT_SETTINGS))

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.hash
	$$($(1)_ENV) $(OPENROAD) flow/place.tcl > $$($(1)_DIR)/3_place.log 2>&1

$$($(1)_DIR)/4_cts.hash: $$($(1)_DIR)/3_place.odb FORCE
	$$(call hash,$$< $(PORT_SDC) flow/common.tcl flow/stages.tcl flow/port_route.tcl flow/clock_gates.tcl flow/cts.tcl flow/hold_modes.tcl flow/$(2).tcl $(PORT_SETTINGS))

# The tree and repair in func_full, then hold in scan shift and at the compatibility rate
$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.hash
	$$($(1)_ENV) $(OPENROAD) flow/cts.tcl > $$($(1)_DIR)/4_cts.log 2>&1
	$$($(1)_ENV) HOLD_MODE=scan_shift HOLD_IN=4_cts_func HOLD_OUT=4_cts_scan $(OPENROAD) flow/hold_modes.tcl > $$($(1)_DIR)/4_cts.scan_shift.log 2>&1
	$$($(1)_ENV) HOLD_MODE=func_compat HOLD_IN=4_cts_scan HOLD_OUT=4_cts $(OPENROAD) flow/hold_modes.tcl > $$($(1)_DIR)/4_cts.func_compat.log 2>&1

$$($(1)_DIR)/5_route.hash: $$($(1)_DIR)/4_cts.odb FORCE
	$$(call hash,$$< $(PORT_SDC) flow/common.tcl flow/stages.tcl flow/port_route.tcl flow/route.tcl flow/$(2).tcl $(PORT_SETTINGS))

$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/5_route.hash
	$$($(1)_ENV) $(OPENROAD) flow/route.tcl > $$($(1)_DIR)/5_route.log 2>&1

$$($(1)_DIR)/5_eco.hash: $$($(1)_DIR)/5_route.odb FORCE
	$$(call hash,$$< $(PORT_SDC) flow/common.tcl flow/stages.tcl flow/port_route.tcl flow/eco.tcl flow/$(2).tcl $(PORT_SETTINGS))

# Post-route ECO on extracted parasitics in all three modes: extraction, then swaps, trimmed hold cells,
# short-path legs and their global route, then the detailed route of the changed nets, a new extraction and
# swaps on the new wires. An extracted database is never routed or written again, so each step is a session.
# Where the route step had to route the whole partition again (5_eco.drc_whole.rpt), no repair has seen those
# wires: run 51's are_port_s then failed sign-off's slew limit on 18 scan enable pins (347.0 ps against 320 ps,
# records: runs/port_route4.rst, section Rebuild on a new machine). The repair and route steps then run once
# more on the new wires (ECO_PASS=2, reports 5_eco2.*), and the swap step follows the second route.
$$($(1)_DIR)/5_eco.odb: $$($(1)_DIR)/5_eco.hash
	rm -f $$($(1)_DIR)/5_eco.drc_whole.rpt $$($(1)_DIR)/5_eco2.* $$($(1)_DIR)/5_eco_route2.*
	$$($(1)_ENV) ECO_STEP=extract ECO_IN=5_route $(OPENROAD) flow/eco.tcl > $$($(1)_DIR)/5_eco.extract.log 2>&1
	$$($(1)_ENV) ECO_STEP=repair ECO_IN=5_route ECO_OUT=5_eco_edit $(OPENROAD) flow/eco.tcl > $$($(1)_DIR)/5_eco.repair.log 2>&1
	$$($(1)_ENV) ECO_STEP=route ECO_IN=5_eco_edit ECO_OUT=5_eco_route $(OPENROAD) flow/eco.tcl > $$($(1)_DIR)/5_eco.route.log 2>&1
	$$($(1)_ENV) ECO_STEP=extract ECO_IN=5_eco_route $(OPENROAD) flow/eco.tcl > $$($(1)_DIR)/5_eco.extract2.log 2>&1
	routed=5_eco_route; if [ -f $$($(1)_DIR)/5_eco.drc_whole.rpt ]; then \
	  $$($(1)_ENV) ECO_PASS=2 ECO_STEP=repair ECO_IN=5_eco_route ECO_OUT=5_eco2_edit $(OPENROAD) flow/eco.tcl \
	    > $$($(1)_DIR)/5_eco2.repair.log 2>&1 && \
	  $$($(1)_ENV) ECO_PASS=2 ECO_STEP=route ECO_IN=5_eco2_edit ECO_OUT=5_eco_route2 $(OPENROAD) flow/eco.tcl \
	    > $$($(1)_DIR)/5_eco2.route.log 2>&1 && \
	  $$($(1)_ENV) ECO_STEP=extract ECO_IN=5_eco_route2 $(OPENROAD) flow/eco.tcl > $$($(1)_DIR)/5_eco2.extract.log 2>&1 \
	  || exit 1; routed=5_eco_route2; fi; \
	$$($(1)_ENV) ECO_STEP=swap ECO_IN=$$$$routed ECO_OUT=5_eco $(OPENROAD) flow/eco.tcl > $$($(1)_DIR)/5_eco.swap.log 2>&1

$$($(1)_DIR)/6_final.hash: $$($(1)_DIR)/5_eco.odb FORCE
	$$(call hash,$$< $(PORT_SDC) flow/common.tcl flow/stages.tcl flow/port_route.tcl flow/final.tcl flow/$(2).tcl $(PORT_SETTINGS))

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.hash
	$$($(1)_ENV) $(OPENROAD) flow/final.tcl > $$($(1)_DIR)/6_final.log 2>&1

$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb
	$$(call stream,$$($(1)_DIR),$(2),$(CELL_GDS),)

$$($(1)_DIR)/6_final.png: $$($(1)_DIR)/6_final.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $$($(1)_DIR)/6_final.def $$@ 480

.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-final
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$(1)-route: $$($(1)_DIR)/5_route.odb
$(1)-eco: $$($(1)_DIR)/5_eco.odb
$(1)-final: $$($(1)_DIR)/6_final.gds $$($(1)_DIR)/6_final.png

$$($(1)_DIR)/3_place.png: $$($(1)_DIR)/3_place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $$($(1)_DIR)/3_place.def $$@ 480

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-check
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-place: $$($(1)_DIR)/3_place.odb $$($(1)_DIR)/3_place.png
$(1)-check: $$($(1)_DIR)/3_place.odb
	$$($(1)_ENV) $(OPENROAD) -python flow/check_floorplan.py $$($(1)_DIR)/3_place.odb flow/$(2).tcl

# One openroad session a corner, then a check that each view reads and has its clock arcs
$$($(1)_DIR)/4_views.hash: $$($(1)_DIR)/$(VIEW_STAGE).odb FORCE
	$$(call hash,$$< constraints/are_port/timing_view.sdc flow/common.tcl flow/views.tcl flow/$(2).tcl $(PORT_SETTINGS))

$$($(1)_DIR)/$(2)_%.lib: $$($(1)_DIR)/4_views.hash
	$$($(1)_ENV) VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$$* VIEW_LIBS="$$(VIEW_LIBS_$$*)" \
	  $(OPENROAD) flow/views.tcl > $$($(1)_DIR)/4_views_$$*.log 2>&1

$$($(1)_DIR)/4_views.check.txt: $$(foreach corner,$(VIEW_CORNERS),$$($(1)_DIR)/$(2)_$$(corner).lib) flow/check_views.tcl
	DESIGN_NAME=$(2) VIEW_FILES="$$(filter %.lib,$$^)" sta -no_init -no_splash -exit flow/check_views.tcl > $$@.log 2>&1 \
	  || { cat $$@.log; exit 1; }
	mv -f $$@.log $$@

.PHONY: $(1)-views
$(1)-views: $$($(1)_DIR)/4_views.check.txt

RESULTS += $(1)-place $(1)-views
endef

$(eval $(call partition,port_w,are_port_w))
$(eval $(call partition,port_s,are_port_s))

# Top flow
include flow/are_top.mk
TOP_DIR := $(TOP_BUILD)
TOP_SETTINGS := flow/config.mk flow/are_top.mk flow/top_setup.tcl

$(TOP_DIR)/1_synth.hash: FORCE
	$(call hash,$(TOP_RTL) flow/top_synth.tcl flow/clock_cells.v $(TOP_SETTINGS))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.hash
	yosys -c flow/top_synth.tcl -l $(TOP_DIR)/1_synth.log > /dev/null

$(TOP_DIR)/2_floorplan.hash: $(TOP_DIR)/1_synth.v $(port_w_DIR)/2_floorplan.odb $(port_s_DIR)/2_floorplan.odb FORCE
	$(call hash,$< $(TOP_PARTITION_LEFS) flow/top_floorplan.tcl $(TOP_SETTINGS))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.hash
	$(OPENROAD) flow/top_floorplan.tcl > $(TOP_DIR)/2_floorplan.log 2>&1

$(TOP_DIR)/3_place.hash: $(TOP_DIR)/2_floorplan.odb $(TOP_PARTITION_LIBS) FORCE
	$(call hash,$< $(TOP_PARTITION_LIBS) $(wildcard constraints/are_top/*.sdc) \
	  $(TOP_PARTITION_INSERTIONS) flow/scan.tcl flow/top_scan.tcl flow/top_place.tcl \
	  $(TOP_SETTINGS))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.hash
	$(OPENROAD) flow/top_place.tcl > $(TOP_DIR)/3_place.log 2>&1

# klayout finds a LEF from the DEF's folder, so the paths are absolute.
$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb flow/picture.py
	MACRO_LEFS="$(abspath $(TOP_SRAM_LEFS) $(TOP_PARTITION_LEFS))" $(PYTHON_EXE) flow/picture.py $(TOP_DIR)/3_place.def \
	  $@ 480 outlines

$(TOP_DIR)/3_corner_route.txt: $(TOP_DIR)/3_place.odb flow/top_corner_route.tcl
	$(OPENROAD) flow/top_corner_route.tcl > $(TOP_DIR)/3_corner_route.log 2>&1

TOP_STAGE_SETTINGS := $(TOP_SETTINGS) flow/stages.tcl flow/top_stages.tcl flow/scan.tcl

$(TOP_DIR)/4_cts.hash: $(TOP_DIR)/3_place.odb $(TOP_FAST_PARTITION_LIBS) FORCE
	$(call hash,$< $(TOP_PARTITION_LIBS) $(TOP_FAST_PARTITION_LIBS) $(wildcard constraints/are_top/*.sdc) \
	  flow/top_cts.tcl $(TOP_STAGE_SETTINGS))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.hash
	$(OPENROAD) flow/top_cts.tcl > $(TOP_DIR)/4_cts.log 2>&1

$(TOP_DIR)/5_route.hash: $(TOP_DIR)/4_cts.odb FORCE
	$(call hash,$< $(wildcard constraints/are_top/*.sdc) flow/top_route.tcl $(TOP_STAGE_SETTINGS))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.hash
	$(OPENROAD) flow/top_route.tcl > $(TOP_DIR)/5_route.log 2>&1

# Routing detour check (flow/route_detours.py): a net routed more than three times its pin box and 150 um beyond
# it fails the stage. Run 48's first ECO round routed 213 nets so, up to 998 um for a 131 um box, around the
# die's south edge (records: runs/top_closure.rst, section Run 49).
# The report (.rpt) stays when the check fails; the .txt is its copy once it passes.
detours = DETOUR_DB=$(1) DETOUR_OUT=$(2:.txt=.rpt) $(OPENROAD) -python flow/route_detours.py > $(2:.txt=.log) 2>&1 \
	  || { tail -3 $(2:.txt=.log); exit 1; }; cp $(2:.txt=.rpt) $(2)

$(TOP_DIR)/5_route.detours.txt: $(TOP_DIR)/5_route.odb flow/route_detours.py
	$(call detours,$<,$@)

# Post-route ECO in two rounds (flow/top_eco.tcl), each an extraction, a repair on its parasitics and a detailed
# route, in sessions of their own. Each pads hold on legs and keeps setup in its hold repair. The first routes the
# whole top again, the second only the nets that it changed and the nets named in TOP_ECO_NETS (run 47 named the
# three that sign-off's routing check marked on run 46). Each round is a stage of its own.
TOP_ECO_NETS ?=
$(TOP_DIR)/5_eco1.hash: $(TOP_DIR)/5_route.odb FORCE | $(TOP_DIR)/5_route.detours.txt
	$(call hash,$< $(wildcard constraints/are_top/*.sdc) flow/top_eco.tcl $(TOP_STAGE_SETTINGS))

$(TOP_DIR)/5_eco1.odb: $(TOP_DIR)/5_eco1.hash
	ECO_STEP=extract ECO_IN=5_route $(OPENROAD) flow/top_eco.tcl > $(TOP_DIR)/5_eco.extract.log 2>&1
	ECO_STEP=repair ECO_IN=5_route ECO_OUT=5_eco_edit $(OPENROAD) flow/top_eco.tcl > $(TOP_DIR)/5_eco.repair.log 2>&1
	ECO_STEP=route ECO_IN=5_eco_edit ECO_OUT=5_eco1 $(OPENROAD) flow/top_eco.tcl > $(TOP_DIR)/5_eco.route.log 2>&1
	$(call detours,$(TOP_DIR)/5_eco1.odb,$(TOP_DIR)/5_eco1.detours.txt)

# The second round first swaps cell flavours on the first round's wires (flow/top_swap.tcl), which changes no
# wire, so that its repair has setup met and changes only the nets that hold and slew need: on run 65's route
# stage the swaps alone took setup from -95.7 ps over 363 endpoints to +10.0 ps with 422 cells (Top level:
# repair after routing, section Threshold swaps). The swapped database keeps the first round's extraction.
# TOP_ECO_ROUNDS = 1 takes the swapped first round on as the ECO's result, with no second repair or route:
# run 65's second-round detailed route, of 873 nets around 1,170 new cells, restarted three times on DRT-1231,
# and its fourth attempt then stood between 10,833 and 10,794 violations from its fourth to its fifteenth
# iteration (Top level: repair after routing, section Run 65's ECO), so 1 is the default. The value is a stage input, through 5_eco.rounds.
TOP_ECO_ROUNDS ?= 1
ifeq ($(filter 1 2,$(TOP_ECO_ROUNDS)),)
$(error TOP_ECO_ROUNDS must be 1 or 2, not '$(TOP_ECO_ROUNDS)')
endif
$(TOP_DIR)/5_eco.rounds: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_ECO_ROUNDS) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

$(TOP_DIR)/5_eco.hash: $(TOP_DIR)/5_eco1.odb $(TOP_DIR)/5_eco.rounds FORCE
	$(call hash,$< $(TOP_DIR)/5_eco.rounds $(wildcard constraints/are_top/*.sdc) flow/top_eco.tcl flow/top_swap.tcl \
	  $(TOP_STAGE_SETTINGS))

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/5_eco.hash
	ECO_ROUND=2 ECO_STEP=extract ECO_IN=5_eco1 $(OPENROAD) flow/top_eco.tcl > $(TOP_DIR)/5_eco2.extract.log 2>&1
	SWAP_IN=5_eco1 SWAP_OUT=5_eco1_swap $(OPENROAD) flow/top_swap.tcl > $(TOP_DIR)/5_eco1_swap.log 2>&1
	cp $(TOP_DIR)/5_eco1.spef $(TOP_DIR)/5_eco1_swap.spef
ifeq ($(TOP_ECO_ROUNDS),2)
	ECO_ROUND=2 ECO_NETS='$(TOP_ECO_NETS)' ECO_STEP=repair ECO_IN=5_eco1_swap ECO_OUT=5_eco2_edit $(OPENROAD) \
	  flow/top_eco.tcl > $(TOP_DIR)/5_eco2.repair.log 2>&1
	ECO_ROUND=2 ECO_STEP=route ECO_IN=5_eco2_edit ECO_OUT=5_eco $(OPENROAD) flow/top_eco.tcl \
	  > $(TOP_DIR)/5_eco2.route.log 2>&1
else
	cp $(TOP_DIR)/5_eco1_swap.odb $(TOP_DIR)/5_eco.odb
endif

# Threshold swaps on the ECO's last wires and their own extraction (flow/top_swap.tcl): the last repair, which
# changes no wire, for the setup, hold and slew that a second round's new wires cost. After one round it finds
# what the second round's swaps found.
$(TOP_DIR)/5_swap.hash: $(TOP_DIR)/5_eco.odb FORCE
	$(call hash,$< $(wildcard constraints/are_top/*.sdc) flow/top_eco.tcl flow/top_swap.tcl $(TOP_STAGE_SETTINGS))

$(TOP_DIR)/5_swap.odb: $(TOP_DIR)/5_swap.hash
	ECO_STEP=extract ECO_IN=5_eco $(OPENROAD) flow/top_eco.tcl > $(TOP_DIR)/5_swap.extract.log 2>&1
	SWAP_IN=5_eco SWAP_OUT=5_swap $(OPENROAD) flow/top_swap.tcl > $(TOP_DIR)/5_swap.log 2>&1

# Last repair on the routed top (flow/top_fix.tcl), in rounds: each other mode's hold paths under the margin in a
# session of its own, then one edit session in func_full (setup on the failing endpoints, electrical repair at the
# kit's slew limit, a hold leg on each listed path), a detailed route of the whole top on its guides, its extraction
# and threshold swaps on its wires. Each round reads the last one's result and extraction, and the last round's
# result ends with faster flavours of the clock gates whose enables still miss setup. It reads SS, TT and FF,
# so the partitions' typical views are inputs too. On run 69 the first round took setup from -10.4 ps over 5
# endpoints to -3.9 ps over 1 and hold to +1.7 ps at FF, and its whole route moved other scan enables over the slew
# limit (Top level: repair after routing, section The last repair); TOP_FIX_ROUNDS, a stage input through
# 5_fix.rounds, is 2 by default.
TOP_FIX_MODES := func_compat scan_shift
TOP_FIX_ROUNDS ?= 2
ifeq ($(filter 1 2 3,$(TOP_FIX_ROUNDS)),)
$(error TOP_FIX_ROUNDS must be 1, 2 or 3, not '$(TOP_FIX_ROUNDS)')
endif
TOP_TYPICAL_PARTITION_LIBS := build/are_port_w/are_port_w_TT.lib build/are_port_s/are_port_s_TT.lib
TOP_LAST_DRC := $(if $(filter 2,$(TOP_ECO_ROUNDS)),5_eco2.drc.rpt,5_eco.drc.rpt)
$(TOP_DIR)/5_fix.rounds: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_FIX_ROUNDS) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

$(TOP_DIR)/5_fix.hash: $(TOP_DIR)/5_swap.odb $(TOP_DIR)/5_fix.rounds $(TOP_TYPICAL_PARTITION_LIBS) FORCE
	$(call hash,$< $(TOP_DIR)/5_fix.rounds $(TOP_DIR)/5_eco.spef $(TOP_DIR)/$(TOP_LAST_DRC) \
	  $(TOP_TYPICAL_PARTITION_LIBS) $(wildcard constraints/are_top/*.sdc) flow/top_fix.tcl flow/top_eco.tcl \
	  flow/top_swap.tcl $(TOP_STAGE_SETTINGS))

$(TOP_DIR)/5_fix.odb: $(TOP_DIR)/5_fix.hash
	in=5_swap; spef=5_eco; drc=$(TOP_LAST_DRC); \
	for round in $$(seq 1 $(TOP_FIX_ROUNDS)); do \
	  out=5_fix$$round; pids=; \
	  for mode in $(TOP_FIX_MODES); do \
	    FIX_STEP=find FIX_MODE=$$mode FIX_IN=$$in FIX_SPEF=$$spef FIX_OUT=$${out}_edit $(OPENROAD) flow/top_fix.tcl \
	      > $(TOP_DIR)/$$out.find_$$mode.log 2>&1 & pids="$$pids $$!"; done; \
	  for pid in $$pids; do wait $$pid || exit 1; done; \
	  FIX_STEP=edit FIX_IN=$$in FIX_SPEF=$$spef FIX_OUT=$${out}_edit FIX_MODES='$(TOP_FIX_MODES)' FIX_DRC=$$drc \
	    $(OPENROAD) flow/top_fix.tcl > $(TOP_DIR)/$$out.edit.log 2>&1 || exit 1; \
	  FIX_STEP=route FIX_IN=$${out}_edit FIX_OUT=$${out}_route $(OPENROAD) flow/top_fix.tcl \
	    > $(TOP_DIR)/$$out.route.log 2>&1 || exit 1; \
	  ECO_STEP=extract ECO_IN=$${out}_route $(OPENROAD) flow/top_eco.tcl > $(TOP_DIR)/$$out.extract.log 2>&1 || exit 1; \
	  SWAP_IN=$${out}_route SWAP_OUT=$$out $(OPENROAD) flow/top_swap.tcl > $(TOP_DIR)/$$out.swap.log 2>&1 || exit 1; \
	  in=$$out; spef=$${out}_route; drc=$${out}_route.drc.rpt; \
	done; \
	FIX_STEP=gates FIX_IN=$$in FIX_SPEF=$$spef FIX_OUT=5_fix $(OPENROAD) flow/top_fix.tcl > $(TOP_DIR)/5_fix.gates.log 2>&1

# Mend on the routed top: the partitions' obstructions over their routed layouts
# The stages up to the last repair read the partitions' floorplan abstracts, which leave bands along two edges of
# each partition open, and the routed are_port_w has wires in its north band: lvs found three shorts of top wires
# into them on run 70 (Top level: repair after routing, section The partitions' abstracts). The block abstracts
# (flow/block_abstract.py) also cover each partition's routed shapes, and sign-off reads them. This stage adds their
# obstructions to the last repair's result, moves the cells of flow/top_moves.txt, lists the top nets with wires in
# the bands and the moved cells' nets (flow/top_obstruct.py), and
# runs one more round of the last repair on it, whose edit session takes those nets' wires off and whose whole
# route avoids the new obstructions, then the clock gates' step and a search for wires left in the bands.
TOP_BLOCK_LEFS := build/are_port_w/are_port_w.block.lef build/are_port_s/are_port_s.block.lef
define block_abstract
build/$(1)/$(1).block.lef: build/$(1)/$(1).lef build/$(1)/6_final.odb flow/block_abstract.py
	stdbuf -oL -eL openroad -python -no_splash -exit flow/block_abstract.py $$< build/$(1)/6_final.odb $$@ \
	  > build/$(1)/block_abstract.log 2>&1
endef
$(eval $(call block_abstract,are_port_w))
$(eval $(call block_abstract,are_port_s))

TOP_FIX_LAST := 5_fix$(TOP_FIX_ROUNDS)
$(TOP_DIR)/5_mend.hash: $(TOP_DIR)/5_fix.odb $(TOP_BLOCK_LEFS) FORCE
	$(call hash,$< $(TOP_BLOCK_LEFS) $(TOP_DIR)/$(TOP_FIX_LAST)_route.spef $(TOP_DIR)/$(TOP_FIX_LAST)_route.drc.rpt \
	  $(TOP_TYPICAL_PARTITION_LIBS) $(wildcard constraints/are_top/*.sdc) flow/top_obstruct.py flow/top_moves.txt flow/top_fix.tcl \
	  flow/top_eco.tcl flow/top_swap.tcl $(TOP_STAGE_SETTINGS))

$(TOP_DIR)/5_mend.odb: $(TOP_DIR)/5_mend.hash
	TOP_BLOCK_LEFS="$(TOP_BLOCK_LEFS)" OBSTRUCT_IN=5_fix OBSTRUCT_OUT=5_mend_in OBSTRUCT_DRC=$(TOP_FIX_LAST)_route.drc.rpt \
	  OBSTRUCT_MOVES=flow/top_moves.txt \
	  stdbuf -oL -eL openroad -python -no_splash -exit flow/top_obstruct.py > $(TOP_DIR)/5_mend.obstruct.log 2>&1
	pids=; for mode in $(TOP_FIX_MODES); do \
	  FIX_STEP=find FIX_MODE=$$mode FIX_IN=5_mend_in FIX_SPEF=$(TOP_FIX_LAST)_route FIX_OUT=5_mend_edit \
	    $(OPENROAD) flow/top_fix.tcl > $(TOP_DIR)/5_mend.find_$$mode.log 2>&1 & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	FIX_STEP=edit FIX_IN=5_mend_in FIX_SPEF=$(TOP_FIX_LAST)_route FIX_OUT=5_mend_edit FIX_MODES='$(TOP_FIX_MODES)' \
	  FIX_DRC=5_mend_in.drc.rpt $(OPENROAD) flow/top_fix.tcl > $(TOP_DIR)/5_mend.edit.log 2>&1
	FIX_STEP=route FIX_IN=5_mend_edit FIX_OUT=5_mend_route $(OPENROAD) flow/top_fix.tcl > $(TOP_DIR)/5_mend.route.log 2>&1
	ECO_STEP=extract ECO_IN=5_mend_route $(OPENROAD) flow/top_eco.tcl > $(TOP_DIR)/5_mend.extract.log 2>&1
	SWAP_IN=5_mend_route SWAP_OUT=5_mend_swap $(OPENROAD) flow/top_swap.tcl > $(TOP_DIR)/5_mend.swap.log 2>&1
	FIX_STEP=gates FIX_IN=5_mend_swap FIX_SPEF=5_mend_route FIX_OUT=5_mend $(OPENROAD) flow/top_fix.tcl \
	  > $(TOP_DIR)/5_mend.gates.log 2>&1
	TOP_BLOCK_LEFS="$(TOP_BLOCK_LEFS)" OBSTRUCT_IN=5_mend OBSTRUCT_OUT=5_mend.bands OBSTRUCT_DRC= \
	  stdbuf -oL -eL openroad -python -no_splash -exit flow/top_obstruct.py > $(TOP_DIR)/5_mend.bands.log 2>&1

$(TOP_DIR)/6_final.hash: $(TOP_DIR)/5_mend.odb FORCE
	$(call hash,$< $(wildcard constraints/are_top/*.sdc) flow/top_final.tcl $(TOP_STAGE_SETTINGS))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.hash
	$(OPENROAD) flow/top_final.tcl > $(TOP_DIR)/6_final.log 2>&1

$(TOP_DIR)/6_final.detours.txt: $(TOP_DIR)/6_final.odb flow/route_detours.py
	$(call detours,$<,$@)

$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.odb flow/picture.py
	MACRO_LEFS="$(abspath $(TOP_SRAM_LEFS) $(TOP_PARTITION_LEFS))" $(PYTHON_EXE) flow/picture.py $(TOP_DIR)/6_final.def \
	  $@ 480 outlines

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_PARTITION_GDS)
	$(call stream,$(abspath $(TOP_DIR)),are_top,$(CELL_GDS) $(abspath $(TOP_PARTITION_GDS)),$(abspath $(TOP_SRAM_LEFS) $(TOP_PARTITION_LEFS)),fakeram.*)

.PHONY: top-cts top-route top-eco top-final
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.detours.txt
top-eco: $(TOP_DIR)/5_mend.odb
top-final: $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.png $(TOP_DIR)/6_final.detours.txt

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.png $(TOP_DIR)/3_corner_route.txt

RESULTS += top-place

# Floorplan and scan check
.PHONY: check
check: port_w-check port_s-check

# Placement checks for CI
# The main partition from synthesis through placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
PLACE_CHECK_ENV = $(port_w_ENV) CHECK_SDC="constraints/are_port/func_full.sdc $(2)" CHECK_EDIT="$(3)" \
  CHECK_DB=$(port_w_DIR)/3_place.odb CHECK_REPORT=$(1)

.PHONY: ci-place
ci-place: $(port_w_DIR)/3_place.odb
	$(call PLACE_CHECK_ENV,$(port_w_DIR)/3_place.checks.txt) $(OPENROAD) flow/check_place.tcl \
	  > $(port_w_DIR)/3_place.checks.log 2>&1 || { cat $(port_w_DIR)/3_place.checks.txt; \
	  echo "ci-place: are_port_w failed its placement checks, see $(port_w_DIR)/3_place.checks.log"; exit 1; }
	cat $(port_w_DIR)/3_place.checks.txt

# Each bad input must fail the check named beside it, outside CI.
PLACE_CHECK_CASES := unconstrained_endpoint:timing unmatched_object:constraints illegal_macro:macros \
  unconnected_supply:supplies
PLACE_CHECK_DIR := $(BUILD)/flow_checks

$(PLACE_CHECK_DIR)/%.txt: $(port_w_DIR)/3_place.odb flow/check_place.tcl FORCE
	@mkdir -p $(@D)
	@check=$(patsubst $*:%,%,$(filter $*:%,$(PLACE_CHECK_CASES))); \
	  if $(call PLACE_CHECK_ENV,$@.new,$(wildcard tests/cases/flow_checks/$*.sdc),$(wildcard tests/cases/flow_checks/$*.tcl)) \
	    $(OPENROAD) flow/check_place.tcl > $(@D)/$*.log 2>&1; then \
	    echo "$*: the placement checks passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL $$check:" $@.new; then \
	    echo "$*: no $$check failure, see $(@D)/$*.log"; exit 1; \
	  fi; \
	  grep "FAIL" $@.new | sed "s/^/$*: /"; mv -f $@.new $@

.PHONY: ci-place-cases
ci-place-cases: $(foreach case,$(PLACE_CHECK_CASES),$(PLACE_CHECK_DIR)/$(firstword $(subst :, ,$(case))).txt)

# Early sign-off on every level
# are_port_w on its placed database, the others on their netlists. Each must give SIGNOFF PARTIAL
# with no failed check.
define early
.PHONY: early-$(1)
early-$(1): $(2)
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(1).toml -j $(THREADS) --early $(2) --out $(BUILD)/signoff/$(1).early \
	  > $(BUILD)/signoff/$(1).early.log 2>&1; status=$$$$?; cat $(BUILD)/signoff/$(1).early.log; \
	  if [ $$$$status -ne 0 ] || grep -q '^FAIL' $(BUILD)/signoff/$(1).early.log \
	      || ! grep -q '^SIGNOFF PARTIAL' $(BUILD)/signoff/$(1).early.log; then \
	    echo "early: $(1) did not give SIGNOFF PARTIAL with every check passed"; exit 1; fi

EARLY += early-$(1)
endef

$(eval $(call early,are_port_w,$(port_w_DIR)/3_place.odb))
$(eval $(call early,are_port_s,$(port_s_DIR)/1_synth.v))
$(eval $(call early,are_top,$(TOP_DIR)/1_synth.v))

.PHONY: early
early: $(EARLY)

.PHONY: results
results: $(RESULTS)

# Whole sign-off
# Every level to GDS, then the whole signoff run of each, partitions first,
# since the top's levels check reads their runs. A run that ends in SIGNOFF
# OPEN has only pending items failing; the target fails on FAIL or ERROR.
SIGNOFF_LEVELS := are_port_w are_port_s are_top

$(BUILD)/signoff/%.verdict: FORCE
	@mkdir -p $(@D)
	signoff run signoff/$*.toml -j $(THREADS) > $(BUILD)/signoff/$*.log 2>&1; echo "exit $$?" >> $(BUILD)/signoff/$*.log
	@grep -E '^(FAIL|SIGNOFF)' $(BUILD)/signoff/$*.log | tee $@
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $@ || { echo "signoff: $* did not pass or stand open"; exit 1; }

$(BUILD)/signoff/are_top.verdict: $(BUILD)/signoff/are_port_w.verdict $(BUILD)/signoff/are_port_s.verdict

.PHONY: signoff signoff-levels
signoff-levels: port_w-final port_s-final port_w-views port_s-views top-final
signoff: signoff-levels
	$(MAKE) $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff/$(level).verdict)
	$(MAKE) -k measure netlist-sims switch

# Protocol models, outside CI
include mk/model.mk

# The project's own measurements: clock trees, area and cells, flat timing, outside CI
include mk/measure.mk

# Scan flush and four-state reset simulations of the netlists, outside CI
include mk/netlist_sims.mk
.PHONY: netlist-sims
netlist-sims: scan-flush-port_w scan-flush-port_s scan-flush-top reset-x-port_w reset-x-port_s reset-x-top

# Netlist switch test of the link clock mux, outside CI
include mk/switch.mk
include mk/release.mk
.PHONY: switch
switch: switch-port_w switch-port_s

# Landing checks, as CI runs them
.PHONY: test
test:
	bash tests/ci.sh
