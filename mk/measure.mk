# Measurements beside sign-off
# Each target writes its reports under MEASURE_DIR and fails when a figure misses its limit or an input is
# missing or can't be read. The inputs default to each level's final files and may be given as variables.

MEASURE_DIR ?= build/measure
MEASURE_SCRIPTS := flow/measure
MEASURE_OPENROAD := openroad -no_init -no_splash -exit -threads 1
MEASURE_STA := sta -no_init -no_splash -exit

# Final databases
MEASURE_DB_are_port_w ?= build/are_port_w/6_final.odb
MEASURE_DB_are_port_s ?= build/are_port_s/6_final.odb
MEASURE_DB_are_top ?= build/are_top/6_final.odb

# Parasitics for the clock trees
# Each level's SPEF is extracted from its routed database, unless MEASURE_SPEF_<level> names one. With
# MEASURE_PARASITICS = placement they are estimated from a placed database instead, and every report says so.
MEASURE_PARASITICS ?= extract
MEASURE_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
MEASURE_PARASITICS_DIR ?= $(MEASURE_DIR)/parasitics
MEASURE_SPEF_are_port_w ?=
MEASURE_SPEF_are_port_s ?=
MEASURE_SPEF_are_top ?=
measure_spef = $(if $(MEASURE_SPEF_$(1)),$(MEASURE_SPEF_$(1)),$(MEASURE_PARASITICS_DIR)/$(1).spef)

# Netlists and parasitics of the sign-off runs, for flat timing
MEASURE_SIGNOFF_DIR ?= build/signoff
MEASURE_NETLIST_are_port_w ?= $(MEASURE_SIGNOFF_DIR)/are_port_w/layout/final.v
MEASURE_NETLIST_are_port_s ?= $(MEASURE_SIGNOFF_DIR)/are_port_s/layout/final.v
MEASURE_NETLIST_are_top ?= $(MEASURE_SIGNOFF_DIR)/are_top/layout/final.v
MEASURE_FLAT_SPEF_are_port_w_SS ?= $(MEASURE_SIGNOFF_DIR)/are_port_w/parasitics/SS.spef
MEASURE_FLAT_SPEF_are_port_s_SS ?= $(MEASURE_SIGNOFF_DIR)/are_port_s/parasitics/SS.spef
MEASURE_FLAT_SPEF_are_top_SS ?= $(MEASURE_SIGNOFF_DIR)/are_top/parasitics/SS.spef
MEASURE_FLAT_SPEF_are_port_w_FF ?= $(MEASURE_SIGNOFF_DIR)/are_port_w/parasitics/FF.spef
MEASURE_FLAT_SPEF_are_port_s_FF ?= $(MEASURE_SIGNOFF_DIR)/are_port_s/parasitics/FF.spef
MEASURE_FLAT_SPEF_are_top_FF ?= $(MEASURE_SIGNOFF_DIR)/are_top/parasitics/FF.spef

# Libraries
# The kit's sequential views condition the clock gates' clock arcs on ENA and SE, and OpenSTA then passes no
# rising edge through a gate whose enable a mode holds at 1. Run-time copies without that condition are read.
MEASURE_LIBERTY_DIR ?= $(MEASURE_DIR)/liberty
measure_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(MEASURE_LIBERTY_DIR)/$(notdir $(lib)),$(lib)))
MEASURE_SLOW_LIBS := $(call measure_libs,$(SLOW_LIBS))
MEASURE_FAST_LIBS := $(call measure_libs,$(FAST_LIBS))
MEASURE_VIEWS ?= $(TOP_PARTITION_LIBS)
MEASURE_LIBS_are_port_w = $(MEASURE_SLOW_LIBS)
MEASURE_LIBS_are_port_s = $(MEASURE_SLOW_LIBS)
MEASURE_LIBS_are_top = $(MEASURE_SLOW_LIBS) $(TOP_SRAM_LIBS) $(MEASURE_VIEWS)

