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

# Partition flow
PORT_RTL := rtl/are_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/port/*.sv))
PORT_SDC := $(sort $(wildcard constraints/are_port/*.sdc))
PORT_SETTINGS := flow/config.mk flow/port.tcl
OPENROAD := stdbuf -oL -eL openroad -no_init -no_splash -exit -threads $(THREADS)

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
	$$(call hash,$$< $(PORT_SDC) flow/common.tcl flow/place.tcl flow/report_place.tcl flow/scan.tcl flow/picture.py flow/$(2).tcl $(PORT_SETTINGS))

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.hash
	$$($(1)_ENV) $(OPENROAD) flow/place.tcl > $$($(1)_DIR)/3_place.log 2>&1
	$(PYTHON_EXE) flow/picture.py $$($(1)_DIR)/3_place.def $$($(1)_DIR)/3_place.png

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-check
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-place: $$($(1)_DIR)/3_place.odb
$(1)-check: $$($(1)_DIR)/3_place.odb
	$$($(1)_ENV) $(OPENROAD) -python flow/check_floorplan.py $$($(1)_DIR)/3_place.odb flow/$(2).tcl

RESULTS += $(1)-place
endef

$(eval $(call partition,port_w,are_port_w))
$(eval $(call partition,port_s,are_port_s))

# Floorplan and scan check
.PHONY: check
check: port_w-check port_s-check

.PHONY: results
results: $(RESULTS)
