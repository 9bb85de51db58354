SHELL := bash
.SHELLFLAGS := -o pipefail -c

SYNTHESIS := gatesyn
LAYOUT := laypnr
OPENROAD := openroad
KLAYOUT := klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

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
LAYOUT_COMMON := $(wildcard flow/common/*.tcl) flow/tile/load.tcl flow/tile/settings.tcl \
  flow/tile/reports.tcl flow/tile/census.tcl $(TILE_SDC) constraints/fvs_tile_flow.sdc
TILE_VIEWS := $(TILE_DIR)/views/fvs_tile.lef $(foreach corner,slow fast typical,$(TILE_DIR)/views/fvs_tile_$(corner).lib)

# CONTENT STAMPS
# A stage depends on a stamp of its scripts and sources, which changes only
# when their content does, so a fresh checkout redoes no stage by its dates.
STAMP_DIR ?= build/stamps
content = $(STAMP_DIR)/$(1).sha
define content_rule
$(STAMP_DIR)/$(1).sha: $(2) FORCE
	@python3 scripts/stamp.py $$@ $$(filter-out FORCE,$$^)
endef

.PHONY: FORCE
FORCE:

$(eval $(call content_rule,tile_synth,tools/fvs_tile_synth.tcl $(TILE_RTL) $(TILE_SDC) flow/common/dont_use.tcl))
$(eval $(call content_rule,tile_floorplan,flow/tile/floorplan.tcl flow/tile/scan.tcl $(LAYOUT_COMMON)))
$(eval $(call content_rule,tile_macros,flow/tile/macros.tcl $(LAYOUT_COMMON)))
$(eval $(call content_rule,tile_pdn,flow/tile/pdn.tcl $(LAYOUT_COMMON)))
$(eval $(call content_rule,tile_pins,flow/tile/pins.tcl $(LAYOUT_COMMON)))
$(eval $(call content_rule,tile_place,flow/tile/place.tcl flow/tile/scan.tcl $(LAYOUT_COMMON)))
$(eval $(call content_rule,tile_cts,flow/tile/cts.tcl $(LAYOUT_COMMON)))
$(eval $(call content_rule,tile_route,flow/tile/route.tcl $(LAYOUT_COMMON)))
$(eval $(call content_rule,tile_final,flow/tile/final.tcl $(LAYOUT_COMMON)))
$(eval $(call content_rule,tile_views,flow/tile/views.tcl constraints/fvs_tile_views.sdc $(LAYOUT_COMMON)))
$(eval $(call content_rule,tile_picture,flow/tile/picture.tcl))

# SYNTHESIS
$(TILE_NETLIST): $(call content,tile_synth)
	mkdir -p $(@D)
	$(SYNTHESIS) tools/fvs_tile_synth.tcl $(@D) $(TILE_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep 'FLOW-040' $(@D)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
layout_stage = mkdir -p $(TILE_DIR)/logs && TILE_DIR=$(TILE_DIR) $(LAYOUT) -exit $(2) \
  > $(TILE_DIR)/logs/$(1).log 2>&1 || { tail -20 $(TILE_DIR)/logs/$(1).log; exit 1; }

# The router's DRC report of a stage: a violation that signoff/pending does not
# list fails the stage and removes its databases, so that the next make runs
# it again. The key is the folder below build/, as drc_fvs_tile.
drc_gate = python3 scripts/check_drc_report.py --key drc_$(subst /,_,$(patsubst build/%,%,$(1))) $(2) \
  || { rm -f $(3); exit 1; }

$(TILE_DIR)/2_1_floorplan.odb: $(call content,tile_floorplan) $(TILE_NETLIST)
	$(call layout_stage,2_1_floorplan,flow/tile/floorplan.tcl)
	cat $(TILE_DIR)/reports/floorplan.rpt

$(TILE_DIR)/2_2_macros.odb: $(call content,tile_macros) $(TILE_DIR)/2_1_floorplan.odb
	$(call layout_stage,2_2_macros,flow/tile/macros.tcl)

$(TILE_DIR)/2_3_pdn.odb: $(call content,tile_pdn) $(TILE_DIR)/2_2_macros.odb
	$(call layout_stage,2_3_pdn,flow/tile/pdn.tcl)

$(TILE_DIR)/2_4_pins.odb: $(call content,tile_pins) $(TILE_DIR)/2_3_pdn.odb
	$(call layout_stage,2_4_pins,flow/tile/pins.tcl)

$(TILE_DIR)/3_place.odb $(TILE_DIR)/3_place.def $(TILE_DIR)/scan_chains.txt &: $(call content,tile_place) \
    $(TILE_DIR)/2_4_pins.odb
	$(call layout_stage,3_place,flow/tile/place.tcl)
	cat $(TILE_DIR)/reports/3_place_slack.rpt

$(TILE_DIR)/4_cts.odb: $(call content,tile_cts) $(TILE_DIR)/3_place.odb
	$(call layout_stage,4_cts,flow/tile/cts.tcl)
	cat $(TILE_DIR)/reports/4_cts_slack.rpt

# Global routing, repair on its routes and detailed routing. The script stops
# before detailed routing while the global route overflows or misses timing.
$(TILE_DIR)/5_1_grt.odb $(TILE_DIR)/5_2_route.odb &: $(call content,tile_route) $(TILE_DIR)/4_cts.odb
	$(call layout_stage,5_route,flow/tile/route.tcl)
	grep -E 'GRT-9010|GRT-9011' $(TILE_DIR)/logs/5_route.log || true
	cat $(TILE_DIR)/reports/5_1_grt_slack.rpt
	grep 'DRT-0199' $(TILE_DIR)/logs/5_route.log | tail -1
	$(call drc_gate,$(TILE_DIR),$(TILE_DIR)/reports/5_2_route_drc.rpt,$(TILE_DIR)/5_2_route.odb)

$(TILE_DIR)/6_final.odb $(TILE_DIR)/final.def &: $(call content,tile_final) $(TILE_DIR)/5_2_route.odb
	$(call layout_stage,6_final,flow/tile/final.tcl)
	cat $(TILE_DIR)/reports/6_final_slack.rpt
	$(call drc_gate,$(TILE_DIR),$(TILE_DIR)/reports/6_final_drc.rpt,$(TILE_DIR)/6_final.odb $(TILE_DIR)/final.def)

# VIEWS
# Each corner's timing view in a session of its own; the slow one also
# writes the abstract.
$(TILE_VIEWS) &: $(call content,tile_views) $(TILE_DIR)/6_final.odb
	for corner in slow fast typical; do \
	  export VIEW_CORNER=$$corner VIEW_STAGE=6_final; $(call layout_stage,views_$$corner,flow/tile/views.tcl); \
	done
	head -1 $(TILE_DIR)/reports/views_typical_clock.rpt

# GDS
# KLayout streams the final DEF with the platform's layer map and merges the
# cells' GDS as instances. Its technology file names the LEF files by full
# path, since a relative one would count from the DEF's folder. The SRAM has
# no GDS and stays an empty cell.
$(TILE_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef --reference-dir $(abspath $(TILE_DIR))

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def $(TILE_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x128 $(KLAYOUT) -zz -rd design_name=fvs_tile -rd in_def=$< \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(TILE_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/gds.log; exit 1; }

# PICTURES
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
  $(OPENROAD) -no_init -exit flow/tile/picture.tcl > $(TILE_DIR)/logs/picture.log 2>&1

runs/fvs_tile_placed.png: $(TILE_DIR)/3_place.def $(call content,tile_picture)
	$(call picture,$<,$@)

runs/fvs_tile_routed.png: $(TILE_DIR)/final.def $(call content,tile_picture)
	$(call picture,$<,$@)
