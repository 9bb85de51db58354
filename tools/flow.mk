SHELL := bash
.SHELLFLAGS := -o pipefail -c

SYNTHESIS := gatesyn
LAYOUT := laypnr

TILE_DIR ?= build/fvs_tile
TILE_NETLIST := $(TILE_DIR)/synth/fvs_tile.v

# SOURCES
# The design's file list when it exists, else every RTL file but the top's,
# with the packages first. Modules outside the tile are read but not built.
ifneq ($(wildcard designs/fvs_tile.json),)
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fvs_tile.json"))["files"]))')
else
TILE_RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv rtl/fvs_top.sv,$(wildcard rtl/*.sv))
endif

TILE_SDC := constraints/fvs_tile_func.sdc constraints/fvs_tile_common.sdc
LAYOUT_COMMON := $(wildcard flow/common/*.tcl) flow/tile/load.tcl flow/tile/settings.tcl $(TILE_SDC)

# SYNTHESIS
$(TILE_NETLIST): tools/fvs_tile_synth.tcl $(TILE_RTL) $(TILE_SDC) flow/common/dont_use.tcl
	mkdir -p $(@D)
	$(SYNTHESIS) tools/fvs_tile_synth.tcl $(@D) $(TILE_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep 'FLOW-040' $(@D)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
layout_stage = mkdir -p $(TILE_DIR)/logs && TILE_DIR=$(TILE_DIR) $(LAYOUT) -exit $< \
  > $(TILE_DIR)/logs/$(1).log 2>&1 || { tail -20 $(TILE_DIR)/logs/$(1).log; exit 1; }

$(TILE_DIR)/2_1_floorplan.odb: flow/tile/floorplan.tcl $(TILE_NETLIST) $(LAYOUT_COMMON)
	$(call layout_stage,2_1_floorplan)
	cat $(TILE_DIR)/reports/floorplan.rpt

$(TILE_DIR)/2_2_macros.odb: flow/tile/macros.tcl $(TILE_DIR)/2_1_floorplan.odb $(LAYOUT_COMMON)
	$(call layout_stage,2_2_macros)

$(TILE_DIR)/2_3_pdn.odb: flow/tile/pdn.tcl $(TILE_DIR)/2_2_macros.odb $(LAYOUT_COMMON)
	$(call layout_stage,2_3_pdn)

$(TILE_DIR)/2_4_pins.odb: flow/tile/pins.tcl $(TILE_DIR)/2_3_pdn.odb $(LAYOUT_COMMON)
	$(call layout_stage,2_4_pins)

$(TILE_DIR)/3_place.odb $(TILE_DIR)/3_place.def &: flow/tile/place.tcl flow/tile/census.tcl \
    $(TILE_DIR)/2_4_pins.odb $(LAYOUT_COMMON)
	$(call layout_stage,3_place)
	cat $(TILE_DIR)/reports/place_slack.rpt
