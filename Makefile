include tools/flow.mk
include tools/top.mk

.PHONY: synth-tile place-tile check-tile-floorplan clean

synth-tile: $(TILE_NETLIST)

place-tile: $(TILE_DIR)/3_place.def

check-tile-floorplan: $(TILE_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $<

clean:
	rm -rf $(TILE_DIR)
