ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_TILE_DIR := $(ECO_DIR)/fvs_tile
ECO_TOP_DIR := $(ECO_DIR)/fvs_top
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CPUS ?= 6-13

eco_pinned := taskset -c $(ECO_CPUS)
eco_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# The cells' functions for the cone comparison, as the equivalence jobs read them.
ECO_TILE_LIBERTY := $(EQ_CELL_LIBS) $(EQ_SRAM_LIB)

.PHONY: eco-src eco-tile eco-top eco-top-floorplan eco-top-pins check-eq-tile-eco check-eq-top-eco

eco-src: $(ECO_SRC)/designs/fvs_tile.json

eco-tile: $(ECO_TILE_DIR)/final.def $(ECO_TILE_DIR)/final.spef $(ECO_TILE_DIR)/final.gds \
  $(ECO_TILE_DIR)/views/fvs_tile.lef $(ECO_TILE_DIR)/views/fakeram_256x128_power.lib

# CONTENT STAMPS
# The copy holds every file of these folders, bench and cases included.
ECO_COPIED := $(shell find rtl tb tests model designs -type f -not -path '*/__pycache__/*' | sort)
$(eval $(call content_rule,eco_src,scripts/eco_copy.py $(ECO_PATCHES) $(ECO_COPIED)))
$(eval $(call content_rule,eco_tile_synth,tools/fvs_tile_synth.tcl $(TILE_SDC) flow/common/dont_use.tcl \
  $(TOP_RTL) $(ECO_PATCHES)))
$(eval $(call content_rule,eco_tile_cones,scripts/eco_cones.py eco/fvs_tile.registers))
$(eval $(call content_rule,eco_tile_layout,flow/eco/tile.tcl flow/eco/edit.tcl flow/eco/repair.tcl \
  flow/eco/antennas.tcl $(LAYOUT_COMMON)))
$(eval $(call content_rule,eco_top_pins,flow/eco/top_pins.tcl $(filter-out $(TILE_LEF) $(TILE_LIB),$(TOP_LAYOUT_COMMON))))
$(eval $(call content_rule,eco_top_floorplan,flow/eco/top_floorplan.tcl flow/top/floorplan.tcl flow/top/scan.tcl \
  flow/tile/scan.tcl $(filter-out $(TILE_LEF) $(TILE_LIB),$(TOP_LAYOUT_COMMON))))

# PATCHED SOURCES
$(ECO_SRC)/designs/fvs_tile.json $(ECO_SRC)/designs/fvs_top.json &: $(call content,eco_src)
	python3 scripts/eco_copy.py --out $(ECO_SRC) $(ECO_PATCHES)

# SYNTHESIS
# The patched RTL as the release's scripts synthesize it. Its netlist is the
# source of the copied cones and the sign-off's synthesized netlist.
$(ECO_TILE_DIR)/synth/fvs_tile.v: $(call content,eco_tile_synth) $(ECO_SRC)/designs/fvs_tile.json
	mkdir -p $(@D)
	$(eco_pinned) $(SYNTHESIS) tools/fvs_tile_synth.tcl $(@D) $(call eco_files,$(ECO_SRC)/designs/fvs_tile.json) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep 'FLOW-040' $(@D)/synth.log

# EDIT LISTS
# The registers whose next state changed, by proof, must be those of the
# committed list; the edit list copies their cones from the patched netlist.
eco_cones = python3 scripts/eco_cones.py --top $(1) --start $(2)/final.v --patched $(3)/synth/$(1).v \
  --liberty $(4) --chains $(2)/scan_chains.txt --registers eco/$(1).registers --edits $(3)/eco_edits.tcl \
  --chains-out $(3)/scan_chains.txt $(5) > $(3)/logs/eco_cones.log 2>&1 || { tail -20 $(3)/logs/eco_cones.log; exit 1; }; \
  grep -E '^(compared|changed)' $(3)/logs/eco_cones.log

$(ECO_TILE_DIR)/eco_edits.tcl $(ECO_TILE_DIR)/scan_chains.txt &: $(call content,eco_tile_cones) \
    $(ECO_TILE_DIR)/synth/fvs_tile.v $(TILE_DIR)/6_final.odb $(TILE_DIR)/scan_chains.txt
	mkdir -p $(ECO_TILE_DIR)/logs
	$(eco_pinned) $(call eco_cones,fvs_tile,$(TILE_DIR),$(ECO_TILE_DIR),$(ECO_TILE_LIBERTY))

# TILE LAYOUT
# The edits on the release's routed database, then the flow's own final stage,
# views and GDS on the ECO's folder. The flow's make rules are not called
# there, since they would start its earlier stages in that folder.
eco_tile_stage = mkdir -p $(ECO_TILE_DIR)/logs && TILE_DIR=$(ECO_TILE_DIR) $(eco_pinned) $(LAYOUT) -exit $(2) \
  > $(ECO_TILE_DIR)/logs/$(1).log 2>&1 || { tail -20 $(ECO_TILE_DIR)/logs/$(1).log; exit 1; }

