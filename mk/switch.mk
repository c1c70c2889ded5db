# Rate switch test of the port partitions

SWITCH_BUILD := build/switch
SWITCH_CORNERS ?= SS FF
SWITCH_SWITCHES ?= 10
SWITCH_SEED ?= 1
SWITCH_THRESHOLD ?= 450.0
SWITCH_PLUSARGS ?=
SWITCH_SECONDS ?= 3600
SWITCH_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SWITCH_OPENROAD := openroad -no_init -no_splash -exit -threads 1

# The slow corner takes the late value of every delay and the fast corner the early one
SWITCH_VALUE_SS := max
SWITCH_VALUE_FF := min
SWITCH_LIBS_SS = $(SLOW_LIBS)
SWITCH_LIBS_FF = $(FAST_LIBS)

# Database and netlist under test, for example ODB=build/are_port_w/6_final.odb NETLIST=build/are_port_w/6_final.v.
# ODB defaults to the level's final database, and without NETLIST the netlist is written from ODB. A run's files
# go to build/switch/<level>/<netlist or database name>/<corner>.
switch_odb = $(or $(ODB),build/are_$(1)/6_final.odb)

# One level: the netlist, then for each corner the SDF, the annotated netlist, the simulation and its result
# line. Arguments are the level, the netlist (empty to write it from the database), the database and the
# corners. Any step that fails or leaves no result line makes the run fail.
define switch_body
dir=$(SWITCH_BUILD)/$(1)/$(basename $(notdir $(or $(2),$(3)))); odb=$(3); netlist=$(2); failed=0; \
mkdir -p $$dir; \
for tool in openroad iverilog vvp python3 timeout; do \
  command -v $$tool > /dev/null || { echo "switch-$(1): FAIL, $$tool is not installed"; exit 1; }; \
done; \
[ -f $$odb ] || { echo "switch-$(1): FAIL, no database $$odb"; exit 1; }; \
[ -d $(SWITCH_KIT) ] || { echo "switch-$(1): FAIL, no cell models in $(SWITCH_KIT)"; exit 1; }; \
if [ -z "$$netlist" ]; then \
  netlist=$$dir/written.v; \
  SWITCH_ODB=$$odb SWITCH_NETLIST=$$netlist $(SWITCH_OPENROAD) flow/switch/netlist.tcl > $$dir/written.log 2>&1 \
    || { echo "switch-$(1): FAIL, netlist not written (see $$dir/written.log)"; exit 1; }; \
fi; \
[ -f $$netlist ] || { echo "switch-$(1): FAIL, no netlist $$netlist"; exit 1; }; \
for corner in $(4); do \
  run=$$dir/$$corner; mkdir -p $$run; rm -f $$run/sim.log $$run/sim.vvp; \
  case $$corner in SS) libs="$(SWITCH_LIBS_SS)"; value=$(SWITCH_VALUE_SS);; \
                   FF) libs="$(SWITCH_LIBS_FF)"; value=$(SWITCH_VALUE_FF);; \
                   *) echo "switch-$(1) $$corner: FAIL, unknown corner"; failed=1; continue;; esac; \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SWITCH_ODB=$$odb SWITCH_LIBS="$$libs" SWITCH_SDF=$$run/delays.sdf \
    SWITCH_SPEF=$$run/extracted.spef $(SWITCH_OPENROAD) flow/switch/sdf.tcl > $$run/sdf.log 2>&1 \
    && [ -s $$run/delays.sdf ] \
    || { echo "switch-$(1) $$corner: FAIL, no SDF (see $$run/sdf.log)"; failed=1; continue; }; \
  python3 tb/switch/annotate.py $$netlist $$run/delays.sdf $$value $(SWITCH_KIT) $$run > $$run/annotate.log 2>&1 \
    || { echo "switch-$(1) $$corner: FAIL, delays not carried into the netlist (see $$run/annotate.log)"; \
         failed=1; continue; }; \
  iverilog -g2012 -gspecify -I $$run -o $$run/sim.vvp tb/switch/switch_tb.sv $$run/netlist.v $$run/cells.v \
    > $$run/compile.log 2>&1 \
    || { echo "switch-$(1) $$corner: FAIL, compile error (see $$run/compile.log)"; failed=1; continue; }; \
  timeout $(SWITCH_SECONDS) vvp -n $$run/sim.vvp +delays=$$corner +switches=$(SWITCH_SWITCHES) +seed=$(SWITCH_SEED) \
    +threshold=$(SWITCH_THRESHOLD) +edges=$$run/edges.txt $(SWITCH_PLUSARGS) > $$run/sim.log 2>&1; code=$$?; \
  result=$$(grep "^SWITCH " $$run/sim.log | tail -n 1); \
  if [ $$code -ne 0 ] || [ -z "$$result" ]; then \
    echo "switch-$(1) $$corner: FAIL, simulation ended with code $$code and no result line (see $$run/sim.log)"; \
    failed=1; \
  else \
    echo "switch-$(1) $$corner ($$(basename $$netlist), $$(cat $$run/delays.sdf.parasitics) parasitics): $${result#SWITCH }"; \
    case "$$result" in "SWITCH PASS "*) ;; *) failed=1;; esac; \
  fi; \
done; \
exit $$failed
endef

.PHONY: switch-port_w switch-port_s
switch-port_w:
	@$(call switch_body,port_w,$(NETLIST),$(call switch_odb,port_w),$(SWITCH_CORNERS))

switch-port_s:
	@$(call switch_body,port_s,$(NETLIST),$(call switch_odb,port_s),$(SWITCH_CORNERS))

# Bad input
# The are_port_w netlist with both clock gates of the mux held open must fail with short pulses at the mux
# output. The case runs at the slow corner only.
SWITCH_CASE_DIR := $(SWITCH_BUILD)/cases
SWITCH_CASE_NETLIST := $(SWITCH_CASE_DIR)/forced_enables.v

.PHONY: switch-case-forced
switch-case-forced:
	@mkdir -p $(SWITCH_CASE_DIR)
	@python3 tests/cases/switch/force_enables.py $(or $(NETLIST),build/are_port_w/6_final.v) $(SWITCH_CASE_NETLIST)
	@( $(call switch_body,port_w,$(SWITCH_CASE_NETLIST),$(call switch_odb,port_w),SS) ) \
	  > $(SWITCH_CASE_DIR)/forced_enables.log 2>&1; code=$$?; cat $(SWITCH_CASE_DIR)/forced_enables.log; \
	if [ $$code -ne 0 ] && grep -q "pulse of .* at the link clock mux output" \
	     $(SWITCH_BUILD)/port_w/forced_enables/SS/sim.log; then \
	  echo "switch-case-forced: PASS, the netlist with forced enables fails with short pulses at the mux output"; \
	else \
	  echo "switch-case-forced: FAIL, the netlist with forced enables was not caught"; exit 1; \
	fi
