# Netlist simulations in Icarus Verilog, outside CI
BUILD ?= build
NETLIST_SIM_BUILD := $(BUILD)/scansim
NETLIST_SIM := python3 tb/netlist/netlist_sim.py

# Netlists and stitching reports
# Each target takes NETLIST, by default the level's final netlist, and the top's targets also take the
# partitions' netlists. Chain lengths are held to the stitching reports that placement writes.
PORT_W_NETLIST ?= $(BUILD)/are_port_w/6_final.v
PORT_S_NETLIST ?= $(BUILD)/are_port_s/6_final.v
PORT_W_SCAN_REPORT ?= $(BUILD)/are_port_w/3_place.scan.txt
PORT_S_SCAN_REPORT ?= $(BUILD)/are_port_s/3_place.scan.txt
NETLIST_SIM_PARTITIONS = --partition are_port_w:$(PORT_W_NETLIST):$(PORT_W_SCAN_REPORT) \
  --partition are_port_s:$(PORT_S_NETLIST):$(PORT_S_SCAN_REPORT)

.PHONY: scan-flush-port_w scan-flush-port_s scan-flush-top reset-x-port_w reset-x-port_s reset-x-top

# Scan flush
scan-flush-port_w: NETLIST ?= $(PORT_W_NETLIST)
scan-flush-port_w: SCAN_REPORT ?= $(PORT_W_SCAN_REPORT)
scan-flush-port_w:
	$(NETLIST_SIM) scan-flush --level are_port_w --netlist $(NETLIST) --report $(SCAN_REPORT) \
	  --work $(NETLIST_SIM_BUILD)/scan_flush_port_w

scan-flush-port_s: NETLIST ?= $(PORT_S_NETLIST)
scan-flush-port_s: SCAN_REPORT ?= $(PORT_S_SCAN_REPORT)
scan-flush-port_s:
	$(NETLIST_SIM) scan-flush --level are_port_s --netlist $(NETLIST) --report $(SCAN_REPORT) \
	  --work $(NETLIST_SIM_BUILD)/scan_flush_port_s

# The top's report lists only the flops of its own segments on each chain. Its flush shifts about 10,000
# cycles through 73,000 flops and takes over an hour on one thread.
scan-flush-top: NETLIST ?= $(BUILD)/are_top/6_final.v
scan-flush-top: SCAN_REPORT ?= $(BUILD)/are_top/3_place.scan.txt
scan-flush-top:
	$(NETLIST_SIM) scan-flush --level are_top --netlist $(NETLIST) --report $(SCAN_REPORT) \
	  $(NETLIST_SIM_PARTITIONS) --timeout 10800 --work $(NETLIST_SIM_BUILD)/scan_flush_top

# Four-state reset
# are_port_w comes out of reset at full rate and are_port_s at compatibility rate, so both clocks are covered.
reset-x-port_w: NETLIST ?= $(PORT_W_NETLIST)
reset-x-port_w:
	$(NETLIST_SIM) reset-x --level are_port_w --netlist $(NETLIST) --define LINK_RATE=0 \
	  --work $(NETLIST_SIM_BUILD)/reset_x_port_w

reset-x-port_s: NETLIST ?= $(PORT_S_NETLIST)
reset-x-port_s:
	$(NETLIST_SIM) reset-x --level are_port_s --netlist $(NETLIST) --define LINK_RATE=1 \
	  --work $(NETLIST_SIM_BUILD)/reset_x_port_s

reset-x-top: NETLIST ?= $(BUILD)/are_top/6_final.v
reset-x-top:
	$(NETLIST_SIM) reset-x --level are_top --netlist $(NETLIST) $(NETLIST_SIM_PARTITIONS) \
	  --work $(NETLIST_SIM_BUILD)/reset_x_top

# Bad inputs
# Each case spoils the are_port_w netlist in one way. The target passes only when the check fails on every case
# and prints the line that names the fault.
NETLIST_CASES := scan_bypass scan_enable_low reset_floating
netlist_case_scan_bypass := scan-flush bypass --chain 3 --position 500
netlist_case_scan_bypass_expect := chain 3 has [0-9]* flops in the netlist, the stitching reports give
netlist_case_scan_enable_low := scan-flush scan-enable-low --chain 5 --position 300
netlist_case_scan_enable_low_expect := ^ERROR chain 5 shift cycle
netlist_case_reset_floating := reset-x floating-input --instance port.reset_control.link_reset_sync.stage1_reg
netlist_case_reset_floating_expect := ^ERROR lnk_clk_ready is unknown

define netlist_case
netlist-case-$(1): NETLIST ?= $(PORT_W_NETLIST)
netlist-case-$(1):
	@mkdir -p $(NETLIST_SIM_BUILD)/cases
	python3 tests/cases/netlist/break_netlist.py $(word 2,$(netlist_case_$(1))) $$(NETLIST) \
	  $(NETLIST_SIM_BUILD)/cases/$(1).v --level are_port_w $(wordlist 3,99,$(netlist_case_$(1)))
	@if $(NETLIST_SIM) $(word 1,$(netlist_case_$(1))) --level are_port_w --netlist $(NETLIST_SIM_BUILD)/cases/$(1).v \
	    --report $(PORT_W_SCAN_REPORT) --define LINK_RATE=0 --work $(NETLIST_SIM_BUILD)/cases/$(1) \
	    > $(NETLIST_SIM_BUILD)/cases/$(1).txt 2>&1; then \
	  cat $(NETLIST_SIM_BUILD)/cases/$(1).txt; echo "$(1): the check passed a bad netlist"; exit 1; \
	elif ! grep -q "$(netlist_case_$(1)_expect)" $(NETLIST_SIM_BUILD)/cases/$(1).txt; then \
	  cat $(NETLIST_SIM_BUILD)/cases/$(1).txt; echo "$(1): the check failed without naming the fault"; exit 1; \
	fi
	@grep -m 1 "^FAIL" $(NETLIST_SIM_BUILD)/cases/$(1).txt | sed "s/^/$(1): /"
	@grep "$(netlist_case_$(1)_expect)" $(NETLIST_SIM_BUILD)/cases/$(1).txt | grep -v "^FAIL" | head -n 1 | sed "s/^/$(1): /"

.PHONY: netlist-case-$(1)
endef

$(foreach case,$(NETLIST_CASES),$(eval $(call netlist_case,$(case))))

.PHONY: netlist-sim-cases
netlist-sim-cases: $(foreach case,$(NETLIST_CASES),netlist-case-$(case))
