include tools/flow.mk
include tools/top.mk
include tools/gatesim.mk
include tools/power.mk
include tools/flat.mk
include tools/eq.mk
include tools/handoff.mk

.PHONY: synth-tile place-tile cts-tile route-tile views-tile gds-tile pictures-tile \
  check-tile-floorplan check-tile-routed check-tile-scan clean

synth-tile: $(TILE_NETLIST)

place-tile: $(TILE_DIR)/3_place.def

cts-tile: $(TILE_DIR)/4_cts.odb

route-tile: $(TILE_DIR)/final.def

views-tile: $(TILE_VIEWS) $(TILE_DIR)/views/fakeram_256x128_power.lib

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

# SRAM POWER VIEW
# A run-time copy of the SRAM's Liberty without internal power, for the
# sign-off's power and IR analysis, which adds 3.5 mW a macro instead.
$(TILE_DIR)/views/fakeram_256x128_power.lib: scripts/sram_power_view.py $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
	python3 $^ $@

# SIGN-OFF
# Each level in one whole run, the tile first, since the top reads its views
# and its run's power.
.PHONY: signoff signoff-tile signoff-top

# Every level to GDS, its sign-off, and then the project's own checks.
signoff:
	$(MAKE) signoff-tile
	$(MAKE) signoff-top
	$(MAKE) check-scan-shift check-reset-x check-mbist-netlist check-virus-ratio report-power-units check-ir-placements \
	  check-slvt check-flat-timing check-eq-tile check-eq-top

# SIGNOFF_ARGS adds options to both runs, such as --release or --record.
SIGNOFF_ARGS ?=

signoff-tile: route-tile views-tile gds-tile
	signoff run signoff/fvs_tile.toml -j 8 $(SIGNOFF_ARGS)

signoff-top: route-top gds-top top-power-sources
	signoff run signoff/fvs_top.toml -j 8 $(SIGNOFF_ARGS)

# OTHER LANE COUNTS
# Short tile simulations at LANES = 2 and LANES = 3, outside the sign-off
# bench: each generates its schedule, builds the tile with LANES overridden
# and runs its cases against the model.
.PHONY: check-lanes2 check-lanes3 check-schedule-files

check-lanes2:
	python3 tests/tile/run.py --lanes 2 --build build/lanes

check-lanes3:
	python3 tests/tile/run.py --lanes 3 --build build/lanes

# The committed lane ROM and slot tables against their generator at the
# package's lane count.
check-schedule-files:
	rm -rf build/schedule_files
	python3 model/schedule.py --out build/schedule_files
	for file in lane_rom_pkg.sv lane_rom.sv tile_seq_slots.sv; do \
	  cmp build/schedule_files/$$file rtl/$$file || exit 1; \
	done

# PROJECT CHECKS
.PHONY: check

check:
	python3 scripts/ci_checks.py
