SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr

TOP_DIR ?= build/fvs_top
TOP_NETLIST := $(TOP_DIR)/synth/fvs_top.v
TOP_CPUS ?= 8-13
TILE_DIR ?= build/fvs_tile

# TILE VIEWS
# The tile's abstract and timing views, as its flow writes them. The top's
# rules name them by their full path, which no rule of the tile's flow
# matches, so that a top target never starts the tile's chain again.
TILE_LEF ?= $(abspath $(TILE_DIR)/views/fvs_tile.lef)
TILE_LIB ?= $(abspath $(TILE_DIR)/views/fvs_tile_slow.lib)
TILE_FAST_LIB ?= $(abspath $(TILE_DIR)/views/fvs_tile_fast.lib)
TILE_TYPICAL_LIB ?= $(abspath $(TILE_DIR)/views/fvs_tile_typical.lib)
TILE_GDS ?= $(abspath $(TILE_DIR)/final.gds)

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
  flow/top/load.tcl flow/top/settings.tcl flow/top/layers.tcl flow/top/reports.tcl $(TOP_SDC) constraints/fvs_top_flow.sdc \
  $(TILE_LEF) $(TILE_LIB)
TOP_CORNER_VIEWS := $(TILE_FAST_LIB) $(TILE_TYPICAL_LIB)

pinned := taskset -c $(TOP_CPUS)

.PHONY: synth-top place-top cts-top route-top gds-top pictures-top check-top-floorplan \
  check-top-routed check-top-sdc top-power-sources clean-top

synth-top: $(TOP_NETLIST)
place-top: $(TOP_DIR)/3_place.def
cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/final.def
gds-top: $(TOP_DIR)/final.gds
pictures-top: runs/fvs_top_placed.png runs/fvs_top_routed.png
top-power-sources: $(TOP_DIR)/power_sources.toml

# CONTENT STAMPS
# As for the tile: each stage depends on a stamp of its scripts and inputs.
$(eval $(call content_rule,top_synth,tools/top_synth.tcl $(TOP_RTL) $(TOP_SDC) $(TILE_LIB) flow/common/dont_use.tcl))
$(eval $(call content_rule,top_floorplan,flow/top/floorplan.tcl flow/top/scan.tcl flow/tile/scan.tcl $(TOP_LAYOUT_COMMON)))
$(eval $(call content_rule,top_pins,flow/top/pins.tcl $(TOP_LAYOUT_COMMON)))
$(eval $(call content_rule,top_pdn,flow/top/pdn.tcl $(TOP_LAYOUT_COMMON)))
$(eval $(call content_rule,top_place,flow/top/place.tcl flow/top/scan.tcl flow/tile/scan.tcl $(TOP_LAYOUT_COMMON)))
$(eval $(call content_rule,top_cts,flow/top/cts.tcl $(TOP_LAYOUT_COMMON) $(TOP_CORNER_VIEWS)))
$(eval $(call content_rule,top_route,flow/top/route.tcl $(TOP_LAYOUT_COMMON) $(TOP_CORNER_VIEWS)))
$(eval $(call content_rule,top_final,flow/top/final.tcl $(TOP_LAYOUT_COMMON) $(TOP_CORNER_VIEWS)))
$(eval $(call content_rule,top_power_sources,flow/top/power_sources.tcl $(TOP_LAYOUT_COMMON)))
$(eval $(call content_rule,top_picture,flow/top/picture.tcl $(TILE_LEF)))
$(eval $(call content_rule,top_gds,$(TILE_GDS)))

# SYNTHESIS
$(TOP_NETLIST): $(call content,top_synth)
	mkdir -p $(@D)
	$(pinned) $(SYNTHESIS) tools/top_synth.tcl $(@D) $(TILE_LIB) $(TOP_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep 'FLOW-040' $(@D)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF.
top_stage = mkdir -p $(TOP_DIR)/logs && TOP_DIR=$(TOP_DIR) TILE_LEF=$(TILE_LEF) TILE_VIEWS=$(dir $(TILE_LIB)) \
  $(pinned) $(LAYOUT) -exit $(2) > $(TOP_DIR)/logs/$(1).log 2>&1 || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }

