include tools/flow.mk
include tools/top.mk

.PHONY: synth-tile place-tile cts-tile route-tile views-tile gds-tile pictures-tile \
  check-tile-floorplan check-tile-routed check-tile-scan clean

synth-tile: $(TILE_NETLIST)

place-tile: $(TILE_DIR)/3_place.def

cts-tile: $(TILE_DIR)/4_cts.odb

route-tile: $(TILE_DIR)/final.def

views-tile: $(TILE_VIEWS)

gds-tile: $(TILE_DIR)/final.gds

pictures-tile: runs/fvs_tile_placed.png runs/fvs_tile_routed.png

check-tile-floorplan: $(TILE_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $<

check-tile-routed: $(TILE_DIR)/final.def
	python3 scripts/check_floorplan.py --def $<

check-tile-scan: $(TILE_DIR)/final.def $(TILE_DIR)/scan_chains.txt
	python3 scripts/check_scan_chains.py --def $< --chains $(TILE_DIR)/scan_chains.txt

clean:
	rm -rf $(TILE_DIR)

# OTHER LANE COUNTS
# Short tile simulations at LANES = 1 and LANES = 3, outside the sign-off
# bench: each generates its schedule, builds the tile and runs one step.
.PHONY: check-lanes1 check-lanes3

check-lanes1:
	python3 tests/tile/run.py --lanes 1 --build build/lanes

check-lanes3:
	python3 tests/tile/run.py --lanes 3 --build build/lanes

# PROJECT CHECKS
.PHONY: check

check:
	python3 scripts/ci_checks.py
