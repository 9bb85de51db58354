SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr

TOP_DIR ?= build/fvs_top
TOP_NETLIST := $(TOP_DIR)/synth/fvs_top.v
TOP_CPUS ?= 8-11
TILE_DIR ?= build/fvs_tile

# TILE VIEWS
# The tile's abstract and slow-corner timing view, as its flow writes them.
TILE_LEF ?= $(TILE_DIR)/views/fvs_tile.lef
TILE_LIB ?= $(TILE_DIR)/views/fvs_tile_slow.lib

# SOURCES
# The design's file list when it exists, else every RTL file with the
# packages first. The tile is read from its ports only.
ifneq ($(wildcard designs/fvs_top.json),)
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fvs_top.json"))["files"]))')
else
TOP_RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif

TOP_SDC := constraints/fvs_top_func.sdc constraints/fvs_top_shift.sdc constraints/fvs_top_common.sdc
TOP_LAYOUT_COMMON := flow/common/libraries.tcl flow/common/dont_use.tcl flow/common/rc.tcl \
  flow/top/load.tcl flow/top/settings.tcl flow/top/layers.tcl $(TOP_SDC) $(TILE_LEF) $(TILE_LIB)

pinned := taskset -c $(TOP_CPUS)

.PHONY: synth-top place-top route-top check-top-floorplan check-top-sdc top-power-sources clean-top

synth-top: $(TOP_NETLIST)
place-top: $(TOP_DIR)/3_place.def
route-top: $(TOP_DIR)/5_1_grt.def
top-power-sources: $(TOP_DIR)/power_sources.toml

# SYNTHESIS
$(TOP_NETLIST): tools/top_synth.tcl $(TOP_RTL) $(TOP_SDC) $(TILE_LIB) flow/common/dont_use.tcl
	mkdir -p $(@D)
	$(pinned) $(SYNTHESIS) tools/top_synth.tcl $(@D) $(TILE_LIB) $(TOP_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep 'FLOW-040' $(@D)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF.
top_stage = mkdir -p $(TOP_DIR)/logs && TOP_DIR=$(TOP_DIR) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
  $(pinned) $(LAYOUT) -exit $< > $(TOP_DIR)/logs/$(1).log 2>&1 || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }

$(TOP_DIR)/2_1_floorplan.odb: flow/top/floorplan.tcl $(TOP_NETLIST) $(TOP_LAYOUT_COMMON)
	$(call top_stage,2_1_floorplan)
	cat $(TOP_DIR)/reports/floorplan.rpt

$(TOP_DIR)/2_2_pins.odb: flow/top/pins.tcl $(TOP_DIR)/2_1_floorplan.odb $(TOP_LAYOUT_COMMON)
	$(call top_stage,2_2_pins)

$(TOP_DIR)/2_3_pdn.odb: flow/top/pdn.tcl $(TOP_DIR)/2_2_pins.odb $(TOP_LAYOUT_COMMON)
	$(call top_stage,2_3_pdn)

$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def &: flow/top/place.tcl $(TOP_DIR)/2_3_pdn.odb $(TOP_LAYOUT_COMMON)
	$(call top_stage,3_place)
	grep '^place:' $(TOP_DIR)/logs/3_place.log

$(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/5_1_grt.def &: flow/top/route.tcl $(TOP_DIR)/3_place.odb $(TOP_LAYOUT_COMMON)
	$(call top_stage,5_1_grt)
	grep -E '^grt:|GRT-9010|GRT-9011' $(TOP_DIR)/logs/5_1_grt.log

$(TOP_DIR)/power_sources.toml: flow/top/power_sources.tcl $(TOP_DIR)/2_3_pdn.odb $(TOP_LAYOUT_COMMON)
	$(call top_stage,power_sources)
	grep '^power sources:' $(TOP_DIR)/logs/power_sources.log

# CHECKS
check-top-floorplan: $(TOP_DIR)/5_1_grt.def
	python3 scripts/check_top_floorplan.py $< --tile-lef $(TILE_LEF) --guide $(TOP_DIR)/5_1_grt.guide

check-top-sdc: flow/top/check_sdc.tcl $(TOP_NETLIST) $(TOP_LAYOUT_COMMON)
	for mode in func shift; do \
	  export TOP_MODE=$$mode; $(call top_stage,check_sdc_$$mode); \
	  grep -E '^sdc ' $(TOP_DIR)/logs/check_sdc_$$mode.log; \
	done

clean-top:
	rm -rf $(TOP_DIR)