$(ECO_TILE_DIR)/5_2_route.odb: $(call content,eco_tile_layout) $(ECO_TILE_DIR)/eco_edits.tcl $(TILE_DIR)/6_final.odb
	export ECO_START=$(TILE_DIR) ECO_EDITS=$(ECO_TILE_DIR)/eco_edits.tcl; $(call eco_tile_stage,eco,flow/eco/tile.tcl)
	grep -E '^eco: ' $(ECO_TILE_DIR)/logs/eco.log
	grep 'DRT-0199' $(ECO_TILE_DIR)/logs/eco.log | tail -1
	$(call drc_gate,$(ECO_TILE_DIR),$(ECO_TILE_DIR)/reports/eco_route_drc.rpt,$(ECO_TILE_DIR)/5_2_route.odb)

$(ECO_TILE_DIR)/6_final.odb $(ECO_TILE_DIR)/final.def $(ECO_TILE_DIR)/final.v $(ECO_TILE_DIR)/final.spef &: \
    $(call content,tile_final) $(ECO_TILE_DIR)/5_2_route.odb
	$(call eco_tile_stage,6_final,flow/tile/final.tcl)
	cat $(ECO_TILE_DIR)/reports/6_final_slack.rpt
	$(call drc_gate,$(ECO_TILE_DIR),$(ECO_TILE_DIR)/reports/6_final_drc.rpt,$(ECO_TILE_DIR)/6_final.odb $(ECO_TILE_DIR)/final.def)

ECO_TILE_VIEWS := $(ECO_TILE_DIR)/views/fvs_tile.lef \
  $(foreach corner,slow fast typical,$(ECO_TILE_DIR)/views/fvs_tile_$(corner).lib)

$(ECO_TILE_VIEWS) &: $(call content,tile_views) $(ECO_TILE_DIR)/6_final.odb
	for corner in slow fast typical; do \
	  export VIEW_CORNER=$$corner VIEW_STAGE=6_final; $(call eco_tile_stage,views_$$corner,flow/tile/views.tcl); \
	done
	head -1 $(ECO_TILE_DIR)/reports/views_typical_clock.rpt

$(ECO_TILE_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef --reference-dir $(abspath $(ECO_TILE_DIR))

$(ECO_TILE_DIR)/final.gds: $(ECO_TILE_DIR)/final.def $(ECO_TILE_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x128 $(KLAYOUT) -zz -rd design_name=fvs_tile -rd in_def=$< \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(ECO_TILE_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TILE_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_TILE_DIR)/logs/gds.log; exit 1; }

# TOP LAYOUT
# The top's change is not local: the cones of its 173 changed register inputs
# hold 1,890 cells, 5% of the synthesized top, and copied into the routed
# top they missed setup by 139 ps (runs/eco_top.rst). The patched top is laid
# out again by the release's own flow in the ECO's folder, with the ECO'd
# tile's views, its own content stamps, and the release's signal pins.
ECO_TILE_LEF := $(abspath $(ECO_TILE_DIR)/views/fvs_tile.lef)
ECO_TILE_GDS := $(abspath $(ECO_TILE_DIR)/final.gds)

eco_top_flow = $(MAKE) TOP_DIR=$(ECO_TOP_DIR) STAMP_DIR=$(ECO_DIR)/stamps TOP_CPUS=$(ECO_CPUS) \
  TOP_RTL="$(call eco_files,$(ECO_SRC)/designs/fvs_top.json)" TILE_LEF=$(ECO_TILE_LEF) TILE_GDS=$(ECO_TILE_GDS) \
  TILE_LIB=$(abspath $(ECO_TILE_DIR)/views/fvs_tile_slow.lib) TILE_FAST_LIB=$(abspath $(ECO_TILE_DIR)/views/fvs_tile_fast.lib) \
  TILE_TYPICAL_LIB=$(abspath $(ECO_TILE_DIR)/views/fvs_tile_typical.lib)

# The recursive calls read this file again with TOP_DIR set to the ECO's
# folder, where these rules would name the ECO's own DEF as their start.
ifneq ($(TOP_DIR),$(ECO_TOP_DIR))
# The floorplan is the release's script with the release's west column, so
# that the outline stays as released (flow/eco/top_floorplan.tcl).
eco-top-floorplan: $(ECO_TILE_VIEWS) $(ECO_TILE_DIR)/final.gds $(ECO_SRC)/designs/fvs_top.json
	$(eco_top_flow) $(ECO_TOP_DIR)/synth/fvs_top.v
	$(MAKE) views-tile route-top
	$(MAKE) $(ECO_TOP_DIR)/2_1_floorplan.odb

$(ECO_TOP_DIR)/2_1_floorplan.odb: $(call content,eco_top_floorplan) $(ECO_TOP_DIR)/synth/fvs_top.v $(TOP_DIR)/2_1_floorplan.odb
	mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports
	ECO_FLOORPLAN_DEF=$(TOP_DIR)/2_1_floorplan.def TOP_DIR=$(ECO_TOP_DIR) TILE_LEF=$(ECO_TILE_LEF) \
	  TILE_VIEWS=$(abspath $(ECO_TILE_DIR)/views)/ $(eco_pinned) $(LAYOUT) -exit flow/eco/top_floorplan.tcl \
	  > $(ECO_TOP_DIR)/logs/2_1_floorplan.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/2_1_floorplan.log; rm -f $@; exit 1; }
	grep '^eco floorplan: ' $(ECO_TOP_DIR)/logs/2_1_floorplan.log
	cat $(ECO_TOP_DIR)/reports/floorplan.rpt