$(TOP_DIR)/2_1_floorplan.odb: $(call content,top_floorplan) $(TOP_NETLIST)
	$(call top_stage,2_1_floorplan,flow/top/floorplan.tcl)
	cat $(TOP_DIR)/reports/floorplan.rpt

$(TOP_DIR)/2_2_pins.odb: $(call content,top_pins) $(TOP_DIR)/2_1_floorplan.odb
	$(call top_stage,2_2_pins,flow/top/pins.tcl)

$(TOP_DIR)/2_3_pdn.odb: $(call content,top_pdn) $(TOP_DIR)/2_2_pins.odb
	$(call top_stage,2_3_pdn,flow/top/pdn.tcl)

$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def $(TOP_DIR)/scan_chains.txt &: $(call content,top_place) $(TOP_DIR)/2_3_pdn.odb
	$(call top_stage,3_place,flow/top/place.tcl)
	grep -E '^place:' $(TOP_DIR)/logs/3_place.log

$(TOP_DIR)/4_cts.odb: $(call content,top_cts) $(TOP_DIR)/3_place.odb
	$(call top_stage,4_cts,flow/top/cts.tcl)
	grep -E '^4_cts(_tree)?: ' $(TOP_DIR)/logs/4_cts.log

# Global routing, repair on its routes and detailed routing. The script stops
# before detailed routing while the global route overflows or misses timing.
$(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/5_2_route.odb &: $(call content,top_route) $(TOP_DIR)/4_cts.odb
	$(call top_stage,5_route,flow/top/route.tcl)
	grep -E '^5_(1_grt|2_route)(_first)?: |GRT-9010|GRT-9011|RCX-0911' $(TOP_DIR)/logs/5_route.log
	$(call drc_gate,$(TOP_DIR),$(TOP_DIR)/reports/5_2_route_drc.rpt,$(TOP_DIR)/5_2_route.odb)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/final.def &: $(call content,top_final) $(TOP_DIR)/5_2_route.odb
	$(call top_stage,6_final,flow/top/final.tcl)
	grep -E '^6_final: |^drc:' $(TOP_DIR)/logs/6_final.log
	$(call drc_gate,$(TOP_DIR),$(TOP_DIR)/reports/6_final_drc.rpt,$(TOP_DIR)/6_final.odb $(TOP_DIR)/final.def)

$(TOP_DIR)/power_sources.toml: $(call content,top_power_sources) $(TOP_DIR)/2_3_pdn.odb
	$(call top_stage,power_sources,flow/top/power_sources.tcl)
	grep '^power sources:' $(TOP_DIR)/logs/power_sources.log

# GDS
# KLayout streams the final DEF and merges the cells' GDS and the tile's, each
# tile as an instance of the tile's own cell. The SRAM inside the tile has no
# GDS and stays an empty cell.
$(TOP_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TILE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_LEF) --reference-dir $(abspath $(TOP_DIR))

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_DIR)/klayout.lyt $(call content,top_gds)
	GDS_ALLOW_EMPTY=fakeram_256x128 $(KLAYOUT) -zz -rd design_name=fvs_top -rd in_def=$< \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }

# PICTURES
top_picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) TILE_LEF=$(TILE_LEF) \
  $(pinned) $(OPENROAD) -no_init -threads 6 -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

runs/fvs_top_placed.png: $(TOP_DIR)/3_place.def $(call content,top_picture)
	$(call top_picture,$<,$@)

runs/fvs_top_routed.png: $(TOP_DIR)/final.def $(call content,top_picture)
	$(call top_picture,$<,$@)

# CHECKS
check-top-floorplan: $(TOP_DIR)/3_place.def
	python3 scripts/check_top_floorplan.py $< --tile-lef $(TILE_LEF)

check-top-routed: $(TOP_DIR)/final.def
	python3 scripts/check_top_floorplan.py $< --tile-lef $(TILE_LEF) --guide $(TOP_DIR)/route.guide

check-top-sdc: flow/top/check_sdc.tcl $(TOP_NETLIST) $(TOP_LAYOUT_COMMON)
	for mode in func shift; do \
	  export TOP_MODE=$$mode; $(call top_stage,check_sdc_$$mode,flow/top/check_sdc.tcl); \
	  grep -E '^sdc ' $(TOP_DIR)/logs/check_sdc_$$mode.log; \
	done

clean-top:
	rm -rf $(TOP_DIR)
