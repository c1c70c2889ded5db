# Link reset release test of the port partitions

RELEASE_BUILD := build/release
RELEASE_CORNERS ?= SS FF
RELEASE_CASE_CORNERS ?= SS FF
RELEASE_STEPS ?= 12
RELEASE_PLUSARGS ?=
RELEASE_SECONDS ?= 1800
RELEASE_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RELEASE_OPENROAD := openroad -no_init -no_splash -exit -threads 1

# Database and netlist under test, as for the switch test: ODB defaults to the level's final database, and without
# NETLIST the netlist is written from ODB. Each corner's SDF goes to build/release/<level>/<corner>, and each
# netlist's run to a folder of its name below that.
release_odb = $(or $(ODB),build/are_$(1)/6_final.odb)

# One level: the netlist, then for each corner the SDF and, for each netlist, the annotated copy, the simulation
# and its result line. Arguments are the target name, the output folder, the netlists (empty to write one from
# the database), the database and the corners. Any step that fails or leaves no result line makes the run fail.
define release_body
base=$(2); odb=$(4); netlists="$(3)"; failed=0; \
mkdir -p $$base; \
for tool in openroad iverilog vvp python3 timeout; do \
  command -v $$tool > /dev/null || { echo "$(1): FAIL, $$tool is not installed"; exit 1; }; \
done; \
[ -f $$odb ] || { echo "$(1): FAIL, no database $$odb"; exit 1; }; \
[ -d $(RELEASE_KIT) ] || { echo "$(1): FAIL, no cell models in $(RELEASE_KIT)"; exit 1; }; \
if [ -z "$$netlists" ]; then \
  netlists=$$base/written.v; \
  SWITCH_ODB=$$odb SWITCH_NETLIST=$$netlists $(RELEASE_OPENROAD) flow/switch/netlist.tcl > $$base/written.log 2>&1 \
    || { echo "$(1): FAIL, netlist not written (see $$base/written.log)"; exit 1; }; \
fi; \
for netlist in $$netlists; do \
  [ -f $$netlist ] || { echo "$(1): FAIL, no netlist $$netlist"; exit 1; }; \
done; \
for corner in $(5); do \
  sdf=$$base/$$corner; mkdir -p $$sdf; rm -f $$sdf/delays.sdf $$sdf/delays.sdf.parasitics; \
  case $$corner in SS) libs="$(SLOW_LIBS)"; value=max;; \
                   FF) libs="$(FAST_LIBS)"; value=min;; \
                   *) echo "$(1) $$corner: FAIL, unknown corner"; failed=1; continue;; esac; \
  start=$$(date +%s); \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SWITCH_ODB=$$odb SWITCH_LIBS="$$libs" SWITCH_SDF=$$sdf/delays.sdf \
    SWITCH_SPEF=$$sdf/extracted.spef $(RELEASE_OPENROAD) flow/switch/sdf.tcl > $$sdf/sdf.log 2>&1 \
    && [ -s $$sdf/delays.sdf ] && [ -s $$sdf/delays.sdf.parasitics ] \
    || { echo "$(1) $$corner: FAIL, no SDF (see $$sdf/sdf.log)"; failed=1; continue; }; \
  sdf_seconds=$$(( $$(date +%s) - start )); \
  for netlist in $$netlists; do \
    name=$$(basename $$netlist .v); run=$$sdf/$$name; mkdir -p $$run; rm -f $$run/sim.log $$run/sim.vvp; \
    start=$$(date +%s); \
    python3 tb/switch/annotate.py $$netlist $$sdf/delays.sdf $$value $(RELEASE_KIT) $$run > $$run/annotate.log 2>&1 \
      || { echo "$(1) $$corner ($$name): FAIL, delays not carried into the netlist (see $$run/annotate.log)"; \
           failed=1; continue; }; \
    iverilog -g2012 -gspecify -I $$run -o $$run/sim.vvp tb/release/release_tb.sv $$run/netlist.v $$run/cells.v \
      > $$run/compile.log 2>&1 \
      || { echo "$(1) $$corner ($$name): FAIL, compile error (see $$run/compile.log)"; failed=1; continue; }; \
    timeout $(RELEASE_SECONDS) vvp -n $$run/sim.vvp +delays=$$corner +steps=$(RELEASE_STEPS) $(RELEASE_PLUSARGS) \
      > $$run/sim.log 2>&1; code=$$?; \
    seconds=$$(( $$(date +%s) - start )); \
    result=$$(grep "^RELEASE " $$run/sim.log | tail -n 1); \
    if [ $$code -ne 0 ] || [ -z "$$result" ]; then \
      echo "$(1) $$corner ($$name): FAIL, simulation ended with code $$code and no result line (see $$run/sim.log)"; \
      failed=1; \
    else \
      echo "$(1) $$corner ($$name.v, $$(cat $$sdf/delays.sdf.parasitics) parasitics, SDF $$sdf_seconds s, run $$seconds s): $${result#RELEASE }"; \
      case "$$result" in "RELEASE PASS "*) ;; *) failed=1;; esac; \
    fi; \
  done; \