$(MEASURE_LIBERTY_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# Constraints by level
MEASURE_SDC_DIR_are_port_w := constraints/are_port
MEASURE_SDC_DIR_are_port_s := constraints/are_port
MEASURE_SDC_DIR_are_top := constraints/are_top

# Limits of the specification
MEASURE_LINK_INSERTION_PS ?= 420
MEASURE_LINK_SKEW_PS ?= 80
MEASURE_CORE_INSERTION_PS ?= 595
MEASURE_CORE_SKEW_PS ?= 100
MEASURE_PARTITION_UTILIZATION_PCT ?= 58
MEASURE_TOP_UTILIZATION_PCT ?= 52
MEASURE_CHANNEL_UM ?= 12
MEASURE_SLVT_PCT ?= 25

# Parasitics of one level, reused while its database is older
# No file of a level's flow is a prerequisite here, so that a measurement never rebuilds a stage.
define measure_parasitics_rule
.PHONY: $(MEASURE_PARASITICS_DIR)/$(1).spef
$(MEASURE_PARASITICS_DIR)/$(1).spef: $(MEASURE_SLOW_LIBS)
	@mkdir -p $$(@D)
	@test -f $$(MEASURE_DB_$(1)) || { echo "measure: missing input $$(MEASURE_DB_$(1))"; exit 1; }
	@if [ -f $$@ ] && [ $$@ -nt $$(MEASURE_DB_$(1)) ] && [ "$$$$(cat $$@.mode 2> /dev/null)" = \
	    "$$(MEASURE_PARASITICS) $$(MEASURE_DB_$(1))" ]; then \
	  echo "measure: $$@ is newer than $$(MEASURE_DB_$(1)), kept"; \
	else \
	  echo "measure: parasitics of $(1) ($$(MEASURE_PARASITICS)), log in $$@.log"; \
	  MEASURE_DB=$$(MEASURE_DB_$(1)) MEASURE_LIBS="$$(MEASURE_LIBS_$(1))" MEASURE_SPEF=$$@ \
	    MEASURE_PARASITICS=$$(MEASURE_PARASITICS) MEASURE_RULES=$$(MEASURE_RULES) \
	    $$(MEASURE_OPENROAD) $$(MEASURE_SCRIPTS)/parasitics.tcl > $$@.log 2>&1 || { tail -n 5 $$@.log; exit 1; }; \
	  echo "$$(MEASURE_PARASITICS) $$(MEASURE_DB_$(1))" > $$@.mode; \
	fi
endef
$(foreach level,are_port_w are_port_s are_top,$(eval $(call measure_parasitics_rule,$(level))))

# Clock trees
# Each partition's link tree at both rates and its core tree, then the top's core tree, which joins every
# partition instance's own tree behind its core_clk pin.
MEASURE_CLOCK_RUNS ?= are_port_w.func_full are_port_w.func_compat are_port_s.func_full are_port_s.func_compat \
  are_top.func_full
MEASURE_CLOCKS_DIR = $(MEASURE_DIR)/clock_trees
MEASURE_TREES_func_full = {link_full lnk_tree lnk_f_clk $(MEASURE_LINK_INSERTION_PS) $(MEASURE_LINK_SKEW_PS)} \
  {core core_clk core_clk {} {}}
MEASURE_TREES_func_compat = {link_compat lnk_tree lnk_c_clk $(MEASURE_LINK_INSERTION_PS) $(MEASURE_LINK_SKEW_PS)} \
  {core core_clk core_clk {} {}}
MEASURE_CLOCK_SOURCES = The link tree limits ($(MEASURE_LINK_INSERTION_PS) ps insertion and $(MEASURE_LINK_SKEW_PS) ps \
  skew from the pins through the mux, at both rates) and the core_clk limits ($(MEASURE_CORE_INSERTION_PS) ps \
  insertion to any flop or macro and $(MEASURE_CORE_SKEW_PS) ps skew across the hierarchy) are the specification's, \
  from the requirements of piculet-are, section Targets, as the Design plan carries them in Floorplan, section \
  Clock trees.

measure_clock_env = MEASURE_LEVEL=$(1) MEASURE_MODE=$(2) MEASURE_DB=$(MEASURE_DB_$(1)) \
  MEASURE_LIBS="$(MEASURE_LIBS_$(1))" MEASURE_SPEF=$(call measure_spef,$(1)) \
  MEASURE_SDC=$(MEASURE_SDC_DIR_$(1))/$(2).sdc MEASURE_REPORT=$(MEASURE_CLOCKS_DIR)/$(1).$(2).txt \
  MEASURE_GATE_MASTERS="ICG*" MEASURE_LIMIT_SOURCES="$(MEASURE_CLOCK_SOURCES)" \
  $(if $(filter are_top,$(1)),MEASURE_TREES= \
    MEASURE_HIERARCHY="core core_clk core_clk $(MEASURE_CORE_INSERTION_PS) $(MEASURE_CORE_SKEW_PS)" \
    MEASURE_MACRO_CLOCK="{$(TOP_SRAMS)} clk" \
    MEASURE_BLOCKS="$(foreach block,$(TOP_PARTITIONS),$(block) $(MEASURE_CLOCKS_DIR)/$(block).func_full.txt core core_clk)", \
    MEASURE_TREES="$(MEASURE_TREES_$(2))" MEASURE_BLOCKS=)

# One clock tree session
# A session that fails leaves the others to run, and the target fails at the end.
define measure_clock_run
echo "measure: clock trees of $(1) in $(2)"; \
rm -f $(MEASURE_CLOCKS_DIR)/$(1).$(2).txt; \
$(call measure_clock_env,$(1),$(2)) $(MEASURE_OPENROAD) $(MEASURE_SCRIPTS)/clock_trees.tcl \
  > $(MEASURE_CLOCKS_DIR)/$(1).$(2).log 2>&1 || { status=1; tail -n 3 $(MEASURE_CLOCKS_DIR)/$(1).$(2).log; }; \
cat $(MEASURE_CLOCKS_DIR)/$(1).$(2).txt >> $(MEASURE_DIR)/clock_trees.txt 2> /dev/null \
  || echo "RESULT FAIL: no report from the session of $(1) in $(2)" >> $(MEASURE_DIR)/clock_trees.txt;
endef

.PHONY: measure-clocks
measure-clocks: $(foreach run,$(MEASURE_CLOCK_RUNS),$(if $(MEASURE_SPEF_$(basename $(run))),,\
    $(MEASURE_PARASITICS_DIR)/$(basename $(run)).spef)) $(MEASURE_SLOW_LIBS)
	@mkdir -p $(MEASURE_CLOCKS_DIR)
	@rm -f $(MEASURE_DIR)/clock_trees.txt
	@status=0; \
	$(foreach run,$(MEASURE_CLOCK_RUNS),$(call measure_clock_run,$(basename $(run)),$(subst .,,$(suffix $(run))))) \
	grep "^RESULT" $(MEASURE_DIR)/clock_trees.txt; \
	if [ $$status -ne 0 ] || grep -q "^RESULT FAIL" $(MEASURE_DIR)/clock_trees.txt; then \
	  echo "measure-clocks: FAIL, see $(MEASURE_DIR)/clock_trees.txt"; exit 1; fi; \
	echo "measure-clocks: PASS, see $(MEASURE_DIR)/clock_trees.txt"

# Utilization, channels, SLVT share and hold padding
MEASURE_CELL_LEVELS ?= are_port_w are_port_s are_top
MEASURE_CELLS_DIR = $(MEASURE_DIR)/area_and_cells
MEASURE_CELL_SOURCES = The utilization limits ($(MEASURE_PARTITION_UTILIZATION_PCT)% in a partition and \
  $(MEASURE_TOP_UTILIZATION_PCT)% at the top), the channel limit ($(MEASURE_CHANNEL_UM) um between partitions) and \
  the SLVT limit ($(MEASURE_SLVT_PCT)% of the cells) are the specification's, from the requirements of piculet-are, \
  section Targets. The Design plan counts the top's utilization over the L in Floorplan and the SLVT share in \
  Sizes and margins, section Threshold voltage. Hold padding is counted by class for the Design review, row R10, \
  and has no limit.

measure_cell_env = MEASURE_LEVEL=$(1) MEASURE_DB=$(MEASURE_DB_$(1)) MEASURE_LIBS="$(MEASURE_LIBS_$(1))" \
  MEASURE_SDC=$(MEASURE_SDC_DIR_$(1))/func_full.sdc MEASURE_REPORT=$(MEASURE_CELLS_DIR)/$(1).txt \
  MEASURE_SLVT_PCT=$(MEASURE_SLVT_PCT) MEASURE_SLVT_MASTERS="*_ASAP7_75t_SL" \
  MEASURE_HOLD_NAMES="hold* input_pad_*" MEASURE_HOLD_MASTERS="HB*" MEASURE_BUFFER_MASTERS="BUF*" \
  MEASURE_GATE_MASTERS="ICG*" \
  MEASURE_SRAM_MASTERS="$(TOP_SRAMS)" MEASURE_SRAM_CLOCK_PIN=clk MEASURE_LIMIT_SOURCES="$(MEASURE_CELL_SOURCES)" \
  $(if $(filter are_top,$(1)),MEASURE_UTILIZATION_PCT=$(MEASURE_TOP_UTILIZATION_PCT) \
    MEASURE_PARTITION_MASTERS="$(TOP_PARTITIONS)" MEASURE_CHANNEL_UM=$(MEASURE_CHANNEL_UM) \
    MEASURE_BLOCKS="$(foreach block,$(TOP_PARTITIONS),$(block) $(MEASURE_CELLS_DIR)/$(block).txt)", \
    MEASURE_UTILIZATION_PCT=$(MEASURE_PARTITION_UTILIZATION_PCT))

define measure_cell_run
echo "measure: area and cells of $(1)"; \
rm -f $(MEASURE_CELLS_DIR)/$(1).txt; \
$(call measure_cell_env,$(1)) $(MEASURE_OPENROAD) $(MEASURE_SCRIPTS)/area_and_cells.tcl \
  > $(MEASURE_CELLS_DIR)/$(1).log 2>&1 || { status=1; tail -n 3 $(MEASURE_CELLS_DIR)/$(1).log; }; \
cat $(MEASURE_CELLS_DIR)/$(1).txt >> $(MEASURE_DIR)/area_and_cells.txt 2> /dev/null \
  || echo "RESULT FAIL: no report from the session of $(1)" >> $(MEASURE_DIR)/area_and_cells.txt;
endef

.PHONY: measure-cells
measure-cells: $(MEASURE_SLOW_LIBS)
	@mkdir -p $(MEASURE_CELLS_DIR)
	@rm -f $(MEASURE_DIR)/area_and_cells.txt
	@status=0; \
	$(foreach level,$(MEASURE_CELL_LEVELS),$(call measure_cell_run,$(level))) \
	grep "^RESULT" $(MEASURE_DIR)/area_and_cells.txt; \
	if [ $$status -ne 0 ] || grep -q "^RESULT FAIL" $(MEASURE_DIR)/area_and_cells.txt; then \
	  echo "measure-cells: FAIL, see $(MEASURE_DIR)/area_and_cells.txt"; exit 1; fi; \
	echo "measure-cells: PASS, see $(MEASURE_DIR)/area_and_cells.txt"

# Flat timing, one session for each corner and mode
# A session takes 12 to 17 minutes and 4.5 GB at full size, most of it spent where the top's constraints place
# the port budgets on the clocks' mean arrival, which the flat design computes over all its registers.
MEASURE_FLAT_CORNERS ?= SS FF
MEASURE_FLAT_MODES ?= func_full func_compat scan_shift
MEASURE_FLAT_PATHS ?= 10
MEASURE_FLAT_DIR = $(MEASURE_DIR)/flat_timing
MEASURE_FLAT_LIBS_SS = $(MEASURE_SLOW_LIBS) $(TOP_SRAM_LIBS)
MEASURE_FLAT_LIBS_FF = $(MEASURE_FAST_LIBS) $(TOP_SRAM_LIBS)

measure_flat_env = MEASURE_MODE=$(1) MEASURE_CORNER=$(2) MEASURE_TOP=are_top MEASURE_PATHS=$(MEASURE_FLAT_PATHS) \
  MEASURE_LIBS="$(MEASURE_FLAT_LIBS_$(2))" \
  MEASURE_NETLISTS="$(foreach level,$(TOP_PARTITIONS) are_top,$(MEASURE_NETLIST_$(level)))" \
  MEASURE_TOP_SPEF=$(MEASURE_FLAT_SPEF_are_top_$(2)) \
  MEASURE_BLOCK_SPEFS="$(foreach block,$(TOP_PARTITIONS),$(block) $(MEASURE_FLAT_SPEF_$(block)_$(2)))" \
  MEASURE_TOP_SDC=constraints/are_top/$(1).sdc MEASURE_PARTITION_SDC=constraints/are_port/$(1).sdc \
  MEASURE_REPORT=$(MEASURE_FLAT_DIR)/$(1).$(2).txt

# A session's target stands for its report, written whether or not the slack is met, so that make -j can run
# the sessions side by side.
define measure_flat_rule
.PHONY: $(MEASURE_FLAT_DIR)/$(1).$(2).session
$(MEASURE_FLAT_DIR)/$(1).$(2).session: $(MEASURE_FLAT_LIBS_$(2))
	@mkdir -p $$(@D)
	@rm -f $(MEASURE_FLAT_DIR)/$(1).$(2).txt
	@echo "measure: flat timing in $(1) at $(2), log in $(MEASURE_FLAT_DIR)/$(1).$(2).log"
	@$$(call measure_flat_env,$(1),$(2)) $$(MEASURE_STA) $$(MEASURE_SCRIPTS)/flat_timing.tcl \
	  > $(MEASURE_FLAT_DIR)/$(1).$(2).log 2>&1 || tail -n 3 $(MEASURE_FLAT_DIR)/$(1).$(2).log
endef
$(foreach corner,$(MEASURE_FLAT_CORNERS),$(foreach mode,$(MEASURE_FLAT_MODES),\
  $(eval $(call measure_flat_rule,$(mode),$(corner)))))

MEASURE_FLAT_SESSIONS = $(foreach corner,$(MEASURE_FLAT_CORNERS),$(foreach mode,$(MEASURE_FLAT_MODES),$(mode).$(corner)))

.PHONY: measure-flat
measure-flat: $(foreach session,$(MEASURE_FLAT_SESSIONS),$(MEASURE_FLAT_DIR)/$(session).session)
	@rm -f $(MEASURE_DIR)/flat_timing.txt
	@for session in $(MEASURE_FLAT_SESSIONS); do \
	  cat $(MEASURE_FLAT_DIR)/$$session.txt >> $(MEASURE_DIR)/flat_timing.txt 2> /dev/null \
	    || echo "RESULT FAIL: no report from the session $$session" >> $(MEASURE_DIR)/flat_timing.txt; \
	done
	@grep "^RESULT" $(MEASURE_DIR)/flat_timing.txt
	@if grep -q "^RESULT FAIL" $(MEASURE_DIR)/flat_timing.txt; then \
	  echo "measure-flat: FAIL, see $(MEASURE_DIR)/flat_timing.txt"; exit 1; fi
	@echo "measure-flat: PASS, see $(MEASURE_DIR)/flat_timing.txt"

# Buffers at the top's ports
# Stands in for sign-off's port_buffers item at the top, which can't see a partition's own port buffer behind
# its pin (signoff/pending).
MEASURE_PORTS_DB ?= $(MEASURE_DB_are_top)
MEASURE_PORTS_PARTITION_DBS ?= $(foreach block,$(TOP_PARTITIONS),$(block) $(MEASURE_DB_$(block)))

.PHONY: measure-ports
measure-ports:
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(MEASURE_DIR)/port_buffers.txt
	@echo "measure: buffers at the top's ports, log in $(MEASURE_DIR)/port_buffers.log"
	@MEASURE_DB=$(MEASURE_PORTS_DB) MEASURE_PARTITION_DBS="$(MEASURE_PORTS_PARTITION_DBS)" \
	  MEASURE_REPORT=$(MEASURE_DIR)/port_buffers.txt $(MEASURE_OPENROAD) $(MEASURE_SCRIPTS)/port_buffers.tcl \
	  > $(MEASURE_DIR)/port_buffers.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|PASS)" $(MEASURE_DIR)/port_buffers.txt 2> /dev/null | head -n 20 || tail -n 3 $(MEASURE_DIR)/port_buffers.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS port buffers" $(MEASURE_DIR)/port_buffers.txt 2> /dev/null; then \
	    echo "measure-ports: FAIL, see $(MEASURE_DIR)/port_buffers.txt"; exit 1; fi; \
	  echo "measure-ports: PASS, see $(MEASURE_DIR)/port_buffers.txt"