# The pins come from the release's DEF. A new pin stage removes the later
# stages, which the flow below then redoes, since it takes the pins as given.
eco-top-pins: $(ECO_TOP_DIR)/2_2_pins.odb

$(ECO_TOP_DIR)/2_2_pins.odb: $(call content,eco_top_pins) $(ECO_TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/final.def
	mkdir -p $(ECO_TOP_DIR)/logs
	ECO_START_DEF=$(TOP_DIR)/final.def TOP_DIR=$(ECO_TOP_DIR) TILE_LEF=$(ECO_TILE_LEF) \
	  TILE_VIEWS=$(abspath $(ECO_TILE_DIR)/views) $(eco_pinned) $(LAYOUT) -exit flow/eco/top_pins.tcl \
	  > $(ECO_TOP_DIR)/logs/2_2_pins.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/2_2_pins.log; exit 1; }
	grep '^pins: ' $(ECO_TOP_DIR)/logs/2_2_pins.log
	rm -f $(addprefix $(ECO_TOP_DIR)/,2_3_pdn.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb 6_final.odb)

# The release's top, laid out with the release's tile views, gives the pins.
eco-top: eco-top-floorplan
	$(MAKE) views-tile route-top
	$(MAKE) eco-top-pins
	$(eco_top_flow) -o $(ECO_TOP_DIR)/2_2_pins.odb route-top gds-top top-power-sources
endif

# EQUIVALENCE
# Each ECO'd netlist against the patched RTL, with the jobs of the release's
# checks. The top's job takes every x of the RTL as free, not as a don't-care:
# the patches leave no read past an array's end, so the netlist must match
# every value.
check-eq-tile-eco: EQ_DIR = $(ECO_TILE_DIR)/eq
check-eq-tile-eco: $(ECO_TILE_DIR)/final.v $(ECO_SRC)/designs/fvs_tile.json tools/eqcheck/fvs_tile.yaml \
    tools/eqcheck/drop_ports.py
	$(call eq_inputs,tile_eco,fvs_tile,$(ECO_TILE_DIR)/final.v,$(EQ_CELL_LIBS) $(EQ_SRAM_LIB),\
	  $(call eco_files,$(ECO_SRC)/designs/fvs_tile.json),$(ECO_TILE_DIR)/synth/stages)
	$(call eq_run,tile_eco)
	test "$$(cat $(EQ_DIR)/tile_eco/exit_code)" = 0
	$(call eq_dropped,tile_eco,$(ECO_TILE_DIR)/final.v)

check-eq-top-eco: EQ_DIR = $(ECO_TOP_DIR)/eq
check-eq-top-eco: $(ECO_TOP_DIR)/final.v $(ECO_SRC)/designs/fvs_top.json $(ECO_TILE_DIR)/views/fvs_tile_slow.lib \
    tools/eqcheck/fvs_top.yaml tools/eqcheck/drop_ports.py
	$(call eq_inputs,top_eco,fvs_top,$(ECO_TOP_DIR)/final.v,$(EQ_CELL_LIBS) $(abspath $(ECO_TILE_DIR)/views/fvs_tile_slow.lib),\
	  $(call eco_files,$(ECO_SRC)/designs/fvs_top.json),$(ECO_TOP_DIR)/synth/stages)
	sed -i 's/^golden_x: dont_care$$/golden_x: free/' $(EQ_DIR)/top_eco/job.yaml
	grep -q '^golden_x: free$$' $(EQ_DIR)/top_eco/job.yaml
	$(call eq_run,top_eco)
	test "$$(cat $(EQ_DIR)/top_eco/exit_code)" = 0
	$(call eq_dropped,top_eco,$(ECO_TOP_DIR)/final.v)