done; \
exit $$failed
endef

.PHONY: release-port_w release-port_s
release-port_w:
	@$(call release_body,release-port_w,$(RELEASE_BUILD)/port_w,$(NETLIST),$(call release_odb,port_w),$(RELEASE_CORNERS))

release-port_s:
	@$(call release_body,release-port_s,$(RELEASE_BUILD)/port_s,$(NETLIST),$(call release_odb,port_s),$(RELEASE_CORNERS))

# Bad input
# The are_port_w netlist with the link side's term tied out of the full-rate stop must fail with an early
# lnk_clk_ready pulse, and the same run on the unchanged netlist must pass. Both share each corner's SDF.
RELEASE_CASE_DIR := $(RELEASE_BUILD)/cases

.PHONY: release-case-mutant
release-case-mutant:
	@mkdir -p $(RELEASE_CASE_DIR)
	@odb=$(call release_odb,port_w); design=$(NETLIST); \
	[ -f $$odb ] || { echo "release-case-mutant: FAIL, no database $$odb"; exit 1; }; \
	if [ -z "$$design" ]; then \
	  design=$(RELEASE_CASE_DIR)/design.v; \
	  SWITCH_ODB=$$odb SWITCH_NETLIST=$$design $(RELEASE_OPENROAD) flow/switch/netlist.tcl \
	    > $(RELEASE_CASE_DIR)/design.log 2>&1 \
	    || { echo "release-case-mutant: FAIL, netlist not written (see $(RELEASE_CASE_DIR)/design.log)"; exit 1; }; \
	fi; \
	python3 tests/cases/release/tie_active_nor.py $$design $(RELEASE_CASE_DIR)/tied_active.v \
	  || { echo "release-case-mutant: FAIL, no mutant netlist"; exit 1; }; \
	( $(call release_body,release-case-mutant,$(RELEASE_CASE_DIR),$$design $(RELEASE_CASE_DIR)/tied_active.v,$$odb,$(RELEASE_CASE_CORNERS)) ) \
	  > $(RELEASE_CASE_DIR)/cases.log 2>&1; cat $(RELEASE_CASE_DIR)/cases.log; \
	name=$$(basename $$design .v); failed=0; \
	for corner in $(RELEASE_CASE_CORNERS); do \
	  good=$(RELEASE_CASE_DIR)/$$corner/$$name/sim.log; bad=$(RELEASE_CASE_DIR)/$$corner/tied_active/sim.log; \
	  if ! grep -q "^RELEASE PASS " $$good 2> /dev/null; then \
	    echo "release-case-mutant $$corner: FAIL, the unchanged netlist did not pass"; failed=1; \
	  elif ! grep -q "^RELEASE FAIL " $$bad 2> /dev/null; then \
	    echo "release-case-mutant $$corner: FAIL, the mutant netlist was not caught"; failed=1; \
	  elif ! grep -q "^release: .* lnk_clk_ready rises [2-9] " $$bad; then \
	    echo "release-case-mutant $$corner: FAIL, the mutant netlist failed without an early lnk_clk_ready pulse"; \
	    failed=1; \
	  else \
	    echo "release-case-mutant $$corner: PASS, the mutant pulses lnk_clk_ready early at $$(grep -c "^release: .* lnk_clk_ready rises [2-9] " $$bad) of $(RELEASE_STEPS) offsets and the unchanged netlist passes"; \
	  fi; \
	done; \
	exit $$failed