# Every measurement, each run even when another fails
.PHONY: measure
measure:
	@status=0; \
	for target in measure-clocks measure-cells measure-ports measure-flat; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# Bad inputs
# Each case in tests/cases/measure names a target, the variables that spoil its input, and a line that the
# failure must print. The cases reuse the measured parasitics and library copies.
MEASURE_CASES ?= $(basename $(notdir $(wildcard tests/cases/measure/*.case)))

.PHONY: measure-cases
measure-cases:
	@failed=0; \
	for name in $(MEASURE_CASES); do \
	  case=tests/cases/measure/$$name.case; \
	  target=$$(sed -n 's/^target //p' $$case); \
	  expect=$$(sed -n 's/^expect //p' $$case); \
	  settings=$$(sed -n 's/^set //p' $$case); \
	  directory=$(MEASURE_DIR)/cases/$$name; \
	  rm -rf $$directory; mkdir -p $$directory; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target MEASURE_DIR=$$directory \
	      MEASURE_PARASITICS_DIR=$(MEASURE_PARASITICS_DIR) MEASURE_LIBERTY_DIR=$(MEASURE_LIBERTY_DIR) \
	      $$settings > $$directory/make.log 2>&1; then \
	    echo "FAIL $$name: $$target passed a bad input"; failed=$$((failed + 1)); \
	  elif ! grep -rqE "$$expect" $$directory; then \
	    echo "FAIL $$name: $$target failed without the line /$$expect/, see $$directory"; failed=$$((failed + 1)); \
	  else \
	    echo "PASS $$name: $$(grep -rhE "$$expect" $$directory | head -n 1)"; \
	  fi; \
	done; \
	echo "measure-cases: $$failed of $(words $(MEASURE_CASES)) cases did not fail as expected"; \
	[ $$failed -eq 0 ]
